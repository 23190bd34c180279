# Power recovery: release 1.5's function with each memory's clock gated by
# its access enable, in release 1.4's floorplan with its spare cells and
# release 1.5's pins. The spare settings come first; only what differs
# from them stands here.

include flow/spare.mk

DERIVATIVE = npa_lp
RUN = $(BUILD)/$(DERIVATIVE)

# the copy's files, which hold the level's three wrappers
LP_DESIGN = $(BUILD)/npa_lp/src/design.json
RTL = $(if $(wildcard $(LP_DESIGN)),$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(LP_DESIGN)))

# checks: each memory stays at release 1.4's place
export MACRO_PLACES = flow/lp_memory_places.txt

# each memory's clock gate within 10 um of its clock pin, at placement
export GATE_REACH = 10
