# ============================================================================
# poppy.mk : testbench runs in the Poppy simulator
# ============================================================================

POPPY_BUILD := $(TB_BUILD)/poppy

bench-poppy:
	@mkdir -p $(POPPY_BUILD)/logs
	@status=0; \
	while read -r args; do \
	  name=$$(echo "$$args" | tr -d '+' | tr ' ' ','); \
	  log=$(POPPY_BUILD)/logs/$$name.log; \
	  poppy sim --top cranefly_ptw_tb -I tb --build-threads $(TB_THREADS) --cache $(POPPY_BUILD)/cache \
	    $(TB_MODELS) $(TB_RTL) $(TB_SOURCES) $$args +period_ns=$(TB_PERIOD) > $$log 2>&1 || status=1; \
	  if $(TB_JUDGE); then echo "FAIL $$name ($$log)"; status=1; else echo "pass $$name"; fi; \
	done < $(TB_RUNS); \
	exit $$status
