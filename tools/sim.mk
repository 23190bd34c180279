# Simulation targets of the project, run by the simulator named here.

SIMULATOR ?= poppy
SIM_DIR = $(BUILD)/sim
SIM_RTL = $(sort $(wildcard rtl/*.sv)) $(sort $(wildcard rtl/models/*.v))

.PHONY: sim sim-lanes2 xprop

# every bench run on the RTL, as design.json lists them
sim:
	@mkdir -p $(SIM_DIR)
	@printf '%s\n' $(SIM_RTL) tb/npa_tb.sv > $(SIM_DIR)/bench.f
	@fail=0; for run in $$(python3 -c 'import json; print(" ".join(a.split("=",1)[1] for a in json.load(open("design.json"))["bench"]["plusargs"]))'); do \
		$(SIMULATOR) sim -f $(SIM_DIR)/bench.f --top npa_tb +test=$$run +period_ns=0.88888 > $(SIM_DIR)/$$run.log 2>&1 || true; \
		if [ "$$(tail -n 1 $(SIM_DIR)/$$run.log)" = "BENCH PASS" ]; then echo "PASS $$run"; else echo "FAIL $$run"; fail=1; fi; \
	done; exit $$fail

# the workload on the RTL built with LANES = 2, against the 2,300-cycle turnaround
sim-lanes2:
	@mkdir -p $(SIM_DIR)/lanes2
	sed 's/parameter int LANES = [0-9]*/parameter int LANES = 2/' rtl/npa.sv > $(SIM_DIR)/lanes2/npa.sv
	grep -q 'parameter int LANES = 2' $(SIM_DIR)/lanes2/npa.sv
	@printf '%s\n' $(filter-out rtl/npa.sv,$(SIM_RTL)) $(SIM_DIR)/lanes2/npa.sv tb/npa_tb.sv > $(SIM_DIR)/lanes2/bench.f
	$(SIMULATOR) sim -f $(SIM_DIR)/lanes2/bench.f --top npa_tb +test=workload +period_ns=0.88888 > $(SIM_DIR)/lanes2/workload.log 2>&1 || true
	python3 tests/lanes/check_turnaround.py $(SIM_DIR)/lanes2/workload.log 2300

# four-state run: no control output unknown after reset
xprop:
	@mkdir -p $(SIM_DIR)
	@printf '%s\n' $(SIM_RTL) tests/xprop/npa_xprop_tb.sv > $(SIM_DIR)/xprop.f
	$(SIMULATOR) sim -f $(SIM_DIR)/xprop.f --top npa_xprop_tb > $(SIM_DIR)/xprop.log 2>&1 || true
	@tail -n 1 $(SIM_DIR)/xprop.log
	@test "$$(tail -n 1 $(SIM_DIR)/xprop.log)" = "XPROP PASS"
