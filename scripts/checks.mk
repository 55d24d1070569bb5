# ============================================================================
# checks.mk : scan shift and reset X checks of both levels
# ============================================================================

LAYOUT_DIR    ?= $(BUILD)/layout
FLOW_HOME     ?= /opt/orfs/flow
KIT_DIR       ?= $(FLOW_HOME)/platforms/asap7
OPENROAD      ?= openroad -no_splash -exit
CHECK_DIR     := $(BUILD)/checks
CHECK_MODELS  := tb/models/fakeram_256x128.sv tb/models/fakeram_256x64.sv tb/models/ICGx1_ASAP7_75t_L.sv \
              tb/models/INVx1_ASAP7_75t_R.sv tb/models/AO22x1_ASAP7_75t_R.sv

.PHONY: own-checks scan-shift scan-shift-slice scan-shift-top scan-shift-bad \
        reset-x reset-x-slice reset-x-top reset-x-bad

own-checks: scan-shift reset-x scan-shift-bad reset-x-bad

# ----------------------------------------------------------------------------
# Scan shift through every chain of the layout netlists
# ----------------------------------------------------------------------------
SCAN_DIR      := $(CHECK_DIR)/scan
SCAN_CELLS    := $(SCAN_DIR)/cells.v
SCAN_STAGES   := 2_scan_chains 3_place 4_cts 5_1_global_route 5_2_route 6_final
SCAN_PHYSICAL := '^ (FILLER|FILLERxp5|TAPCELL|DECAP)[A-Za-z0-9]*_ASAP7_75t_[A-Z]+ [^ ]+ \(\);$$'

# The flow's final netlist of a level, else its latest DEF. Another top's
# layout folder, such as an ECO's, is named in SCAN_TOP_DIR, with a SCAN_DIR
# of its own.
SCAN_TOP_DIR ?= $(LAYOUT_DIR)/cranefly_ptw
scan_layout  = $(if $(filter cranefly_ptw,$(1)),$(SCAN_TOP_DIR),$(LAYOUT_DIR)/$(1))
scan_def     = $(lastword $(wildcard $(foreach stage,$(SCAN_STAGES),$(call scan_layout,$(1))/$(stage).def)))
scan_source  = $(or $(wildcard $(call scan_layout,$(1))/6_final.v),$(call scan_def,$(1)))

scan_view_lefs = $(if $(filter cranefly_ptw,$(1)),$(LAYOUT_DIR)/ptw_slice/ptw_slice.lef)

$(SCAN_CELLS): scripts/cell_models.py $(CHECK_MODELS)
	mkdir -p $(@D)
	python3 scripts/cell_models.py --kit $(KIT_DIR)/verilog/stdcell --models $(CHECK_MODELS) --output $@

# Fill, tap and decap cells have no function and are dropped, since the top
# holds over two million of them.
.SECONDEXPANSION:
$(SCAN_DIR)/%/netlist.v: $$(call scan_source,$$*) scripts/write_netlist.tcl
	@mkdir -p $(@D)
	@input="$(call scan_source,$*)"; \
	case "$$input" in \
	  "") echo "scan: no layout netlist or DEF of $* in $(call scan_layout,$*)"; exit 1 ;; \
	  *.v) echo "scan: $* from $$input" ;; \
	  *.def) echo "scan: $* written from $$input"; \
	    TECH_LEF="$(TECH_LEF)" CELL_LEFS="$(TECH_CELL_LEFS)" \
	    MACRO_LEFS="$(TECH_MACRO_LEFS) $(call scan_view_lefs,$*)" \
	    DEF=$$input NETLIST_OUT=$(@D)/layout.v \
	    $(OPENROAD) scripts/write_netlist.tcl > $(@D)/write_netlist.log 2>&1 || { tail -20 $(@D)/write_netlist.log; exit 1; }; \
	    input=$(@D)/layout.v ;; \
	esac; \
	grep -v -E $(SCAN_PHYSICAL) "$$input" > $@.tmp && mv $@.tmp $@

