# Equivalence of the globally placed netlist with the RTL, proved by
# eqcheck with scan_en held at 0. Its scan inputs are still open, so a copy
# ties them to 0 first. The copies of the distribution registers that come
# next have no partner in the RTL, which leaves such a proof open; sign-off
# compares the final netlist with the stitched one instead.

EQUIV_TOOL ?= eqcheck
EQUIV_DIR = $(RUN)/equiv
EQUIV_LIBS = $(SLOW_LIBS) $(MACRO_LIBS)
EQUIV_WALL_S ?= 1500

.PHONY: equiv

# The proof reads its inputs one folder below its working folder, which must
# be a real path.
equiv: $(PLACE_DIR)/3_1_global.odb $(NETLIST)
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	STAGE_DIR=$(EQUIV_DIR) IN_DB=$< OUT_NETLIST=$(EQUIV_DIR)/3_1_global.v $(PNR) flow/write_netlist.tcl > $(EQUIV_DIR)/netlist.log 2>&1
	python3 tests/equiv/tie_scan_inputs.py $(EQUIV_DIR)/3_1_global.v $(EQUIV_DIR)/in/npa.v
	$(SYNTH_TOOL) ref --top $(DESIGN) -G LANES=$(LANES) $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) \
		--findings $(EQUIV_DIR)/in/findings.txt -o $(EQUIV_DIR)/in/ref.v $(RTL) > $(EQUIV_DIR)/ref.log 2>&1
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/st
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/npa.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(DESIGN)'"; \
	  echo "verilog_design2_top: '$(DESIGN)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(EQUIV_LIBS),'$(lib)'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "threads: $(THREADS)"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk_core', 'clk_reg']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "reset: {rst_core_n: 0, rst_reg_n: 0}"; \
	  echo "reset_cycles: 4"; \
	  echo "unset_registers: chosen_after_reset"; \
	  echo "hints: ['in/st']"; \
	  echo "budget_wall_s: $(EQUIV_WALL_S)"; } > $(EQUIV_DIR)/job.yaml
	cd $$(realpath $(EQUIV_DIR)) && $(EQUIV_TOOL) --config job.yaml > equiv.log 2>&1; status=$$?; \
		tail -n 3 equiv.log; exit $$status

# Proof of the register copies: the netlist after the copies against the one
# before them, register by register. eqcheck pairs registers one to one and
# cannot match one register to two, so tests/equiv/pair_clones.py gives the
# golden a spare register for each copy, wired to its original's inputs, and
# moves the readers of each copy in the candidate onto its original. The
# proof then compares every copy's D, CLK, SE and SI with its original's.
# scan_en is left free, since no chain is stitched yet.
EQUIV_CLONES_DIR ?= $(BUILD)/equiv_clones
CLONE_LIST = $(PLACE_DIR)/clones.rpt
CLONE_FAULTS = load data polarity

.PHONY: equiv-clones equiv-clones-selftest

# stage netlists with their open scan inputs tied to 0
$(EQUIV_CLONES_DIR)/%.v: $(PLACE_DIR)/%.odb flow/write_netlist.tcl tests/equiv/tie_scan_inputs.py
	mkdir -p $(@D)
	STAGE_DIR=$(@D) IN_DB=$< OUT_NETLIST=$(@D)/$*_open.v $(PNR) flow/write_netlist.tcl > $(@D)/$*_netlist.log 2>&1
	python3 tests/equiv/tie_scan_inputs.py $(@D)/$*_open.v $@

