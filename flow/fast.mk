# Speed grade: release 1.1 at 1.25 GHz in the released outline. Only what
# differs from the release settings stands here; every other setting is the
# release's.

DERIVATIVE = npa_fast
RUN = $(BUILD)/$(DERIVATIVE)

# release 1.1's source with the grade's RTL patch, the copy in the run folder
RTL = $(addprefix $(BUILD)/npa_fast/src/,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))

# constraints: the grade's function mode differs in its two clock lines
export SDC_FUNC = constraints/func_fast.sdc

# thresholds: synthesis may take SLVT cells and flops, and each scan twin
# keeps the threshold of the flop that synthesis chose
SYNTH_VT_TAGS = L R SL
export DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* \
	DFFHQN*_75t_R SDF*_75t_R
export SCAN_FLOP_VT =

# floorplan: release 1.1's pins at their places
export PIN_PLACES = flow/release_pins.txt

# checks: timing-driven synthesis may grow the netlist up to 56%
export UTILIZATION_BOUNDS = 52.5 56.0
# The grade starts near 54%, so its bound's self-test grows the netlist
# past 56%.
UTILIZATION_GROWTH = 6
