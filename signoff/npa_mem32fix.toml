# Memory derivative with the port mends (release 1.6.1): release 1.6's
# function with the mends of portfix/, laid out again with release 1.6's
# settings
include = "signoff/npa_mem32.limits.toml"
name = "npa-mem32fix"
design = "build/npa_mem32fix/src/design.json"
related_clocks = [["clk_core", "clk_reg"]]

[files]
synth = "build/npa_mem32fix/3_place/3_3_stitch.v"
def = "build/npa_mem32fix/6_final/6_final.def"
gds = "build/npa_mem32fix/6_final/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "synthesis"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement, before the netlist that sign-off takes as synthesized"

# The layout flow copies distribution registers among their loads after
# global placement, the last change to the logic, so the netlist written
# after scan stitching stands as the synthesized one.
[[retimed]]
registers = ["u_datapath.u_accum.ds_*"]
reason = "the distribution registers are copied after global placement, each copy placed among the accumulators that it drives (clone list in the placement reports)"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "registers are 32-bit words, so the byte offset within a word is ignored, as the interface document says"

# The start is release 1.6's final layout as a database that make
# portfix-frozen-starts writes from release 1.6's DEF, since sign-off reads
# no database of the router's.
[frozen]
start = "build/npa_mem32/6_final/6_final_start.odb"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the level takes release 1.6's place in the parent: same ports, pin shapes and places, pin order and outline"