# inputs and job of a proof in folder $(1) of the netlist after the copies $(2).
# Where the level has spares, the netlist before the copies gets the same
# spares from the spare stage's list, so that the proof covers that stage.
SPARE_LIST = $(if $(SPARE_PITCH),$(PLACE_DIR)/spares.rpt)
define clone_job
	rm -rf $(1) && mkdir -p $(1)/in
	$(if $(SPARE_LIST),python3 tests/equiv/add_spares.py $(SPARE_LIST) $(EQUIV_CLONES_DIR)/3_1_global.v $(1)/in/before.v,\
		cp $(EQUIV_CLONES_DIR)/3_1_global.v $(1)/in/before.v)
	python3 tests/equiv/pair_clones.py $(CLONE_LIST) $(1)/in/before.v $(2) $(1)/in/golden.v $(1)/in/candidate.v
	{ echo "input_paths: ['in/golden.v', 'in/candidate.v']"; \
	  echo "verilog_design1_top: '$(DESIGN)'"; \
	  echo "verilog_design2_top: '$(DESIGN)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(EQUIV_LIBS),'$(lib)'))]"; \
	  echo "registers: paired"; \
	  echo "threads: $(THREADS)"; \
	  echo "clock: ['clk_core', 'clk_reg']"; \
	  echo "budget_wall_s: $(EQUIV_WALL_S)"; } > $(1)/job.yaml
endef

equiv-clones: $(EQUIV_CLONES_DIR)/3_1_global.v $(EQUIV_CLONES_DIR)/$(STITCH_FROM).v
	$(call clone_job,$(EQUIV_CLONES_DIR)/proof,$(EQUIV_CLONES_DIR)/$(STITCH_FROM).v)
	cd $$(realpath $(EQUIV_CLONES_DIR)/proof) && status=0 && $(EQUIV_TOOL) --config job.yaml > equiv.log 2>&1 || status=$$?; \
		tail -n 1 equiv.log; exit $$status

# Each broken copy must be found unequal (exit 1). No answer, or a failure
# to build the inputs, fails the selftest as well.
equiv-clones-selftest: $(EQUIV_CLONES_DIR)/3_1_global.v $(EQUIV_CLONES_DIR)/$(STITCH_FROM).v
	rm -rf $(EQUIV_CLONES_DIR)/selftest
	$(foreach fault,$(CLONE_FAULTS),$(call clone_fault,$(fault),break_clone.py $(fault) $(CLONE_LIST)))
	$(if $(SPARE_LIST),$(foreach fault,$(SPARE_FAULTS),$(call clone_fault,spare_$(fault),break_spare.py $(fault))))
	echo "PASS every broken copy$(if $(SPARE_LIST), and every spare joined to the design,) was found unequal"

# $(1) fault name, $(2) the script that breaks the netlist after the copies
SPARE_FAULTS = output flop
define clone_fault
	mkdir -p $(EQUIV_CLONES_DIR)/selftest
	python3 tests/equiv/$(2) $(EQUIV_CLONES_DIR)/$(STITCH_FROM).v $(EQUIV_CLONES_DIR)/selftest/$(1).v
	$(call clone_job,$(EQUIV_CLONES_DIR)/selftest/$(1),$(EQUIV_CLONES_DIR)/selftest/$(1).v)
	cd $$(realpath $(EQUIV_CLONES_DIR)/selftest/$(1)) && status=0 && $(EQUIV_TOOL) --config job.yaml > equiv.log 2>&1 || status=$$?; \
		tail -n 1 equiv.log; if [ $$status -ne 1 ]; then echo "FAIL $(1): exit $$status, not 1"; exit 1; fi
	grep -q 'Verdict: NOT-EQUIVALENT' $(EQUIV_CLONES_DIR)/selftest/$(1)/equiv.log

endef

# Proof of the scan stitching: the stitched netlist against the netlist
# after the copies, register by register, with scan_en held at 0. The scan
# outputs are taken off both sides, as they only carry a chain once it is
# stitched. The scan inputs stay free inputs on both sides, so any logic
# that the candidate drives from them under scan_en = 0 is a difference.
# The control rule is off, because it refuses the readers that the chains
# add to flop outputs (INCONCLUSIVE). Clock pins are still compared as logic.
EQUIV_STITCH_DIR ?= $(BUILD)/equiv_stitch
SCAN_OUTPUTS = scan_out
STITCH_FAULTS = data enable cut

.PHONY: equiv-stitch equiv-stitch-selftest

