# Memory derivative: release 1.5's function with its sample banks and LLR
# store built of 256x32 slices, in release 1.5's outline and pins. It
# carries the spare level's spare cells, so the spare settings come first;
# only what differs from them stands here.

include flow/spare.mk

DERIVATIVE = npa_mem32
RUN = $(BUILD)/$(DERIVATIVE)

# the copy's files, which hold the derivative's two wrappers
MEM32_DESIGN = $(BUILD)/npa_mem32/src/design.json
RTL = $(if $(wildcard $(MEM32_DESIGN)),$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(MEM32_DESIGN)))

# macros
export MACRO_MASTERS = fakeram7_256x32 fakeram7_128x64
export MACRO_COUNT = 13

# floorplan
# Each sample bank is two slices side by side and the LLR store two such
# pairs stacked under the north edge, with the halos and a pin channel
# between the slices of a pair. Reader A's slices face east, as the
# release's banks do; reader B's and the LLR store's face west, since the
# placer puts their logic west of them on every floorplan tried with their
# pins east (trials in the plan).
export LLR_COLUMNS = 2
export SLICE_FACING = u_smp_b_* west u_llr west
export MACRO_FACING = u_smp_b_* west u_llr.* west u_mtx.* west * east
# The store stands about 9 um further west than the release's channels
# would put it, so that the logic west and east of it keeps even density
# (region areas in the plan).
export SAMPLE_CHANNEL = 17.28
export LLR_GAP = 17.28
# Pins stay at release 1.5's places, so the list's north and east pins are
# held against release 1.5's LLR store x and matrix store y, not this
# floorplan's.
export PIN_REFERENCE = llr_x 78.786 store_y 54.576

# spare cells
# three groups of the narrow kinds in each inner pin channel, one in the
# middle and one a sixth of its length from each end
export SPARE_CHANNEL_CELLS = flop:SDFHx1_ASAP7_75t_L:1:low nand:NAND2x1_ASAP7_75t_R:1:high nor:NOR2x1_ASAP7_75t_R:1:low \
	inv:INVx1_ASAP7_75t_R:1:low buf:BUFx2_ASAP7_75t_R:1:low delay:HB1xp67_ASAP7_75t_R:1:low
export SPARE_CHANNEL_GROUPS = 3

# checks: the inner channels' end taps raise starting utilization
export UTILIZATION_BOUNDS = 52.5 54.5

# The derivative starts near 53.5%, so its bound's self-test grows the
# netlist past 54.5%.
UTILIZATION_GROWTH = 4
