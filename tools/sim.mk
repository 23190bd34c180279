# Simulation targets of the project, run by the simulator named here.

SIMULATOR ?= poppy
SIM_DIR = $(BUILD)/sim
SIM_RTL = $(sort $(wildcard rtl/*.sv)) $(sort $(wildcard rtl/models/*.v))

.PHONY: sim eco-sim sim-lanes2 sim-ones xprop scan-sim xprop-netlist sim-netlist

# every bench run on the RTL, as design.json lists them
sim:
	@mkdir -p $(SIM_DIR)
	@printf '%s\n' $(SIM_RTL) tb/npa_tb.sv > $(SIM_DIR)/bench.f
	@fail=0; for run in $$(python3 -c 'import json; print(" ".join(a.split("=",1)[1] for a in json.load(open("design.json"))["bench"]["plusargs"]))'); do \
		$(SIMULATOR) sim -f $(SIM_DIR)/bench.f --top npa_tb +test=$$run +period_ns=0.88888 > $(SIM_DIR)/$$run.log 2>&1 || true; \
		if [ "$$(tail -n 1 $(SIM_DIR)/$$run.log)" = "BENCH PASS" ]; then echo "PASS $$run"; else echo "FAIL $$run"; fail=1; fi; \
	done; exit $$fail

# every bench run on the ECO copy, as the copy's design.json lists them
eco-sim:
	@$(MAKE) --no-print-directory eco-src
	@mkdir -p $(SIM_DIR)/eco
	@python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print("\n".join(d["files"]))' $(ECO_SRC)/design.json > $(SIM_DIR)/eco/bench.f
	@printf '%s\n' $(ECO_SRC)/rtl/models/*.v >> $(SIM_DIR)/eco/bench.f
	@python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print("\n".join(d["bench"]["files"]))' $(ECO_SRC)/design.json >> $(SIM_DIR)/eco/bench.f
	@fail=0; for run in $$(python3 -c 'import json, sys; print(" ".join(a.split("=",1)[1] for a in json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(ECO_SRC)/design.json); do \
		$(SIMULATOR) sim -f $(SIM_DIR)/eco/bench.f --top npa_tb +test=$$run +period_ns=0.88888 > $(SIM_DIR)/eco/$$run.log 2>&1 || true; \
		if [ "$$(tail -n 1 $(SIM_DIR)/eco/$$run.log)" = "BENCH PASS" ]; then echo "PASS $$run"; else echo "FAIL $$run"; fail=1; fi; \
	done; exit $$fail

# every bench run on a patched copy (SIM_COPY), at the period of the first
# clock of the copy's design.json, and the workload at LANES = 2 on the copy
SIM_COPY ?= $(FAST_SRC)
SIM_COPY_DIR = $(SIM_DIR)/$(notdir $(patsubst %/src,%,$(SIM_COPY)))
SIM_COPY_PERIOD = $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' $(SIM_COPY)/design.json)
.PHONY: copy-sim copy-sim-lanes2
copy-sim:
	@mkdir -p $(SIM_COPY_DIR)
	@python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print("\n".join(d["files"]))' $(SIM_COPY)/design.json > $(SIM_COPY_DIR)/bench.f
	@printf '%s\n' $(SIM_COPY)/rtl/models/*.v >> $(SIM_COPY_DIR)/bench.f
	@python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print("\n".join(d["bench"]["files"]))' $(SIM_COPY)/design.json >> $(SIM_COPY_DIR)/bench.f
	@echo "period $(SIM_COPY_PERIOD) ns"
	@fail=0; for run in $$(python3 -c 'import json, sys; print(" ".join(a.split("=",1)[1] for a in json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(SIM_COPY)/design.json); do \
		$(SIMULATOR) sim -f $(SIM_COPY_DIR)/bench.f --top npa_tb +test=$$run +period_ns=$(SIM_COPY_PERIOD) > $(SIM_COPY_DIR)/$$run.log 2>&1 || true; \
		if [ "$$(tail -n 1 $(SIM_COPY_DIR)/$$run.log)" = "BENCH PASS" ]; then echo "PASS $$run"; else echo "FAIL $$run"; fail=1; fi; \
	done; grep -h "FIGURE turnaround_cycles" $(SIM_COPY_DIR)/workload.log; exit $$fail

copy-sim-lanes2:
	@mkdir -p $(SIM_COPY_DIR)/lanes2
	sed 's/parameter int LANES = [0-9]*/parameter int LANES = 2/' $(SIM_COPY)/rtl/npa.sv > $(SIM_COPY_DIR)/lanes2/npa.sv
	grep -q 'parameter int LANES = 2' $(SIM_COPY_DIR)/lanes2/npa.sv
	@python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print("\n".join(f for f in d["files"] if not f.endswith("/rtl/npa.sv")))' $(SIM_COPY)/design.json > $(SIM_COPY_DIR)/lanes2/bench.f
	@printf '%s\n' $(SIM_COPY_DIR)/lanes2/npa.sv $(SIM_COPY)/rtl/models/*.v $(SIM_COPY)/tb/npa_tb.sv >> $(SIM_COPY_DIR)/lanes2/bench.f
	$(SIMULATOR) sim -f $(SIM_COPY_DIR)/lanes2/bench.f --top npa_tb +test=workload +period_ns=$(SIM_COPY_PERIOD) > $(SIM_COPY_DIR)/lanes2/workload.log 2>&1 || true
	python3 tests/lanes/check_turnaround.py $(SIM_COPY_DIR)/lanes2/workload.log 2300

# the workload on the RTL built with LANES = 2, against the 2,300-cycle turnaround
sim-lanes2:
	@mkdir -p $(SIM_DIR)/lanes2
	sed 's/parameter int LANES = [0-9]*/parameter int LANES = 2/' rtl/npa.sv > $(SIM_DIR)/lanes2/npa.sv
	grep -q 'parameter int LANES = 2' $(SIM_DIR)/lanes2/npa.sv
	@printf '%s\n' $(filter-out rtl/npa.sv,$(SIM_RTL)) $(SIM_DIR)/lanes2/npa.sv tb/npa_tb.sv > $(SIM_DIR)/lanes2/bench.f
	$(SIMULATOR) sim -f $(SIM_DIR)/lanes2/bench.f --top npa_tb +test=workload +period_ns=0.88888 > $(SIM_DIR)/lanes2/workload.log 2>&1 || true
	python3 tests/lanes/check_turnaround.py $(SIM_DIR)/lanes2/workload.log 2300

# the AXI run from an all-ones start of every flop and memory bit: the
# RTL's assertions hold only from the first reset on
sim-ones:
	@mkdir -p $(SIM_DIR)
	@printf '%s\n' $(SIM_RTL) tb/npa_tb.sv > $(SIM_DIR)/ones.f
	$(SIMULATOR) sim -f $(SIM_DIR)/ones.f --top npa_tb +test=axi +period_ns=0.88888 \
		--two-state=1 --two-state-module npa > $(SIM_DIR)/ones.log 2>&1
	@tail -n 1 $(SIM_DIR)/ones.log
	@test "$$(tail -n 1 $(SIM_DIR)/ones.log)" = "BENCH PASS"

# four-state run: no control output unknown after reset
xprop:
	@mkdir -p $(SIM_DIR)
	@printf '%s\n' $(SIM_RTL) tests/xprop/npa_xprop_tb.sv > $(SIM_DIR)/xprop.f
	$(SIMULATOR) sim -f $(SIM_DIR)/xprop.f --top npa_xprop_tb > $(SIM_DIR)/xprop.log 2>&1 || true
	@tail -n 1 $(SIM_DIR)/xprop.log
	@test "$$(tail -n 1 $(SIM_DIR)/xprop.log)" = "XPROP PASS"

# Netlists run on the kit's cell models, with wrappers for the LVT and SLVT
# names, on the project's memory models and without specify blocks.
SIM_KIT ?= /opt/orfs/flow/platforms/asap7/verilog/stdcell
SIM_KIT_FILES = $(sort $(wildcard $(SIM_KIT)/asap7sc7p5t_*.v))
SIM_MEMORIES = $(sort $(wildcard rtl/models/fakeram*.v))
SIM_SYNTH_NETLIST ?= $(BUILD)/npa/1_synth/npa.v
SIM_FINAL_NETLIST ?= $(BUILD)/npa/6_final/6_final.v
SIM_CHAIN_LIST ?= $(BUILD)/npa/3_place/scan_chains.txt
SIM_SCAN_DIR = $(SIM_DIR)/scan

# shift through every chain of the final netlist, scan_en held at 1
scan-sim:
	@mkdir -p $(SIM_SCAN_DIR)
	python3 tests/scan/cell_models.py $(SIM_FINAL_NETLIST) $(SIM_KIT) $(SIM_SCAN_DIR)/cells.v
	python3 tests/scan/scan_chains.py $(SIM_CHAIN_LIST) $(SIM_FINAL_NETLIST) $(SIM_SCAN_DIR)/chains.f
	@printf -- '-v %s\n' $(SIM_KIT_FILES) > $(SIM_SCAN_DIR)/scan.f
	@printf '%s\n' $(SIM_SCAN_DIR)/cells.v $(SIM_MEMORIES) $(SIM_FINAL_NETLIST) tests/scan/npa_scan_tb.sv >> $(SIM_SCAN_DIR)/scan.f
	$(SIMULATOR) sim -f $(SIM_SCAN_DIR)/scan.f -f $(SIM_SCAN_DIR)/chains.f --top npa_scan_tb -nospecify > $(SIM_SCAN_DIR)/scan.log 2>&1 || true
	@grep '^chain' $(SIM_SCAN_DIR)/scan.log || true
	@tail -n 1 $(SIM_SCAN_DIR)/scan.log
	@test "$$(tail -n 1 $(SIM_SCAN_DIR)/scan.log)" = "SCAN PASS"

# four-state reset check on the synthesized and the final netlist, scan_en at 0
xprop-netlist:
	@fail=0; for netlist in $(SIM_SYNTH_NETLIST) $(SIM_FINAL_NETLIST); do \
		dir=$(SIM_DIR)/xprop-$$(basename $$netlist .v); mkdir -p $$dir; \
		if ! python3 tests/scan/cell_models.py $$netlist $(SIM_KIT) $$dir/cells.v; then \
			echo "FAIL $$netlist"; fail=1; continue; \
		fi; \
		printf -- '-v %s\n' $(SIM_KIT_FILES) > $$dir/xprop.f; \
		printf '%s\n' $$dir/cells.v $(SIM_MEMORIES) $$netlist tests/xprop/npa_xprop_tb.sv >> $$dir/xprop.f; \
		$(SIMULATOR) sim -f $$dir/xprop.f --top npa_xprop_tb -nospecify > $$dir/xprop.log 2>&1 || true; \
		if [ "$$(tail -n 1 $$dir/xprop.log)" = "XPROP PASS" ]; then echo "PASS $$netlist"; \
		else tail -n 3 $$dir/xprop.log; echo "FAIL $$netlist"; fail=1; fi; \
	done; exit $$fail

# the workload on the netlist after copies and scan stitching, scan_en at 0
SIM_PLACED_NETLIST ?= $(BUILD)/npa/3_place/3_3_stitch.v
SIM_BENCH ?= tb/npa_tb.sv
SIM_PERIOD_NS ?= 0.88888
sim-netlist:
	@mkdir -p $(SIM_DIR)/placed
	python3 tests/scan/cell_models.py $(SIM_PLACED_NETLIST) $(SIM_KIT) $(SIM_DIR)/placed/cells.v
	@printf -- '-v %s\n' $(SIM_KIT_FILES) > $(SIM_DIR)/placed/bench.f
	@printf '%s\n' $(SIM_DIR)/placed/cells.v $(SIM_MEMORIES) $(SIM_PLACED_NETLIST) $(SIM_BENCH) >> $(SIM_DIR)/placed/bench.f
	$(SIMULATOR) sim -f $(SIM_DIR)/placed/bench.f --top npa_tb -nospecify +test=workload +period_ns=$(SIM_PERIOD_NS) > $(SIM_DIR)/placed/workload.log 2>&1 || true
	@tail -n 1 $(SIM_DIR)/placed/workload.log
	@test "$$(tail -n 1 $(SIM_DIR)/placed/workload.log)" = "BENCH PASS"

# Access rates of the six memories on the workload, on a copy's RTL
# (SIM_COPY) with a counter bound into each memory wrapper; the self-test
# drops one memory's counts, which the rates must fail on.
ACCESS_DIR = $(SIM_COPY_DIR)/access
.PHONY: access-rates access-rates-selftest
access-rates:
	@mkdir -p $(ACCESS_DIR)
	@python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print("\n".join(d["files"]))' $(SIM_COPY)/design.json > $(ACCESS_DIR)/bench.f
	@printf '%s\n' $(SIM_COPY)/rtl/models/*.v tests/power/access_count.sv >> $(ACCESS_DIR)/bench.f
	@python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print("\n".join(d["bench"]["files"]))' $(SIM_COPY)/design.json >> $(ACCESS_DIR)/bench.f
	$(SIMULATOR) sim -f $(ACCESS_DIR)/bench.f --top npa_tb +test=workload +period_ns=$(SIM_COPY_PERIOD) > $(ACCESS_DIR)/workload.log 2>&1 || true
	python3 tests/power/access_rates.py $(ACCESS_DIR)/workload.log $(ACCESS_DIR)/access_rates.rpt

access-rates-selftest: access-rates
	grep -v 'u_llr.u_access_count' $(ACCESS_DIR)/workload.log > $(ACCESS_DIR)/selftest.log
	if python3 tests/power/access_rates.py $(ACCESS_DIR)/selftest.log > $(ACCESS_DIR)/selftest.rpt 2>&1; then \
		echo "FAIL the access rates passed a run without the LLR store's counts"; exit 1; fi
	grep FAIL $(ACCESS_DIR)/selftest.rpt

# The port bench (tb/npa_port_tb.sv) on a copy (SIM_COPY), in the simulator
# and in Verilator: every run must pass. Its self-test runs it on a copy
# without the port mends, where every run must fail.
PORT_TESTS = arm_late store_held read_abandoned store_reset_race
PORT_DIR = $(SIM_COPY_DIR)/ports
.PHONY: port-bench port-bench-selftest port-bench-files
port-bench-files:
	@mkdir -p $(PORT_DIR)/obj
	@python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print("\n".join(d["files"]))' $(SIM_COPY)/design.json > $(PORT_DIR)/bench.f
	@printf '%s\n' $(SIM_COPY)/rtl/models/*.v tb/npa_port_tb.sv >> $(PORT_DIR)/bench.f
	@verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module npa_port_tb -f $(PORT_DIR)/bench.f \
		-Mdir $(PORT_DIR)/obj -o port_tb > $(PORT_DIR)/verilator_build.log 2>&1 \
		|| { tail -n 20 $(PORT_DIR)/verilator_build.log; echo "FAIL Verilator could not build the port bench"; exit 1; }

# $(1) PASS when every run must pass, FAIL when every run must fail
define port_runs
	@echo "period $(SIM_COPY_PERIOD) ns, $(SIM_COPY)"; bad=0; \
	for run in $(PORT_TESTS); do \
		$(SIMULATOR) sim -f $(PORT_DIR)/bench.f --top npa_port_tb +test=$$run +period_ns=$(SIM_COPY_PERIOD) \
			> $(PORT_DIR)/$$run.log 2>&1 || true; \
		$(PORT_DIR)/obj/port_tb +test=$$run +period_ns=$(SIM_COPY_PERIOD) > $(PORT_DIR)/$$run.verilator.log 2>&1 || true; \
		for log in $$run.log $$run.verilator.log; do \
			if [ "$$(grep -E '^BENCH (PASS|FAIL)' $(PORT_DIR)/$$log | tail -n 1)" = "BENCH PASS" ]; then verdict=PASS; else verdict=FAIL; fi; \
			echo "$$verdict $$log"; [ $$verdict = $(1) ] || bad=1; \
			[ $$verdict = PASS ] || grep -m 1 -i "error" $(PORT_DIR)/$$log || true; \
		done; \
	done; exit $$bad
endef

port-bench: port-bench-files
	$(call port_runs,PASS)

port-bench-selftest: port-bench-files
	$(call port_runs,FAIL)

# The sign case (tests/cases_sign, from model/gen_sign_case.py): the locked
# bench's workload run with every tap negated, on a copy (SIM_COPY). Its
# self-test runs it on the copy with bit 7 of TAP_A held at 0 in the lanes,
# the mutant that survives the locked cases, where it must fail.
SIGN_DIR = $(SIM_COPY_DIR)/sign
.PHONY: sign-case sign-case-selftest
sign-case:
	@mkdir -p $(SIGN_DIR)
	@python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print("\n".join(d["files"]))' $(SIM_COPY)/design.json > $(SIGN_DIR)/bench.f
	@printf '%s\n' $(SIM_COPY)/rtl/models/*.v $(SIM_COPY)/tb/npa_tb.sv >> $(SIGN_DIR)/bench.f
	$(SIMULATOR) sim -f $(SIGN_DIR)/bench.f --top npa_tb +test=workload +cases=tests/cases_sign \
		+period_ns=$(SIM_COPY_PERIOD) > $(SIGN_DIR)/workload.log 2>&1 || true
	@tail -n 1 $(SIGN_DIR)/workload.log
	@test "$$(tail -n 1 $(SIGN_DIR)/workload.log)" = "BENCH PASS"

sign-case-selftest:
	@mkdir -p $(SIGN_DIR)/mutant
	sed 's/signed.(tap_a\[8\*j +: 8\])/signed'"'"'(tap_a[8*j +: 8] \& ((j == 0) ? 8'"'"'h7F : 8'"'"'hFF))/' $(SIM_COPY)/rtl/npa_lane.sv > $(SIGN_DIR)/mutant/npa_lane.sv
	@grep -q "8'h7F" $(SIGN_DIR)/mutant/npa_lane.sv
	@python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print("\n".join(d["files"]))' $(SIM_COPY)/design.json \
		| sed 's|.*/rtl/npa_lane.sv$$|$(SIGN_DIR)/mutant/npa_lane.sv|' > $(SIGN_DIR)/mutant/bench.f
	@grep -q mutant/npa_lane.sv $(SIGN_DIR)/mutant/bench.f
	@printf '%s\n' $(SIM_COPY)/rtl/models/*.v $(SIM_COPY)/tb/npa_tb.sv >> $(SIGN_DIR)/mutant/bench.f
	$(SIMULATOR) sim -f $(SIGN_DIR)/mutant/bench.f --top npa_tb +test=workload \
		+period_ns=$(SIM_COPY_PERIOD) > $(SIGN_DIR)/mutant/locked.log 2>&1 || true
	$(SIMULATOR) sim -f $(SIGN_DIR)/mutant/bench.f --top npa_tb +test=workload +cases=tests/cases_sign \
		+period_ns=$(SIM_COPY_PERIOD) > $(SIGN_DIR)/mutant/sign.log 2>&1 || true
	@echo "locked cases on the mutant: $$(tail -n 1 $(SIGN_DIR)/mutant/locked.log)"
	@if [ "$$(tail -n 1 $(SIGN_DIR)/mutant/sign.log)" = "BENCH PASS" ]; then \
		echo "FAIL the sign case passed a copy with bit 7 of TAP_A held at 0"; exit 1; fi
	@grep -m 1 "BENCH FAIL" $(SIGN_DIR)/mutant/sign.log
	@echo "PASS the sign case failed on a copy with bit 7 of TAP_A held at 0"
