# Patina-NPA: synthesis and layout of the block npa
#
#   make                     every result, from synthesis to GDS, and the checks
#   make synth | floorplan | place | cts | route | final | gds
#   make ci-flow             synthesis to global placement, with its checks
#   make signoff             the sign-off on the final layout, the project's
#                            own checks and the hand-off views, then the
#                            same for the ECO of release 1.1, the compact
#                            derivative, the speed grade, the spare cells,
#                            the metal-only ECO of release 1.5, the
#                            memory derivative of release 1.6 and the
#                            power recovery of release 1.7
#   make eco                 the ECO of release 1.1 on the routed layout
#   make metal               the metal-only ECO of release 1.5 on release
#                            1.4's routed layout (make metal-trial maps it
#                            in memory first)
#   make mem32               the memory derivative (release 1.6), from RTL
#   make lp                  the power recovery (release 1.7), from RTL
#   make own-checks          the project's own checks (make own-checks-selftest
#                            shows that each fails on a bad input)
#   make handoff             the block's views for the parent, in 7_handoff
#   make lanes               cell counts at LANES = 2, 3 and 4
#
# A stage is redone when the content of its inputs changes: each has a
# stamp file with the hashes of its inputs and settings, rewritten only
# when these differ.

SHELL = bash
.SHELLFLAGS = -o pipefail -ec
.DEFAULT_GOAL = all

include tools/tools.mk
include flow/settings.mk
include flow/metal.mk

DESIGN = npa
# LANES = 4 gives the cell count nearest the planned 52,000 (make lanes)
LANES ?= 4
THREADS ?= 4
BUILD ?= build
RUN ?= $(BUILD)/$(DESIGN)
# the RTL files as sign-off reads them
RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# VARIANT=compact builds the compact derivative in its own folder
ifeq ($(VARIANT),compact)
include flow/compact.mk
endif
# VARIANT=fast builds the 1.25 GHz speed grade in its own folder
ifeq ($(VARIANT),fast)
include flow/fast.mk
endif
# VARIANT=spare builds release 1.1 with spare cells in its own folder
ifeq ($(VARIANT),spare)
include flow/spare.mk
endif
# VARIANT=mem32 builds the memory derivative in its own folder
ifeq ($(VARIANT),mem32)
include flow/mem32.mk
endif
# VARIANT=lp builds the power recovery in its own folder
ifeq ($(VARIANT),lp)
include flow/lp.mk
endif
# VARIANT=lpfix, mem32fix and fastfix build the power recovery, the memory
# derivative and the speed grade with the port mends, each in its own folder
ifeq ($(VARIANT),lpfix)
include flow/lpfix.mk
endif
ifeq ($(VARIANT),mem32fix)
include flow/mem32fix.mk
endif
ifeq ($(VARIANT),fastfix)
include flow/fastfix.mk
endif
# memories, each slice counted
MACRO_COUNT ?= 6

export THREADS
export FLOW_DIR = flow

SYNTH_DIR = $(RUN)/1_synth
FLOORPLAN_DIR = $(RUN)/2_floorplan
PLACE_DIR = $(RUN)/3_place
CTS_DIR = $(RUN)/4_cts
ROUTE_DIR = $(RUN)/5_route
FINAL_DIR = $(RUN)/6_final

NETLIST = $(SYNTH_DIR)/$(DESIGN).v
FLOW_LIB = flow/lib.tcl
SDC = $(SDC_FUNC) $(SDC_SHIFT)