$(SCAN_DIR)/ptw_slice/chains.f: $(SCAN_DIR)/ptw_slice/netlist.v scripts/scan_trace.py
	python3 scripts/scan_trace.py --top ptw_slice --report $(@D)/chains.txt --plusargs $@ $<

$(SCAN_DIR)/cranefly_ptw/chains.f: $(SCAN_DIR)/cranefly_ptw/netlist.v $(SCAN_DIR)/ptw_slice/netlist.v scripts/scan_trace.py
	python3 scripts/scan_trace.py --top cranefly_ptw --report $(@D)/chains.txt --plusargs $@ \
	  $(SCAN_DIR)/cranefly_ptw/netlist.v $(SCAN_DIR)/ptw_slice/netlist.v

SCAN_SLICE_SOURCES = $(SCAN_CELLS) $(CHECK_MODELS) $(SCAN_DIR)/ptw_slice/netlist.v scripts/scan_shift_tb.sv
SCAN_TOP_SOURCES   = $(SCAN_CELLS) $(CHECK_MODELS) $(SCAN_DIR)/cranefly_ptw/netlist.v \
                     $(SCAN_DIR)/ptw_slice/netlist.v scripts/scan_shift_tb.sv

# A run passes on its exit code and its closing verdict line together
scan_judge = status=$$?; grep -v "^- " $(1); [ $$status -eq 0 ] && grep -q "^SCAN SHIFT PASS" $(1)

scan-shift: scan-shift-slice scan-shift-top

scan-shift-slice: $(SCAN_SLICE_SOURCES) $(SCAN_DIR)/ptw_slice/chains.f
	@$(call sim_scan_shift,$(SCAN_DIR),,$(SCAN_SLICE_SOURCES),$(SCAN_DIR)/ptw_slice/chains.f) \
	  > $(SCAN_DIR)/ptw_slice/shift.log 2>&1; $(call scan_judge,$(SCAN_DIR)/ptw_slice/shift.log)

scan-shift-top: $(SCAN_TOP_SOURCES) $(SCAN_DIR)/cranefly_ptw/chains.f
	@$(call sim_scan_shift,$(SCAN_DIR),SCAN_TOP,$(SCAN_TOP_SOURCES),$(SCAN_DIR)/cranefly_ptw/chains.f) \
	  > $(SCAN_DIR)/cranefly_ptw/shift.log 2>&1; $(call scan_judge,$(SCAN_DIR)/cranefly_ptw/shift.log)

# ----------------------------------------------------------------------------
# Scan shift on broken copies of the slice netlist
# ----------------------------------------------------------------------------

# A stuck scan enable keeps every link of the trace, so the shift itself must
# fail. A cut link must already stop the trace.
SCAN_BAD_DIR := $(SCAN_DIR)/bad

