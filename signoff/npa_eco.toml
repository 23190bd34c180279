# Release 1.1: release 1.0 with functional ECO 1 (context counts)
include = "signoff/npa.limits.toml"
name = "npa-eco"
design = "build/npa_eco/src/design.json"
related_clocks = [["clk_core", "clk_reg"]]

[files]
synth = "build/npa_eco/1_synth/npa.v"
def = "build/npa_eco/8_eco/8_eco.def"
gds = "build/npa_eco/8_eco/8_eco.gds"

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
start = "build/npa/6_final/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "functional ECO 1 on the routed release 1.0 layout"
# The new clock gate with its five leaf buffers, and the new sinks: the
# 104 copies under the gate and their reset register on the control unit's
# leaf. The fill taken out under the new cells is not counted by the check.
except = ["u_count_gate*", "u_count_reset.reset_n*", "context_counts*"]

# ECO targets from the change plan: no release cell moved, removed or
# resized; the logic of the change is 327 cells and its repair may add up
# to 38 buffers (0.35 a new flop, the hold repair rate of release 1.0); the
# nets of the new cells' pins are about 500, and the router may move a few
# neighbours.
[[goal]]
figure = "cells_added"
max = 365

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 600
