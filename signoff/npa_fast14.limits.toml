# Patina-NPA sign-off limits of the 1.4 GHz speed grade of the power
# recovery, from the specification: the block's limits at the grade's
# clocks and a workload power goal
kind = "block"
kit = "asap7"

# planned size, the 52,000-cell estimate; sign-off holds the synthesized
# netlist to 1.5 times it
cells = 52000

[limits]
ir_drop_pct = 2

# signals on M1 to M7, M8 and M9 carry power
[routing]
top_layer = "M7"

# macro power for the static drop analysis, the specification's figures
# scaled by 888.88 / 714 with the clock
[power]
macro_mw.fakeram_256x64 = 1.867
macro_mw.fakeram_256x128 = 3.112
macro_mw.fakeram7_128x64 = 1.245

# core clock, 1.4 GHz
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.714
uncertainty_ns = [0.010, 0.025]

# register clock, 700 MHz, synchronous 1:2
[[timing.clock]]
name = "clk_reg"
modes = ["func"]
period_ns = 1.428
uncertainty_ns = [0.010, 0.025]

# scan shift, 100 MHz on both clock ports
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.025]

# sample input, west
[[timing.port]]
name = "smp_*"
modes = ["func"]
input_ns = [0.0, 0.45]

# LLR port and its handshakes, north
[[timing.port]]
name = "llr_*"
modes = ["func"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]

# matrix output handshake, east
[[timing.port]]
name = "mtx_ready"
modes = ["func"]
input_ns = [0.0, 0.35]

# matrix output, east
[[timing.port]]
name = "mtx_*"
modes = ["func"]
output_ns = [0.0, 0.33]

# AXI4-Lite and interrupt, south, on the register clock
[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 0.8]
output_ns = [0.0, 0.8]

[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 0.8]

# every port during scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# resets, scan controls and anything else
[[timing.port]]
name = "*"
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# turnaround from iteration-done to the last beat of the new set
[[goal]]
figure = "bench_turnaround_cycles"
max = 2300

# sample-memory read to accumulator update
[[goal]]
figure = "bench_latency_cycles"
max = 13

# the released outline: 196.182 x 130.680 um
[[goal]]
figure = "die_area_um2"
min = 25630
max = 25645

# workload power at TT, within release 1.5's 42.79 mW at 1.125 GHz
[[goal]]
figure = "power_mw"
max = 42.8
