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

space := $(subst ,, )
comma := ,
