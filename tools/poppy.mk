# ============================================================================
# poppy.mk : testbench runs in the Poppy simulator
# ============================================================================

POPPY_BUILD := $(TB_BUILD)/poppy

# The simulator closes a run with its own lines, which start with "poppy:".
POPPY_JUDGE = grep -q "BENCH FAIL" $$log || [ "$$(grep -v '^poppy: ' $$log | tail -n 1)" != "BENCH PASS" ]

bench-four-state:
	@mkdir -p $(POPPY_BUILD)/logs
	@status=0; \
	while read -r args; do \
	  name=$$(echo "$$args" | tr -d '+' | tr ' ' ','); \
	  log=$(POPPY_BUILD)/logs/$$name.log; \
	  poppy sim --top cranefly_ptw_tb -I tb --build-threads $(TB_THREADS) --cache $(POPPY_BUILD)/cache \
	    $(TB_MODELS) $(TB_RTL) $(TB_SOURCES) $$args +period_ns=$(TB_PERIOD) > $$log 2>&1 || status=1; \
	  if $(POPPY_JUDGE); then echo "FAIL $$name ($$log)"; status=1; else echo "pass $$name"; fi; \
	done < $(TB_RUNS); \
	exit $$status

# ----------------------------------------------------------------------------
# One-line faults in the RTL's package against the bench's runs
# ----------------------------------------------------------------------------
BENCH_MUTANTS      := tb/pkg_mutants.txt
BENCH_MUTANTS_BAD  := tests/cases/pkg_mutant_equal_value.txt
BENCH_MUTANT_JOBS  ?= 4
BENCH_MUTANT_SIM    = poppy sim --top cranefly_ptw_tb -I $(CURDIR)/tb --build-threads 2 --cache {cache} {files} \
                      {args} +period_ns=$(TB_PERIOD)

# $(call bench_mutants,mutant list,work folder)
bench_mutants = python3 scripts/bench_mutants.py --package rtl/ptw_pkg.sv --mutants $(1) --runs $(TB_RUNS) \
  --sim '$(BENCH_MUTANT_SIM)' --work $(2) --jobs $(BENCH_MUTANT_JOBS) --report $(2)/report.txt \
  $(TB_MODELS) $(TB_RTL) $(TB_SOURCES)

.PHONY: bench-mutants bench-mutants-bad

bench-mutants:
	rm -rf $(TB_BUILD)/mutants
	$(call bench_mutants,$(BENCH_MUTANTS),$(TB_BUILD)/mutants)

# A fault that changes no value must survive, and the check must fail on it.
bench-mutants-bad:
	rm -rf $(TB_BUILD)/mutants-bad
	@if $(call bench_mutants,$(BENCH_MUTANTS_BAD),$(TB_BUILD)/mutants-bad) > $(TB_BUILD)/mutants-bad.log 2>&1; then \
	  cat $(TB_BUILD)/mutants-bad.log; echo "bench-mutants-bad: the check passed a fault that changes no value"; exit 1; \
	elif grep -q "^SURVIVED reg_status_same_value:" $(TB_BUILD)/mutants-bad.log \
	  && grep -q "^control: every run passes" $(TB_BUILD)/mutants-bad.log; then \
	  grep "^SURVIVED\|^bench mutants" $(TB_BUILD)/mutants-bad.log; echo "bench-mutants-bad: the check fails on the surviving fault, as it must"; \
	else cat $(TB_BUILD)/mutants-bad.log; echo "bench-mutants-bad: the check failed for another reason"; exit 1; fi

.PHONY: bench-four-state-eco1

# ECO 1's bench on the patched copy, whose headers differ from tb/
bench-four-state-eco1: eco1-src
	@mkdir -p $(ECO1_BENCH)/poppy/logs
	@status=0; \
	while read -r args; do \
	  name=$$(echo "$$args" | tr -d '+' | tr ' ' ','); \
	  log=$(ECO1_BENCH)/poppy/logs/$$name.log; \
	  poppy sim --top cranefly_ptw_tb -I $(ECO1_SRC)/tb --build-threads $(TB_THREADS) --cache $(ECO1_BENCH)/poppy/cache \
	    $(call eco1_bench_files,$(ECO1_SRC)) $$args +period_ns=$(TB_PERIOD) > $$log 2>&1 || status=1; \
	  if $(POPPY_JUDGE); then echo "FAIL $$name ($$log)"; status=1; else echo "pass $$name"; fi; \
	done < $(ECO1_SRC)/tb/runs.txt; \
	exit $$status

# ----------------------------------------------------------------------------
# Scan shift and reset X checks
# ----------------------------------------------------------------------------
CHECK_THREADS ?= 3

# Gate netlists run on the kit's cell models with their timing blocks off.
# $(call sim_scan_shift,work folder,level define,sources,chain plusargs file)
sim_scan_shift = poppy sim --top scan_shift_tb -nospecify $(if $(2),-D$(2)) \
  --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) --cache $(1)/cache \
  $(3) -f $(4) +seed=1

# $(call sim_reset_x,work folder,level define,sources)
sim_reset_x = poppy sim --top reset_x_tb $(if $(2),-D$(2)) \
  --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) --cache $(1)/cache $(3)
