# Layout settings of npa, by stage. Every value here goes to the stage
# scripts as an environment variable of the same name.

# platform
FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
export TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export SITE = asap7sc7p5t
export MACRO_MASTERS = fakeram_256x64 fakeram_256x128 fakeram7_128x64

# libraries: LVT first, since it gives the flops and clock buffers
VT_TAGS = L R SL
lib_files = $(foreach vt,$(2),$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib \
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz \
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz)
export MACRO_LIBS = $(foreach m,$(MACRO_MASTERS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
export SLOW_LIBS = $(call lib_files,SS,$(VT_TAGS))
export FAST_LIBS = $(call lib_files,FF,$(VT_TAGS))
export CELL_LEFS = $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
export MACRO_LEFS = $(foreach m,$(MACRO_MASTERS),$(PLATFORM_DIR)/lef/$(m).lef)

# Cells kept out everywhere: the kit's tiny drives, flops without a scan
# twin, latches, and flops of other thresholds.
export DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* \
	DFFHQN*_75t_R DFFHQN*_75t_SL SDF*_75t_R SDF*_75t_SL

# constraints
export SDC_FUNC = constraints/func.sdc
export SDC_SHIFT = constraints/shift.sdc

# synthesis
SYNTH_VT_TAGS = L R
export SYNTH_LIBS = $(call lib_files,SS,$(SYNTH_VT_TAGS)) $(MACRO_LIBS)
export SYNTH_LEFS = $(foreach vt,$(SYNTH_VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(MACRO_LEFS)
export SYNTH_DONT_USE = $(DONT_USE) SDF*
export SYNTH_TOP = npa
export SYNTH_RESETS = rst_core_n rst_reg_n

# floorplan
# The outline was fixed at RTL freeze, from the frozen netlist's area at 53%
# starting utilization; the specification derives it. Core height and width
# are whole rows (468) and sites (3,553).
export DIE_AREA = 0 0 196.182 130.680
export CORE_AREA = 2.16 2.16 194.022 128.520
export MACRO_HALO = 1.08
export PIN_CHANNEL = 3.24
export SAMPLE_CHANNEL = 21.6
# between sample bank B and the LLR store
export LLR_GAP = $(SAMPLE_CHANNEL)
# below the north edge, a track pitch for the pins' snap
export LLR_TOP_GAP = 0.048
export TAP_CELL = TAPCELL_ASAP7_75t_L
export TAP_DISTANCE = 25
export PIN_LAYER_HORIZONTAL = M4
export PIN_LAYER_VERTICAL = M5
# a list of pins whose order along each edge the layout keeps; empty lets
# the placer order them
export PIN_PLACES =

# power grid
export GRID_M5_PITCH = 5.4
export GRID_M6_PITCH = 5.4
export GRID_TOP_PITCH = 21.6
export GRID_TOP_WIDTH = 1.6
export GRID_M7_WIDTH = 0.544

# scan
export SCAN_CHAINS = 8
export SCAN_REG_CHAIN = 7
export SCAN_FLOP = SDFHx
# the scan twin's threshold: L, as every flop of the release is LVT; empty
# keeps the threshold of the flop that synthesis chose
export SCAN_FLOP_VT = L

# spare cells: none unless SPARE_PITCH sets the logic groups' grid
export SPARE_PITCH =

# placement
export PLACE_DENSITY = 0.62
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export CLOCK_LAYER = M5

# register cloning
export CLONE_PATTERN = *ds_*
export CLONE_GROUP_REGEXP = context_slice\[(\d+)\]
export CLONE_RADIUS = 20

# clock trees
export CTS_ROOT_BUFFER = BUFx12f_ASAP7_75t_L
export CTS_BUFFERS = BUFx12f_ASAP7_75t_L BUFx12_ASAP7_75t_L
export CTS_CLUSTER_SIZE = 24
export CTS_CLUSTER_DIAMETER = 40
# The extracted hold reads a few ps worse than the estimate that repair uses.
export HOLD_MARGIN = 12
export HOLD_CELLS = HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
export CTS_DELAY_BUFFER = BUFx4_ASAP7_75t_L
export CTS_BALANCE_STEP = 10
export CTS_MACRO_ADVANCE = 40
export CTS_MACRO_WIRE_PRICE = 1.5
export CTS_MACRO_BUFFER = BUFx12f_ASAP7_75t_L
export CTS_MACRO_BUFFER_DELAY = 20

# routing
export ROUTING_ADJUSTMENT = 0.25
export ROUTE_ITERATIONS = 64
# Hold is repaired once more on the extracted routed wires, to the margin
# that the repair on estimates aimed at.
export HOLD_ECO_MARGIN = 12

# final: fillers of every threshold, since each must match its neighbours' implant
export FILL_CELLS = $(foreach vt,$(VT_TAGS),FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt) \
	DECAPx1_ASAP7_75t_$(vt) DECAPx2_ASAP7_75t_$(vt) DECAPx4_ASAP7_75t_$(vt) DECAPx6_ASAP7_75t_$(vt) DECAPx10_ASAP7_75t_$(vt))

# the project's own sign-off checks
export FROZEN_DIE_UM = 196.182 130.680
export UTILIZATION_BOUNDS = 52.5 53.5
export CLOCK_INSERTION_MAX_PS = 350
export CLOCK_SKEW_MAX_PS = 80
export SLVT_MAX_PCT = 28
