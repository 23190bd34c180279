# Equivalence of the placed netlist with the RTL, proved by eqcheck. The
# netlist is the one written after scan stitching, the last change to the
# logic before detailed placement, so every scan input is driven. The scan
# outputs are taken off both sides, and scan_en is held at 0.

EQUIV_TOOL ?= eqcheck
EQUIV_DIR = $(RUN)/equiv
EQUIV_LIBS = $(SLOW_LIBS) $(MACRO_LIBS)
EQUIV_WALL_S ?= 1500

.PHONY: equiv

# The proof reads its inputs one folder below its working folder, which must
# be a real path.
equiv: $(PLACE_DIR)/3_3_stitch.odb $(NETLIST)
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	python3 tests/equiv/drop_ports.py $(PLACE_DIR)/3_3_stitch.v $(EQUIV_DIR)/in/npa.v scan_out
	$(SYNTH_TOOL) ref --top $(DESIGN) -G LANES=$(LANES) $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) \
		--remove-port scan_out --findings $(EQUIV_DIR)/in/findings.txt -o $(EQUIV_DIR)/in/ref.v $(RTL) > $(EQUIV_DIR)/ref.log 2>&1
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
