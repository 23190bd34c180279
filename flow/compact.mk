# Compact derivative: release 1.1 in a 65% outline. Only what differs from
# the release settings stands here; every other setting is the release's.

DERIVATIVE = npa_compact
RUN = $(BUILD)/$(DERIVATIVE)

# release 1.1's source, the copy that the ECO rules patch
RTL = $(addprefix $(BUILD)/npa_eco/src/,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))

# floorplan
# 3:2 at 65% starting utilization: 423 rows by 3,215 sites of core with the
# release's 2.16 um margin
export DIE_AREA = 0 0 177.930 118.530
export CORE_AREA = 2.16 2.16 175.770 116.370
# The sample channel and the gap to the LLR store take part of the lost
# width, so that the logic west and east of the store keeps even density.
export SAMPLE_CHANNEL = 18.9
export LLR_GAP = 18.9
# The store stands a halo below the north edge. West-east traffic that
# crosses above it then has a routing strip besides the die's margin, and
# global route ends without overflow there.
export LLR_TOP_GAP = 1.032

# Pins keep release 1.1's order along each edge and move with their regions.
export PIN_PLACES = flow/release_pins.txt

# power grid
# top straps end near the north edge as in the release
export GRID_TOP_PITCH = 19.44

# checks
export FROZEN_DIE_UM = 177.930 118.530
export UTILIZATION_BOUNDS = 64.5 65.5
