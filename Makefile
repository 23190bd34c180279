# Patina-NPA: synthesis and layout of the block npa
#
#   make                     every result, from synthesis to GDS, and the checks
#   make synth | floorplan | place | cts | route | final | gds
#   make ci-flow             synthesis to global placement, with its checks
#   make signoff             the project's sign-off on the final layout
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

DESIGN = npa
# LANES = 4 gives the cell count nearest the planned 52,000 (make lanes)
LANES ?= 4
THREADS ?= 4
BUILD ?= build
RUN ?= $(BUILD)/$(DESIGN)
# the RTL files as sign-off reads them
RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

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
FLOORPLAN_SETTINGS = CORE_UTILIZATION ASPECT_RATIO CORE_MARGIN MACRO_HALO PIN_CHANNEL SAMPLE_CHANNEL \
	TAP_CELL TAP_DISTANCE PIN_LAYER_HORIZONTAL PIN_LAYER_VERTICAL SCAN_FLOP SLOW_LIBS FAST_LIBS DONT_USE
PDN_SETTINGS = GRID_M5_PITCH GRID_M6_PITCH GRID_TOP_PITCH GRID_TOP_WIDTH GRID_M7_WIDTH
floorplan: $(FLOORPLAN_DIR)/2_3_scan.odb

$(FLOORPLAN_DIR)/2_1.stamp: $(NETLIST) FORCE
	$(call stamp,$(NETLIST) flow/floorplan.tcl $(FLOW_LIB) $(SDC),$(FLOORPLAN_SETTINGS))
$(FLOORPLAN_DIR)/2_1_floorplan.odb: $(FLOORPLAN_DIR)/2_1.stamp
	$(call layout_stage,flow/floorplan.tcl,,$(FLOORPLAN_DIR),2_1_floorplan)

$(FLOORPLAN_DIR)/2_2.stamp: $(FLOORPLAN_DIR)/2_1_floorplan.odb FORCE
	$(call stamp,$< flow/pdn.tcl $(FLOW_LIB),$(PDN_SETTINGS))
$(FLOORPLAN_DIR)/2_2_pdn.odb: $(FLOORPLAN_DIR)/2_2.stamp
	$(call layout_stage,flow/pdn.tcl,$(FLOORPLAN_DIR)/2_1_floorplan.odb,$(FLOORPLAN_DIR),2_2_pdn)

$(FLOORPLAN_DIR)/2_3.stamp: $(FLOORPLAN_DIR)/2_2_pdn.odb FORCE
	$(call stamp,$< flow/scan_replace.tcl $(FLOW_LIB),SCAN_FLOP)
$(FLOORPLAN_DIR)/2_3_scan.odb: $(FLOORPLAN_DIR)/2_3.stamp
	$(call layout_stage,flow/scan_replace.tcl,$(FLOORPLAN_DIR)/2_2_pdn.odb,$(FLOORPLAN_DIR),2_3_scan)

# placement: global, register copies, scan chains, detailed, reports
PLACE_SETTINGS = PLACE_DENSITY MIN_ROUTING_LAYER MAX_ROUTING_LAYER CLOCK_LAYER PIN_LAYER_HORIZONTAL PIN_LAYER_VERTICAL
CLONE_SETTINGS = CLONE_PATTERN CLONE_GROUP_REGEXP CLONE_RADIUS
SCAN_SETTINGS = SCAN_CHAINS SCAN_REG_CHAIN
place: $(PLACE_DIR)/3_4_detail.odb $(PLACE_DIR)/timing.done $(PLACE_DIR)/placed.png

$(PLACE_DIR)/3_1.stamp: $(FLOORPLAN_DIR)/2_3_scan.odb FORCE
	$(call stamp,$< flow/global_place.tcl $(FLOW_LIB) $(SDC),$(PLACE_SETTINGS))
$(PLACE_DIR)/3_1_global.odb: $(PLACE_DIR)/3_1.stamp
	$(call layout_stage,flow/global_place.tcl,$(FLOORPLAN_DIR)/2_3_scan.odb,$(PLACE_DIR),3_1_global)

$(PLACE_DIR)/3_2.stamp: $(PLACE_DIR)/3_1_global.odb FORCE
	$(call stamp,$< flow/clone.tcl $(FLOW_LIB),$(CLONE_SETTINGS))
$(PLACE_DIR)/3_2_clone.odb: $(PLACE_DIR)/3_2.stamp
	$(call layout_stage,flow/clone.tcl,$(PLACE_DIR)/3_1_global.odb,$(PLACE_DIR),3_2_clone)

$(PLACE_DIR)/3_3.stamp: $(PLACE_DIR)/3_2_clone.odb FORCE
	$(call stamp,$< flow/scan_stitch.tcl $(FLOW_LIB),$(SCAN_SETTINGS))
$(PLACE_DIR)/3_3_stitch.odb: $(PLACE_DIR)/3_3.stamp
	$(call layout_stage,flow/scan_stitch.tcl,$(PLACE_DIR)/3_2_clone.odb,$(PLACE_DIR),3_3_stitch)

$(PLACE_DIR)/3_4.stamp: $(PLACE_DIR)/3_3_stitch.odb FORCE
	$(call stamp,$< flow/detail_place.tcl $(FLOW_LIB) $(SDC),$(PLACE_SETTINGS))
$(PLACE_DIR)/3_4_detail.odb: $(PLACE_DIR)/3_4.stamp
	$(call layout_stage,flow/detail_place.tcl,$(PLACE_DIR)/3_3_stitch.odb,$(PLACE_DIR),3_4_detail)

$(PLACE_DIR)/timing.done: $(PLACE_DIR)/3_4_detail.odb flow/report_timing.tcl
	$(call layout_stage,flow/report_timing.tcl,$<,$(PLACE_DIR),timing)
	touch $@

