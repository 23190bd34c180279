# Release 1.5: release 1.4 with metal-only ECO 2 (interrupt acknowledge)
include = "signoff/npa.limits.toml"
name = "npa-metal"
design = "build/npa_metal/src/design.json"
related_clocks = [["clk_core", "clk_reg"]]
# Twice the sign-off's own time-outs: the equivalence of the ECO's netlist
# with the resynthesised one rests on a SAT run over the lanes' partial
# products, which took 541 s beside another sign-off on run 34's machine;
# in run 34's sign-off, beside its other checks, it ran out of its time and
# left 80 registers undecided.
patience = 2

[files]
synth = "build/npa_metal/1_synth/npa.v"
def = "build/npa_metal/8_eco/8_eco.def"
gds = "build/npa_metal/8_eco/8_eco.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement; the resynthesized netlist has neither"

[[retimed]]
registers = ["u_datapath.u_accum.ds_*"]
reason = "the distribution registers are copied after global placement, each copy placed among the accumulators that it drives (clone list in the placement reports)"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "registers are 32-bit words, so the byte offset within a word is ignored, as the interface document says"

[frozen]
start = "build/npa_spare/6_final/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
reason = "metal-only ECO 2 on the routed release 1.4 layout: the change is made by rewiring its spare cells"

# ECO targets from the change plan: no cell added, removed, moved or
# resized, fill included; ECO 1 rerouted 553 nets for 333 new cells, and
# this change is about a tenth of that size.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 300