scan-shift-bad: $(SCAN_CELLS) $(SCAN_DIR)/ptw_slice/netlist.v
	@mkdir -p $(SCAN_BAD_DIR)
	@for case in stuck_enable cut_link; do \
	  sed -f tests/cases/scan_$$case.sed $(SCAN_DIR)/ptw_slice/netlist.v > $(SCAN_BAD_DIR)/$$case.v; \
	  if cmp -s $(SCAN_DIR)/ptw_slice/netlist.v $(SCAN_BAD_DIR)/$$case.v; then \
	    echo "scan-shift-bad: tests/cases/scan_$$case.sed changed nothing"; exit 1; fi; \
	done
	@echo "scan-shift-bad: stuck_enable"
	@python3 scripts/scan_trace.py --top ptw_slice --report $(SCAN_BAD_DIR)/stuck_enable.txt \
	  --plusargs $(SCAN_BAD_DIR)/stuck_enable.f $(SCAN_BAD_DIR)/stuck_enable.v > $(SCAN_BAD_DIR)/stuck_enable_trace.log 2>&1 \
	  || { cat $(SCAN_BAD_DIR)/stuck_enable_trace.log; echo "scan-shift-bad: the trace should pass"; exit 1; }
	@$(call sim_scan_shift,$(SCAN_BAD_DIR),,$(SCAN_CELLS) $(CHECK_MODELS) $(SCAN_BAD_DIR)/stuck_enable.v scripts/scan_shift_tb.sv,$(SCAN_BAD_DIR)/stuck_enable.f) \
	  > $(SCAN_BAD_DIR)/stuck_enable.log 2>&1; status=$$?; grep -v "^- " $(SCAN_BAD_DIR)/stuck_enable.log; \
	  [ $$status -ne 0 ] && grep -q "SCAN SHIFT FAIL: [1-9]" $(SCAN_BAD_DIR)/stuck_enable.log
	@echo "scan-shift-bad: cut_link"
	@python3 scripts/scan_trace.py --top ptw_slice --report $(SCAN_BAD_DIR)/cut_link.txt \
	  --plusargs $(SCAN_BAD_DIR)/cut_link.f $(SCAN_BAD_DIR)/cut_link.v > $(SCAN_BAD_DIR)/cut_link_trace.log 2>&1; \
	  status=$$?; cat $(SCAN_BAD_DIR)/cut_link_trace.log; \
	  [ $$status -ne 0 ] && grep -q "ends without reaching scan_out" $(SCAN_BAD_DIR)/cut_link_trace.log
	@echo "scan-shift-bad: both broken netlists were rejected"

# ----------------------------------------------------------------------------
# No unknown control output after reset, RTL of both levels
# ----------------------------------------------------------------------------
RESET_X_DIR := $(CHECK_DIR)/reset_x

reset_x_judge = status=$$?; grep -v "^- " $(1); [ $$status -eq 0 ] && grep -q "^RESET X PASS" $(1)

reset-x: reset-x-slice reset-x-top

reset-x-slice:
	@mkdir -p $(RESET_X_DIR)
	@$(call sim_reset_x,$(RESET_X_DIR),,$(CHECK_MODELS) $(call design_files,designs/ptw_slice.json) scripts/reset_x_tb.sv) \
	  > $(RESET_X_DIR)/ptw_slice.log 2>&1; $(call reset_x_judge,$(RESET_X_DIR)/ptw_slice.log)

reset-x-top:
	@mkdir -p $(RESET_X_DIR)
	@$(call sim_reset_x,$(RESET_X_DIR),RESET_X_TOP,$(CHECK_MODELS) $(call design_files,designs/cranefly_ptw.json) scripts/reset_x_tb.sv) \
	  > $(RESET_X_DIR)/cranefly_ptw.log 2>&1; $(call reset_x_judge,$(RESET_X_DIR)/cranefly_ptw.log)

# The slice with sweep_done left out of its reset, patched into a copy
RESET_X_BAD := $(RESET_X_DIR)/bad

reset-x-bad:
	@rm -rf $(RESET_X_BAD) && mkdir -p $(RESET_X_BAD)
	@cp -r rtl $(RESET_X_BAD)/rtl
	@patch -s -p1 -d $(RESET_X_BAD) < tests/cases/reset_x_sweep_unreset.patch
	@$(call sim_reset_x,$(RESET_X_BAD),,$(CHECK_MODELS) $(addprefix $(RESET_X_BAD)/,$(call design_files,designs/ptw_slice.json)) scripts/reset_x_tb.sv) \
	  > $(RESET_X_BAD)/ptw_slice.log 2>&1; status=$$?; grep -v "^- " $(RESET_X_BAD)/ptw_slice.log; \
	  [ $$status -ne 0 ] && grep -q "RESET X FAIL" $(RESET_X_BAD)/ptw_slice.log \
	  && awk '$$1 == "sweep_done" && $$3 > 0 { found = 1 } END { exit !found }' $(RESET_X_BAD)/ptw_slice.log
	@echo "reset-x-bad: the unreset sweep_done was reported"
