# ============================================================================
# tb.mk : build and run the top-level testbench
# ============================================================================

TB_BUILD   := $(BUILD)/tb
TB_DESIGN  := designs/cranefly_ptw.json
TB_RTL      = $(shell python3 -c "import json; print(' '.join(json.load(open('$(TB_DESIGN)'))['files']))")
TB_SOURCES := tb/ptw_tb_pkg.sv tb/ptw_ref_model.sv tb/ptw_axi_subordinate.sv tb/cranefly_ptw_tb.sv
TB_HEADERS := tb/ptw_tb_tests.svh tb/ptw_tb_fault_tests.svh tb/ptw_tb_corner_tests.svh tb/ptw_tb_order_tests.svh \
              tb/ptw_tb_slice_tests.svh
TB_MODELS  := tb/models/fakeram_256x128.sv tb/models/fakeram_256x64.sv tb/models/ICGx1_ASAP7_75t_L.sv \
              tb/models/INVx1_ASAP7_75t_R.sv tb/models/AO22x1_ASAP7_75t_R.sv
TB_RUNS    := tb/runs.txt
TB_PERIOD  := 1.111
TB_THREADS ?= 3
TB_BINARY  := $(TB_BUILD)/verilator/cranefly_ptw_tb

# A run passes when its last own line is BENCH PASS and none says BENCH FAIL.
# Lines starting with "- " are the simulator's closing report.
TB_JUDGE = grep -q "BENCH FAIL" $$log || [ "$$(grep -v '^- ' $$log | tail -n 1)" != "BENCH PASS" ]

.PHONY: bench bench-four-state

$(TB_BINARY): $(TB_RTL) $(TB_SOURCES) $(TB_HEADERS) $(TB_MODELS) $(TB_DESIGN)
	mkdir -p $(TB_BUILD)/verilator
	verilator --binary --timing -Wno-fatal -j $(TB_THREADS) --top-module cranefly_ptw_tb -Itb \
	  --Mdir $(TB_BUILD)/verilator -o cranefly_ptw_tb $(TB_MODELS) $(TB_RTL) $(TB_SOURCES)

bench: $(TB_BINARY)
	@mkdir -p $(TB_BUILD)/logs
	@status=0; \
	while read -r args; do \
	  name=$$(echo "$$args" | tr -d '+' | tr ' ' ','); \
	  log=$(TB_BUILD)/logs/$$name.log; \
	  $(TB_BINARY) $$args +period_ns=$(TB_PERIOD) > $$log 2>&1; \
	  if $(TB_JUDGE); then echo "FAIL $$name ($$log)"; status=1; else echo "pass $$name"; fi; \
	done < $(TB_RUNS); \
	exit $$status

include tools/poppy.mk
