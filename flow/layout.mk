# ============================================================================
# layout.mk : floorplan, power grid, scan and placement of both levels
# ============================================================================

-include tools/layout.mk

LAYOUT_DIR     := $(BUILD)/layout
TECH_DIR       ?= $(BUILD)/tech
LAYOUT_THREADS ?= $(or $(THREADS),4)
KIT_DIR        ?= $(FLOW_HOME)/platforms/asap7
OPENROAD       ?= openroad -no_splash -exit

-include $(TECH_DIR)/tech.mk

# ----------------------------------------------------------------------------
# Technology, from the set-up where it exists, else from the kit
# ----------------------------------------------------------------------------
TECH_LEF            ?= $(KIT_DIR)/lef/asap7_tech_1x_201209.lef
TECH_CELL_LEFS      ?= $(foreach vt,L R SL,$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
TECH_MACRO_LEFS     ?= $(KIT_DIR)/lef/fakeram_256x128.lef $(KIT_DIR)/lef/fakeram_256x64.lef
TECH_SLOW_LIBS      ?= $(foreach vt,LVT RVT SLVT,$(foreach group,AO_$(vt)_SS_nldm_211120.lib.gz \
                         INVBUF_$(vt)_SS_nldm_220122.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz \
                         SIMPLE_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib, \
                         $(KIT_DIR)/lib/NLDM/asap7sc7p5t_$(group)))
TECH_MACRO_LIBS     ?= $(KIT_DIR)/lib/NLDM/fakeram_256x128.lib $(KIT_DIR)/lib/NLDM/fakeram_256x64.lib
TECH_DONT_USE_CELLS ?= *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_*
LAYOUT_TRACKS       ?= $(if $(wildcard $(TECH_DIR)/tracks.tcl),$(TECH_DIR)/tracks.tcl,$(KIT_DIR)/openRoad/make_tracks.tcl)
LAYOUT_TAP_CELL     ?= TAPCELL_ASAP7_75t_L
LAYOUT_SITE         ?= asap7sc7p5t

layout_rc = $(if $(wildcard $(TECH_DIR)/wire_rc_$(1).tcl),$(TECH_DIR)/wire_rc_$(1).tcl,$(KIT_DIR)/setRC.tcl)

# ----------------------------------------------------------------------------
# Netlists and constraints, from synthesis where they exist, else stubs
# ----------------------------------------------------------------------------
SLICE_NETLIST ?= $(firstword $(wildcard $(BUILD)/synth/ptw_slice/ptw_slice.v) $(LAYOUT_DIR)/stub/ptw_slice.v)
TOP_NETLIST   ?= $(firstword $(wildcard $(BUILD)/synth/cranefly_ptw/cranefly_ptw.v) $(LAYOUT_DIR)/stub/cranefly_ptw.v)
SLICE_SDC     ?= $(firstword $(wildcard constraints/ptw_slice.sdc) $(LAYOUT_DIR)/stub/ptw_slice.sdc)
TOP_SDC       ?= $(firstword $(wildcard constraints/cranefly_ptw.sdc) $(LAYOUT_DIR)/stub/cranefly_ptw.sdc)

upper = $(shell echo $(1) | tr a-z A-Z)

# ----------------------------------------------------------------------------
# Environment of a layout run
# $(call layout_env,DESIGN,NETLIST,SDC,MACRO_LEFS,LIBS,SIGNAL_LAYERS,CLOCK_LAYERS)
# ----------------------------------------------------------------------------
layout_env = DESIGN=$(1) NETLIST=$(2) SDC=$(3) \
  SIGNAL_LAYERS=$(or $(TECH_$(call upper,$(1))_SIGNAL_LAYERS),$(6)) \
  CLOCK_LAYERS=$(or $(TECH_$(call upper,$(1))_CLOCK_LAYERS),$(7)) \
  RESULTS_DIR=$(LAYOUT_DIR)/$(1) FLOW_DIR=flow THREADS=$(LAYOUT_THREADS) \
  TECH_LEF="$(TECH_LEF)" CELL_LEFS="$(TECH_CELL_LEFS)" MACRO_LEFS="$(4)" \
  LIB_FILES="$(TECH_SLOW_LIBS) $(5)" DONT_USE="$(TECH_DONT_USE_CELLS)" \
  RC_TCL=$(call layout_rc,$(1)) TRACKS_TCL=$(LAYOUT_TRACKS) TAP_CELL=$(LAYOUT_TAP_CELL) PLACE_SITE=$(LAYOUT_SITE)

SLICE_ENV = $(call layout_env,ptw_slice,$(SLICE_NETLIST),$(SLICE_SDC),$(TECH_MACRO_LEFS),$(TECH_MACRO_LIBS),M2-M6,M4-M6)
SLICE_VIEW_LEF = $(LAYOUT_DIR)/ptw_slice/ptw_slice.lef
SLICE_VIEW_LIB = $(LAYOUT_DIR)/ptw_slice/ptw_slice.lib
TOP_ENV   = $(call layout_env,cranefly_ptw,$(TOP_NETLIST),$(TOP_SDC), \
              $(TECH_MACRO_LEFS) $(SLICE_VIEW_LEF),$(TECH_MACRO_LIBS) $(SLICE_VIEW_LIB),M2-M7,M4-M7)

.PHONY: floorplan-slice place-slice floorplan-top place-top \
        check-floorplan check-floorplan-slice check-floorplan-top check-floorplan-bad

# ----------------------------------------------------------------------------
# Partition
# ----------------------------------------------------------------------------
floorplan-slice: $(SLICE_NETLIST)
	mkdir -p $(LAYOUT_DIR)/ptw_slice
	$(SLICE_ENV) $(PNR) flow/ptw_slice/floorplan.tcl > $(LAYOUT_DIR)/ptw_slice/floorplan.log 2>&1 || { tail -40 $(LAYOUT_DIR)/ptw_slice/floorplan.log; exit 1; }

place-slice: floorplan-slice
	$(SLICE_ENV) $(PNR) flow/ptw_slice/place.tcl > $(LAYOUT_DIR)/ptw_slice/place.log 2>&1 || { tail -40 $(LAYOUT_DIR)/ptw_slice/place.log; exit 1; }
	$(SLICE_ENV) QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/common/picture.tcl

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------

# The top reads the partition's abstract and timing view from its placement
# until a routed partition writes them.
$(SLICE_VIEW_LEF):
	$(MAKE) place-slice

floorplan-top: $(TOP_NETLIST) $(SLICE_VIEW_LEF)
	mkdir -p $(LAYOUT_DIR)/cranefly_ptw
	$(TOP_ENV) $(PNR) flow/cranefly_ptw/floorplan.tcl > $(LAYOUT_DIR)/cranefly_ptw/floorplan.log 2>&1 || { tail -40 $(LAYOUT_DIR)/cranefly_ptw/floorplan.log; exit 1; }

place-top: floorplan-top
	$(TOP_ENV) $(PNR) flow/cranefly_ptw/place.tcl > $(LAYOUT_DIR)/cranefly_ptw/place.log 2>&1 || { tail -40 $(LAYOUT_DIR)/cranefly_ptw/place.log; exit 1; }
	$(TOP_ENV) QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/common/picture.tcl

# ----------------------------------------------------------------------------
# Floorplan and scan targets
# ----------------------------------------------------------------------------
check-floorplan: check-floorplan-slice check-floorplan-top

check-floorplan-slice:
	$(SLICE_ENV) $(OPENROAD) scripts/check_floorplan.tcl

check-floorplan-top:
	$(TOP_ENV) $(OPENROAD) scripts/check_floorplan.tcl

# A small layout that breaks the targets: the check must reject it, with a
# verdict and not a crash.
BAD_FLOORPLAN_LOG = $(LAYOUT_DIR)/check_floorplan_bad.log

check-floorplan-bad:
	mkdir -p $(LAYOUT_DIR)
	$(call layout_env,ptw_slice,,,$(TECH_MACRO_LEFS),,M2-M6,M4-M6) CHECK_DEF=tests/cases/floorplan_bad.def \
	  $(OPENROAD) scripts/check_floorplan.tcl > $(BAD_FLOORPLAN_LOG) 2>&1 || true
	grep "^FAIL\|^check_floorplan" $(BAD_FLOORPLAN_LOG)
	grep -q "^check_floorplan ptw_slice: [0-9]* passed, [1-9][0-9]* failed" $(BAD_FLOORPLAN_LOG)

# ----------------------------------------------------------------------------
# Placed-design gate: constraints, macros, supplies
# ----------------------------------------------------------------------------
.PHONY: gate-slice gate-top gate-bad

gate-slice:
	$(SLICE_ENV) $(PNR) flow/common/gate.tcl > $(LAYOUT_DIR)/ptw_slice/gate.log 2>&1 || { grep "^FAIL\|^gate\|rror" $(LAYOUT_DIR)/ptw_slice/gate.log | head -40; exit 1; }
	grep "^gate" $(LAYOUT_DIR)/ptw_slice/gate.log

gate-top:
	$(TOP_ENV) $(PNR) flow/common/gate.tcl > $(LAYOUT_DIR)/cranefly_ptw/gate.log 2>&1 || { grep "^FAIL\|^gate\|rror" $(LAYOUT_DIR)/cranefly_ptw/gate.log | head -40; exit 1; }
	grep "^gate" $(LAYOUT_DIR)/cranefly_ptw/gate.log

# The gate must reject a constraint that matches nothing, with a verdict.
gate-bad:
	$(SLICE_ENV) EXTRA_SDC=tests/cases/unmatched.sdc $(PNR) flow/common/gate.tcl > $(LAYOUT_DIR)/gate_bad.log 2>&1 || true
	grep "^FAIL\|^gate" $(LAYOUT_DIR)/gate_bad.log
	grep -q "^gate ptw_slice 3_place: [0-9]* macros, [1-9][0-9]* failures" $(LAYOUT_DIR)/gate_bad.log
