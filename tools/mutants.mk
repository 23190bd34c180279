# Proofs for the control mutants of the sign-off's draw that no testbench run
# catches (tb/README.rst, Surviving mutants), by the open tools' model
# checker on copies written by tests/mutants/mutate.py.
#
#   91, 97  proved: the expression that the mutant changes equals its
#           mutated form in every cycle after a core reset
#   90      the unmutated copy is proved to count no saturation in the first
#           100 cycles of a solve, and the mutated copy must be refuted
#   94      caught by the testbench: its check must end in a counterexample
#   cover   a current word reaches the solver after a reset
#
# mutant-equiv-N runs eqcheck on the mutated copy of draw N against the RTL,
# both from reset. It ends with no answer (exit 2) for 90, 91 and 97 and
# finds draw 109 unequal (exit 1); mutant-equiv runs it on the survivors.

MUTANT_DIR = $(BUILD)/mutants/proofs
MUTANT_EQUAL = 91 97
MUTANT_SHOWN = 90
MUTANT_CAUGHT = 94
MUTANT_CHECKER ?= sby
MUTANT_CHECK_S ?= 600
MUTANT_MODELS = $(sort $(wildcard rtl/models/*.v))
MUTANT_SOURCES = $(notdir $(RTL) $(MUTANT_MODELS)) npa_formal_top.sv

# Units cut out of the checked model: their outputs are free at every step,
# which covers whatever the real units do. The solver's control, the matrix
# store's control and the engine control stay whole.
MUTANT_CUTS = u_regs u_datapath u_pass u_align_a u_align_b u_capture u_llr_window \
	u_smp_a_even u_smp_a_odd u_smp_b_even u_smp_b_odd u_llr u_mtx u_m0 u_m1

# the make files read now, so that a recursive call finds these rules too
MUTANT_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

.PHONY: mutant-proofs mutant-cover mutant-equiv

mutant-proofs:
	@failed=""; \
	for draw in $(MUTANT_EQUAL) $(MUTANT_SHOWN); do \
		$(MUTANT_MAKE) mutant-check-$$draw || failed="$$failed check-$$draw"; \
	done; \
	for job in $(addprefix check-,$(MUTANT_CAUGHT)) $(addprefix refute-,$(MUTANT_SHOWN)); do \
		if $(MUTANT_MAKE) mutant-$$job; then \
			echo "FAIL $$job was proved, and must be refuted"; failed="$$failed $$job"; \
		elif ! grep -q 'DONE (FAIL' $(MUTANT_DIR)/$$job/check.log; then \
			echo "FAIL $$job ended without a counterexample"; failed="$$failed $$job"; \
		else echo "$$job refuted, as it must be"; fi; \
	done; \
	$(MUTANT_MAKE) mutant-cover || failed="$$failed cover"; \
	if [ -n "$$failed" ]; then echo "FAIL mutant proofs:$$failed"; exit 1; fi; \
	echo "PASS mutant proofs: $(MUTANT_EQUAL) equal, $(MUTANT_SHOWN) shown after power-up, $(MUTANT_CAUGHT) refuted, cover reached"

# the check job of one draw: $(1) folder, $(2) mode and bounds, $(3) engines
define mutant_job
	cp $(MUTANT_MODELS) tests/mutants/npa_formal_top.sv $(1)/rtl/
	{ echo "[options]"; printf '%s\n' $(2) | paste -d ' ' - -; echo "multiclock on"; echo; \
	  echo "[engines]"; printf '%s\n' $(3) | paste -d ' ' - -; echo; \
	  echo "[script]"; \
	  echo "read_slang --allow-use-before-declare --keep-hierarchy --top npa_formal_top $(MUTANT_SOURCES)"; \
	  echo "hierarchy -top npa_formal_top"; \
	  echo "cutpoint $(addprefix */,$(MUTANT_CUTS))"; \
	  echo "flatten"; \
	  echo "prep -top npa_formal_top"; echo; \
	  echo "[files]"; printf 'rtl/%s\n' $(MUTANT_SOURCES); } > $(1)/check.sby
endef

# The assertions hold two clock cycles (four steps of the checker's clock)
# in a row, so k-induction at depth 4 proves them; the PDR engine beside it
# finds the counterexample of a false one. $(1) job, $(2) options of mutate.py
define mutant_run
	rm -rf $(MUTANT_DIR)/$(1) && mkdir -p $(MUTANT_DIR)/$(1)
	python3 tests/mutants/mutate.py $(2) $(MUTANT_DIR)/$(1)
	$(call mutant_job,$(MUTANT_DIR)/$(1),mode prove depth 4,smtbmc yices abc pdr)
	cd $(MUTANT_DIR)/$(1) && status=0; timeout $(MUTANT_CHECK_S) $(MUTANT_CHECKER) -f check.sby > check.log 2>&1 || status=$$?; \
		grep -E 'summary: +(engine|failed)|DONE' check.log || true; \
		test $$status -eq 0 && grep -q 'DONE (PASS' check.log
endef

mutant-check-%:
	$(call mutant_run,check-$*,$* --check)

mutant-refute-%:
	$(call mutant_run,refute-$*,$* --check --mutated)

# A current word reaches the solver four cycles into a solve that follows a
# core reset, so the proofs above are not empty.
mutant-cover:
	rm -rf $(MUTANT_DIR)/cover && mkdir -p $(MUTANT_DIR)/cover
	python3 tests/mutants/mutate.py 97 $(MUTANT_DIR)/cover --check
	$(call mutant_job,$(MUTANT_DIR)/cover,mode cover depth 40,smtbmc yices)
	cd $(MUTANT_DIR)/cover && status=0; timeout $(MUTANT_CHECK_S) $(MUTANT_CHECKER) -f check.sby > check.log 2>&1 || status=$$?; \
		grep -E 'summary: +(engine|reached|unreached)|DONE' check.log || true; \
		test $$status -eq 0 && grep -q 'DONE (PASS' check.log

# Equivalence of the mutated copy with the RTL from reset. The candidate must
# be a netlist, so the mutated copy's reference is lowered to Yosys's gate
# cells. Its x constants become 0, so the proof must also show that no x of
# the golden reaches an output.
MUTANT_EQUIV_TOOL ?= eqcheck
MUTANT_EQUIV_S ?= 900
MUTANT_LIBS = $(SLOW_LIBS) $(MACRO_LIBS)
MUTANT_SURVIVORS = 90 91 97
mutant_space := $(subst ,, )
mutant_comma := ,

mutant-equiv:
	@failed=""; \
	for draw in $(MUTANT_SURVIVORS); do \
		$(MUTANT_MAKE) mutant-equiv-$$draw || failed="$$failed $$draw"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL not proved equal:$$failed"; exit 1; fi; echo "PASS $(MUTANT_SURVIVORS) proved equal"

mutant-equiv-%:
	rm -rf $(MUTANT_DIR)/equiv-$* && mkdir -p $(MUTANT_DIR)/equiv-$*/in
	python3 tests/mutants/mutate.py $* $(MUTANT_DIR)/equiv-$*/copy
	$(SYNTH_TOOL) ref --top $(DESIGN) -G LANES=$(LANES) $(foreach lib,$(MUTANT_LIBS),--lib $(lib)) \
		--findings $(MUTANT_DIR)/equiv-$*/in/findings.txt -o $(MUTANT_DIR)/equiv-$*/in/ref.v $(RTL) \
		> $(MUTANT_DIR)/equiv-$*/ref.log 2>&1
	$(SYNTH_TOOL) ref --top $(DESIGN) -G LANES=$(LANES) $(foreach lib,$(MUTANT_LIBS),--lib $(lib)) \
		-o $(MUTANT_DIR)/equiv-$*/mutant_ref.v $$(cat $(MUTANT_DIR)/equiv-$*/copy/files.f) \
		> $(MUTANT_DIR)/equiv-$*/mutant_ref.log 2>&1
	{ printf 'read_liberty -lib %s\n' $(MUTANT_LIBS); \
	  echo "read_verilog -icells $(MUTANT_DIR)/equiv-$*/mutant_ref.v"; \
	  echo "hierarchy -top $(DESIGN)"; \
	  echo "techmap"; \
	  echo "setundef -zero"; \
	  echo "opt_clean"; \
	  echo "write_verilog -noattr -noexpr $(MUTANT_DIR)/equiv-$*/in/mutant.v"; } > $(MUTANT_DIR)/equiv-$*/lower.ys
	yosys -q -l $(MUTANT_DIR)/equiv-$*/lower.log -s $(MUTANT_DIR)/equiv-$*/lower.ys > /dev/null
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/mutant.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(DESIGN)'"; \
	  echo "verilog_design2_top: '$(DESIGN)'"; \
	  echo "liberty_files: [$(subst $(mutant_space),$(mutant_comma) ,$(foreach lib,$(MUTANT_LIBS),'$(lib)'))]"; \
	  echo "mode: reset"; \
	  echo "golden_x: free"; \
	  echo "threads: $(THREADS)"; \
	  echo "coarse_cells: true"; \
	  echo "fine_cells: both"; \
	  echo "clock: ['clk_core', 'clk_reg']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "reset: {rst_core_n: 0, rst_reg_n: 0}"; \
	  echo "reset_cycles: 4"; \
	  echo "budget_wall_s: $(MUTANT_EQUIV_S)"; } > $(MUTANT_DIR)/equiv-$*/job.yaml
	cd $$(realpath $(MUTANT_DIR)/equiv-$*) && status=0; $(MUTANT_EQUIV_TOOL) --config job.yaml > equiv.log 2>&1 || status=$$?; \
		grep -v 'at work' equiv.log | tail -n 1 | cut -c1-300; exit $$status

# Extra draws of the release 1.1 copy, seeds 1, 2 and 4 (tb/README.rst,
# Extra draws). Each draw has its own model, written by mutate.py from the
# copy that make eco-src applies: the check job must be proved, and its bad
# job, the same kind of claim on a signal that the mutant does change, must
# end in a counterexample.
MUTANT_EXTRA_DIR = $(BUILD)/mutants/extra
MUTANT_EXTRA = s1-8 s1-92 s1-98 s2-92 s2-97 s2-106 s4-2 s4-6 s4-12 s4-23 s4-101
MUTANT_EXTRA_S ?= 300
# the miters of 1-8 and 4-12 take about 4 minutes each, and the PDR proof
# of 4-23 from 23 s to 789 s. Under make -j the long draws start first,
# 4-23 before the others.
MUTANT_EXTRA_LONG = s4-23 s1-8 s4-12
MUTANT_EXTRA_LONG_S ?= 2400
MUTANT_EXTRA_MODELS = $(notdir $(sort $(wildcard rtl/models/*.v)))
MUTANT_EXTRA_TOPS = npa_formal_top.sv npa_formal_reg_top.sv

.PHONY: mutant-proofs-extra mutant-extra-csv

mutant-proofs-extra: eco-src
	$(call mutant_draws,$(MUTANT_EXTRA_LONG) $(filter-out $(MUTANT_EXTRA_LONG),$(MUTANT_EXTRA)),extra,$(MUTANT_EXTRA_DIR),extra mutant proofs,$(MUTANT_EXTRA) proved)

# the check job and the bad job of each draw: $(1) draws, $(2) rule of the
# jobs, $(3) their folder, $(4) name and $(5) outcome in the result line.
# Each job leaves its outcome in a file of its own, so that make -j can run
# the jobs side by side and one that fails stops none of the others.
define mutant_draws
	@rm -rf $(3)/times.txt $(3)/outcomes; \
	$(MUTANT_MAKE) -k --output-sync=recurse $(foreach draw,$(1),mutant-$(2)-proved-$(draw) mutant-$(2)-refuted-$(draw)) || true; \
	failed=""; \
	for draw in $(1); do for job in check bad; do \
		grep -qx pass $(3)/outcomes/$$job-$$draw 2>/dev/null || failed="$$failed $$job-$$draw"; \
	done; done; \
	cat $(3)/times.txt; \
	if [ -n "$$failed" ]; then echo "FAIL $(4):$$failed"; exit 1; fi; \
	echo "PASS $(4): $(5), every bad claim refuted"
endef

# A job runs outside make's job slots. The checker joins make's jobserver
# when it finds one, and its engines would then wait for slots that the jobs
# beside it hold, and run one after the other.
MUTANT_ALONE = MAKEFLAGS="$(filter-out -j% --jobserver-auth=% --jobserver-fds=%,$(MAKEFLAGS))"

# outcome of a check job, which must be proved, and of a bad job, which must
# end in a counterexample: $(1) rule of the jobs, $(2) draw, $(3) folder
define mutant_proved
	@mkdir -p $(3)/outcomes; outcome=fail; \
	if $(MUTANT_ALONE) $(MUTANT_MAKE) mutant-$(1)-check-$(2); then outcome=pass; fi; \
	echo $$outcome > $(3)/outcomes/check-$(2)
endef

define mutant_refuted
	@mkdir -p $(3)/outcomes; outcome=fail; \
	if $(MUTANT_ALONE) $(MUTANT_MAKE) mutant-$(1)-bad-$(2); then \
		echo "FAIL bad-$(2) was proved, and must be refuted"; \
	elif ! grep -q 'DONE (FAIL' $(3)/bad-$(2)/check.log; then \
		echo "FAIL bad-$(2) ended without a counterexample"; \
	else echo "bad-$(2) refuted, as it must be"; outcome=pass; fi; \
	echo $$outcome > $(3)/outcomes/bad-$(2)
endef

mutant-extra-proved-%:
	$(call mutant_proved,extra,$*,$(MUTANT_EXTRA_DIR))

mutant-extra-refuted-%:
	$(call mutant_refuted,extra,$*,$(MUTANT_EXTRA_DIR))

# The tops are read by Yosys's own reader, which takes the checker's clock
# from their gclk attribute, and the design by read_slang. k-induction runs
# over the depth that mutate.py writes (two core cycles, one for a miter),
# with PDR beside it, and its script lines follow prep. The design's files
# are the copy's, as mutate.py lists them in sources, because a level may
# hold some outside rtl/ (the memory derivative's wrappers in mem32/). $(1)
# job, $(2) options of mutate.py, $(3) folder of the jobs, $(4) source copy,
# $(5) budget in seconds
define mutant_extra_run
	rm -rf $(3)/$(1) && mkdir -p $(3)/$(1)
	python3 tests/mutants/mutate.py $(2) $(3)/$(1) --source $(4)
	echo $(5) > $(3)/$(1)/budget
	cp $(4)/rtl/models/*.v tests/mutants/npa_formal_top.sv tests/mutants/npa_formal_reg_top.sv $(3)/$(1)/rtl/
	cd $(3)/$(1) && \
	{ echo "[options]"; echo "mode prove"; echo "depth $$(cat depth)"; echo "multiclock on"; echo; \
	  echo "[engines]"; echo "smtbmc yices"; echo "abc pdr"; echo; \
	  echo "[script]"; \
	  echo "read_slang --allow-use-before-declare --keep-hierarchy --top $(DESIGN) $$(sed 's|[^ ]*/||g' sources) $(MUTANT_EXTRA_MODELS)"; \
	  echo "read_verilog -sv -formal $$(cat top).sv"; \
	  echo "hierarchy -top $$(cat top)"; \
	  echo "cutpoint $$(sed 's|[^ ][^ ]*|*/&|g' cuts)"; \
	  echo "flatten"; \
	  echo "prep -top $$(cat top)"; cat script; echo; \
	  echo "[files]"; printf '%s\n' $$(cat sources) $(addprefix rtl/,$(MUTANT_EXTRA_MODELS) $(MUTANT_EXTRA_TOPS)); } > check.sby
	cd $(3)/$(1) && start=$$(date +%s); status=0; \
		timeout $$(cat budget) $(MUTANT_CHECKER) -f check.sby > check.log 2>&1 || status=$$?; \
		echo "$(1) $$(( $$(date +%s) - start )) s, $$(grep -o 'DONE ([A-Z]*' check.log | tail -n 1 | cut -c7- || echo undecided)" >> ../times.txt; \
		grep -E 'summary: +(engine|failed)|DONE' check.log || true; \
		test $$status -eq 0 && grep -q 'DONE (PASS' check.log
endef

mutant-extra-check-%:
	$(call mutant_extra_run,check-$*,$* --check,$(MUTANT_EXTRA_DIR),$(ECO_SRC),$(if $(filter $(MUTANT_EXTRA_LONG),$*),$(MUTANT_EXTRA_LONG_S),$(MUTANT_EXTRA_S)))

mutant-extra-bad-%:
	$(call mutant_extra_run,bad-$*,$* --check --bad,$(MUTANT_EXTRA_DIR),$(ECO_SRC),$(MUTANT_EXTRA_S))

# each extra draw's change against the sign-off runs that drew it
mutant-extra-csv:
	@mkdir -p $(MUTANT_EXTRA_DIR); for draw in $(MUTANT_EXTRA); do \
		seed=$${draw%%-*}; python3 tests/mutants/mutate.py $$draw $(MUTANT_EXTRA_DIR)/csv-$$draw --source $(ECO_SRC) \
			--csv $(BUILD)/signoff-eco-mut-$$seed-new/mutants/mutants.csv > $(MUTANT_EXTRA_DIR)/csv-$$draw.log || exit 1; \
		head -n 1 $(MUTANT_EXTRA_DIR)/csv-$$draw.log; \
	done

# The speed grade's draw (tb/README.rst, Speed grade draw): its four control
# survivors on the grade's copy that make fast-src writes, one model each as
# for the extra draws. The check jobs of 91, 97 and 98 prove that the mutant
# changes nothing after a core reset. That of 90 proves that the unmutated
# solver counts no saturation in the first 100 cycles of a solve, and its bad
# job, the mutated copy with that claim alone, must be refuted.
MUTANT_FAST_DIR = $(BUILD)/mutants/fast
MUTANT_FAST = f-90 f-91 f-97 f-98
MUTANT_FAST_S ?= 300
MUTANT_FAST_CSV = $(dir $(FAST_SIGNOFF_REPORT))mutants/mutants.csv

.PHONY: mutant-proofs-fast mutant-fast-csv

mutant-proofs-fast: fast-src
	$(call mutant_draws,$(MUTANT_FAST),fast,$(MUTANT_FAST_DIR),speed grade mutant proofs,$(filter-out f-90,$(MUTANT_FAST)) proved$(mutant_comma) f-90 seen from power-up values)

mutant-fast-proved-%:
	$(call mutant_proved,fast,$*,$(MUTANT_FAST_DIR))

mutant-fast-refuted-%:
	$(call mutant_refuted,fast,$*,$(MUTANT_FAST_DIR))

mutant-fast-check-%:
	$(call mutant_extra_run,check-$*,$* --check,$(MUTANT_FAST_DIR),$(FAST_SRC),$(MUTANT_FAST_S))

mutant-fast-bad-%:
	$(call mutant_extra_run,bad-$*,$* --check --bad,$(MUTANT_FAST_DIR),$(FAST_SRC),$(MUTANT_FAST_S))

# each draw's change against a level's sign-off run: $(1) draws, $(2)
# folder, $(3) source copy, $(4) mutants.csv of the run
define mutant_csv
	@mkdir -p $(2); for draw in $(1); do \
		python3 tests/mutants/mutate.py $$draw $(2)/csv-$$draw --source $(3) \
			--csv $(4) > $(2)/csv-$$draw.log || exit 1; \
		head -n 1 $(2)/csv-$$draw.log; \
	done
endef

mutant-fast-csv:
	$(call mutant_csv,$(MUTANT_FAST),$(MUTANT_FAST_DIR),$(FAST_SRC),$(MUTANT_FAST_CSV))

# The memory derivative's draw (tb/README.rst, Memory derivative draw): the
# release's three control survivors on the copy that make mem32-src writes,
# one model each as for the speed grade. The copy's solver, store and engine
# control time a solve as the release's, so the jobs check the release's
# claims under the release's solve timing. The memories are cut out, as
# everywhere here, but the copy's wrappers are still read.
MUTANT_MEM32_DIR = $(BUILD)/mutants/mem32
MUTANT_MEM32 = m-90 m-91 m-97
MUTANT_MEM32_S ?= 300
MUTANT_MEM32_CSV ?= $(BUILD)/signoff-mem32-function/mutants/mutants.csv

.PHONY: mutant-proofs-mem32 mutant-mem32-csv

mutant-proofs-mem32: mem32-src
	$(call mutant_draws,$(MUTANT_MEM32),mem32,$(MUTANT_MEM32_DIR),memory derivative mutant proofs,$(filter-out m-90,$(MUTANT_MEM32)) proved$(mutant_comma) m-90 seen from power-up values)

mutant-mem32-proved-%:
	$(call mutant_proved,mem32,$*,$(MUTANT_MEM32_DIR))

mutant-mem32-refuted-%:
	$(call mutant_refuted,mem32,$*,$(MUTANT_MEM32_DIR))

mutant-mem32-check-%:
	$(call mutant_extra_run,check-$*,$* --check,$(MUTANT_MEM32_DIR),$(MEM32_SRC),$(MUTANT_MEM32_S))

mutant-mem32-bad-%:
	$(call mutant_extra_run,bad-$*,$* --check --bad,$(MUTANT_MEM32_DIR),$(MEM32_SRC),$(MUTANT_MEM32_S))

mutant-mem32-csv:
	$(call mutant_csv,$(MUTANT_MEM32),$(MUTANT_MEM32_DIR),$(MEM32_SRC),$(MUTANT_MEM32_CSV))

# The power recovery's draw (tb/README.rst, Power recovery draw): the same
# three control survivors as the memory derivative's, on the same lines of
# the same solver, checked by the same jobs on the copy that make lp-src
# writes, whose design files hold the level's gated wrappers from lp/.
MUTANT_LP_DIR = $(BUILD)/mutants/lp
MUTANT_LP = m-90 m-91 m-97
MUTANT_LP_S ?= 300
MUTANT_LP_CSV ?= $(BUILD)/signoff-lp-function/mutants/mutants.csv

.PHONY: mutant-proofs-lp mutant-lp-csv

mutant-proofs-lp: lp-src
	$(call mutant_draws,$(MUTANT_LP),lp,$(MUTANT_LP_DIR),power recovery mutant proofs,$(filter-out m-90,$(MUTANT_LP)) proved$(mutant_comma) m-90 seen from power-up values)

mutant-lp-proved-%:
	$(call mutant_proved,lp,$*,$(MUTANT_LP_DIR))

mutant-lp-refuted-%:
	$(call mutant_refuted,lp,$*,$(MUTANT_LP_DIR))

mutant-lp-check-%:
	$(call mutant_extra_run,check-$*,$* --check,$(MUTANT_LP_DIR),$(LP_SRC),$(MUTANT_LP_S))

mutant-lp-bad-%:
	$(call mutant_extra_run,bad-$*,$* --check --bad,$(MUTANT_LP_DIR),$(LP_SRC),$(MUTANT_LP_S))

mutant-lp-csv:
	$(call mutant_csv,$(MUTANT_LP),$(MUTANT_LP_DIR),$(LP_SRC),$(MUTANT_LP_CSV))

# The port mends' draws: the same control survivors as the level that each
# replaces, on the same lines of the same solver, checked by the same jobs
# on the mended copies that make lpfix-src, mem32fix-src and fastfix-src
# write (the mends touch no solver file).
MUTANT_LPFIX_DIR = $(BUILD)/mutants/lpfix
MUTANT_MEM32FIX_DIR = $(BUILD)/mutants/mem32fix
MUTANT_FASTFIX_DIR = $(BUILD)/mutants/fastfix
MUTANT_LPFIX_CSV ?= $(BUILD)/signoff-ci/lpfix-function/mutants/mutants.csv
MUTANT_MEM32FIX_CSV ?= $(dir $(MEM32FIX_SIGNOFF_REPORT))mutants/mutants.csv
MUTANT_FASTFIX_CSV ?= $(BUILD)/signoff-ci/fastfix-function/mutants/mutants.csv

.PHONY: mutant-proofs-lpfix mutant-proofs-mem32fix mutant-proofs-fastfix mutant-lpfix-csv mutant-mem32fix-csv mutant-fastfix-csv

mutant-proofs-lpfix: lpfix-src
	$(call mutant_draws,$(MUTANT_LP),lpfix,$(MUTANT_LPFIX_DIR),release 1.7.1 mutant proofs,$(filter-out m-90,$(MUTANT_LP)) proved$(mutant_comma) m-90 seen from power-up values)

mutant-proofs-mem32fix: mem32fix-src
	$(call mutant_draws,$(MUTANT_MEM32),mem32fix,$(MUTANT_MEM32FIX_DIR),release 1.6.1 mutant proofs,$(filter-out m-90,$(MUTANT_MEM32)) proved$(mutant_comma) m-90 seen from power-up values)

mutant-proofs-fastfix: fastfix-src
	$(call mutant_draws,$(MUTANT_FAST),fastfix,$(MUTANT_FASTFIX_DIR),release 1.3.1 mutant proofs,$(filter-out f-90,$(MUTANT_FAST)) proved$(mutant_comma) f-90 seen from power-up values)

mutant-lpfix-proved-%:
	$(call mutant_proved,lpfix,$*,$(MUTANT_LPFIX_DIR))
mutant-lpfix-refuted-%:
	$(call mutant_refuted,lpfix,$*,$(MUTANT_LPFIX_DIR))
mutant-lpfix-check-%:
	$(call mutant_extra_run,check-$*,$* --check,$(MUTANT_LPFIX_DIR),$(LPFIX_SRC),$(MUTANT_LP_S))
mutant-lpfix-bad-%:
	$(call mutant_extra_run,bad-$*,$* --check --bad,$(MUTANT_LPFIX_DIR),$(LPFIX_SRC),$(MUTANT_LP_S))
mutant-lpfix-csv:
	$(call mutant_csv,$(MUTANT_LP),$(MUTANT_LPFIX_DIR),$(LPFIX_SRC),$(MUTANT_LPFIX_CSV))

mutant-mem32fix-proved-%:
	$(call mutant_proved,mem32fix,$*,$(MUTANT_MEM32FIX_DIR))
mutant-mem32fix-refuted-%:
	$(call mutant_refuted,mem32fix,$*,$(MUTANT_MEM32FIX_DIR))
mutant-mem32fix-check-%:
	$(call mutant_extra_run,check-$*,$* --check,$(MUTANT_MEM32FIX_DIR),$(MEM32FIX_SRC),$(MUTANT_MEM32_S))
mutant-mem32fix-bad-%:
	$(call mutant_extra_run,bad-$*,$* --check --bad,$(MUTANT_MEM32FIX_DIR),$(MEM32FIX_SRC),$(MUTANT_MEM32_S))
mutant-mem32fix-csv:
	$(call mutant_csv,$(MUTANT_MEM32),$(MUTANT_MEM32FIX_DIR),$(MEM32FIX_SRC),$(MUTANT_MEM32FIX_CSV))

mutant-fastfix-proved-%:
	$(call mutant_proved,fastfix,$*,$(MUTANT_FASTFIX_DIR))
mutant-fastfix-refuted-%:
	$(call mutant_refuted,fastfix,$*,$(MUTANT_FASTFIX_DIR))
mutant-fastfix-check-%:
	$(call mutant_extra_run,check-$*,$* --check,$(MUTANT_FASTFIX_DIR),$(FASTFIX_SRC),$(MUTANT_FAST_S))
mutant-fastfix-bad-%:
	$(call mutant_extra_run,bad-$*,$* --check --bad,$(MUTANT_FASTFIX_DIR),$(FASTFIX_SRC),$(MUTANT_FAST_S))
mutant-fastfix-csv:
	$(call mutant_csv,$(MUTANT_FAST),$(MUTANT_FASTFIX_DIR),$(FASTFIX_SRC),$(MUTANT_FASTFIX_CSV))