# stamp of a stage: $(1) input files, $(2) settings
define stamp
	@mkdir -p $(@D)
	@{ printf '%s\n' $(foreach v,$(2),'$(v)=$($(v))') '$(TOOL_VERSIONS)'; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(@F) changed"; fi
endef

# run a layout stage: $(1) script, $(2) input database, $(3) stage folder,
# $(4) log name, $(5) more settings
define layout_stage
	mkdir -p $(3) && rm -f $(3)/$(4).figures && STAGE_DIR=$(3) FIGURES=$(3)/$(4).figures IN_DB=$(2) NETLIST=$(NETLIST) $(5) \
		$(PNR) $(1) 2>&1 | tee $(3)/$(4).log
endef

# Listed misses: own checks that fail on a level's released layout, each
# with the lines that its report must hold (tests/listed_misses.txt). In a
# loop over a level's own checks, after one check ran with $$status passed
# or failed, $(1) the level's name in the list, $(2) its build folder: a
# check that failed as listed is a miss, one that failed otherwise or passed
# while listed is a failure. The misses that a run saw go to MISSES_SEEN,
# which make signoff reads for its verdict.
LISTED_MISSES = tests/listed_misses.txt
MISSES_SEEN ?= $(abspath $(BUILD))/listed_misses.seen
define judge_own_check
if python3 tests/listed_miss.py $(LISTED_MISSES) $(1) $$check $(2) $$status $(MISSES_SEEN); then \
	[ $$status = passed ] || missed="$$missed $$check"; else failed="$$failed $$check"; fi
endef

all: place cts route final gds check

.PHONY: all synth floorplan place cts route final gds ci-flow lanes check check-selftest signoff clean FORCE
FORCE:

# synthesis
SYNTH_SETTINGS = LANES SYNTH_TOP SYNTH_RESETS SYNTH_LIBS SYNTH_LEFS SYNTH_DONT_USE SYNTH_EFFORT
synth: $(NETLIST)

$(SYNTH_DIR)/synth.stamp: FORCE
	$(call stamp,$(RTL) tools/synth.tcl $(SDC_FUNC),$(SYNTH_SETTINGS))

$(NETLIST): $(SYNTH_DIR)/synth.stamp
	SYNTH_RTL="$(RTL)" SYNTH_PARAMETERS="LANES=$(LANES)" SYNTH_SDC=$(SDC_FUNC) \
	SYNTH_EFFORT=$(SYNTH_EFFORT) SIGNOFF_SDC_DIR=$(SIGNOFF_SDC_DIR) \
	SYNTH_REPORTS=$(SYNTH_DIR) SYNTH_STAGES=$(SYNTH_DIR)/stages SYNTH_NETLIST=$@ \
		$(SYNTHESIZE) 2>&1 | tee $(SYNTH_DIR)/synth.log

# floorplan: outline, macros, pins and taps; power grid; scan flops
FLOORPLAN_SETTINGS = DIE_AREA CORE_AREA MACRO_HALO PIN_CHANNEL SAMPLE_CHANNEL LLR_GAP LLR_TOP_GAP LLR_COLUMNS SLICE_FACING \
	TAP_CELL TAP_DISTANCE PIN_LAYER_HORIZONTAL PIN_LAYER_VERTICAL PIN_PLACES PIN_REFERENCE SCAN_FLOP SCAN_FLOP_VT SLOW_LIBS FAST_LIBS DONT_USE \
	MACRO_MASTERS
PDN_SETTINGS = GRID_M5_PITCH GRID_M6_PITCH GRID_TOP_PITCH GRID_TOP_WIDTH GRID_M7_WIDTH
floorplan: $(FLOORPLAN_DIR)/2_3_scan.odb

$(FLOORPLAN_DIR)/2_1.stamp: $(NETLIST) FORCE
	$(call stamp,$(NETLIST) flow/floorplan.tcl $(FLOW_LIB) $(SDC) $(PIN_PLACES),$(FLOORPLAN_SETTINGS))
$(FLOORPLAN_DIR)/2_1_floorplan.odb: $(FLOORPLAN_DIR)/2_1.stamp
	$(call layout_stage,flow/floorplan.tcl,,$(FLOORPLAN_DIR),2_1_floorplan)

$(FLOORPLAN_DIR)/2_2.stamp: $(FLOORPLAN_DIR)/2_1_floorplan.odb FORCE
	$(call stamp,$< flow/pdn.tcl $(FLOW_LIB),$(PDN_SETTINGS))
$(FLOORPLAN_DIR)/2_2_pdn.odb: $(FLOORPLAN_DIR)/2_2.stamp
	$(call layout_stage,flow/pdn.tcl,$(FLOORPLAN_DIR)/2_1_floorplan.odb,$(FLOORPLAN_DIR),2_2_pdn)

$(FLOORPLAN_DIR)/2_3.stamp: $(FLOORPLAN_DIR)/2_2_pdn.odb FORCE
	$(call stamp,$< flow/scan_replace.tcl $(FLOW_LIB),SCAN_FLOP SCAN_FLOP_VT)
$(FLOORPLAN_DIR)/2_3_scan.odb: $(FLOORPLAN_DIR)/2_3.stamp
	$(call layout_stage,flow/scan_replace.tcl,$(FLOORPLAN_DIR)/2_2_pdn.odb,$(FLOORPLAN_DIR),2_3_scan)

# placement: global, register copies, scan chains, detailed, reports
PLACE_SETTINGS = PLACE_DENSITY MIN_ROUTING_LAYER MAX_ROUTING_LAYER CLOCK_LAYER PIN_LAYER_HORIZONTAL PIN_LAYER_VERTICAL PIN_PLACES PIN_REFERENCE
CLONE_SETTINGS = CLONE_PATTERN CLONE_GROUP_REGEXP CLONE_RADIUS
SCAN_SETTINGS = SCAN_CHAINS SCAN_REG_CHAIN
place: $(PLACE_DIR)/3_4_detail.odb $(PLACE_DIR)/timing.done $(PLACE_DIR)/placed.png

$(PLACE_DIR)/3_1.stamp: $(FLOORPLAN_DIR)/2_3_scan.odb FORCE
	$(call stamp,$< flow/global_place.tcl $(FLOW_LIB) $(SDC) $(PIN_PLACES),$(PLACE_SETTINGS))
$(PLACE_DIR)/3_1_global.odb: $(PLACE_DIR)/3_1.stamp
	$(call layout_stage,flow/global_place.tcl,$(FLOORPLAN_DIR)/2_3_scan.odb,$(PLACE_DIR),3_1_global)

$(PLACE_DIR)/3_2.stamp: $(PLACE_DIR)/3_1_global.odb FORCE
	$(call stamp,$< flow/clone.tcl $(FLOW_LIB),$(CLONE_SETTINGS))
$(PLACE_DIR)/3_2_clone.odb: $(PLACE_DIR)/3_2.stamp
	$(call layout_stage,flow/clone.tcl,$(PLACE_DIR)/3_1_global.odb,$(PLACE_DIR),3_2_clone)

# spare cells after the copies, where SPARE_PITCH is set
SPARE_SETTINGS = SPARE_PITCH SPARE_LOGIC_REACH SPARE_FLOP_REACH SPARE_ROW_LENGTH SPARE_MIN_CELLS SPARE_LOGIC_CELLS \
	SPARE_REGISTER_CELLS SPARE_REGISTER_UNITS SPARE_TIES SPARE_CHANNEL_CELLS SPARE_CHANNEL_GROUPS MACRO_HALO TAP_CELL SCAN_FLOP SITE
STITCH_FROM = $(if $(SPARE_PITCH),3_2_spare,3_2_clone)

# Where CELLS_OUT_OF_MACROS is set, the cells that global placement left
# over a memory are first moved beside it (flow/out_of_macros.tcl), so
# that the spare stage sees them about where they will stand.
SPARE_FROM = $(if $(CELLS_OUT_OF_MACROS),3_2_out,3_2_clone)
$(PLACE_DIR)/3_2s.stamp: $(PLACE_DIR)/3_2_clone.odb FORCE
	$(call stamp,$< flow/spare.tcl $(FLOW_LIB) $(if $(CELLS_OUT_OF_MACROS),flow/out_of_macros.tcl),$(SPARE_SETTINGS))
$(PLACE_DIR)/3_2_spare.odb: $(PLACE_DIR)/3_2s.stamp
	$(if $(CELLS_OUT_OF_MACROS),$(call layout_stage,flow/out_of_macros.tcl,$(PLACE_DIR)/3_2_clone.odb,$(PLACE_DIR),3_2_out))
	$(call layout_stage,flow/spare.tcl,$(PLACE_DIR)/$(SPARE_FROM).odb,$(PLACE_DIR),3_2_spare)

$(PLACE_DIR)/3_3.stamp: $(PLACE_DIR)/$(STITCH_FROM).odb FORCE
	$(call stamp,$< flow/scan_stitch.tcl $(FLOW_LIB),$(SCAN_SETTINGS))
$(PLACE_DIR)/3_3_stitch.odb: $(PLACE_DIR)/3_3.stamp
	$(call layout_stage,flow/scan_stitch.tcl,$(PLACE_DIR)/$(STITCH_FROM).odb,$(PLACE_DIR),3_3_stitch)

# Where GATE_PLACE is set, each memory's clock gate is first moved beside
# its memory's clock pin (flow/place_gates.tcl).
DETAIL_FROM = $(if $(GATE_PLACE),3_3_gates,3_3_stitch)
$(PLACE_DIR)/3_4.stamp: $(PLACE_DIR)/3_3_stitch.odb FORCE
	$(call stamp,$< flow/detail_place.tcl $(FLOW_LIB) $(SDC) $(if $(GATE_PLACE),flow/place_gates.tcl),$(PLACE_SETTINGS))
$(PLACE_DIR)/3_4_detail.odb: $(PLACE_DIR)/3_4.stamp
	$(if $(GATE_PLACE),$(call layout_stage,flow/place_gates.tcl,$(PLACE_DIR)/3_3_stitch.odb,$(PLACE_DIR),3_3_gates))
	$(call layout_stage,flow/detail_place.tcl,$(PLACE_DIR)/$(DETAIL_FROM).odb,$(PLACE_DIR),3_4_detail,\
		CLONE_LIST_IN=$(PLACE_DIR)/clones.rpt CLONE_LIST_OUT=$(PLACE_DIR)/clones_detail.rpt)

$(PLACE_DIR)/timing.done: $(PLACE_DIR)/3_4_detail.odb flow/report_timing.tcl
	$(call layout_stage,flow/report_timing.tcl,$<,$(PLACE_DIR),timing)
	touch $@

$(PLACE_DIR)/placed.png: $(PLACE_DIR)/3_4_detail.odb flow/picture.tcl
	STAGE_DIR=$(PLACE_DIR) IN_DEF=$(PLACE_DIR)/3_4_detail.def PICTURE_FILE=$@ \
		$(PICTURE) flow/picture.tcl 2>&1 | tee $(PLACE_DIR)/picture.log

# clock trees, with hold repair
CTS_SETTINGS = CLOCK_LAYER CTS_ROOT_BUFFER CTS_BUFFERS CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_DELAY_BUFFER CTS_BALANCE_STEP CTS_MACRO_ADVANCE CTS_MACRO_WIRE_PRICE CTS_MACRO_BUFFER CTS_MACRO_BUFFER_DELAY HOLD_MARGIN HOLD_CELLS
cts: $(CTS_DIR)/4_cts.odb $(CTS_DIR)/timing.done $(CTS_DIR)/clocks.done

$(CTS_DIR)/4.stamp: $(PLACE_DIR)/3_4_detail.odb FORCE
	$(call stamp,$< flow/cts.tcl $(FLOW_LIB) $(SDC) $(CTS_HOOK),$(CTS_SETTINGS))
$(CTS_DIR)/4_cts.odb: $(CTS_DIR)/4.stamp
	$(call layout_stage,flow/cts.tcl,$(PLACE_DIR)/3_4_detail.odb,$(CTS_DIR),4_cts,\
		CLONE_LIST_IN=$(PLACE_DIR)/clones_detail.rpt CLONE_LIST_OUT=$(CTS_DIR)/clones.rpt)

$(CTS_DIR)/timing.done: $(CTS_DIR)/4_cts.odb flow/report_timing.tcl
	$(call layout_stage,flow/report_timing.tcl,$<,$(CTS_DIR),timing,CLOCK_TREE_BUILT=1)
	touch $@

$(CTS_DIR)/clocks.done: $(CTS_DIR)/4_cts.odb flow/clock_report.tcl
	$(call layout_stage,flow/clock_report.tcl,$<,$(CTS_DIR),clocks_slow,CORNERS=slow CLOCK_TREE_BUILT=1)
	$(call layout_stage,flow/clock_report.tcl,$<,$(CTS_DIR),clocks_fast,CORNERS=fast CLOCK_TREE_BUILT=1)
	touch $@

# routing
ROUTE_SETTINGS = MIN_ROUTING_LAYER MAX_ROUTING_LAYER CLOCK_LAYER ROUTING_ADJUSTMENT HOLD_MARGIN HOLD_CELLS
route: $(ROUTE_DIR)/5_3_hold_eco.odb

$(ROUTE_DIR)/5_1.stamp: $(CTS_DIR)/4_cts.odb FORCE
	$(call stamp,$< flow/global_route.tcl $(FLOW_LIB) $(SDC),$(ROUTE_SETTINGS))
$(ROUTE_DIR)/5_1_global_route.odb: $(ROUTE_DIR)/5_1.stamp
	$(call layout_stage,flow/global_route.tcl,$(CTS_DIR)/4_cts.odb,$(ROUTE_DIR),5_1_global_route,CLOCK_TREE_BUILT=1 \
		CLONE_LIST_IN=$(CTS_DIR)/clones.rpt CLONE_LIST_OUT=$(ROUTE_DIR)/clones_global_route.rpt)

$(ROUTE_DIR)/5_2.stamp: $(ROUTE_DIR)/5_1_global_route.odb FORCE
	$(call stamp,$< flow/detail_route.tcl $(FLOW_LIB),ROUTE_ITERATIONS)
$(ROUTE_DIR)/5_2_route.odb: $(ROUTE_DIR)/5_2.stamp
	$(call layout_stage,flow/detail_route.tcl,$(ROUTE_DIR)/5_1_global_route.odb,$(ROUTE_DIR),5_2_route,CLOCK_TREE_BUILT=1)

# final views, extraction, timing and clocks on the extracted wires, GDS
final: $(FINAL_DIR)/6_final.odb $(FINAL_DIR)/timing.done $(FINAL_DIR)/clocks.done
gds: $(FINAL_DIR)/6_final.gds

# hold ECO on the extracted routed wires
$(ROUTE_DIR)/5_3.stamp: $(ROUTE_DIR)/5_2_route.odb FORCE
	$(call stamp,$< flow/hold_eco.tcl $(FLOW_LIB) $(SDC),HOLD_ECO_MARGIN HOLD_CELLS ROUTE_ITERATIONS)
$(ROUTE_DIR)/5_3_hold_eco.odb: $(ROUTE_DIR)/5_3.stamp
	$(call layout_stage,flow/hold_eco.tcl,$(ROUTE_DIR)/5_2_route.odb,$(ROUTE_DIR),5_3_hold_eco,CLOCK_TREE_BUILT=1 \
		CLONE_LIST_IN=$(ROUTE_DIR)/clones_global_route.rpt CLONE_LIST_OUT=$(ROUTE_DIR)/clones_hold_eco.rpt)

$(FINAL_DIR)/6.stamp: $(ROUTE_DIR)/5_3_hold_eco.odb FORCE
	$(call stamp,$< flow/final.tcl $(FLOW_LIB),FILL_CELLS)
$(FINAL_DIR)/6_final.odb: $(FINAL_DIR)/6.stamp
	$(call layout_stage,flow/final.tcl,$(ROUTE_DIR)/5_3_hold_eco.odb,$(FINAL_DIR),6_final,CLOCK_TREE_BUILT=1)

$(FINAL_DIR)/timing.done: $(FINAL_DIR)/6_final.odb flow/report_timing.tcl
	$(call layout_stage,flow/report_timing.tcl,$<,$(FINAL_DIR),timing,CLOCK_TREE_BUILT=1 PARASITICS=$(FINAL_DIR)/6_final.spef)
	touch $@

$(FINAL_DIR)/clocks.done: $(FINAL_DIR)/6_final.odb flow/clock_report.tcl
	$(call layout_stage,flow/clock_report.tcl,$<,$(FINAL_DIR),clocks_slow,CORNERS=slow CLOCK_TREE_BUILT=1 PARASITICS=$(FINAL_DIR)/6_final.spef)
	$(call layout_stage,flow/clock_report.tcl,$<,$(FINAL_DIR),clocks_fast,CORNERS=fast CLOCK_TREE_BUILT=1 PARASITICS=$(FINAL_DIR)/6_final.spef)
	touch $@

$(FINAL_DIR)/6_final.gds: $(FINAL_DIR)/6_final.odb flow/gds_merge.py
	$(LAYOUT_PYTHON) flow/gds_merge.py $(FINAL_DIR)/6_final.def $@ 2>&1 | tee $(FINAL_DIR)/gds.log

# checks
check: $(FLOORPLAN_DIR)/2_3_scan.odb $(PLACE_DIR)/3_4_detail.odb
	$(call layout_stage,flow/check_floorplan.tcl,$(FLOORPLAN_DIR)/2_3_scan.odb,$(FLOORPLAN_DIR),check_floorplan,CHECK_STAGE=floorplan)
	$(call layout_stage,flow/check_floorplan.tcl,$(PLACE_DIR)/3_4_detail.odb,$(PLACE_DIR),check_placed,CHECK_STAGE=placed)

# The checker must fail on a floorplan whose store is flipped.
check-selftest: $(FLOORPLAN_DIR)/2_3_scan.odb
	$(call layout_stage,flow/flip_macro.tcl,$<,$(RUN)/selftest,flip_macro)
	if CHECK_STAGE=floorplan STAGE_DIR=$(RUN)/selftest IN_DB=$(RUN)/selftest/flipped.odb \
		$(PNR) flow/check_floorplan.tcl > $(RUN)/selftest/check.log 2>&1; then \
		echo "the checker passed a flipped macro"; exit 1; fi
	grep FAIL $(RUN)/selftest/check.log

# With MACRO_PLACES set, the checker must fail on a bank moved by a site.
.PHONY: places-selftest
places-selftest: $(FLOORPLAN_DIR)/2_3_scan.odb
	test -n "$(MACRO_PLACES)"
	mkdir -p $(RUN)/selftest
	awk '$$1 == "u_smp_b_odd.u_macro" { $$2 = sprintf("%.3f", $$2 + 0.054) } { print }' $(MACRO_PLACES) > $(RUN)/selftest/moved_places.txt
	if MACRO_PLACES=$(RUN)/selftest/moved_places.txt CHECK_STAGE=floorplan STAGE_DIR=$(RUN)/selftest IN_DB=$< \
		$(PNR) flow/check_floorplan.tcl > $(RUN)/selftest/places.log 2>&1; then \
		echo "the checker passed a memory moved by a site"; exit 1; fi
	grep '^FAIL  place:' $(RUN)/selftest/places.log

# With GATE_REACH set, the placed check must fail with the gates held to 1 um.
.PHONY: gate-reach-selftest
gate-reach-selftest: $(PLACE_DIR)/3_4_detail.odb
	test -n "$(GATE_REACH)"
	mkdir -p $(RUN)/selftest
	if GATE_REACH=1 CHECK_STAGE=placed STAGE_DIR=$(RUN)/selftest IN_DB=$< \
		$(PNR) flow/check_floorplan.tcl > $(RUN)/selftest/gate_reach.log 2>&1; then \
		echo "the checker passed memory clock gates held to 1 um"; exit 1; fi
	grep '^FAIL  gate:' $(RUN)/selftest/gate_reach.log

# static drop of the placed layout, to compare grids before routing
.PHONY: ir-estimate
ir-estimate: $(PLACE_DIR)/3_4_detail.odb flow/ir_estimate.tcl
	$(call layout_stage,flow/ir_estimate.tcl,$<,$(PLACE_DIR),ir_estimate)

# routing use by window after a fresh global route of the placed layout
.PHONY: congestion-map
congestion-map: $(PLACE_DIR)/3_4_detail.odb flow/congestion_map.tcl
	$(call layout_stage,flow/congestion_map.tcl,$<,$(PLACE_DIR),congestion_map)
	python3 flow/congestion_map.py $(PLACE_DIR)/congestion_map.guide $(PLACE_DIR)/3_4_detail.def $(TECH_LEF) \
		$(ROUTING_ADJUSTMENT) $(PLACE_DIR)/congestion_map.pgm $(PLACE_DIR)/congestion_map.rpt $(MACRO_LEFS)
	convert $(PLACE_DIR)/congestion_map.pgm $(PLACE_DIR)/congestion_map.png
	grep -h Tightest $(PLACE_DIR)/congestion_map.log
	cat $(PLACE_DIR)/congestion_map.rpt

# cell area and free area west of the LLR store, beneath it and east of it
.PHONY: region-area
region-area: $(PLACE_DIR)/3_4_detail.odb flow/region_area.tcl
	$(call layout_stage,flow/region_area.tcl,$<,$(PLACE_DIR),regions)

# The utilization bound must fail on the floorplan with UTILIZATION_GROWTH
# percent more cell area.
UTILIZATION_GROWTH ?= 2
.PHONY: utilization-selftest
utilization-selftest: $(FLOORPLAN_DIR)/2_3_scan.odb
	mkdir -p $(RUN)/selftest
	STAGE_DIR=$(RUN)/selftest IN_DB=$< OUT_DB=$(RUN)/selftest/grown.odb GROWTH_PCT=$(UTILIZATION_GROWTH) \
		$(PNR) flow/grow_netlist.tcl > $(RUN)/selftest/grow.log 2>&1
	if CHECK_STAGE=floorplan STAGE_DIR=$(RUN)/selftest IN_DB=$(RUN)/selftest/grown.odb \
		$(PNR) flow/check_floorplan.tcl > $(RUN)/selftest/utilization.log 2>&1; then \
		echo "the checker passed a netlist $(UTILIZATION_GROWTH)% larger"; exit 1; fi
	grep -h "^added" $(RUN)/selftest/grow.log
	grep "FAIL  utilization" $(RUN)/selftest/utilization.log

ci-flow: $(PLACE_DIR)/3_1_global.odb check-selftest
	$(CHECK_SYNTH_LOG) $(SYNTH_DIR)/synth.log
	$(call layout_stage,flow/ci_checks.tcl,$<,$(PLACE_DIR),ci_func,CHECK_MODE=func)
	$(call layout_stage,flow/ci_checks.tcl,$<,$(PLACE_DIR),ci_shift,CHECK_MODE=shift)
	flow/check_logs.sh $(FLOORPLAN_DIR)/2_1_floorplan.log $(PLACE_DIR)/3_1_global.log $(PLACE_DIR)/ci_func.log $(PLACE_DIR)/ci_shift.log

# Hand-off views of the finished block for the top
HANDOFF_DIR ?= $(RUN)/7_handoff
# the layout that the views come from, and its folder of reports
HANDOFF_FROM ?= $(FINAL_DIR)/6_final
HANDOFF_FINAL_DIR = $(patsubst %/,%,$(dir $(HANDOFF_FROM)))
handoff: $(HANDOFF_DIR)/handoff.rpt

$(HANDOFF_DIR)/handoff.rpt: $(HANDOFF_FROM).odb $(HANDOFF_FROM).gds $(SDC) \
		flow/abstract.tcl flow/timing_model.tcl $(FLOW_LIB) tests/check_handoff.py \
		flow/handoff_timing.tcl flow/handoff_timing.py $(HANDOFF_FINAL_DIR)/timing.done $(HANDOFF_FINAL_DIR)/clocks.done \
		flow/parent_sdc.tcl tests/check_parent_sdc.py tests/parent_sdc_session.tcl
	rm -rf $(HANDOFF_DIR) && mkdir -p $(HANDOFF_DIR)
	cp $(HANDOFF_FROM).gds $(HANDOFF_DIR)/$(DESIGN).gds
	cp $(HANDOFF_FROM).v $(HANDOFF_DIR)/$(DESIGN).v
	cp $(HANDOFF_FROM).spef $(HANDOFF_DIR)/$(DESIGN).spef
	cp $(SDC_FUNC) $(HANDOFF_DIR)/func.sdc
	cp $(SDC_SHIFT) $(HANDOFF_DIR)/shift.sdc
	grep -v '^set_driving_cell' $(SDC_FUNC) > $(HANDOFF_DIR)/func_views.sdc
	test $$(grep -c '^set_driving_cell' $(SDC_FUNC)) -eq 1
	IN_DB=$(HANDOFF_FROM).odb OUT_FILE=$(HANDOFF_DIR)/$(DESIGN).lef \
		$(PNR) flow/abstract.tcl > $(HANDOFF_DIR)/abstract.log 2>&1
	$(call timing_view,slow,ss)
	$(call timing_view,fast,ff)
# timing report, one corner a session
	IN_DB=$(HANDOFF_FROM).odb CORNERS=slow CLOCK_TREE_BUILT=1 PARASITICS=$(HANDOFF_FROM).spef \
	OUT_FILE=$(HANDOFF_DIR)/$(DESIGN)_timing_ss.part $(PNR) flow/handoff_timing.tcl > $(HANDOFF_DIR)/handoff_timing_ss.log 2>&1
	IN_DB=$(HANDOFF_FROM).odb CORNERS=fast CLOCK_TREE_BUILT=1 PARASITICS=$(HANDOFF_FROM).spef \
	OUT_FILE=$(HANDOFF_DIR)/$(DESIGN)_timing_ff.part $(PNR) flow/handoff_timing.tcl > $(HANDOFF_DIR)/handoff_timing_ff.log 2>&1
	python3 flow/handoff_timing.py $(HANDOFF_DIR)/$(DESIGN)_timing_ss.part $(HANDOFF_DIR)/$(DESIGN)_timing_ff.part \
		$(HANDOFF_FINAL_DIR) $(HANDOFF_DIR)/$(DESIGN)_timing.rpt
# standalone constraints for the parent
	mkdir -p $(PARENT_SDC_DIR)
	$(call parent_sdc,func,slow,ss)
	$(call parent_sdc,func,fast,ff)
	$(call parent_sdc,shift,slow,ss)
	$(call parent_sdc,shift,fast,ff)
	$(CHECK_PARENT_SDC) $(HANDOFF_DIR) $(PARENT_SDC_DIR) $(PARENT_SDC_DIR)/check $(HANDOFF_FROM).def $(SIGNOFF_REPORT) \
		> $(PARENT_SDC_DIR)/check.rpt || { cat $(PARENT_SDC_DIR)/check.rpt; exit 1; }
	python3 tests/check_handoff.py $(HANDOFF_FROM).def $(HANDOFF_DIR) $(DESIGN) > $@.new || { cat $@.new; exit 1; }
	mv $@.new $@ && cat $@

# one corner a session, since with both loaded every view gets the slow
# clock-to-output
define timing_view
	IN_DB=$(HANDOFF_FROM).odb CORNERS=$(1) CLOCK_TREE_BUILT=1 PARASITICS=$(HANDOFF_FROM).spef \
	SDC_FUNC=$(HANDOFF_DIR)/func_views.sdc VIEW_NAME=$(DESIGN)_$(2) OUT_FILE=$(HANDOFF_DIR)/$(DESIGN)_$(2).lib \
	CROSSINGS=$(HANDOFF_DIR)/crossings_$(2).rpt \
		$(PNR) flow/timing_model.tcl > $(HANDOFF_DIR)/timing_model_$(2).log 2>&1
endef

# The parent's constraints, one file a mode and corner with the budgets
# counted from the clock pins, and the flow's own timing of every port
# beside them. The check times each file afresh on the hand-off netlist
# and SPEF and holds it to that timing and to sign-off's slack.
PARENT_SDC_DIR = $(HANDOFF_DIR)/parent_sdc
SIGNOFF_REPORT ?= $(BUILD)/signoff/$(DESIGN)/report.json
CHECK_PARENT_SDC = TIMER="$(PNR)" python3 tests/check_parent_sdc.py
define parent_sdc
	MODE=$(1) CORNERS=$(2) IN_DB=$(HANDOFF_FROM).odb PARASITICS=$(HANDOFF_FROM).spef \
	OUT_FILE=$(HANDOFF_DIR)/$(DESIGN)_$(1)_$(3).sdc FIGURES=$(PARENT_SDC_DIR)/parent_sdc_$(1)_$(3).figures \
	PORT_SLACKS=$(PARENT_SDC_DIR)/parent_sdc_$(1)_$(3)_ports.rpt \
		$(PNR) flow/parent_sdc.tcl > $(PARENT_SDC_DIR)/parent_sdc_$(1)_$(3).log 2>&1
endef

# The project's own checks, on what sign-off does not measure. Each is run
# even when one before it fails.
CHECK_DIR = $(RUN)/checks
OWN_CHECKS = check-outline check-clocks check-slvt check-clones check-stage-timing \
	scan-sim xprop-netlist sim-netlist sim-lanes2
.PHONY: handoff own-checks own-checks-selftest $(filter check-%,$(OWN_CHECKS))

own-checks:
	@failed=""; missed=""; for check in $(OWN_CHECKS); do \
		if $(MAKE) --no-print-directory $$check; then status=passed; else status=failed; fi; \
		$(call judge_own_check,npa,$(RUN)); done; \
	if [ -n "$$failed" ]; then echo "FAIL own checks:$$failed"; exit 1; fi; \
	if [ -n "$$missed" ]; then echo "OPEN own checks: every check passed but the listed misses:$$missed"; exit 0; fi; echo "PASS own checks"

check-outline: $(FLOORPLAN_DIR)/2_3_scan.odb
	$(call layout_stage,flow/check_floorplan.tcl,$<,$(CHECK_DIR),floorplan,CHECK_STAGE=floorplan)

check-clocks: $(FINAL_DIR)/clocks.done
	@mkdir -p $(CHECK_DIR)
	python3 tests/check_clocks.py $(FINAL_DIR) $(CLOCK_INSERTION_MAX_PS) $(CLOCK_SKEW_MAX_PS) $(MACRO_COUNT) 2>&1 | tee $(CHECK_DIR)/clocks.log

check-slvt: $(FINAL_DIR)/6_final.odb
	@mkdir -p $(CHECK_DIR)
	python3 tests/check_slvt.py $(FINAL_DIR)/6_final.v $(SLVT_MAX_PCT) 2>&1 | tee $(CHECK_DIR)/slvt.log

# The list as the last stage with timing repair left it
FINAL_CLONE_LIST = $(ROUTE_DIR)/clones_hold_eco.rpt
check-clones: $(FINAL_DIR)/6_final.odb $(ROUTE_DIR)/5_3_hold_eco.odb
	$(call layout_stage,flow/check_clones.tcl,$<,$(CHECK_DIR),clones,CLONE_LIST=$(FINAL_CLONE_LIST))

# the stage report again, on the extracted final layout, against a fresh report
check-stage-timing: $(FINAL_DIR)/6_final.odb
	$(call layout_stage,flow/report_timing.tcl,$<,$(CHECK_DIR)/timing,timing,CLOCK_TREE_BUILT=1 PARASITICS=$(FINAL_DIR)/6_final.spef)
	$(call layout_stage,flow/check_stage_timing.tcl,$<,$(CHECK_DIR),stage_timing,CLOCK_TREE_BUILT=1 PARASITICS=$(FINAL_DIR)/6_final.spef \
		TIMING_REPORT=$(CHECK_DIR)/timing/timing.rpt)

# Each own check must fail on a bad input: a tightened outline and
# utilization, tightened clock and SLVT limits, a figure taken out, a
# netlist with a cell of no known kind, a clone list with one copy dropped
# and one made up, a clone list that names a load which is gone, a stage
# report with a stage emptied and a slack changed, views with the wrong
# size and a pin taken out, a timing report without its port groups, and
# parent constraints with one port's budget dropped.
SELFTEST_DIR = $(CHECK_DIR)/selftest
define must_fail
	if $(2) > $(SELFTEST_DIR)/$(1).log 2>&1; then echo "FAIL $(1): the check passed a bad input"; exit 1; fi
	echo "$(1):" && grep FAIL $(SELFTEST_DIR)/$(1).log
endef

own-checks-selftest: $(FLOORPLAN_DIR)/2_3_scan.odb $(FINAL_DIR)/clocks.done $(FINAL_DIR)/6_final.odb \
		$(ROUTE_DIR)/5_3_hold_eco.odb $(HANDOFF_DIR)/handoff.rpt check-stage-timing
	rm -rf $(SELFTEST_DIR) && mkdir -p $(SELFTEST_DIR)/clocks $(SELFTEST_DIR)/handoff
	$(call layout_stage,flow/floorplan.tcl,,$(SELFTEST_DIR),moved_outline,DIE_AREA="0 0 196.236 130.680" CORE_AREA="2.16 2.16 194.076 128.520")
	$(call must_fail,outline,CHECK_STAGE=floorplan STAGE_DIR=$(SELFTEST_DIR) FIGURES=$(SELFTEST_DIR)/outline.figures \
		IN_DB=$(SELFTEST_DIR)/2_1_floorplan.odb $(PNR) flow/check_floorplan.tcl)
	$(call must_fail,clocks_skew,python3 tests/check_clocks.py $(FINAL_DIR) $(CLOCK_INSERTION_MAX_PS) 40)
	cp $(FINAL_DIR)/clocks_*.rpt $(FINAL_DIR)/clocks_*.figures $(SELFTEST_DIR)/clocks/
	sed -i '/^skew_ps_clk_reg_fast/d' $(SELFTEST_DIR)/clocks/clocks_fast.figures
	$(call must_fail,clocks_figure,python3 tests/check_clocks.py $(SELFTEST_DIR)/clocks $(CLOCK_INSERTION_MAX_PS) $(CLOCK_SKEW_MAX_PS))
	$(call must_fail,slvt_limit,python3 tests/check_slvt.py $(FINAL_DIR)/6_final.v 4)
	sed 's/^endmodule/ MYSTERYx1_ASAP7_75t_Q extra (.A(clk_core));\nendmodule/' $(FINAL_DIR)/6_final.v > $(SELFTEST_DIR)/unknown_cell.v
	$(call must_fail,slvt_parse,python3 tests/check_slvt.py $(SELFTEST_DIR)/unknown_cell.v $(SLVT_MAX_PCT))
	awk '/_copy/ && !dropped { dropped = 1; next } { print } END { print "u_datapath.u_accum.ds_x[0]  9  u_datapath.u_accum.ds_x[0]_copy9  1  0.00  0.00  _000001_/A" }' \
		$(FINAL_CLONE_LIST) > $(SELFTEST_DIR)/clones.rpt
	$(call must_fail,clones,STAGE_DIR=$(SELFTEST_DIR) FIGURES=$(SELFTEST_DIR)/clones.figures IN_DB=$(FINAL_DIR)/6_final.odb \
		CLONE_LIST=$(SELFTEST_DIR)/clones.rpt $(PNR) flow/check_clones.tcl)
	awk '!done && !/^#/ && NF >= 7 && $$3 != "moved" { $$7 = "no_such_cell/A"; done = 1 } { print }' $(FINAL_CLONE_LIST) > $(SELFTEST_DIR)/clones_gone.rpt
	$(call must_fail,clones_gone,STAGE_DIR=$(SELFTEST_DIR) FIGURES=$(SELFTEST_DIR)/clones_gone.figures IN_DB=$(FINAL_DIR)/6_final.odb \
		CLONE_LIST=$(SELFTEST_DIR)/clones_gone.rpt $(PNR) flow/check_clones.tcl)
	sed -E 's/^(rd +)[0-9]+ .*/\10/; s/^(pr +[0-9]+ +[0-9]+ +)[0-9.-]+/\1 99.9/' $(CHECK_DIR)/timing/timing.rpt > $(SELFTEST_DIR)/timing.rpt
	$(call must_fail,stage_timing,STAGE_DIR=$(SELFTEST_DIR) FIGURES=$(SELFTEST_DIR)/stage_timing.figures IN_DB=$(FINAL_DIR)/6_final.odb \
		CLOCK_TREE_BUILT=1 PARASITICS=$(FINAL_DIR)/6_final.spef TIMING_REPORT=$(SELFTEST_DIR)/timing.rpt $(PNR) flow/check_stage_timing.tcl)
	for file in $(HANDOFF_DIR)/*; do ln -s $$(realpath $$file) $(SELFTEST_DIR)/handoff/; done
	rm $(SELFTEST_DIR)/handoff/$(DESIGN).lef $(SELFTEST_DIR)/handoff/$(DESIGN)_ff.lib $(SELFTEST_DIR)/handoff/$(DESIGN)_timing.rpt
	sed 's/^  SIZE .*/  SIZE 100 BY 100 ;/' $(HANDOFF_DIR)/$(DESIGN).lef > $(SELFTEST_DIR)/handoff/$(DESIGN).lef
	sed 's/pin("irq")/pin("irq_renamed")/' $(HANDOFF_DIR)/$(DESIGN)_ff.lib > $(SELFTEST_DIR)/handoff/$(DESIGN)_ff.lib
	sed '/^Port groups$$/,/^Ports without/d' $(HANDOFF_DIR)/$(DESIGN)_timing.rpt > $(SELFTEST_DIR)/handoff/$(DESIGN)_timing.rpt
	$(call must_fail,handoff,python3 tests/check_handoff.py $(FINAL_DIR)/6_final.def $(SELFTEST_DIR)/handoff $(DESIGN))
	mkdir -p $(SELFTEST_DIR)/parent_sdc
	for file in $(HANDOFF_DIR)/$(DESIGN).v $(HANDOFF_DIR)/$(DESIGN).spef $(HANDOFF_DIR)/$(DESIGN)_*_*.sdc; do \
		ln -s $$(realpath $$file) $(SELFTEST_DIR)/parent_sdc/; done
	rm $(SELFTEST_DIR)/parent_sdc/$(DESIGN)_func_ff.sdc
	sed 's/ scan_in\[5\]//' $(HANDOFF_DIR)/$(DESIGN)_func_ff.sdc > $(SELFTEST_DIR)/parent_sdc/$(DESIGN)_func_ff.sdc
	$(call must_fail,parent_sdc,$(CHECK_PARENT_SDC) $(SELFTEST_DIR)/parent_sdc $(PARENT_SDC_DIR) \
		$(SELFTEST_DIR)/parent_sdc/check $(FINAL_DIR) $(SIGNOFF_REPORT))
	echo "PASS every own check failed on its bad input"

# Hold buffers of the final layout by endpoint and by the stage that
# inserted them, and the worst hold paths of both modes at FF
HOLD_DIR = $(RUN)/hold
.PHONY: hold-report
hold-report: $(FINAL_DIR)/6_final.odb $(CTS_DIR)/4_cts.odb $(ROUTE_DIR)/5_1_global_route.odb flow/hold_census.tcl flow/hold_paths.tcl
	rm -rf $(HOLD_DIR) && mkdir -p $(HOLD_DIR)
	$(call layout_stage,flow/hold_census.tcl,$(CTS_DIR)/4_cts.odb,$(HOLD_DIR),census_cts,HOLD_STAGE=cts HOLD_NAMES_OUT=$(HOLD_DIR)/cts.names)
	$(call layout_stage,flow/hold_census.tcl,$(ROUTE_DIR)/5_1_global_route.odb,$(HOLD_DIR),census_grt,HOLD_STAGE=global_route HOLD_NAMES_OUT=$(HOLD_DIR)/grt.names)
	$(call layout_stage,flow/hold_census.tcl,$<,$(HOLD_DIR),census,HOLD_STAGE=route_eco \
		EARLIER_NAMES="cts:$(HOLD_DIR)/cts.names global_route:$(HOLD_DIR)/grt.names")
	$(call layout_stage,flow/hold_paths.tcl,$<,$(HOLD_DIR),hold_func,MODE=func CORNERS=fast CLOCK_TREE_BUILT=1 PARASITICS=$(FINAL_DIR)/6_final.spef)
	$(call layout_stage,flow/hold_paths.tcl,$<,$(HOLD_DIR),hold_shift,MODE=shift CORNERS=fast CLOCK_TREE_BUILT=1 PARASITICS=$(FINAL_DIR)/6_final.spef)
	cat $(HOLD_DIR)/hold_census.rpt

# Sign-off of release 1.0 with the project's configuration, its own checks
# and hand-off views; then the ECO of release 1.1 on that layout, with the
# same three on the ECO's layout; then the compact derivative (release 1.2),
# the speed grade (release 1.3), the spare cells (release 1.4), the
# metal-only ECO 2 (release 1.5), the memory derivative (release 1.6) and
# the power recovery (release 1.7), each built, signed off, checked and
# handed off, with the proofs of the speed grade's mutant survivors; then
# the levels with the port mends (releases 1.7.1, 1.6.1 and 1.3.1) likewise,
# and the port bench on every release; last the comparison of releases 1.0
# to 1.7 with the runs that released them. Every part runs even when one
# before it fails. The verdict is PASS when every part passed, OPEN when
# all that failed are listed misses (exit status 0, as for sign-off's own
# OPEN), and FAIL otherwise. The self-tests, which run checks on bad inputs
# that must fail, the mutant proofs, whose bad claims must be refuted, and
# the port bench, which must fail on the releases before the port mends,
# write into SELFTEST_LOGS; the console gets each
# one's verdict, with the last 20 lines of its log where it failed. Every
# make below runs silent (-s), so the console holds what the tools and
# checks print, not the commands.
SELFTEST_LOGS = $(BUILD)/signoff-selftests
signoff: all
	@failed=""; rm -f $(MISSES_SEEN); rm -rf $(SELFTEST_LOGS); mkdir -p $(SELFTEST_LOGS); \
	quiet() { name=$$1; shift; log=$(SELFTEST_LOGS)/$$name.log; \
		if $(MAKE) -s --no-print-directory "$$@" > $$log 2>&1; then echo "PASS $$name, log $$log"; \
		else tail -n 20 $$log; echo "FAIL $$name, log $$log"; return 1; fi; }; \
	signoff run signoff/$(DESIGN).toml -j 8 || failed="$$failed sign-off"; \
	$(MAKE) -s --no-print-directory own-checks || failed="$$failed own-checks"; \
	$(MAKE) -s --no-print-directory handoff || failed="$$failed handoff"; \
	$(MAKE) -s --no-print-directory eco eco-synth || failed="$$failed eco"; \
	signoff run signoff/$(DESIGN)_eco.toml -j 8 || failed="$$failed eco-sign-off"; \
	$(MAKE) -s --no-print-directory eco-own-checks || failed="$$failed eco-own-checks"; \
	$(MAKE) -s --no-print-directory eco-handoff || failed="$$failed eco-handoff"; \
	$(MAKE) -s --no-print-directory compact || failed="$$failed compact"; \
	signoff run signoff/$(DESIGN)_compact.toml -j 8 || failed="$$failed compact-sign-off"; \
	$(MAKE) -s --no-print-directory compact-own-checks || failed="$$failed compact-own-checks"; \
	$(MAKE) -s --no-print-directory compact-views || failed="$$failed compact-views"; \
	$(MAKE) -s --no-print-directory fast || failed="$$failed fast"; \
	signoff run signoff/$(DESIGN)_fast.toml -j 8 || failed="$$failed fast-sign-off"; \
	$(MAKE) -s --no-print-directory fast-own-checks || failed="$$failed fast-own-checks"; \
	$(MAKE) -s --no-print-directory fast-views || failed="$$failed fast-views"; \
	$(MAKE) -s --no-print-directory spare || failed="$$failed spare"; \
	signoff run signoff/$(DESIGN)_spare.toml -j 8 || failed="$$failed spare-sign-off"; \
	$(MAKE) -s --no-print-directory spare-own-checks || failed="$$failed spare-own-checks"; \
	$(MAKE) -s --no-print-directory spare-views || failed="$$failed spare-views"; \
	$(MAKE) -s --no-print-directory metal-trial metal metal-synth || failed="$$failed metal"; \
	signoff run signoff/$(DESIGN)_metal.toml -j 8 || failed="$$failed metal-sign-off"; \
	$(MAKE) -s --no-print-directory metal-own-checks || failed="$$failed metal-own-checks"; \
	$(MAKE) -s --no-print-directory metal-views || failed="$$failed metal-views"; \
	$(MAKE) -s --no-print-directory mem32 mem32-frozen-start || failed="$$failed mem32"; \
	signoff run signoff/$(DESIGN)_mem32.toml -j 8 || failed="$$failed mem32-sign-off"; \
	$(MAKE) -s --no-print-directory mutant-mem32-csv MUTANT_MEM32_CSV=$(BUILD)/signoff/$(DESIGN)-mem32/mutants/mutants.csv \
		|| failed="$$failed mem32-mutant-draw"; \
	quiet mem32-mutant-proofs -j 4 mutant-proofs-mem32 || failed="$$failed mem32-mutant-proofs"; \
	$(MAKE) -s --no-print-directory mem32-own-checks || failed="$$failed mem32-own-checks"; \
	$(MAKE) -s --no-print-directory mem32-views || failed="$$failed mem32-views"; \
	$(MAKE) -s --no-print-directory lp mem32-frozen-start || failed="$$failed lp"; \
	signoff run signoff/$(DESIGN)_lp.toml -j 8 || failed="$$failed lp-sign-off"; \
	$(MAKE) -s --no-print-directory mutant-lp-csv MUTANT_LP_CSV=$(BUILD)/signoff/$(DESIGN)-lp/mutants/mutants.csv \
		|| failed="$$failed lp-mutant-draw"; \
	quiet lp-mutant-proofs -j 4 mutant-proofs-lp || failed="$$failed lp-mutant-proofs"; \
	$(MAKE) -s --no-print-directory lp-own-checks || failed="$$failed lp-own-checks"; \
	$(MAKE) -s --no-print-directory lp-views || failed="$$failed lp-views"; \
	quiet lp-power lp-access-rates lp-power-parts-selftest || failed="$$failed lp-power"; \
	quiet lp-checks-selftest lp-checks-selftest || failed="$$failed lp-checks-selftest"; \
	$(MAKE) -s --no-print-directory mutant-fast-csv || failed="$$failed fast-mutant-draw"; \
	quiet fast-mutant-proofs -j 4 mutant-proofs-fast || failed="$$failed fast-mutant-proofs"; \
	$(MAKE) -s --no-print-directory lpfix mem32fix fastfix portfix-frozen-starts || failed="$$failed portfix"; \
	for level in lpfix mem32fix fastfix; do \
		signoff run signoff/$(DESIGN)_$$level.toml -j 8 || failed="$$failed $$level-sign-off"; \
		$(MAKE) -s --no-print-directory mutant-$$level-csv \
			MUTANT_$$(echo $$level | tr a-z A-Z)_CSV=$(BUILD)/signoff/$(DESIGN)-$$level/mutants/mutants.csv \
			|| failed="$$failed $$level-mutant-draw"; \
		quiet $$level-mutant-proofs -j 4 mutant-proofs-$$level || failed="$$failed $$level-mutant-proofs"; \
		$(MAKE) -s --no-print-directory $$level-own-checks || failed="$$failed $$level-own-checks"; \
		$(MAKE) -s --no-print-directory $$level-views || failed="$$failed $$level-views"; \
		quiet $$level-checks-selftest $$level-checks-selftest || failed="$$failed $$level-checks-selftest"; \
	done; \
	quiet port-benches port-benches || failed="$$failed port-benches"; \
	quiet sign-cases sign-cases || failed="$$failed sign-cases"; \
	$(MAKE) -s --no-print-directory release-compare || failed="$$failed release-compare"; \
	python3 tests/listed_miss.py --judged $(LISTED_MISSES) $(MISSES_SEEN) || failed="$$failed listed-misses"; \
	if [ -n "$$failed" ]; then echo "FAIL:$$failed"; exit 1; fi; \
	if [ -s $(MISSES_SEEN) ]; then \
		echo "OPEN sign-off, own checks and hand-off of releases 1.0 to 1.7, 1.7.1, 1.6.1 and 1.3.1, but for the listed misses:"; \
		sed 's/^/  /' $(MISSES_SEEN); exit 0; fi; \
	echo "PASS sign-off, own checks and hand-off of releases 1.0 to 1.7, 1.7.1, 1.6.1 and 1.3.1; releases 1.0 to 1.7 as built before"

# The listed-miss judge on made-up reports: a listed failure with its
# lines is a miss; a listed check that passed, a report without a listed
# line, a FAIL line that is not listed, a missing report and a listed miss
# that no run judged each fail.
LISTED_SELFTEST = $(BUILD)/listed_miss_selftest
.PHONY: listed-miss-selftest
listed-miss-selftest: tests/listed_miss.py
	@rm -rf $(LISTED_SELFTEST) && mkdir -p $(LISTED_SELFTEST)/run/check
	@printf '%s\n' "npa-x check check/a.rpt FAIL class: 2 short" "npa-x check check/a.rpt worst: 7" > $(LISTED_SELFTEST)/list
	@printf '%s\n' "FAIL class: 2 short" "worst: 7" "done" > $(LISTED_SELFTEST)/run/check/a.rpt
	@python3 tests/listed_miss.py $(LISTED_SELFTEST)/list npa-x check $(LISTED_SELFTEST)/run failed $(LISTED_SELFTEST)/seen \
		> $(LISTED_SELFTEST)/good.log || { cat $(LISTED_SELFTEST)/good.log; echo "FAIL the judge refused a listed miss"; exit 1; }
	@python3 tests/listed_miss.py --judged $(LISTED_SELFTEST)/list $(LISTED_SELFTEST)/seen \
		|| { echo "FAIL the judge refused a run that judged every listed miss"; exit 1; }
	@python3 tests/listed_miss.py $(LISTED_SELFTEST)/list npa-y check $(LISTED_SELFTEST)/run passed $(LISTED_SELFTEST)/seen \
		|| { echo "FAIL the judge refused a check that passed and is not listed"; exit 1; }
	@bad=""; \
	python3 tests/listed_miss.py $(LISTED_SELFTEST)/list npa-x check $(LISTED_SELFTEST)/run passed $(LISTED_SELFTEST)/seen2 \
		> $(LISTED_SELFTEST)/passed.log && bad="$$bad passed"; \
	python3 tests/listed_miss.py $(LISTED_SELFTEST)/list npa-y check $(LISTED_SELFTEST)/run failed $(LISTED_SELFTEST)/seen2 \
		> $(LISTED_SELFTEST)/unlisted.log && bad="$$bad unlisted"; \
	printf '%s\n' "FAIL class: 2 short" "worst: 6" > $(LISTED_SELFTEST)/run/check/a.rpt; \
	python3 tests/listed_miss.py $(LISTED_SELFTEST)/list npa-x check $(LISTED_SELFTEST)/run failed $(LISTED_SELFTEST)/seen2 \
		> $(LISTED_SELFTEST)/figure.log && bad="$$bad figure"; \
	printf '%s\n' "FAIL class: 2 short" "worst: 7" "FAIL hold: -3 ps" > $(LISTED_SELFTEST)/run/check/a.rpt; \
	python3 tests/listed_miss.py $(LISTED_SELFTEST)/list npa-x check $(LISTED_SELFTEST)/run failed $(LISTED_SELFTEST)/seen2 \
		> $(LISTED_SELFTEST)/extra.log && bad="$$bad extra"; \
	rm $(LISTED_SELFTEST)/run/check/a.rpt; \
	python3 tests/listed_miss.py $(LISTED_SELFTEST)/list npa-x check $(LISTED_SELFTEST)/run failed $(LISTED_SELFTEST)/seen2 \
		> $(LISTED_SELFTEST)/missing.log && bad="$$bad missing"; \
	python3 tests/listed_miss.py --judged $(LISTED_SELFTEST)/list $(LISTED_SELFTEST)/seen2 \
		> $(LISTED_SELFTEST)/unjudged.log && bad="$$bad unjudged"; \
	if [ -n "$$bad" ]; then echo "FAIL the listed-miss judge passed bad inputs:$$bad"; exit 1; fi; \
	echo "PASS the listed-miss judge took a listed miss and refused each of its 6 bad inputs"

# cell counts at each lane count
LANE_COUNTS = 2 3 4
lanes: $(foreach n,$(LANE_COUNTS),$(BUILD)/lanes/$(n)/1_synth/$(DESIGN).v)
	@for n in $(LANE_COUNTS); do printf 'LANES=%s ' $$n; grep -E '^cells|^registers|^area' $(BUILD)/lanes/$$n/1_synth/results.rpt | tr '\n' ' '; echo; done

$(BUILD)/lanes/%/1_synth/$(DESIGN).v: FORCE
	$(MAKE) --no-print-directory synth LANES=$* RUN=$(BUILD)/lanes/$*

clean:
	rm -rf $(RUN)

# simulation and equivalence targets of the tools
include tools/sim.mk
include tools/equiv.mk
include tools/mutants.mk

# CI: the README's test command
.PHONY: ci tools-present
ci:
	tests/ci.sh

tools-present:
	@for tool in $(SYNTH_TOOL) $(PNR_TOOL) $(PICTURE_TOOL) $(SIMULATOR) $(EQUIV_TOOL) $(MUTANT_CHECKER); do \
		command -v $$tool > /dev/null || { echo "missing required tool: $$tool"; exit 1; }; done

# the README's picture of the placed block, drawn large and scaled down so
# that the cells stay visible
doc/layout.png: $(PLACE_DIR)/placed.png
	convert $< -resize 800x -colors 16 $@

# the routed block, signal layers M2 to M7 shown
$(FINAL_DIR)/routed.png: $(FINAL_DIR)/6_final.odb flow/picture.tcl
	STAGE_DIR=$(FINAL_DIR) IN_DEF=$(FINAL_DIR)/6_final.def PICTURE_FILE=$@ PICTURE_LAYERS="M2 M3 M4 M5 M6 M7" \
		$(PICTURE) flow/picture.tcl > $(FINAL_DIR)/picture.log 2>&1

doc/routed.png: $(FINAL_DIR)/routed.png
	convert $< -resize 800x -colors 16 $@

# Functional ECO 1: context counts (release 1.1)
#
# Release 1.0 stays as it is and is rebuilt by the rules above. The ECO's
# RTL, testbench and model changes are patches in eco/, applied here to a
# copy; the copy is synthesized again for the equivalence check, and the
# ECO stage changes the routed release database.
ECO_RUN = $(BUILD)/npa_eco
ECO_SRC = $(ECO_RUN)/src
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
RELEASE_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
ECO_BASE_FILES = $(RELEASE_RTL) $(sort $(wildcard rtl/models/*.v)) tb/npa_tb.sv $(sort $(wildcard model/*.py)) design.json
ECO_RTL = $(addprefix $(ECO_SRC)/,$(RELEASE_RTL))
.PHONY: eco-src eco-synth

eco-src: $(ECO_SRC)/applied

$(ECO_RUN)/src.stamp: FORCE
	$(call stamp,$(ECO_PATCHES) $(ECO_BASE_FILES),)

# Every patch must apply without fuzz to the release files. The copy's
# design description names the copy's files, so that sign-off reads them.
$(ECO_SRC)/applied: $(ECO_RUN)/src.stamp
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	tar -cf - $(ECO_BASE_FILES) | tar -xf - -C $(ECO_SRC)
	for patch in $(ECO_PATCHES); do \
		patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; done
	python3 -c 'import json, sys; src = sys.argv[1]; d = json.load(open(src + "/design.json")); \
		d["files"] = [src + "/" + f for f in d["files"]]; d["bench"]["files"] = [src + "/" + f for f in d["bench"]["files"]]; \
		d["model"] = src + "/" + d["model"]; json.dump(d, open(src + "/design.json", "w"), indent=2)' $(ECO_SRC)
	touch $@

# the patched RTL synthesized as release 1.0 was
ECO_SYNTH_DIR = $(ECO_RUN)/1_synth
eco-synth: $(ECO_SYNTH_DIR)/$(DESIGN).v

$(ECO_SYNTH_DIR)/synth.stamp: $(ECO_SRC)/applied FORCE
	$(call stamp,$(ECO_RTL) tools/synth.tcl $(SDC_FUNC),$(SYNTH_SETTINGS))

$(ECO_SYNTH_DIR)/$(DESIGN).v: $(ECO_SYNTH_DIR)/synth.stamp
	SYNTH_RTL="$(ECO_RTL)" SYNTH_PARAMETERS="LANES=$(LANES)" SYNTH_SDC=$(SDC_FUNC) \
	SYNTH_EFFORT=$(SYNTH_EFFORT) SIGNOFF_SDC_DIR=$(SIGNOFF_SDC_DIR) \
	SYNTH_REPORTS=$(ECO_SYNTH_DIR) SYNTH_STAGES=$(ECO_SYNTH_DIR)/stages SYNTH_NETLIST=$@ \
		$(SYNTHESIZE) 2>&1 | tee $(ECO_SYNTH_DIR)/synth.log

# The ECO stage on the routed release database: the new cells placed and
# their nets routed, fill, extraction and the views
ECO_DIR = $(ECO_RUN)/8_eco
.PHONY: eco
eco: $(ECO_DIR)/8_eco.gds

$(ECO_DIR)/8.stamp: $(FINAL_DIR)/6_final.odb FORCE
	$(call stamp,$< $(PLACE_DIR)/scan_chains.txt flow/eco_counts.tcl $(FLOW_LIB) $(SDC),HOLD_ECO_MARGIN HOLD_CELLS ROUTE_ITERATIONS FILL_CELLS)
$(ECO_DIR)/8_eco.odb: $(ECO_DIR)/8.stamp
	$(call layout_stage,flow/eco_counts.tcl,$(FINAL_DIR)/6_final.odb,$(ECO_DIR),8_eco,CLOCK_TREE_BUILT=1 SCAN_LIST=$(PLACE_DIR)/scan_chains.txt \
		CLONE_LIST_IN=$(FINAL_CLONE_LIST) CLONE_LIST_OUT=$(ECO_DIR)/clones.rpt)

$(ECO_DIR)/8_eco.gds: $(ECO_DIR)/8_eco.odb flow/gds_merge.py
	$(LAYOUT_PYTHON) flow/gds_merge.py $(ECO_DIR)/8_eco.def $@ 2>&1 | tee $(ECO_DIR)/gds.log

# timing and clock reports of the ECO layout on its extracted wires
$(ECO_DIR)/timing.done: $(ECO_DIR)/8_eco.odb flow/report_timing.tcl
	$(call layout_stage,flow/report_timing.tcl,$<,$(ECO_DIR),timing,CLOCK_TREE_BUILT=1 PARASITICS=$(ECO_DIR)/8_eco.spef)
	touch $@

$(ECO_DIR)/clocks.done: $(ECO_DIR)/8_eco.odb flow/clock_report.tcl
	$(call layout_stage,flow/clock_report.tcl,$<,$(ECO_DIR),clocks_slow,CORNERS=slow CLOCK_TREE_BUILT=1 PARASITICS=$(ECO_DIR)/8_eco.spef)
	$(call layout_stage,flow/clock_report.tcl,$<,$(ECO_DIR),clocks_fast,CORNERS=fast CLOCK_TREE_BUILT=1 PARASITICS=$(ECO_DIR)/8_eco.spef)
	touch $@

# The project's own checks on the ECO layout: clocks with the new sinks,
# SLVT share, the clone list and the stage report against the changed
# database, shift through every chain with the new flops, and the
# four-state reset check on the resynthesized and the ECO netlist.
ECO_CHECK_DIR = $(ECO_RUN)/checks
ECO_OWN_CHECKS = eco-check-clocks eco-check-slvt eco-check-clones eco-check-stage-timing eco-scan-sim eco-xprop-netlist
.PHONY: eco-own-checks $(ECO_OWN_CHECKS)

eco-own-checks:
	@failed=""; missed=""; for check in $(ECO_OWN_CHECKS); do \
		if $(MAKE) --no-print-directory $$check; then status=passed; else status=failed; fi; \
		$(call judge_own_check,npa-eco,$(ECO_RUN)); done; \
	if [ -n "$$failed" ]; then echo "FAIL ECO own checks:$$failed"; exit 1; fi; \
	if [ -n "$$missed" ]; then echo "OPEN ECO own checks: every check passed but the listed misses:$$missed"; exit 0; fi; echo "PASS ECO own checks"

eco-check-clocks: $(ECO_DIR)/clocks.done
	@mkdir -p $(ECO_CHECK_DIR)
	python3 tests/check_clocks.py $(ECO_DIR) $(CLOCK_INSERTION_MAX_PS) $(CLOCK_SKEW_MAX_PS) 2>&1 | tee $(ECO_CHECK_DIR)/clocks.log

eco-check-slvt: $(ECO_DIR)/8_eco.odb
	@mkdir -p $(ECO_CHECK_DIR)
	python3 tests/check_slvt.py $(ECO_DIR)/8_eco.v $(SLVT_MAX_PCT) 2>&1 | tee $(ECO_CHECK_DIR)/slvt.log

eco-check-clones: $(ECO_DIR)/8_eco.odb
	$(call layout_stage,flow/check_clones.tcl,$<,$(ECO_CHECK_DIR),clones,CLONE_LIST=$(ECO_DIR)/clones.rpt)

eco-check-stage-timing: $(ECO_DIR)/8_eco.odb
	$(call layout_stage,flow/report_timing.tcl,$<,$(ECO_CHECK_DIR)/timing,timing,CLOCK_TREE_BUILT=1 PARASITICS=$(ECO_DIR)/8_eco.spef)
	$(call layout_stage,flow/check_stage_timing.tcl,$<,$(ECO_CHECK_DIR),stage_timing,CLOCK_TREE_BUILT=1 PARASITICS=$(ECO_DIR)/8_eco.spef \
		TIMING_REPORT=$(ECO_CHECK_DIR)/timing/timing.rpt)

eco-scan-sim: $(ECO_DIR)/8_eco.odb
	$(MAKE) --no-print-directory scan-sim SIM_DIR=$(ECO_RUN)/sim SIM_FINAL_NETLIST=$(ECO_DIR)/8_eco.v SIM_CHAIN_LIST=$(ECO_DIR)/scan_chains.txt

eco-xprop-netlist: $(ECO_DIR)/8_eco.odb $(ECO_SYNTH_DIR)/$(DESIGN).v
	$(MAKE) --no-print-directory xprop-netlist SIM_DIR=$(ECO_RUN)/sim SIM_SYNTH_NETLIST=$(ECO_SYNTH_DIR)/$(DESIGN).v SIM_FINAL_NETLIST=$(ECO_DIR)/8_eco.v

# hand-off views of release 1.1, from the ECO layout
ECO_HANDOFF_DIR = $(ECO_RUN)/7_handoff
ECO_SIGNOFF_REPORT ?= $(BUILD)/signoff/$(DESIGN)-eco/report.json
.PHONY: eco-handoff
eco-handoff: $(ECO_DIR)/8_eco.gds $(ECO_DIR)/timing.done $(ECO_DIR)/clocks.done
	$(MAKE) --no-print-directory handoff HANDOFF_FROM=$(ECO_DIR)/8_eco HANDOFF_DIR=$(ECO_HANDOFF_DIR) \
		SIGNOFF_REPORT=$(ECO_SIGNOFF_REPORT)
	python3 tests/compare_views.py $(HANDOFF_DIR) $(ECO_HANDOFF_DIR) $(DESIGN) > $(ECO_HANDOFF_DIR)/changes.rpt \
		|| { cat $(ECO_HANDOFF_DIR)/changes.rpt; exit 1; }
	cat $(ECO_HANDOFF_DIR)/changes.rpt

# The comparison of the views must fail on an abstract with one pin moved.
.PHONY: eco-checks-selftest
eco-checks-selftest: $(ECO_HANDOFF_DIR)/handoff.rpt
	rm -rf $(ECO_RUN)/selftest && mkdir -p $(ECO_RUN)/selftest/views
	for file in $(ECO_HANDOFF_DIR)/*; do ln -s $$(realpath $$file) $(ECO_RUN)/selftest/views/; done
	rm $(ECO_RUN)/selftest/views/$(DESIGN).lef
	awk '/^  PIN irq$$/ { pin = 1 } pin && /^ *RECT/ && !done { $$2 = $$2 + 0.054; $$4 = $$4 + 0.054; done = 1 } { print }' \
		$(ECO_HANDOFF_DIR)/$(DESIGN).lef > $(ECO_RUN)/selftest/views/$(DESIGN).lef
	if python3 tests/compare_views.py $(HANDOFF_DIR) $(ECO_RUN)/selftest/views $(DESIGN) > $(ECO_RUN)/selftest/views.log 2>&1; then \
		echo "FAIL compare_views passed a moved pin"; exit 1; fi
	grep FAIL $(ECO_RUN)/selftest/views.log
	echo "PASS the view comparison failed on its bad input"

# the new cells of the ECO around the accumulator array and the register file
$(ECO_DIR)/eco.svg: $(ECO_DIR)/8_eco.odb flow/eco_picture.py
	python3 flow/eco_picture.py $(ECO_DIR)/8_eco.def $(ECO_DIR)/eco_cells.rpt "100 0 165 36" $@ $(CELL_LEFS)

doc/eco.png: $(ECO_DIR)/eco.svg
	convert $< -resize 800x $@

# the ECO's new paths, worst setup and hold by group, each mode and corner
# in a session of its own
$(ECO_DIR)/eco_paths.rpt: $(ECO_DIR)/8_eco.odb flow/eco_paths.tcl
	for mode in func shift; do for corner in slow fast; do \
		$(call layout_stage,flow/eco_paths.tcl,$<,$(ECO_DIR),eco_paths_$${mode}_$${corner},MODE=$$mode CORNERS=$$corner \
			CLOCK_TREE_BUILT=1 PARASITICS=$(ECO_DIR)/8_eco.spef OUT_FILE=$(ECO_DIR)/eco_paths_$${mode}_$${corner}.rpt) || exit 1; \
	done; done
	cat $(ECO_DIR)/eco_paths_*_*.rpt > $@

# wire use where the selected counts cross from the array to the register
# file, before and after the ECO
$(ECO_DIR)/crossing.rpt: $(ECO_DIR)/8_eco.odb $(FINAL_DIR)/6_final.odb flow/eco_crossing.py
	python3 flow/eco_crossing.py $(TECH_LEF) $(FINAL_DIR)/6_final.def $(ECO_DIR)/8_eco.def "128 3 152 20" \
		'eco_count_selected_\d+_y' > $@

# Compact derivative: release 1.1's source in a 65% outline, built by the
# same rules with the settings of flow/compact.mk in build/npa_compact.
# make compact-TARGET makes TARGET for it, make compact all of it.
.PHONY: compact
compact: compact-all

compact-%: $(ECO_SRC)/applied
	$(MAKE) --no-print-directory VARIANT=compact $*

# The project's own checks on the derivative: the floorplan and placed
# checks, clocks, SLVT share, clone list, stage report, shift through every
# chain and the four-state netlists, then the workload on its placed
# netlist with release 1.1's bench.
COMPACT_RUN = $(BUILD)/npa_compact
COMPACT_OWN_CHECKS = check check-clocks check-slvt check-clones check-stage-timing scan-sim xprop-netlist sim-netlist
COMPACT_SIM = SIM_DIR=$(COMPACT_RUN)/sim SIM_SYNTH_NETLIST=$(COMPACT_RUN)/1_synth/$(DESIGN).v \
	SIM_FINAL_NETLIST=$(COMPACT_RUN)/6_final/6_final.v SIM_CHAIN_LIST=$(COMPACT_RUN)/3_place/scan_chains.txt \
	SIM_PLACED_NETLIST=$(COMPACT_RUN)/3_place/3_3_stitch.v SIM_BENCH=$(ECO_SRC)/tb/npa_tb.sv
.PHONY: compact-own-checks compact-views compact-checks-selftest

compact-own-checks: $(ECO_SRC)/applied
	@failed=""; missed=""; for check in $(COMPACT_OWN_CHECKS); do \
		if $(MAKE) --no-print-directory VARIANT=compact $$check $(COMPACT_SIM); then status=passed; else status=failed; fi; \
		$(call judge_own_check,npa-compact,$(COMPACT_RUN)); done; \
	if [ -n "$$failed" ]; then echo "FAIL compact own checks:$$failed"; exit 1; fi; \
	if [ -n "$$missed" ]; then echo "OPEN compact own checks: every check passed but the listed misses:$$missed"; exit 0; fi; echo "PASS compact own checks"

# The derivative's views, and what the parent sees differ from release 1.1
COMPACT_SIGNOFF_REPORT ?= $(BUILD)/signoff/$(DESIGN)-compact/report.json
compact-views: $(ECO_SRC)/applied
	$(MAKE) --no-print-directory VARIANT=compact handoff SIGNOFF_REPORT=$(COMPACT_SIGNOFF_REPORT)
	python3 tests/compare_views.py --outline $(ECO_HANDOFF_DIR) $(COMPACT_RUN)/7_handoff $(DESIGN) \
		> $(COMPACT_RUN)/7_handoff/changes.rpt || { cat $(COMPACT_RUN)/7_handoff/changes.rpt; exit 1; }
	cat $(COMPACT_RUN)/7_handoff/changes.rpt

# The utilization bound fails on a grown netlist, and the view comparison
# on a pin taken to another edge.
compact-checks-selftest: $(ECO_SRC)/applied
	$(MAKE) --no-print-directory VARIANT=compact utilization-selftest
	rm -rf $(COMPACT_RUN)/selftest/views && mkdir -p $(COMPACT_RUN)/selftest/views
	for file in $(COMPACT_RUN)/7_handoff/*; do ln -s $$(realpath $$file) $(COMPACT_RUN)/selftest/views/; done
	rm $(COMPACT_RUN)/selftest/views/$(DESIGN).lef
	awk '/^  PIN irq$$/ { pin = 1 } pin && /^ *RECT/ && !done { $$3 = $$3 + 40; $$5 = $$5 + 40; done = 1 } { print }' \
		$(COMPACT_RUN)/7_handoff/$(DESIGN).lef > $(COMPACT_RUN)/selftest/views/$(DESIGN).lef
	if python3 tests/compare_views.py --outline $(ECO_HANDOFF_DIR) $(COMPACT_RUN)/selftest/views $(DESIGN) \
		> $(COMPACT_RUN)/selftest/views.log 2>&1; then echo "FAIL compare_views passed a pin off its edge"; exit 1; fi
	grep FAIL $(COMPACT_RUN)/selftest/views.log
	echo "PASS the utilization bound and the view comparison failed on their bad inputs"

# Speed grade (release 1.3): release 1.1's source with the grade's RTL
# patches from fast/, applied to a copy in build/npa_fast/src, built by the
# same rules with the settings of flow/fast.mk. The copy's design
# description names the copy's files and the grade's clock periods, so
# that sign-off and the bench read both. make fast-TARGET makes TARGET for
# the grade, make fast all of it.
FAST_RUN = $(BUILD)/npa_fast
FAST_SRC = $(FAST_RUN)/src
FAST_PATCHES = $(sort $(wildcard fast/*.patch))
FAST_PERIODS = clk_core=0.8 clk_reg=1.6
.PHONY: fast fast-src
fast: fast-all
fast-src: $(FAST_SRC)/applied

$(FAST_RUN)/src.stamp: $(ECO_SRC)/applied FORCE
	$(call stamp,$(FAST_PATCHES) $(ECO_RUN)/src.stamp flow/fast_design.py,FAST_PERIODS)

$(FAST_SRC)/applied: $(FAST_RUN)/src.stamp
	rm -rf $(FAST_SRC) && mkdir -p $(FAST_SRC)
	tar -C $(ECO_SRC) -cf - $(ECO_BASE_FILES) | tar -xf - -C $(FAST_SRC)
	for patch in $(FAST_PATCHES); do \
		patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(FAST_SRC) < $$patch || exit 1; done
	python3 flow/fast_design.py $(ECO_SRC) $(FAST_SRC) $(FAST_PERIODS)
	touch $@

fast-%: $(FAST_SRC)/applied
	$(MAKE) --no-print-directory VARIANT=fast $*

# Releases 1.0 and 1.1 rebuilt as run 11 built them, release 1.2 as run 14
# built it, release 1.3 as run 17, release 1.4 as run 20, release 1.5 as
# run 23, release 1.6 as run 26 and release 1.7 as run 29 (the clean builds
# of their release commits) built them: layouts, netlists, parasitics, the
# spare lists and views against the digests of those runs' build folders.
# Every part runs even when one before it fails.
.PHONY: release-compare release-compare-selftest
release-compare:
	@failed=0; \
	python3 tests/release_digests.py check 1.0+1.1 $(BUILD) runs/11_release_digests.txt || failed=1; \
	python3 tests/release_digests.py check 1.2 $(BUILD) runs/14_release_1_2_digests.txt || failed=1; \
	python3 tests/release_digests.py check 1.3 $(BUILD) runs/17_release_1_3_digests.txt || failed=1; \
	python3 tests/release_digests.py check 1.4 $(BUILD) runs/20_release_1_4_digests.txt || failed=1; \
	python3 tests/release_digests.py check 1.5 $(BUILD) runs/23_release_1_5_digests.txt || failed=1; \
	python3 tests/release_digests.py check 1.6 $(BUILD) runs/26_release_1_6_digests.txt || failed=1; \
	python3 tests/release_digests.py check 1.7 $(BUILD) runs/29_release_1_7_digests.txt || failed=1; \
	exit $$failed

release-compare-selftest:
	rm -rf $(BUILD)/release_selftest && mkdir -p $(BUILD)/release_selftest/npa/6_final
	cp -rs $$(realpath $(BUILD)/npa) $$(realpath $(BUILD)/npa_eco) $(BUILD)/release_selftest/
	rm $(BUILD)/release_selftest/npa/6_final/6_final.def
	sed '0,/^DIEAREA/s/^DIEAREA.*/DIEAREA ( 0 0 ) ( 196236 130680 ) ;/' $(FINAL_DIR)/6_final.def > $(BUILD)/release_selftest/npa/6_final/6_final.def
	if python3 tests/release_digests.py check 1.0+1.1 $(BUILD)/release_selftest runs/11_release_digests.txt \
		> $(BUILD)/release_selftest/check.log; then echo "FAIL release_digests passed a changed DEF"; exit 1; fi
	grep FAIL $(BUILD)/release_selftest/check.log
	echo "PASS the release comparison failed on a changed DEF"

# pictures of the derivative, placed and routed
doc/compact_placed.png: $(COMPACT_RUN)/3_place/placed.png
	convert $< -resize 800x -colors 16 $@

doc/compact_routed.png: $(ECO_SRC)/applied
	$(MAKE) --no-print-directory VARIANT=compact $(COMPACT_RUN)/6_final/routed.png
	convert $(COMPACT_RUN)/6_final/routed.png -resize 800x -colors 16 $@

# Cells of each threshold by unit after synthesis (the floorplan's netlist)
# and at each layout stage, against the SLVT budget
VT_DIR = $(RUN)/vt
VT_STAGES = synthesis:$(FLOORPLAN_DIR)/2_1_floorplan.odb placement:$(PLACE_DIR)/3_4_detail.odb \
	cts:$(CTS_DIR)/4_cts.odb global_route:$(ROUTE_DIR)/5_1_global_route.odb final:$(FINAL_DIR)/6_final.odb
.PHONY: unit-vt
unit-vt:
	@mkdir -p $(VT_DIR); rm -f $(VT_DIR)/unit_vt.rpt; failed=0; \
	for entry in $(VT_STAGES); do stage=$${entry%%:*}; db=$${entry#*:}; \
		if [ ! -f $$db ]; then echo "FAIL  $$stage: $$db is missing"; failed=1; continue; fi; \
		STAGE_DIR=$(VT_DIR) FIGURES=$(VT_DIR)/unit_vt.figures IN_DB=$$db UNITS_FILE=flow/units.txt VT_STAGE=$$stage \
		OUT_FILE=$(VT_DIR)/unit_vt_$$stage.rpt $(PNR) flow/unit_vt.tcl > $(VT_DIR)/unit_vt_$$stage.log 2>&1 || { failed=1; \
			grep -h "^FAIL" $(VT_DIR)/unit_vt_$$stage.log || echo "FAIL  $$stage: see $(VT_DIR)/unit_vt_$$stage.log"; }; \
		cat $(VT_DIR)/unit_vt_$$stage.rpt >> $(VT_DIR)/unit_vt.rpt || failed=1; echo >> $(VT_DIR)/unit_vt.rpt; \
	done; cat $(VT_DIR)/unit_vt.rpt; exit $$failed

# The release's routed layout of 1.1 timed at the grade's clocks, by stage,
# on its extracted wires
.PHONY: fast-release-timing
fast-release-timing: $(ECO_DIR)/8_eco.odb
	$(call layout_stage,flow/report_timing.tcl,$<,$(FAST_RUN)/release_at_800,timing,CLOCK_TREE_BUILT=1 \
		PARASITICS=$(ECO_DIR)/8_eco.spef SDC_FUNC=constraints/func_fast.sdc)

# The project's own checks on the grade: the floorplan and placed checks,
# clocks, SLVT share by unit and stage, clone list, stage report, shift
# through every chain, the four-state netlists, the workload on its placed
# netlist at the grade's clock and the turnaround at LANES = 2 on its
# source.
FAST_OWN_CHECKS = check check-clocks check-slvt unit-vt check-clones check-stage-timing scan-sim xprop-netlist sim-netlist
FAST_SIM = SIM_DIR=$(FAST_RUN)/sim SIM_SYNTH_NETLIST=$(FAST_RUN)/1_synth/$(DESIGN).v \
	SIM_FINAL_NETLIST=$(FAST_RUN)/6_final/6_final.v SIM_CHAIN_LIST=$(FAST_RUN)/3_place/scan_chains.txt \
	SIM_PLACED_NETLIST=$(FAST_RUN)/3_place/3_3_stitch.v SIM_BENCH=$(FAST_SRC)/tb/npa_tb.sv SIM_PERIOD_NS=0.8
.PHONY: fast-own-checks fast-views fast-checks-selftest

fast-own-checks: $(FAST_SRC)/applied
	@failed=""; missed=""; for check in $(FAST_OWN_CHECKS); do \
		if $(MAKE) --no-print-directory VARIANT=fast $$check $(FAST_SIM); then status=passed; else status=failed; fi; \
		$(call judge_own_check,npa-fast,$(FAST_RUN)); done; \
	$(MAKE) --no-print-directory copy-sim-lanes2 SIM_COPY=$(FAST_SRC) || failed="$$failed turnaround-lanes2"; \
	if [ -n "$$failed" ]; then echo "FAIL speed grade own checks:$$failed"; exit 1; fi; \
	if [ -n "$$missed" ]; then echo "OPEN speed grade own checks: every check passed but the listed misses:$$missed"; exit 0; fi; echo "PASS speed grade own checks"

# The grade's views, and what the parent sees differ from release 1.1
FAST_SIGNOFF_REPORT ?= $(BUILD)/signoff/$(DESIGN)-fast/report.json
fast-views: $(FAST_SRC)/applied
	$(MAKE) --no-print-directory VARIANT=fast handoff SIGNOFF_REPORT=$(FAST_SIGNOFF_REPORT)
	python3 tests/compare_views.py $(ECO_HANDOFF_DIR) $(FAST_RUN)/7_handoff $(DESIGN) \
		> $(FAST_RUN)/7_handoff/changes.rpt || { cat $(FAST_RUN)/7_handoff/changes.rpt; exit 1; }
	cat $(FAST_RUN)/7_handoff/changes.rpt

# The utilization bound fails on a grown netlist, the SLVT census on a
# tightened budget, and the view comparison on a pin moved by a track.
fast-checks-selftest: $(FAST_SRC)/applied
	$(MAKE) --no-print-directory VARIANT=fast utilization-selftest
	if $(MAKE) --no-print-directory VARIANT=fast unit-vt SLVT_MAX_PCT=5 > $(FAST_RUN)/vt_selftest.log 2>&1; then \
		echo "FAIL the SLVT census passed a 5% budget"; exit 1; fi
	grep FAIL $(FAST_RUN)/vt_selftest.log
	rm -rf $(FAST_RUN)/selftest/views && mkdir -p $(FAST_RUN)/selftest/views
	for file in $(FAST_RUN)/7_handoff/*; do ln -s $$(realpath $$file) $(FAST_RUN)/selftest/views/; done
	rm $(FAST_RUN)/selftest/views/$(DESIGN).lef
	awk '/^  PIN irq$$/ { pin = 1 } pin && /^ *RECT/ && !done { $$2 = $$2 + 0.054; $$4 = $$4 + 0.054; done = 1 } { print }' \
		$(FAST_RUN)/7_handoff/$(DESIGN).lef > $(FAST_RUN)/selftest/views/$(DESIGN).lef
	if python3 tests/compare_views.py $(ECO_HANDOFF_DIR) $(FAST_RUN)/selftest/views $(DESIGN) \
		> $(FAST_RUN)/selftest/views.log 2>&1; then echo "FAIL compare_views passed a moved pin"; exit 1; fi
	grep FAIL $(FAST_RUN)/selftest/views.log
	echo "PASS the utilization bound, the SLVT census and the view comparison failed on their bad inputs"

# pictures of the grade, placed and routed
doc/fast_placed.png: $(FAST_SRC)/applied
	$(MAKE) --no-print-directory VARIANT=fast $(FAST_RUN)/3_place/placed.png
	convert $(FAST_RUN)/3_place/placed.png -resize 800x -colors 16 $@

doc/fast_routed.png: $(FAST_SRC)/applied
	$(MAKE) --no-print-directory VARIANT=fast $(FAST_RUN)/6_final/routed.png
	convert $(FAST_RUN)/6_final/routed.png -resize 800x -colors 16 $@

# Spare cells (release 1.4): release 1.1's source with groups of spare
# cells for metal-only ECOs, built by the same rules with the settings of
# flow/spare.mk in build/npa_spare. make spare-TARGET makes TARGET for it,
# make spare all of it.
SPARE_RUN = $(BUILD)/npa_spare
.PHONY: spare
spare: spare-all

spare-%: $(ECO_SRC)/applied
	$(MAKE) --no-print-directory VARIANT=spare $*

# Census and reach of the spare cells, on the level's own stages: the spare
# level, the memory derivatives and the power recoveries
ifneq ($(filter spare mem32 lp mem32fix lpfix,$(VARIANT)),)
CENSUS_SPARES = $(PLACE_DIR)/spares.rpt
CENSUS_CHAINS = $(PLACE_DIR)/scan_chains.txt
CENSUS_DIR ?= $(RUN)/census

# The census on every stage from the spare stage on, each run even when one
# before it fails. CENSUS_STAGES can name fewer, as stage:database pairs.
CENSUS_STAGES ?= spare:$(PLACE_DIR)/3_2_spare.odb stitched:$(PLACE_DIR)/3_3_stitch.odb \
	placed:$(PLACE_DIR)/3_4_detail.odb cts:$(CTS_DIR)/4_cts.odb routed:$(ROUTE_DIR)/5_1_global_route.odb \
	routed:$(ROUTE_DIR)/5_2_route.odb routed:$(ROUTE_DIR)/5_3_hold_eco.odb final:$(FINAL_DIR)/6_final.odb
REACH_STAGES ?= placed:$(PLACE_DIR)/3_4_detail.odb final:$(FINAL_DIR)/6_final.odb
# the stages through detailed placement, as CI builds them
CENSUS_PLACED = spare:$(PLACE_DIR)/3_2_spare.odb stitched:$(PLACE_DIR)/3_3_stitch.odb placed:$(PLACE_DIR)/3_4_detail.odb
stage_databases = $(foreach entry,$(1),$(lastword $(subst :, ,$(entry))))

# $(1) script, $(2) stage:database pairs, $(3) log prefix, $(4) more settings
define spare_stages
	@mkdir -p $(CENSUS_DIR); failed=""; \
	for entry in $(2); do stage=$${entry%%:*}; db=$${entry#*:}; log=$(3)_$$(basename $$db .odb); \
		if [ ! -f $$db ]; then echo "FAIL  $$log: $$db is missing"; failed="$$failed $$log"; continue; fi; \
		STAGE_DIR=$(CENSUS_DIR) FIGURES=$(CENSUS_DIR)/$$log.figures IN_DB=$$db CENSUS_STAGE=$$stage $(4) \
			$(PNR) $(1) > $(CENSUS_DIR)/$$log.log 2>&1 || failed="$$failed $$log"; \
		echo "$$log:"; grep -E "^(PASS|FAIL|note)" $(CENSUS_DIR)/$$log.log || echo "FAIL  $$log: no verdicts"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL$$failed"; exit 1; fi; echo "PASS $(3) on every stage"
endef

.PHONY: census census-placed census-selftest reach reach-selftest
census: $(call stage_databases,$(CENSUS_STAGES)) flow/check_spares.tcl
	rm -f $(CENSUS_DIR)/census_*
	$(call spare_stages,flow/check_spares.tcl,$(CENSUS_STAGES),census,SPARE_LIST=$(CENSUS_SPARES) SCAN_LIST=$(CENSUS_CHAINS))

census-placed: $(call stage_databases,$(CENSUS_PLACED)) flow/check_spares.tcl
	rm -f $(CENSUS_DIR)/census_*
	$(call spare_stages,flow/check_spares.tcl,$(CENSUS_PLACED),census,SPARE_LIST=$(CENSUS_SPARES) SCAN_LIST=$(CENSUS_CHAINS))

reach: $(call stage_databases,$(REACH_STAGES)) flow/check_reach.tcl
	rm -f $(CENSUS_DIR)/reach_*
	$(call spare_stages,flow/check_reach.tcl,$(REACH_STAGES),reach,SPARE_LIST=$(CENSUS_SPARES))

# The census must fail on each bad copy of the placed layout: a gate's
# output or a tie pin on a functional net, a spare taken out, a flop's clock
# behind a clock gate or on the other clock, dont_touch cleared, a gate of
# another master, a gate moved away from its group, an unlisted spare, a
# flop's scan enable on a functional net, its data on the tie-high net and
# two flops' scan inputs swapped. The reach check must fail with the logic
# group that alone serves the most cells taken out, and with every spare
# flop taken out around the flop that is farthest from one.
SPARE_SELFTEST_DB ?= $(PLACE_DIR)/3_4_detail.odb
CENSUS_FAULTS = gate_output tie_pin removed clock_gate other_clock dont_touch master moved extra scan_enable data chain
REACH_FAULTS = reach_logic reach_flop
census-selftest reach-selftest: SELFTEST_DIR = $(CENSUS_DIR)/selftest

# $(1) fault, $(2) check script
define census_fault
	$(call layout_stage,flow/spare_faults.tcl,$(SPARE_SELFTEST_DB),$(SELFTEST_DIR),fault_$(1),SPARE_FAULT=$(1) SPARE_LIST=$(CENSUS_SPARES))
	$(call must_fail,$(1),STAGE_DIR=$(SELFTEST_DIR) FIGURES=$(SELFTEST_DIR)/$(1).figures IN_DB=$(SELFTEST_DIR)/$(1).odb \
		CENSUS_STAGE=placed SPARE_LIST=$(CENSUS_SPARES) SCAN_LIST=$(CENSUS_CHAINS) $(PNR) $(2))
	rm $(SELFTEST_DIR)/$(1).odb

endef

census-selftest: $(SPARE_SELFTEST_DB) flow/check_spares.tcl flow/spare_faults.tcl
	mkdir -p $(SELFTEST_DIR)
	$(foreach fault,$(CENSUS_FAULTS),$(call census_fault,$(fault),flow/check_spares.tcl))
	echo "PASS the census failed on each of its $(words $(CENSUS_FAULTS)) bad layouts"

reach-selftest: $(SPARE_SELFTEST_DB) flow/check_reach.tcl flow/spare_faults.tcl
	mkdir -p $(SELFTEST_DIR)
	$(foreach fault,$(REACH_FAULTS),$(call census_fault,$(fault),flow/check_reach.tcl))
	echo "PASS the reach check failed on each of its $(words $(REACH_FAULTS)) bad layouts"

# The census on release 1.5's metal-only ECO (stage eco): every spare as
# the spare list gives it but the used ones that the ECO listed, which must
# be really used, and no other used.
CENSUS_ECO_DB = $(METAL_DIR)/8_eco.odb
CENSUS_ECO_USED = $(METAL_DIR)/spares_used.rpt
.PHONY: census-eco census-eco-selftest
census-eco census-eco-selftest: CENSUS_DIR = $(METAL_RUN)/census
census-eco: flow/check_spares.tcl
	rm -f $(CENSUS_DIR)/census_*
	$(call spare_stages,flow/check_spares.tcl,eco:$(CENSUS_ECO_DB),census,SPARE_LIST=$(CENSUS_SPARES) \
		SCAN_LIST=$(CENSUS_CHAINS) SPARE_USED=$(CENSUS_ECO_USED))

# The census on the ECO layout must fail with a used spare left out of the
# used list, with an unused flop and gate added to it, with a line of it cut
# short, with a cut tie net's dont_touch cleared, and with a used flop's
# next scan input moved off its QN, each on the verdict named.
census-eco-selftest: SELFTEST_DIR = $(CENSUS_DIR)/selftest

# $(1) fault, $(2) used list, $(3) database, $(4) the verdict that must fail
define census_eco_fault
	$(call must_fail,$(1),STAGE_DIR=$(SELFTEST_DIR) FIGURES=$(SELFTEST_DIR)/$(1).figures IN_DB=$(3) CENSUS_STAGE=eco \
		SPARE_LIST=$(CENSUS_SPARES) SPARE_USED=$(2) SCAN_LIST=$(CENSUS_CHAINS) $(PNR) flow/check_spares.tcl)
	grep -q "^FAIL  $(4):" $(SELFTEST_DIR)/$(1).log || { echo "FAIL $(1): $(4) did not fail"; exit 1; }

endef

census-eco-selftest: flow/check_spares.tcl flow/spare_faults.tcl
	rm -rf $(SELFTEST_DIR) && mkdir -p $(SELFTEST_DIR)
	test -f $(CENSUS_ECO_DB) && grep -q '^spare_' $(CENSUS_ECO_USED)
	awk '!/^#/ && !done { done = 1; next } { print }' $(CENSUS_ECO_USED) > $(SELFTEST_DIR)/used_left_out.rpt
	{ cat $(CENSUS_ECO_USED); awk 'NR == FNR { used[$$1] = 1; next } /^spare_/ && $$2 !~ /^TIE/ && !($$1 in used) { \
		f = $$2; sub(/x[0-9p]+_ASAP7_75t_.*/, "", f); f = f == "SDFH" ? "FLOP" : f; kind = f == "FLOP"; \
		if (!(kind in seen)) { seen[kind] = 1; print $$1, $$2, $$3, f, "unused" } }' $(CENSUS_ECO_USED) $(CENSUS_SPARES); } \
		> $(SELFTEST_DIR)/used_unused.rpt
	awk '!/^#/ && !done { NF = 3; done = 1 } { print }' $(CENSUS_ECO_USED) > $(SELFTEST_DIR)/used_unread.rpt
	$(call census_eco_fault,used_left_out,$(SELFTEST_DIR)/used_left_out.rpt,$(CENSUS_ECO_DB),unlisted_use)
	$(call census_eco_fault,used_unused,$(SELFTEST_DIR)/used_unused.rpt,$(CENSUS_ECO_DB),used_spares)
	$(call census_eco_fault,used_unread,$(SELFTEST_DIR)/used_unread.rpt,$(CENSUS_ECO_DB),list)
	$(call layout_stage,flow/spare_faults.tcl,$(CENSUS_ECO_DB),$(SELFTEST_DIR),fault_cut_tie,SPARE_FAULT=cut_tie SPARE_LIST=$(CENSUS_SPARES))
	$(call census_eco_fault,cut_tie,$(CENSUS_ECO_USED),$(SELFTEST_DIR)/cut_tie.odb,dont_touch)
	$(call layout_stage,flow/spare_faults.tcl,$(CENSUS_ECO_DB),$(SELFTEST_DIR),fault_used_chain,SPARE_FAULT=used_chain SPARE_LIST=$(CENSUS_SPARES))
	$(call census_eco_fault,used_chain,$(CENSUS_ECO_USED),$(SELFTEST_DIR)/used_chain.odb,flop_scan_pins)
	rm $(SELFTEST_DIR)/cut_tie.odb $(SELFTEST_DIR)/used_chain.odb
	echo "PASS the census failed on each of its 5 bad inputs of the ECO layout"

# The ECO rehearsal: the reference changes of flow/rehearsal_changes.txt
# mapped onto the free spares of the final layout in memory, one corner a
# session, setup at SS and hold at FF. Both corners run, and the reports of
# an earlier run go first.
REHEARSAL_DIR = $(RUN)/rehearsal
REHEARSAL_ENV = SPARE_LIST=$(CENSUS_SPARES) REHEARSAL_CHANGES=flow/rehearsal_changes.txt CLOCK_TREE_BUILT=1 \
	PARASITICS=$(FINAL_DIR)/6_final.spef
.PHONY: rehearsal rehearsal-selftest
rehearsal: $(FINAL_DIR)/6_final.odb flow/spare_rehearsal.tcl flow/rehearsal_changes.txt
	rm -rf $(REHEARSAL_DIR)/slow $(REHEARSAL_DIR)/fast $(REHEARSAL_DIR)/rehearsal.rpt
	failed=0; for corner in slow fast; do \
		$(call layout_stage,flow/spare_rehearsal.tcl,$<,$(REHEARSAL_DIR)/$$corner,rehearsal,$(REHEARSAL_ENV) CORNERS=$$corner) \
			> /dev/null || { grep -h "^FAIL" $(REHEARSAL_DIR)/$$corner/rehearsal_$$corner.rpt || echo "FAIL rehearsal at $$corner: no report"; failed=1; }; \
	done; \
	cat $(REHEARSAL_DIR)/slow/rehearsal_slow.rpt $(REHEARSAL_DIR)/fast/rehearsal_fast.rpt > $(REHEARSAL_DIR)/rehearsal.rpt || failed=1; \
	grep -hE "^(PASS|FAIL|figure)" $(REHEARSAL_DIR)/rehearsal.rpt || true; exit $$failed

# Every change taken twice must fail for want of free spares in its
# window, not only by the size of the class.
rehearsal-selftest: $(FINAL_DIR)/6_final.odb flow/spare_rehearsal.tcl flow/rehearsal_changes.txt
	mkdir -p $(REHEARSAL_DIR)/selftest
	if STAGE_DIR=$(REHEARSAL_DIR)/selftest FIGURES=$(REHEARSAL_DIR)/selftest/rehearsal.figures IN_DB=$< \
		$(REHEARSAL_ENV) CORNERS=slow REHEARSAL_SCALE=2 $(PNR) flow/spare_rehearsal.tcl > $(REHEARSAL_DIR)/selftest.log 2>&1; then \
		echo "FAIL the rehearsal passed the changes taken twice"; exit 1; fi
	changes=$$(grep -c '^change ' flow/rehearsal_changes.txt); \
	short=$$(grep '^FAIL [A-Za-z0-9_]*: no free ' $(REHEARSAL_DIR)/selftest/rehearsal_slow.rpt | cut -d: -f1 | sort -u | wc -l); \
	grep '^FAIL ' $(REHEARSAL_DIR)/selftest/rehearsal_slow.rpt; \
	if [ "$$short" -ne "$$changes" ]; then echo "FAIL $$short of $$changes changes taken twice ran short of spares"; exit 1; fi
	echo "PASS the rehearsal failed on every change taken twice"
endif

# a layout script on one database with the level's settings, while working:
# make layout-script SCRIPT=flow/x.tcl DB=... OUT=folder [SCRIPT_ENV="NAME=value ..."]
.PHONY: layout-script
layout-script:
	$(call layout_stage,$(SCRIPT),$(DB),$(OUT),$(notdir $(basename $(SCRIPT))),$(SCRIPT_ENV))

# CI on the spare level: the flow through detailed placement, so that the
# spare stage, its proof and the placed check run on every landing, with
# the checks for unconstrained endpoints and supplies on the placed layout
.PHONY: ci-flow-placed
ci-flow-placed: $(PLACE_DIR)/3_4_detail.odb check-selftest
	$(CHECK_SYNTH_LOG) $(SYNTH_DIR)/synth.log
	$(call layout_stage,flow/ci_checks.tcl,$<,$(PLACE_DIR),ci_func,CHECK_MODE=func)
	$(call layout_stage,flow/ci_checks.tcl,$<,$(PLACE_DIR),ci_shift,CHECK_MODE=shift)
	flow/check_logs.sh $(FLOORPLAN_DIR)/2_1_floorplan.log $(PLACE_DIR)/3_1_global.log $(PLACE_DIR)/3_2_spare.log \
		$(PLACE_DIR)/3_3_stitch.log $(PLACE_DIR)/3_4_detail.log $(PLACE_DIR)/ci_func.log $(PLACE_DIR)/ci_shift.log

# The project's own checks on the spare level: the floorplan and placed
# checks, clocks on every sink with the spare flops, SLVT share, clone
# list, stage report, shift through every chain, the four-state netlists,
# the workload on its placed netlist with release 1.1's bench, the spare
# census at every stage, the reach and the ECO rehearsal.
SPARE_OWN_CHECKS = check check-clocks check-slvt check-clones check-stage-timing scan-sim xprop-netlist sim-netlist \
	census reach rehearsal
SPARE_SIM = SIM_DIR=$(SPARE_RUN)/sim SIM_SYNTH_NETLIST=$(SPARE_RUN)/1_synth/$(DESIGN).v \
	SIM_FINAL_NETLIST=$(SPARE_RUN)/6_final/6_final.v SIM_CHAIN_LIST=$(SPARE_RUN)/3_place/scan_chains.txt \
	SIM_PLACED_NETLIST=$(SPARE_RUN)/3_place/3_3_stitch.v SIM_BENCH=$(ECO_SRC)/tb/npa_tb.sv
.PHONY: spare-own-checks spare-views spare-checks-selftest

spare-own-checks: $(ECO_SRC)/applied
	@failed=""; missed=""; for check in $(SPARE_OWN_CHECKS); do \
		if $(MAKE) --no-print-directory VARIANT=spare $$check $(SPARE_SIM); then status=passed; else status=failed; fi; \
		$(call judge_own_check,npa-spare,$(SPARE_RUN)); done; \
	if [ -n "$$failed" ]; then echo "FAIL spare own checks:$$failed"; exit 1; fi; \
	if [ -n "$$missed" ]; then echo "OPEN spare own checks: every check passed but the listed misses:$$missed"; exit 0; fi; echo "PASS spare own checks"

# The level's views, and what the parent sees differ from release 1.1
SPARE_SIGNOFF_REPORT ?= $(BUILD)/signoff/$(DESIGN)-spare/report.json
spare-views: $(ECO_SRC)/applied
	$(MAKE) --no-print-directory VARIANT=spare handoff SIGNOFF_REPORT=$(SPARE_SIGNOFF_REPORT)
	python3 tests/compare_views.py $(ECO_HANDOFF_DIR) $(SPARE_RUN)/7_handoff $(DESIGN) \
		> $(SPARE_RUN)/7_handoff/changes.rpt || { cat $(SPARE_RUN)/7_handoff/changes.rpt; exit 1; }
	cat $(SPARE_RUN)/7_handoff/changes.rpt

# The utilization bound fails on a grown netlist, the census, the reach and
# the rehearsal on their bad inputs, the proof of the spare stage on spares
# joined to the design, and the view comparison on a pin moved by a track.
spare-checks-selftest: $(ECO_SRC)/applied
	$(MAKE) --no-print-directory VARIANT=spare utilization-selftest
	$(MAKE) --no-print-directory VARIANT=spare census-selftest
	$(MAKE) --no-print-directory VARIANT=spare reach-selftest
	$(MAKE) --no-print-directory VARIANT=spare rehearsal-selftest
	$(MAKE) --no-print-directory VARIANT=spare equiv-clones-selftest
	rm -rf $(SPARE_RUN)/selftest/views && mkdir -p $(SPARE_RUN)/selftest/views
	for file in $(SPARE_RUN)/7_handoff/*; do ln -s $$(realpath $$file) $(SPARE_RUN)/selftest/views/; done
	rm $(SPARE_RUN)/selftest/views/$(DESIGN).lef
	awk '/^  PIN irq$$/ { pin = 1 } pin && /^ *RECT/ && !done { $$2 = $$2 + 0.054; $$4 = $$4 + 0.054; done = 1 } { print }' \
		$(SPARE_RUN)/7_handoff/$(DESIGN).lef > $(SPARE_RUN)/selftest/views/$(DESIGN).lef
	if python3 tests/compare_views.py $(ECO_HANDOFF_DIR) $(SPARE_RUN)/selftest/views $(DESIGN) \
		> $(SPARE_RUN)/selftest/views.log 2>&1; then echo "FAIL compare_views passed a moved pin"; exit 1; fi
	grep FAIL $(SPARE_RUN)/selftest/views.log
	echo "PASS the utilization bound, census, reach, rehearsal, spare proof and view comparison failed on their bad inputs"

# pictures of the spare level: placed, routed, and the spare groups over the
# placed cells
doc/spare_placed.png: $(ECO_SRC)/applied
	$(MAKE) --no-print-directory VARIANT=spare $(SPARE_RUN)/3_place/placed.png
	convert $(SPARE_RUN)/3_place/placed.png -resize 800x -colors 16 $@

doc/spare_routed.png: $(ECO_SRC)/applied
	$(MAKE) --no-print-directory VARIANT=spare $(SPARE_RUN)/6_final/routed.png
	convert $(SPARE_RUN)/6_final/routed.png -resize 800x -colors 16 $@

doc/spare_groups.png: $(SPARE_RUN)/6_final/6_final.def flow/spare_picture.py
	python3 flow/spare_picture.py $< $(SPARE_RUN)/6_final/spare_groups.svg $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)
	convert $(SPARE_RUN)/6_final/spare_groups.svg -resize 1000x -colors 16 $@

# Metal-only ECO 2: interrupt acknowledge (release 1.5)
#
# Release 1.4's routed layout changed in metal and via layers only, by
# rewiring its spare cells. The patches stand in eco/irq_ack/, which the
# release 1.1 copy's eco/*.patch does not reach: only this level's copy
# applies them, after ECO 1's patches.
METAL_RUN = $(BUILD)/npa_metal
METAL_SRC = $(METAL_RUN)/src
METAL_PATCHES = eco/irq_ack/rtl.patch eco/irq_ack/tb.patch
METAL_RTL = $(addprefix $(METAL_SRC)/,$(RELEASE_RTL))
.PHONY: metal-src metal-synth

metal-src: $(METAL_SRC)/applied

$(METAL_RUN)/src.stamp: FORCE
	$(call stamp,$(ECO_PATCHES) $(METAL_PATCHES) $(ECO_BASE_FILES),)

$(METAL_SRC)/applied: $(METAL_RUN)/src.stamp
	rm -rf $(METAL_SRC) && mkdir -p $(METAL_SRC)
	tar -cf - $(ECO_BASE_FILES) | tar -xf - -C $(METAL_SRC)
	for patch in $(ECO_PATCHES) $(METAL_PATCHES); do \
		patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(METAL_SRC) < $$patch || exit 1; done
	python3 -c 'import json, sys; src = sys.argv[1]; d = json.load(open(src + "/design.json")); \
		d["files"] = [src + "/" + f for f in d["files"]]; d["bench"]["files"] = [src + "/" + f for f in d["bench"]["files"]]; \
		d["model"] = src + "/" + d["model"]; json.dump(d, open(src + "/design.json", "w"), indent=2)' $(METAL_SRC)
	touch $@

# the patched RTL synthesized as release 1.0 was: the equivalence reference
METAL_SYNTH_DIR = $(METAL_RUN)/1_synth
metal-synth: $(METAL_SYNTH_DIR)/$(DESIGN).v

$(METAL_SYNTH_DIR)/synth.stamp: $(METAL_SRC)/applied FORCE
	$(call stamp,$(METAL_RTL) tools/synth.tcl $(SDC_FUNC),$(SYNTH_SETTINGS))

$(METAL_SYNTH_DIR)/$(DESIGN).v: $(METAL_SYNTH_DIR)/synth.stamp
	SYNTH_RTL="$(METAL_RTL)" SYNTH_PARAMETERS="LANES=$(LANES)" SYNTH_SDC=$(SDC_FUNC) \
	SYNTH_EFFORT=$(SYNTH_EFFORT) SIGNOFF_SDC_DIR=$(SIGNOFF_SDC_DIR) \
	SYNTH_REPORTS=$(METAL_SYNTH_DIR) SYNTH_STAGES=$(METAL_SYNTH_DIR)/stages SYNTH_NETLIST=$@ \
		$(SYNTHESIZE) 2>&1 | tee $(METAL_SYNTH_DIR)/synth.log

# The stage on release 1.4's final database as make rebuilds it, and a
# mapping trial before it: the change mapped and timed in memory, one
# corner a session.
METAL_DIR = $(METAL_RUN)/8_eco
METAL_START = $(SPARE_RUN)/6_final
METAL_ENV = SPARE_LIST=$(SPARE_RUN)/3_place/spares.rpt ECO_MAPPING=$(METAL_MAPPING) SPARE_LOGIC_REACH=$(METAL_LOGIC_REACH) \
	CLOCK_TREE_BUILT=1 PARASITICS=$(METAL_START)/6_final.spef
.PHONY: metal metal-start metal-trial
metal: $(METAL_DIR)/8_eco.gds

metal-start: $(ECO_SRC)/applied
	$(MAKE) --no-print-directory VARIANT=spare final

metal-trial: metal-start
	for corner in slow fast; do \
		$(call layout_stage,flow/eco_metal.tcl,$(METAL_START)/6_final.odb,$(METAL_RUN)/trial,trial_$$corner,$(METAL_ENV) ECO_TRIAL=1 CORNERS=$$corner) \
			> /dev/null || { grep -h "^FAIL" $(METAL_RUN)/trial/trial_$$corner.rpt; exit 1; }; \
	done
	cat $(METAL_RUN)/trial/trial_slow.rpt $(METAL_RUN)/trial/trial_fast.rpt > $(METAL_RUN)/trial/trial.rpt

$(METAL_DIR)/8.stamp: metal-start FORCE
	$(call stamp,$(METAL_START)/6_final.odb $(METAL_START)/6_final.spef $(SPARE_RUN)/3_place/spares.rpt $(METAL_MAPPING) \
		flow/eco_metal.tcl $(FLOW_LIB) $(SDC),METAL_LOGIC_REACH HOLD_ECO_MARGIN ROUTE_ITERATIONS)

$(METAL_DIR)/8_eco.odb: $(METAL_DIR)/8.stamp
	$(call layout_stage,flow/eco_metal.tcl,$(METAL_START)/6_final.odb,$(METAL_DIR),8_eco,$(METAL_ENV))

$(METAL_DIR)/8_eco.gds: $(METAL_DIR)/8_eco.odb flow/gds_merge.py
	$(LAYOUT_PYTHON) flow/gds_merge.py $(METAL_DIR)/8_eco.def $@ 2>&1 | tee $(METAL_DIR)/gds.log

# timing and clock reports of the ECO layout on its extracted wires
$(METAL_DIR)/timing.done: $(METAL_DIR)/8_eco.odb flow/report_timing.tcl
	$(call layout_stage,flow/report_timing.tcl,$<,$(METAL_DIR),timing,CLOCK_TREE_BUILT=1 PARASITICS=$(METAL_DIR)/8_eco.spef)
	touch $@

$(METAL_DIR)/clocks.done: $(METAL_DIR)/8_eco.odb flow/clock_report.tcl
	$(call layout_stage,flow/clock_report.tcl,$<,$(METAL_DIR),clocks_slow,CORNERS=slow CLOCK_TREE_BUILT=1 PARASITICS=$(METAL_DIR)/8_eco.spef)
	$(call layout_stage,flow/clock_report.tcl,$<,$(METAL_DIR),clocks_fast,CORNERS=fast CLOCK_TREE_BUILT=1 PARASITICS=$(METAL_DIR)/8_eco.spef)
	touch $@

# The project's own checks on the ECO layout: the placed check with every
# chain, clocks on every sink, SLVT share, the clone list and the stage
# report against the changed database, shift through every chain, the
# four-state netlists, the workload on the ECO's netlist with its own
# bench, the spare census with the used cells, and the mask list against
# release 1.4's GDS.
METAL_CHECK_DIR = $(METAL_RUN)/checks
METAL_OWN_CHECKS = metal-check-placed metal-check-clocks metal-check-slvt metal-check-clones metal-check-stage-timing \
	metal-scan-sim metal-xprop-netlist metal-sim-netlist metal-census metal-masks
METAL_SIM = SIM_DIR=$(METAL_RUN)/sim SIM_SYNTH_NETLIST=$(METAL_SYNTH_DIR)/$(DESIGN).v SIM_FINAL_NETLIST=$(METAL_DIR)/8_eco.v \
	SIM_CHAIN_LIST=$(SPARE_RUN)/3_place/scan_chains.txt SIM_PLACED_NETLIST=$(METAL_DIR)/8_eco.v SIM_BENCH=$(METAL_SRC)/tb/npa_tb.sv
.PHONY: metal-own-checks $(METAL_OWN_CHECKS)

metal-own-checks:
	@failed=""; missed=""; for check in $(METAL_OWN_CHECKS); do \
		if $(MAKE) --no-print-directory $$check; then status=passed; else status=failed; fi; \
		$(call judge_own_check,npa-metal,$(METAL_RUN)); done; \
	if [ -n "$$failed" ]; then echo "FAIL metal own checks:$$failed"; exit 1; fi; \
	if [ -n "$$missed" ]; then echo "OPEN metal own checks: every check passed but the listed misses:$$missed"; exit 0; fi; echo "PASS metal own checks"

metal-check-placed: $(METAL_DIR)/8_eco.odb
	$(call layout_stage,flow/check_floorplan.tcl,$<,$(METAL_CHECK_DIR),check_placed,CHECK_STAGE=placed CHECK_DEF=$(METAL_DIR)/8_eco.def)

metal-check-clocks: $(METAL_DIR)/clocks.done
	@mkdir -p $(METAL_CHECK_DIR)
	python3 tests/check_clocks.py $(METAL_DIR) $(CLOCK_INSERTION_MAX_PS) $(CLOCK_SKEW_MAX_PS) 2>&1 | tee $(METAL_CHECK_DIR)/clocks.log

metal-check-slvt: $(METAL_DIR)/8_eco.odb
	@mkdir -p $(METAL_CHECK_DIR)
	python3 tests/check_slvt.py $(METAL_DIR)/8_eco.v $(SLVT_MAX_PCT) 2>&1 | tee $(METAL_CHECK_DIR)/slvt.log

# the spare level's clone list holds, since no cell changed
metal-check-clones: $(METAL_DIR)/8_eco.odb
	$(call layout_stage,flow/check_clones.tcl,$<,$(METAL_CHECK_DIR),clones,CLONE_LIST=$(SPARE_RUN)/5_route/clones_hold_eco.rpt)

metal-check-stage-timing: $(METAL_DIR)/8_eco.odb
	$(call layout_stage,flow/report_timing.tcl,$<,$(METAL_CHECK_DIR)/timing,timing,CLOCK_TREE_BUILT=1 PARASITICS=$(METAL_DIR)/8_eco.spef)
	$(call layout_stage,flow/check_stage_timing.tcl,$<,$(METAL_CHECK_DIR),stage_timing,CLOCK_TREE_BUILT=1 PARASITICS=$(METAL_DIR)/8_eco.spef \
		TIMING_REPORT=$(METAL_CHECK_DIR)/timing/timing.rpt)

metal-scan-sim: $(METAL_DIR)/8_eco.odb
	$(MAKE) --no-print-directory scan-sim $(METAL_SIM)

metal-xprop-netlist: $(METAL_DIR)/8_eco.odb $(METAL_SYNTH_DIR)/$(DESIGN).v
	$(MAKE) --no-print-directory xprop-netlist $(METAL_SIM)

metal-sim-netlist: $(METAL_DIR)/8_eco.odb $(METAL_SRC)/applied
	$(MAKE) --no-print-directory sim-netlist $(METAL_SIM)

metal-census: $(METAL_DIR)/8_eco.odb
	$(MAKE) --no-print-directory VARIANT=spare census-eco

# the GDS layers whose shapes differ from release 1.4's: metal and via only
metal-masks: $(METAL_DIR)/8_eco.gds tests/mask_list.py
	@mkdir -p $(METAL_CHECK_DIR)
	$(LAYOUT_PYTHON) tests/mask_list.py compare $(METAL_START)/6_final.gds $(METAL_DIR)/8_eco.gds $(DESIGN) \
		$(METAL_CHECK_DIR)/masks.rpt 2>&1 | tee $(METAL_CHECK_DIR)/masks.log

# The level's views, and what the parent sees differ from release 1.4
METAL_SIGNOFF_REPORT ?= $(BUILD)/signoff/$(DESIGN)-metal/report.json
.PHONY: metal-views metal-checks-selftest
metal-views: $(METAL_DIR)/8_eco.gds $(METAL_DIR)/timing.done $(METAL_DIR)/clocks.done
	$(MAKE) --no-print-directory handoff HANDOFF_FROM=$(METAL_DIR)/8_eco HANDOFF_DIR=$(METAL_RUN)/7_handoff \
		SIGNOFF_REPORT=$(METAL_SIGNOFF_REPORT)
	python3 tests/compare_views.py $(SPARE_RUN)/7_handoff $(METAL_RUN)/7_handoff $(DESIGN) \
		> $(METAL_RUN)/7_handoff/changes.rpt || { cat $(METAL_RUN)/7_handoff/changes.rpt; exit 1; }
	cat $(METAL_RUN)/7_handoff/changes.rpt

# The census fails on its bad ECO layouts, the mask list on a GDS with one
# cell moved, the placed check on a DEF with a signal wire above the top
# routing layer, and the view comparison on a pin moved by a track.
METAL_SELFTEST_DIR = $(METAL_RUN)/selftest
metal-checks-selftest: $(METAL_DIR)/8_eco.gds $(METAL_RUN)/7_handoff/handoff.rpt
	rm -rf $(METAL_SELFTEST_DIR) && mkdir -p $(METAL_SELFTEST_DIR)/views
	$(MAKE) --no-print-directory VARIANT=spare census-eco-selftest
	$(LAYOUT_PYTHON) tests/mask_list.py move-one $(METAL_DIR)/8_eco.gds $(METAL_SELFTEST_DIR)/moved.gds $(DESIGN)
	if $(LAYOUT_PYTHON) tests/mask_list.py compare $(METAL_START)/6_final.gds $(METAL_SELFTEST_DIR)/moved.gds $(DESIGN) \
		$(METAL_SELFTEST_DIR)/masks.rpt > $(METAL_SELFTEST_DIR)/masks.log 2>&1; then echo "FAIL the mask list passed a moved cell"; exit 1; fi
	grep FAIL $(METAL_SELFTEST_DIR)/masks.log
	rm $(METAL_SELFTEST_DIR)/moved.gds
	awk '/^NETS / { nets = 1 } nets && !done && / NEW M7 / { sub(/ NEW M7 /, " NEW M8 "); done = 1 } { print }' \
		$(METAL_DIR)/8_eco.def > $(METAL_SELFTEST_DIR)/high_wire.def
	grep -q ' NEW M8 ' $(METAL_SELFTEST_DIR)/high_wire.def
	if CHECK_STAGE=placed CHECK_DEF=$(METAL_SELFTEST_DIR)/high_wire.def STAGE_DIR=$(METAL_SELFTEST_DIR) \
		FIGURES=$(METAL_SELFTEST_DIR)/high_wire.figures IN_DB=$(METAL_DIR)/8_eco.odb \
		$(PNR) flow/check_floorplan.tcl > $(METAL_SELFTEST_DIR)/high_wire.log 2>&1; then \
		echo "FAIL the placed check passed a wire above the top routing layer"; exit 1; fi
	grep '^FAIL' $(METAL_SELFTEST_DIR)/high_wire.log
	rm $(METAL_SELFTEST_DIR)/high_wire.def
	for file in $(METAL_RUN)/7_handoff/*; do ln -s $$(realpath $$file) $(METAL_SELFTEST_DIR)/views/; done
	rm $(METAL_SELFTEST_DIR)/views/$(DESIGN).lef
	awk '/^  PIN irq$$/ { pin = 1 } pin && /^ *RECT/ && !done { $$2 = $$2 + 0.054; $$4 = $$4 + 0.054; done = 1 } { print }' \
		$(METAL_RUN)/7_handoff/$(DESIGN).lef > $(METAL_SELFTEST_DIR)/views/$(DESIGN).lef
	if python3 tests/compare_views.py $(SPARE_RUN)/7_handoff $(METAL_SELFTEST_DIR)/views $(DESIGN) \
		> $(METAL_SELFTEST_DIR)/views.log 2>&1; then echo "FAIL compare_views passed a moved pin"; exit 1; fi
	grep FAIL $(METAL_SELFTEST_DIR)/views.log
	echo "PASS the census, mask list, placed check and view comparison failed on their bad inputs"

# pictures of the ECO: the routed block, and the spares taken with the
# wires of the touched nets around the register file and control
$(METAL_DIR)/routed.png: $(METAL_DIR)/8_eco.odb flow/picture.tcl
	STAGE_DIR=$(METAL_DIR) IN_DEF=$(METAL_DIR)/8_eco.def PICTURE_FILE=$@ PICTURE_LAYERS="M2 M3 M4 M5 M6 M7" \
		$(PICTURE) flow/picture.tcl > $(METAL_DIR)/picture.log 2>&1

doc/metal_routed.png: $(METAL_DIR)/routed.png
	convert $< -resize 800x -colors 16 $@

doc/metal_spares.png: $(METAL_DIR)/8_eco.odb flow/metal_picture.py
	python3 flow/metal_picture.py $(METAL_DIR)/8_eco.def $(METAL_DIR)/spares_used.rpt $(METAL_DIR)/nets_touched.rpt \
		"132 0 178 34" $(METAL_DIR)/spares.svg $(CELL_LEFS) $(MACRO_LEFS)
	convert $(METAL_DIR)/spares.svg -resize 1000x -colors 16 $@

# Mutants of the acknowledge's own statements, each against the bench, as
# the sign-off's draw took none of them; the self-test adds a mutant that
# changes nothing, which must survive and fail the check.
.PHONY: metal-mutants metal-mutants-selftest
metal-mutants: $(METAL_SRC)/applied
	SIMULATOR="$(SIMULATOR)" python3 tests/mutants/irq_ack_mutants.py $(METAL_SRC) $(METAL_RUN)/mutants

metal-mutants-selftest: $(METAL_SRC)/applied
	if SIMULATOR="$(SIMULATOR)" python3 tests/mutants/irq_ack_mutants.py $(METAL_SRC) $(METAL_RUN)/mutants-selftest --selftest \
		> $(METAL_RUN)/mutants-selftest.log 2>&1; then echo "FAIL the mutant check passed a mutant that changes nothing"; exit 1; fi
	grep '^FAIL' $(METAL_RUN)/mutants-selftest.log
	echo "PASS the mutant check failed on a mutant that changes nothing"

# Memory derivative (release 1.6): release 1.5's function with its sample
# banks and LLR store built of 256x32 slices, in release 1.5's outline and
# pins, built by the same rules with the settings of flow/mem32.mk in
# build/npa_mem32. Its copy applies ECO 1's and ECO 2's patches to the
# release files, and the design description then names the derivative's
# wrappers in place of the release's. make mem32-TARGET makes TARGET for
# it, make mem32 all of it.
MEM32_RUN = $(BUILD)/npa_mem32
MEM32_SRC = $(MEM32_RUN)/src
MEM32_WRAPPERS = mem32/npa_sram_256x64.sv mem32/npa_sram_256x128.sv
MEM32_MACROS = fakeram7_256x32 fakeram7_128x64
.PHONY: mem32 mem32-src
mem32: mem32-all
mem32-src: $(MEM32_SRC)/applied

$(MEM32_RUN)/src.stamp: FORCE
	$(call stamp,$(ECO_PATCHES) $(METAL_PATCHES) $(ECO_BASE_FILES) $(MEM32_WRAPPERS) flow/mem32_design.py,MEM32_MACROS)

$(MEM32_SRC)/applied: $(MEM32_RUN)/src.stamp
	rm -rf $(MEM32_SRC) && mkdir -p $(MEM32_SRC)
	tar -cf - $(ECO_BASE_FILES) $(MEM32_WRAPPERS) | tar -xf - -C $(MEM32_SRC)
	for patch in $(ECO_PATCHES) $(METAL_PATCHES); do \
		patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(MEM32_SRC) < $$patch || exit 1; done
	python3 flow/mem32_design.py $(MEM32_SRC) $(foreach f,$(MEM32_WRAPPERS),rtl/$(notdir $(f))=$(f)) -- $(MEM32_MACROS)
	touch $@

mem32-%: $(MEM32_SRC)/applied
	$(MAKE) --no-print-directory VARIANT=mem32 $*

# Release 1.5's final layout as a database with its own masters, the start
# of the derivative's [frozen] check, which cannot read the derivative's
# slices into a DEF of the release's macros. Sign-off reads only the open
# layout tool's databases, so that tool writes it from the DEF.
MEM32_FROZEN_START = $(METAL_DIR)/8_eco_start.odb
.PHONY: mem32-frozen-start
mem32-frozen-start: $(MEM32_FROZEN_START)

$(MEM32_FROZEN_START): $(METAL_DIR)/8_eco.odb flow/start_db.tcl
	IN_DEF=$(METAL_DIR)/8_eco.def OUT_DB=$@ $(PICTURE) flow/start_db.tcl > $(METAL_DIR)/start_db.log 2>&1 \
		|| { tail -n 5 $(METAL_DIR)/start_db.log; exit 1; }

# The project's own checks on the derivative: the floorplan and placed
# checks with every chain, clocks on every sink with the 13 memory clock
# pins, SLVT share, clone list, stage report, shift through every chain,
# the four-state netlists, the workload on its placed netlist with release
# 1.5's bench, and the spare census at every stage with the reach.
MEM32_OWN_CHECKS = check check-clocks check-slvt check-clones check-stage-timing scan-sim xprop-netlist sim-netlist \
	census reach
MEM32_SIM = SIM_DIR=$(MEM32_RUN)/sim SIM_SYNTH_NETLIST=$(MEM32_RUN)/1_synth/$(DESIGN).v \
	SIM_FINAL_NETLIST=$(MEM32_RUN)/6_final/6_final.v SIM_CHAIN_LIST=$(MEM32_RUN)/3_place/scan_chains.txt \
	SIM_PLACED_NETLIST=$(MEM32_RUN)/3_place/3_3_stitch.v SIM_BENCH=$(MEM32_SRC)/tb/npa_tb.sv
.PHONY: mem32-own-checks mem32-views mem32-checks-selftest

mem32-own-checks: $(MEM32_SRC)/applied
	@failed=""; missed=""; for check in $(MEM32_OWN_CHECKS); do \
		if $(MAKE) --no-print-directory VARIANT=mem32 $$check $(MEM32_SIM); then status=passed; else status=failed; fi; \
		$(call judge_own_check,npa-mem32,$(MEM32_RUN)); done; \
	if [ -n "$$failed" ]; then echo "FAIL mem32 own checks:$$failed"; exit 1; fi; \
	if [ -n "$$missed" ]; then echo "OPEN mem32 own checks: every check passed but the listed misses:$$missed"; exit 0; fi; echo "PASS mem32 own checks"

# The derivative's views, and what the parent sees differ from release 1.5
MEM32_SIGNOFF_REPORT ?= $(BUILD)/signoff/$(DESIGN)-mem32/report.json
mem32-views: $(MEM32_SRC)/applied
	$(MAKE) --no-print-directory VARIANT=mem32 handoff SIGNOFF_REPORT=$(MEM32_SIGNOFF_REPORT)
	python3 tests/compare_views.py $(METAL_RUN)/7_handoff $(MEM32_RUN)/7_handoff $(DESIGN) \
		> $(MEM32_RUN)/7_handoff/changes.rpt || { cat $(MEM32_RUN)/7_handoff/changes.rpt; exit 1; }
	cat $(MEM32_RUN)/7_handoff/changes.rpt

# The floorplan check fails on a flipped store and on a grown netlist, the
# census and the reach on their bad layouts, the proof of the spare stage on
# spares joined to the design, and the view comparison on a pin moved by a
# track.
mem32-checks-selftest: $(MEM32_SRC)/applied
	$(MAKE) --no-print-directory VARIANT=mem32 check-selftest
	$(MAKE) --no-print-directory VARIANT=mem32 utilization-selftest
	$(MAKE) --no-print-directory VARIANT=mem32 census-selftest
	$(MAKE) --no-print-directory VARIANT=mem32 reach-selftest
	$(MAKE) --no-print-directory VARIANT=mem32 equiv-clones-selftest
	rm -rf $(MEM32_RUN)/selftest/views && mkdir -p $(MEM32_RUN)/selftest/views
	for file in $(MEM32_RUN)/7_handoff/*; do ln -s $$(realpath $$file) $(MEM32_RUN)/selftest/views/; done
	rm $(MEM32_RUN)/selftest/views/$(DESIGN).lef
	awk '/^  PIN irq$$/ { pin = 1 } pin && /^ *RECT/ && !done { $$2 = $$2 + 0.054; $$4 = $$4 + 0.054; done = 1 } { print }' \
		$(MEM32_RUN)/7_handoff/$(DESIGN).lef > $(MEM32_RUN)/selftest/views/$(DESIGN).lef
	if python3 tests/compare_views.py $(METAL_RUN)/7_handoff $(MEM32_RUN)/selftest/views $(DESIGN) \
		> $(MEM32_RUN)/selftest/views.log 2>&1; then echo "FAIL compare_views passed a moved pin"; exit 1; fi
	grep FAIL $(MEM32_RUN)/selftest/views.log
	echo "PASS the floorplan check, utilization bound, census, reach, spare proof and view comparison failed on their bad inputs"

# pictures of the derivative, placed and routed, the slices named
doc/mem32_placed.png: $(MEM32_SRC)/applied
	$(MAKE) --no-print-directory VARIANT=mem32 $(MEM32_RUN)/3_place/placed.png
	convert $(MEM32_RUN)/3_place/placed.png -resize 1000x -colors 16 $@

doc/mem32_routed.png: $(MEM32_SRC)/applied
	$(MAKE) --no-print-directory VARIANT=mem32 $(MEM32_RUN)/6_final/routed.png
	convert $(MEM32_RUN)/6_final/routed.png -resize 1000x -colors 16 $@

# Power recovery (release 1.7): release 1.5's function with each memory's
# clock gated by its access enable, in release 1.4's floorplan with its
# spare cells and release 1.5's pins, built by the same rules with the
# settings of flow/lp.mk in build/npa_lp. Its copy applies ECO 1's and ECO
# 2's patches to the release files, and the design description then names
# the level's wrappers in place of the release's. make lp-TARGET makes
# TARGET for it, make lp all of it.
LP_RUN = $(BUILD)/npa_lp
LP_SRC = $(LP_RUN)/src
LP_WRAPPERS = lp/npa_sram_256x64.sv lp/npa_sram_256x128.sv lp/npa_sram_128x64.sv
LP_MACROS = fakeram_256x64 fakeram_256x128 fakeram7_128x64
.PHONY: lp lp-src
lp: lp-all
lp-src: $(LP_SRC)/applied

$(LP_RUN)/src.stamp: FORCE
	$(call stamp,$(ECO_PATCHES) $(METAL_PATCHES) $(ECO_BASE_FILES) $(LP_WRAPPERS) flow/mem32_design.py,LP_MACROS)

$(LP_SRC)/applied: $(LP_RUN)/src.stamp
	rm -rf $(LP_SRC) && mkdir -p $(LP_SRC)
	tar -cf - $(ECO_BASE_FILES) $(LP_WRAPPERS) | tar -xf - -C $(LP_SRC)
	for patch in $(ECO_PATCHES) $(METAL_PATCHES); do \
		patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(LP_SRC) < $$patch || exit 1; done
	python3 flow/mem32_design.py $(LP_SRC) $(foreach f,$(LP_WRAPPERS),rtl/$(notdir $(f))=$(f)) -- $(LP_MACROS)
	touch $@

lp-%: $(LP_SRC)/applied
	$(MAKE) --no-print-directory VARIANT=lp $*

# Workload power in parts, from a sign-off run's power analysis: release
# 1.5's and this level's, side by side in the run record
POWER_PARTS = flow/ungated_flops.tcl tests/power/power_parts.py
.PHONY: lp-power-parts
lp-power-parts: $(POWER_PARTS)
	$(call layout_stage,flow/ungated_flops.tcl,$(METAL_DIR)/8_eco.odb,$(METAL_RUN)/power,ungated,UNGATED_LIST=$(METAL_RUN)/power/ungated.txt)
	python3 tests/power/power_parts.py $(BUILD)/signoff/$(DESIGN)-metal/report.json $(BUILD)/signoff/$(DESIGN)-metal/power/instances.tsv \
		$(METAL_RUN)/power/ungated.txt signoff/$(DESIGN).limits.toml $(METAL_RUN)/power/parts.rpt
	$(call layout_stage,flow/ungated_flops.tcl,$(LP_RUN)/6_final/6_final.odb,$(LP_RUN)/power,ungated,UNGATED_LIST=$(LP_RUN)/power/ungated.txt)
	python3 tests/power/power_parts.py $(LP_SIGNOFF_REPORT) $(dir $(LP_SIGNOFF_REPORT))power/instances.tsv \
		$(LP_RUN)/power/ungated.txt signoff/$(DESIGN)_lp.limits.toml $(LP_RUN)/power/parts.rpt

# The parts must fail on a power table without the memories' rows.
.PHONY: lp-power-parts-selftest
lp-power-parts-selftest: lp-power-parts
	grep -v fakeram $(dir $(LP_SIGNOFF_REPORT))power/instances.tsv > $(LP_RUN)/power/no_memories.tsv
	if python3 tests/power/power_parts.py $(LP_SIGNOFF_REPORT) $(LP_RUN)/power/no_memories.tsv $(LP_RUN)/power/ungated.txt \
		signoff/$(DESIGN)_lp.limits.toml > $(LP_RUN)/power/selftest.rpt 2>&1; then \
		echo "FAIL the power parts passed a table without the memories"; exit 1; fi
	grep FAIL $(LP_RUN)/power/selftest.rpt
	rm $(LP_RUN)/power/no_memories.tsv

# Access rates of the six memories on the workload: release 1.5's RTL and
# this level's, each with a counter in every memory wrapper
.PHONY: lp-access-rates
lp-access-rates: $(LP_SRC)/applied $(METAL_SRC)/applied
	$(MAKE) --no-print-directory access-rates SIM_COPY=$(METAL_SRC)
	$(MAKE) --no-print-directory access-rates-selftest SIM_COPY=$(LP_SRC)

# The project's own checks on the level: the floorplan and placed checks
# with every chain and each memory at release 1.4's place, clocks on every
# sink with the six memory clock pins, SLVT share, clone list, stage
# report, shift through every chain, the four-state netlists, the workload
# on its placed netlist with release 1.5's bench, the spare census at every
# stage, the reach and the ECO rehearsal.
LP_OWN_CHECKS = check check-clocks check-slvt check-clones check-stage-timing scan-sim xprop-netlist sim-netlist \
	census reach rehearsal
LP_SIM = SIM_DIR=$(LP_RUN)/sim SIM_SYNTH_NETLIST=$(LP_RUN)/1_synth/$(DESIGN).v \
	SIM_FINAL_NETLIST=$(LP_RUN)/6_final/6_final.v SIM_CHAIN_LIST=$(LP_RUN)/3_place/scan_chains.txt \
	SIM_PLACED_NETLIST=$(LP_RUN)/3_place/3_3_stitch.v SIM_BENCH=$(LP_SRC)/tb/npa_tb.sv
.PHONY: lp-own-checks lp-views lp-checks-selftest

lp-own-checks: $(LP_SRC)/applied
	@failed=""; missed=""; for check in $(LP_OWN_CHECKS); do \
		if $(MAKE) --no-print-directory VARIANT=lp $$check $(LP_SIM); then status=passed; else status=failed; fi; \
		$(call judge_own_check,npa-lp,$(LP_RUN)); done; \
	if [ -n "$$failed" ]; then echo "FAIL lp own checks:$$failed"; exit 1; fi; \
	if [ -n "$$missed" ]; then echo "OPEN lp own checks: every check passed but the listed misses:$$missed"; exit 0; fi; echo "PASS lp own checks"

# The level's views, and what the parent sees differ from release 1.5
LP_SIGNOFF_REPORT ?= $(BUILD)/signoff/$(DESIGN)-lp/report.json
lp-views: $(LP_SRC)/applied
	$(MAKE) --no-print-directory VARIANT=lp handoff SIGNOFF_REPORT=$(LP_SIGNOFF_REPORT)
	python3 tests/compare_views.py $(METAL_RUN)/7_handoff $(LP_RUN)/7_handoff $(DESIGN) \
		> $(LP_RUN)/7_handoff/changes.rpt || { cat $(LP_RUN)/7_handoff/changes.rpt; exit 1; }
	cat $(LP_RUN)/7_handoff/changes.rpt

# The floorplan check fails on a flipped store, on a memory moved by a
# site and on a grown netlist, the placed check on gates held to 1 um, the census, the reach and the rehearsal on
# their bad inputs, the proof of the spare stage on spares joined to the
# design, and the view comparison on a pin moved by a track.
lp-checks-selftest: $(LP_SRC)/applied
	$(MAKE) --no-print-directory VARIANT=lp check-selftest
	$(MAKE) --no-print-directory VARIANT=lp places-selftest
	$(MAKE) --no-print-directory VARIANT=lp gate-reach-selftest
	$(MAKE) --no-print-directory VARIANT=lp utilization-selftest
	$(MAKE) --no-print-directory VARIANT=lp census-selftest
	$(MAKE) --no-print-directory VARIANT=lp reach-selftest
	$(MAKE) --no-print-directory VARIANT=lp rehearsal-selftest
	$(MAKE) --no-print-directory VARIANT=lp equiv-clones-selftest
	rm -rf $(LP_RUN)/selftest/views && mkdir -p $(LP_RUN)/selftest/views
	for file in $(LP_RUN)/7_handoff/*; do ln -s $$(realpath $$file) $(LP_RUN)/selftest/views/; done
	rm $(LP_RUN)/selftest/views/$(DESIGN).lef
	awk '/^  PIN irq$$/ { pin = 1 } pin && /^ *RECT/ && !done { $$2 = $$2 + 0.054; $$4 = $$4 + 0.054; done = 1 } { print }' \
		$(LP_RUN)/7_handoff/$(DESIGN).lef > $(LP_RUN)/selftest/views/$(DESIGN).lef
	if python3 tests/compare_views.py $(METAL_RUN)/7_handoff $(LP_RUN)/selftest/views $(DESIGN) \
		> $(LP_RUN)/selftest/views.log 2>&1; then echo "FAIL compare_views passed a moved pin"; exit 1; fi
	grep FAIL $(LP_RUN)/selftest/views.log
	echo "PASS the floorplan check, utilization bound, census, reach, rehearsal, spare proof and view comparison failed on their bad inputs"

# pictures of the level, placed and routed, the memories and gates named
doc/lp_placed.png: $(LP_RUN)/3_place/3_4_detail.def flow/gate_picture.py
	python3 flow/gate_picture.py $< $(LP_RUN)/3_place/gates.svg $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)
	convert $(LP_RUN)/3_place/gates.svg -resize 1000x -colors 16 $@

doc/lp_routed.png: $(LP_RUN)/6_final/6_final.def flow/gate_picture.py
	python3 flow/gate_picture.py $< $(LP_RUN)/6_final/gates.svg $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)
	convert $(LP_RUN)/6_final/gates.svg -resize 1000x -colors 16 $@

# Port mends (releases 1.7.1, 1.6.1 and 1.3.1): the mends of portfix/ on
# the three levels that are offered for integration, each a copy of the
# level's source with the mends applied last, laid out again with the
# level's settings: the power recovery (release 1.7.1, flow/lpfix.mk,
# build/npa_lpfix), the memory derivative (release 1.6.1, flow/mem32fix.mk,
# build/npa_mem32fix) and the speed grade (release 1.3.1, flow/fastfix.mk,
# build/npa_fastfix). The releases that they replace stay as they are.
# make lpfix-TARGET, mem32fix-TARGET and fastfix-TARGET make TARGET for
# each, make lpfix, mem32fix and fastfix all of it.
PORTFIX_PATCHES = portfix/rtl.patch
LPFIX_RUN = $(BUILD)/npa_lpfix
LPFIX_SRC = $(LPFIX_RUN)/src
MEM32FIX_RUN = $(BUILD)/npa_mem32fix
MEM32FIX_SRC = $(MEM32FIX_RUN)/src
FASTFIX_RUN = $(BUILD)/npa_fastfix
FASTFIX_SRC = $(FASTFIX_RUN)/src
.PHONY: lpfix mem32fix fastfix lpfix-src mem32fix-src fastfix-src
lpfix: lpfix-all
mem32fix: mem32fix-all
fastfix: fastfix-all
lpfix-src: $(LPFIX_SRC)/applied
mem32fix-src: $(MEM32FIX_SRC)/applied
fastfix-src: $(FASTFIX_SRC)/applied

$(LPFIX_RUN)/src.stamp: FORCE
	$(call stamp,$(ECO_PATCHES) $(METAL_PATCHES) $(PORTFIX_PATCHES) $(ECO_BASE_FILES) $(LP_WRAPPERS) flow/mem32_design.py,LP_MACROS)

$(LPFIX_SRC)/applied: $(LPFIX_RUN)/src.stamp
	rm -rf $(LPFIX_SRC) && mkdir -p $(LPFIX_SRC)
	tar -cf - $(ECO_BASE_FILES) $(LP_WRAPPERS) | tar -xf - -C $(LPFIX_SRC)
	for patch in $(ECO_PATCHES) $(METAL_PATCHES) $(PORTFIX_PATCHES); do \
		patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(LPFIX_SRC) < $$patch || exit 1; done
	python3 flow/mem32_design.py $(LPFIX_SRC) $(foreach f,$(LP_WRAPPERS),rtl/$(notdir $(f))=$(f)) -- $(LP_MACROS)
	touch $@

$(MEM32FIX_RUN)/src.stamp: FORCE
	$(call stamp,$(ECO_PATCHES) $(METAL_PATCHES) $(PORTFIX_PATCHES) $(ECO_BASE_FILES) $(MEM32_WRAPPERS) flow/mem32_design.py,MEM32_MACROS)

$(MEM32FIX_SRC)/applied: $(MEM32FIX_RUN)/src.stamp
	rm -rf $(MEM32FIX_SRC) && mkdir -p $(MEM32FIX_SRC)
	tar -cf - $(ECO_BASE_FILES) $(MEM32_WRAPPERS) | tar -xf - -C $(MEM32FIX_SRC)
	for patch in $(ECO_PATCHES) $(METAL_PATCHES) $(PORTFIX_PATCHES); do \
		patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(MEM32FIX_SRC) < $$patch || exit 1; done
	python3 flow/mem32_design.py $(MEM32FIX_SRC) $(foreach f,$(MEM32_WRAPPERS),rtl/$(notdir $(f))=$(f)) -- $(MEM32_MACROS)
	touch $@

$(FASTFIX_RUN)/src.stamp: $(ECO_SRC)/applied FORCE
	$(call stamp,$(FAST_PATCHES) $(PORTFIX_PATCHES) $(ECO_RUN)/src.stamp flow/fast_design.py,FAST_PERIODS)

$(FASTFIX_SRC)/applied: $(FASTFIX_RUN)/src.stamp
	rm -rf $(FASTFIX_SRC) && mkdir -p $(FASTFIX_SRC)
	tar -C $(ECO_SRC) -cf - $(ECO_BASE_FILES) | tar -xf - -C $(FASTFIX_SRC)
	for patch in $(FAST_PATCHES) $(PORTFIX_PATCHES); do \
		patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(FASTFIX_SRC) < $$patch || exit 1; done
	python3 flow/fast_design.py $(ECO_SRC) $(FASTFIX_SRC) $(FAST_PERIODS)
	touch $@

lpfix-%: $(LPFIX_SRC)/applied
	$(MAKE) --no-print-directory VARIANT=lpfix $*

mem32fix-%: $(MEM32FIX_SRC)/applied
	$(MAKE) --no-print-directory VARIANT=mem32fix $*

fastfix-%: $(FASTFIX_SRC)/applied
	$(MAKE) --no-print-directory VARIANT=fastfix $*

# A level's final layout as a database that carries its own masters, the
# start of the [frozen] check of the level that replaces it: make
# VARIANT=lp, mem32 or fast $(FINAL_DIR)/6_final_start.odb. Sign-off reads
# only the open layout tool's databases, so that tool writes it from the DEF.
$(FINAL_DIR)/6_final_start.odb: $(FINAL_DIR)/6_final.odb flow/start_db.tcl
	IN_DEF=$(FINAL_DIR)/6_final.def OUT_DB=$@ $(PICTURE) flow/start_db.tcl > $(FINAL_DIR)/start_db.log 2>&1 \
		|| { tail -n 5 $(FINAL_DIR)/start_db.log; exit 1; }

.PHONY: portfix-frozen-starts
portfix-frozen-starts: $(LP_SRC)/applied $(MEM32_SRC)/applied $(FAST_SRC)/applied
	$(MAKE) --no-print-directory VARIANT=lp $(LP_RUN)/6_final/6_final_start.odb
	$(MAKE) --no-print-directory VARIANT=mem32 $(MEM32_RUN)/6_final/6_final_start.odb
	$(MAKE) --no-print-directory VARIANT=fast $(FAST_RUN)/6_final/6_final_start.odb

# The project's own checks on each level, as on the level that it replaces
LPFIX_SIM = SIM_DIR=$(LPFIX_RUN)/sim SIM_SYNTH_NETLIST=$(LPFIX_RUN)/1_synth/$(DESIGN).v \
	SIM_FINAL_NETLIST=$(LPFIX_RUN)/6_final/6_final.v SIM_CHAIN_LIST=$(LPFIX_RUN)/3_place/scan_chains.txt \
	SIM_PLACED_NETLIST=$(LPFIX_RUN)/3_place/3_3_stitch.v SIM_BENCH=$(LPFIX_SRC)/tb/npa_tb.sv
MEM32FIX_SIM = SIM_DIR=$(MEM32FIX_RUN)/sim SIM_SYNTH_NETLIST=$(MEM32FIX_RUN)/1_synth/$(DESIGN).v \
	SIM_FINAL_NETLIST=$(MEM32FIX_RUN)/6_final/6_final.v SIM_CHAIN_LIST=$(MEM32FIX_RUN)/3_place/scan_chains.txt \
	SIM_PLACED_NETLIST=$(MEM32FIX_RUN)/3_place/3_3_stitch.v SIM_BENCH=$(MEM32FIX_SRC)/tb/npa_tb.sv
FASTFIX_SIM = SIM_DIR=$(FASTFIX_RUN)/sim SIM_SYNTH_NETLIST=$(FASTFIX_RUN)/1_synth/$(DESIGN).v \
	SIM_FINAL_NETLIST=$(FASTFIX_RUN)/6_final/6_final.v SIM_CHAIN_LIST=$(FASTFIX_RUN)/3_place/scan_chains.txt \
	SIM_PLACED_NETLIST=$(FASTFIX_RUN)/3_place/3_3_stitch.v SIM_BENCH=$(FASTFIX_SRC)/tb/npa_tb.sv SIM_PERIOD_NS=0.8
.PHONY: lpfix-own-checks mem32fix-own-checks fastfix-own-checks

lpfix-own-checks: $(LPFIX_SRC)/applied
	@failed=""; missed=""; for check in $(LP_OWN_CHECKS); do \
		if $(MAKE) --no-print-directory VARIANT=lpfix $$check $(LPFIX_SIM); then status=passed; else status=failed; fi; \
		$(call judge_own_check,npa-lpfix,$(LPFIX_RUN)); done; \
	if [ -n "$$failed" ]; then echo "FAIL lpfix own checks:$$failed"; exit 1; fi; \
	if [ -n "$$missed" ]; then echo "OPEN lpfix own checks: every check passed but the listed misses:$$missed"; exit 0; fi; echo "PASS lpfix own checks"

mem32fix-own-checks: $(MEM32FIX_SRC)/applied
	@failed=""; missed=""; for check in $(MEM32_OWN_CHECKS); do \
		if $(MAKE) --no-print-directory VARIANT=mem32fix $$check $(MEM32FIX_SIM); then status=passed; else status=failed; fi; \
		$(call judge_own_check,npa-mem32fix,$(MEM32FIX_RUN)); done; \
	if [ -n "$$failed" ]; then echo "FAIL mem32fix own checks:$$failed"; exit 1; fi; \
	if [ -n "$$missed" ]; then echo "OPEN mem32fix own checks: every check passed but the listed misses:$$missed"; exit 0; fi; echo "PASS mem32fix own checks"

fastfix-own-checks: $(FASTFIX_SRC)/applied
	@failed=""; missed=""; for check in $(FAST_OWN_CHECKS); do \
		if $(MAKE) --no-print-directory VARIANT=fastfix $$check $(FASTFIX_SIM); then status=passed; else status=failed; fi; \
		$(call judge_own_check,npa-fastfix,$(FASTFIX_RUN)); done; \
	$(MAKE) --no-print-directory copy-sim-lanes2 SIM_COPY=$(FASTFIX_SRC) || failed="$$failed turnaround-lanes2"; \
	if [ -n "$$failed" ]; then echo "FAIL fastfix own checks:$$failed"; exit 1; fi; \
	if [ -n "$$missed" ]; then echo "OPEN fastfix own checks: every check passed but the listed misses:$$missed"; exit 0; fi; echo "PASS fastfix own checks"

# Each level's views, and what the parent sees differ from the release
# that it replaces
LPFIX_SIGNOFF_REPORT ?= $(BUILD)/signoff/$(DESIGN)-lpfix/report.json
MEM32FIX_SIGNOFF_REPORT ?= $(BUILD)/signoff/$(DESIGN)-mem32fix/report.json
FASTFIX_SIGNOFF_REPORT ?= $(BUILD)/signoff/$(DESIGN)-fastfix/report.json
.PHONY: lpfix-views mem32fix-views fastfix-views
lpfix-views: $(LPFIX_SRC)/applied
	$(MAKE) --no-print-directory VARIANT=lpfix handoff SIGNOFF_REPORT=$(LPFIX_SIGNOFF_REPORT)
	python3 tests/compare_views.py $(LP_RUN)/7_handoff $(LPFIX_RUN)/7_handoff $(DESIGN) \
		> $(LPFIX_RUN)/7_handoff/changes.rpt || { cat $(LPFIX_RUN)/7_handoff/changes.rpt; exit 1; }
	cat $(LPFIX_RUN)/7_handoff/changes.rpt

mem32fix-views: $(MEM32FIX_SRC)/applied
	$(MAKE) --no-print-directory VARIANT=mem32fix handoff SIGNOFF_REPORT=$(MEM32FIX_SIGNOFF_REPORT)
	python3 tests/compare_views.py $(MEM32_RUN)/7_handoff $(MEM32FIX_RUN)/7_handoff $(DESIGN) \
		> $(MEM32FIX_RUN)/7_handoff/changes.rpt || { cat $(MEM32FIX_RUN)/7_handoff/changes.rpt; exit 1; }
	cat $(MEM32FIX_RUN)/7_handoff/changes.rpt

fastfix-views: $(FASTFIX_SRC)/applied
	$(MAKE) --no-print-directory VARIANT=fastfix handoff SIGNOFF_REPORT=$(FASTFIX_SIGNOFF_REPORT)
	python3 tests/compare_views.py $(FAST_RUN)/7_handoff $(FASTFIX_RUN)/7_handoff $(DESIGN) \
		> $(FASTFIX_RUN)/7_handoff/changes.rpt || { cat $(FASTFIX_RUN)/7_handoff/changes.rpt; exit 1; }
	cat $(FASTFIX_RUN)/7_handoff/changes.rpt

# The self-tests of the checks on each level, as on the level that it
# replaces, and the view comparison on a pin moved by a track
# $(1) variant, $(2) run folder, $(3) views of the release that it replaces
define portfix_views_selftest
	rm -rf $(2)/selftest/views && mkdir -p $(2)/selftest/views
	for file in $(2)/7_handoff/*; do ln -s $$(realpath $$file) $(2)/selftest/views/; done
	rm $(2)/selftest/views/$(DESIGN).lef
	awk '/^  PIN irq$$/ { pin = 1 } pin && /^ *RECT/ && !done { $$2 = $$2 + 0.054; $$4 = $$4 + 0.054; done = 1 } { print }' \
		$(2)/7_handoff/$(DESIGN).lef > $(2)/selftest/views/$(DESIGN).lef
	if python3 tests/compare_views.py $(3) $(2)/selftest/views $(DESIGN) \
		> $(2)/selftest/views.log 2>&1; then echo "FAIL compare_views passed a moved pin"; exit 1; fi
	grep FAIL $(2)/selftest/views.log
endef
.PHONY: lpfix-checks-selftest mem32fix-checks-selftest fastfix-checks-selftest
lpfix-checks-selftest: $(LPFIX_SRC)/applied
	$(MAKE) --no-print-directory VARIANT=lpfix check-selftest
	$(MAKE) --no-print-directory VARIANT=lpfix places-selftest
	$(MAKE) --no-print-directory VARIANT=lpfix gate-reach-selftest
	$(MAKE) --no-print-directory VARIANT=lpfix utilization-selftest
	$(MAKE) --no-print-directory VARIANT=lpfix census-selftest
	$(MAKE) --no-print-directory VARIANT=lpfix reach-selftest
	$(MAKE) --no-print-directory VARIANT=lpfix rehearsal-selftest
	$(MAKE) --no-print-directory VARIANT=lpfix equiv-clones-selftest
	$(call portfix_views_selftest,lpfix,$(LPFIX_RUN),$(LP_RUN)/7_handoff)
	echo "PASS the floorplan check, utilization bound, census, reach, rehearsal, spare proof and view comparison failed on their bad inputs"

mem32fix-checks-selftest: $(MEM32FIX_SRC)/applied
	$(MAKE) --no-print-directory VARIANT=mem32fix check-selftest
	$(MAKE) --no-print-directory VARIANT=mem32fix utilization-selftest
	$(MAKE) --no-print-directory VARIANT=mem32fix census-selftest
	$(MAKE) --no-print-directory VARIANT=mem32fix reach-selftest
	$(MAKE) --no-print-directory VARIANT=mem32fix equiv-clones-selftest
	$(call portfix_views_selftest,mem32fix,$(MEM32FIX_RUN),$(MEM32_RUN)/7_handoff)
	echo "PASS the floorplan check, utilization bound, census, reach, spare proof and view comparison failed on their bad inputs"

fastfix-checks-selftest: $(FASTFIX_SRC)/applied
	$(MAKE) --no-print-directory VARIANT=fastfix utilization-selftest
	if $(MAKE) --no-print-directory VARIANT=fastfix unit-vt SLVT_MAX_PCT=5 > $(FASTFIX_RUN)/vt_selftest.log 2>&1; then \
		echo "FAIL the SLVT census passed a 5% budget"; exit 1; fi
	grep FAIL $(FASTFIX_RUN)/vt_selftest.log
	$(call portfix_views_selftest,fastfix,$(FASTFIX_RUN),$(FAST_RUN)/7_handoff)
	echo "PASS the utilization bound, the SLVT census and the view comparison failed on their bad inputs"

# The port bench on each mended level's copy, where every run passes, and
# on the source of every earlier release, where every run fails: release
# 1.0's RTL, release 1.1's copy (also the source of releases 1.2 and 1.4),
# and the copies of releases 1.3, 1.5, 1.6 and 1.7
PORT_RELEASE_COPIES = . $(ECO_SRC) $(FAST_SRC) $(METAL_SRC) $(MEM32_SRC) $(LP_SRC)
.PHONY: port-benches
port-benches: $(LPFIX_SRC)/applied $(MEM32FIX_SRC)/applied $(FASTFIX_SRC)/applied \
		$(ECO_SRC)/applied $(FAST_SRC)/applied $(METAL_SRC)/applied $(MEM32_SRC)/applied $(LP_SRC)/applied
	@failed=""; \
	for copy in $(LPFIX_SRC) $(MEM32FIX_SRC) $(FASTFIX_SRC); do \
		$(MAKE) --no-print-directory port-bench SIM_COPY=$$copy || failed="$$failed $$copy"; done; \
	for copy in $(PORT_RELEASE_COPIES); do \
		$(MAKE) --no-print-directory port-bench-selftest SIM_COPY=$$copy || failed="$$failed $$copy"; done; \
	if [ -n "$$failed" ]; then echo "FAIL port benches:$$failed"; exit 1; fi; \
	echo "PASS the port bench on releases 1.7.1, 1.6.1 and 1.3.1, and each of its runs fails on releases 1.0 to 1.7"

# The sign case on the mended copies and on release 1.0's RTL, and its
# self-test on the memory derivative's mended copy, whose sign-off draw
# holds the mutant that the case is for
.PHONY: sign-cases
sign-cases: $(LPFIX_SRC)/applied $(MEM32FIX_SRC)/applied $(FASTFIX_SRC)/applied
	@failed=""; \
	for copy in $(LPFIX_SRC) $(MEM32FIX_SRC) $(FASTFIX_SRC) .; do \
		$(MAKE) --no-print-directory sign-case SIM_COPY=$$copy || failed="$$failed $$copy"; done; \
	$(MAKE) --no-print-directory sign-case-selftest SIM_COPY=$(MEM32FIX_SRC) || failed="$$failed selftest"; \
	if [ -n "$$failed" ]; then echo "FAIL sign cases:$$failed"; exit 1; fi; \
	echo "PASS the sign case on releases 1.7.1, 1.6.1, 1.3.1 and 1.0, and it fails on the mutant"

# pictures of each level, placed and routed
doc/lpfix_routed.png: $(LPFIX_RUN)/6_final/6_final.def flow/gate_picture.py
	python3 flow/gate_picture.py $< $(LPFIX_RUN)/6_final/gates.svg $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)
	convert $(LPFIX_RUN)/6_final/gates.svg -resize 1000x -colors 16 $@

doc/mem32fix_routed.png: $(MEM32FIX_SRC)/applied
	$(MAKE) --no-print-directory VARIANT=mem32fix $(MEM32FIX_RUN)/6_final/routed.png
	convert $(MEM32FIX_RUN)/6_final/routed.png -resize 1000x -colors 16 $@

doc/fastfix_routed.png: $(FASTFIX_SRC)/applied
	$(MAKE) --no-print-directory VARIANT=fastfix $(FASTFIX_RUN)/6_final/routed.png
	convert $(FASTFIX_RUN)/6_final/routed.png -resize 800x -colors 16 $@