$(EQUIV_STITCH_DIR)/%.v: $(PLACE_DIR)/%.odb flow/write_netlist.tcl
	mkdir -p $(@D)
	STAGE_DIR=$(@D) IN_DB=$< OUT_NETLIST=$@ $(PNR) flow/write_netlist.tcl > $(@D)/$*_netlist.log 2>&1

$(EQUIV_STITCH_DIR)/$(STITCH_FROM)_tied.v: $(EQUIV_STITCH_DIR)/$(STITCH_FROM).v tests/equiv/tie_scan_inputs.py
	python3 tests/equiv/tie_scan_inputs.py $< $@

# inputs and job of a proof in folder $(1) of the stitched netlist $(2)
define stitch_job
	rm -rf $(1) && mkdir -p $(1)/in
	python3 tests/equiv/drop_outputs.py $(EQUIV_STITCH_DIR)/$(STITCH_FROM)_tied.v $(1)/in/golden.v $(SCAN_OUTPUTS)
	python3 tests/equiv/drop_outputs.py $(2) $(1)/in/candidate.v $(SCAN_OUTPUTS)
	{ echo "input_paths: ['in/golden.v', 'in/candidate.v']"; \
	  echo "verilog_design1_top: '$(DESIGN)'"; \
	  echo "verilog_design2_top: '$(DESIGN)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(EQUIV_LIBS),'$(lib)'))]"; \
	  echo "registers: paired"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "control_rule: off"; \
	  echo "threads: $(THREADS)"; \
	  echo "clock: ['clk_core', 'clk_reg']"; \
	  echo "budget_wall_s: $(EQUIV_WALL_S)"; } > $(1)/job.yaml
endef

# Sign-off reads the netlist that the stitching stage wrote, and the layout
# goes on from its database, so the two must be the same text.
equiv-stitch: $(EQUIV_STITCH_DIR)/$(STITCH_FROM)_tied.v $(EQUIV_STITCH_DIR)/3_3_stitch.v
	cmp $(EQUIV_STITCH_DIR)/3_3_stitch.v $(PLACE_DIR)/3_3_stitch.v
	$(call stitch_job,$(EQUIV_STITCH_DIR)/proof,$(EQUIV_STITCH_DIR)/3_3_stitch.v)
	cd $$(realpath $(EQUIV_STITCH_DIR)/proof) && status=0 && $(EQUIV_TOOL) --config job.yaml > equiv.log 2>&1 || status=$$?; \
		tail -n 1 equiv.log; exit $$status

# Each broken stitched netlist must be found unequal (exit 1).
equiv-stitch-selftest: $(EQUIV_STITCH_DIR)/$(STITCH_FROM)_tied.v $(EQUIV_STITCH_DIR)/3_3_stitch.v
	rm -rf $(EQUIV_STITCH_DIR)/selftest
	$(foreach fault,$(STITCH_FAULTS),$(call stitch_fault,$(fault)))
	echo "PASS every broken stitched netlist was found unequal"

define stitch_fault
	mkdir -p $(EQUIV_STITCH_DIR)/selftest
	python3 tests/equiv/break_stitch.py $(1) $(EQUIV_STITCH_DIR)/3_3_stitch.v $(EQUIV_STITCH_DIR)/selftest/$(1).v
	$(call stitch_job,$(EQUIV_STITCH_DIR)/selftest/$(1),$(EQUIV_STITCH_DIR)/selftest/$(1).v)
	cd $$(realpath $(EQUIV_STITCH_DIR)/selftest/$(1)) && status=0 && $(EQUIV_TOOL) --config job.yaml > equiv.log 2>&1 || status=$$?; \
		tail -n 1 equiv.log; if [ $$status -ne 1 ]; then echo "FAIL $(1): exit $$status, not 1"; exit 1; fi
	grep -q 'Verdict: NOT-EQUIVALENT' $(EQUIV_STITCH_DIR)/selftest/$(1)/equiv.log

endef

space := $(subst ,, )
comma := ,
