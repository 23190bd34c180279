# Spare cells: release 1.1's source in the released floorplan, with groups
# of spare cells for metal-only ECOs. Only what differs from the release
# settings stands here; every other setting is the release's.

DERIVATIVE = npa_spare
RUN = $(BUILD)/$(DERIVATIVE)

# release 1.1's source, the copy that the ECO rules patch
RTL = $(addprefix $(BUILD)/npa_eco/src/,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))

# floorplan: release 1.1's pins at their places
export PIN_PLACES = flow/release_pins.txt

# spare cells
# Logic groups on a 13.3 um grid leave every cell within 20 um of one and
# put three groups across any 40 um window of the rows.
export SPARE_PITCH = 13.3
export SPARE_LOGIC_REACH = 20
export SPARE_FLOP_REACH = 30
export SPARE_ROW_LENGTH = 6
export SPARE_MIN_CELLS = 100
export SPARE_LOGIC_CELLS = flop:SDFHx1_ASAP7_75t_L:1:low nand:NAND2x1_ASAP7_75t_R:2:high nor:NOR2x1_ASAP7_75t_R:2:low \
	aoi:AOI22x1_ASAP7_75t_R:1:low ao:AO21x1_ASAP7_75t_R:1:low and:AND3x1_ASAP7_75t_R:1:low xor:XOR2x1_ASAP7_75t_R:1:low \
	inv:INVx1_ASAP7_75t_R:2:low buf:BUFx2_ASAP7_75t_R:1:low delay:HB1xp67_ASAP7_75t_R:1:low
export SPARE_REGISTER_CELLS = flop:SDFHx1_ASAP7_75t_L:4:low aoi:AOI22x1_ASAP7_75t_R:4:low nor:NOR2x1_ASAP7_75t_R:2:low \
	and:AND4x1_ASAP7_75t_R:1:high inv:INVx1_ASAP7_75t_R:1:low
# register groups: name, count and the flops among which they stand
export SPARE_REGISTER_UNITS = rf:12:^u_regs\. sc:12:^u_solver\.(?!g_|u_m)
export SPARE_TIES = TIEHIx1_ASAP7_75t_R TIELOx1_ASAP7_75t_R

# proofs of the copies with the spare stage, and of the chains, in the level's folder
EQUIV_CLONES_DIR = $(RUN)/equiv_clones
EQUIV_STITCH_DIR = $(RUN)/equiv_stitch