$(PLACE_DIR)/placed.png: $(PLACE_DIR)/3_4_detail.odb flow/picture.tcl
	STAGE_DIR=$(PLACE_DIR) IN_DEF=$(PLACE_DIR)/3_4_detail.def PICTURE_FILE=$@ \
		$(PICTURE) flow/picture.tcl 2>&1 | tee $(PLACE_DIR)/picture.log

# clock trees, with hold repair
CTS_SETTINGS = CLOCK_LAYER CTS_ROOT_BUFFER CTS_BUFFERS CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_DELAY_BUFFER CTS_BALANCE_STEP CTS_MACRO_ADVANCE CTS_MACRO_WIRE_PRICE CTS_MACRO_BUFFER CTS_MACRO_BUFFER_DELAY HOLD_MARGIN
cts: $(CTS_DIR)/4_cts.odb $(CTS_DIR)/timing.done $(CTS_DIR)/clocks.done

$(CTS_DIR)/4.stamp: $(PLACE_DIR)/3_4_detail.odb FORCE
	$(call stamp,$< flow/cts.tcl $(FLOW_LIB) $(SDC) $(CTS_HOOK),$(CTS_SETTINGS))
$(CTS_DIR)/4_cts.odb: $(CTS_DIR)/4.stamp
	$(call layout_stage,flow/cts.tcl,$(PLACE_DIR)/3_4_detail.odb,$(CTS_DIR),4_cts)

$(CTS_DIR)/timing.done: $(CTS_DIR)/4_cts.odb flow/report_timing.tcl
	$(call layout_stage,flow/report_timing.tcl,$<,$(CTS_DIR),timing,CLOCK_TREE_BUILT=1)
	touch $@

$(CTS_DIR)/clocks.done: $(CTS_DIR)/4_cts.odb flow/clock_report.tcl
	$(call layout_stage,flow/clock_report.tcl,$<,$(CTS_DIR),clocks_slow,CORNERS=slow CLOCK_TREE_BUILT=1)
	$(call layout_stage,flow/clock_report.tcl,$<,$(CTS_DIR),clocks_fast,CORNERS=fast CLOCK_TREE_BUILT=1)
	touch $@

# routing
ROUTE_SETTINGS = MIN_ROUTING_LAYER MAX_ROUTING_LAYER CLOCK_LAYER ROUTING_ADJUSTMENT HOLD_MARGIN
route: $(ROUTE_DIR)/5_2_route.odb

$(ROUTE_DIR)/5_1.stamp: $(CTS_DIR)/4_cts.odb FORCE
	$(call stamp,$< flow/global_route.tcl $(FLOW_LIB) $(SDC),$(ROUTE_SETTINGS))
$(ROUTE_DIR)/5_1_global_route.odb: $(ROUTE_DIR)/5_1.stamp
	$(call layout_stage,flow/global_route.tcl,$(CTS_DIR)/4_cts.odb,$(ROUTE_DIR),5_1_global_route,CLOCK_TREE_BUILT=1)

$(ROUTE_DIR)/5_2.stamp: $(ROUTE_DIR)/5_1_global_route.odb FORCE
	$(call stamp,$< flow/detail_route.tcl $(FLOW_LIB),ROUTE_ITERATIONS)
$(ROUTE_DIR)/5_2_route.odb: $(ROUTE_DIR)/5_2.stamp
	$(call layout_stage,flow/detail_route.tcl,$(ROUTE_DIR)/5_1_global_route.odb,$(ROUTE_DIR),5_2_route,CLOCK_TREE_BUILT=1)

# final views, extraction, timing and clocks on the extracted wires, GDS
final: $(FINAL_DIR)/6_final.odb $(FINAL_DIR)/timing.done $(FINAL_DIR)/clocks.done
gds: $(FINAL_DIR)/6_final.gds

$(FINAL_DIR)/6.stamp: $(ROUTE_DIR)/5_2_route.odb FORCE
	$(call stamp,$< flow/final.tcl $(FLOW_LIB),FILL_CELLS)
$(FINAL_DIR)/6_final.odb: $(FINAL_DIR)/6.stamp
	$(call layout_stage,flow/final.tcl,$(ROUTE_DIR)/5_2_route.odb,$(FINAL_DIR),6_final,CLOCK_TREE_BUILT=1)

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

ci-flow: $(PLACE_DIR)/3_1_global.odb check-selftest
	$(CHECK_SYNTH_LOG) $(SYNTH_DIR)/synth.log
	$(call layout_stage,flow/ci_checks.tcl,$<,$(PLACE_DIR),ci_func,CHECK_MODE=func)
	$(call layout_stage,flow/ci_checks.tcl,$<,$(PLACE_DIR),ci_shift,CHECK_MODE=shift)
	flow/check_logs.sh $(FLOORPLAN_DIR)/2_1_floorplan.log $(PLACE_DIR)/3_1_global.log $(PLACE_DIR)/ci_func.log $(PLACE_DIR)/ci_shift.log

# sign-off, with the project's configuration
signoff: all
	signoff run signoff/$(DESIGN).toml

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

# CI: the README's test command
.PHONY: ci tools-present
ci:
	tests/ci.sh

tools-present:
	@for tool in $(SYNTH_TOOL) $(PNR_TOOL) $(PICTURE_TOOL) $(SIMULATOR) $(EQUIV_TOOL); do \
		command -v $$tool > /dev/null || { echo "missing required tool: $$tool"; exit 1; }; done

# the README's picture of the placed block, drawn large and scaled down so
# that the cells stay visible
doc/layout.png: $(PLACE_DIR)/placed.png
	convert $< -resize 800x -colors 16 $@
