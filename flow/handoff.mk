# ============================================================================
# handoff.mk : hand-off views of both levels and their checks
# ============================================================================

HANDOFF_DIR      := $(BUILD)/handoff
LAYOUT_DIR       ?= $(BUILD)/layout
HANDOFF_THREADS  ?= 1
HANDOFF_PYTHON   ?= python3
HANDOFF_CORNERS  := slow typical fast
HANDOFF_MODES    := func shift

# The signed-off layout is named through a path of its own, so that make
# takes its files as they stand and never reruns a layout stage for the
# hand-off. A missing file stops the hand-off.
HANDOFF_FROM     := $(LAYOUT_DIR)/.

HANDOFF_SLICE    := $(HANDOFF_DIR)/ptw_slice
HANDOFF_TOP      := $(HANDOFF_DIR)/cranefly_ptw
FROM_SLICE       := $(HANDOFF_FROM)/ptw_slice

# From release 1.3 the top's views come from the database of ECO 1, which
# starts from the released top's layout.
HANDOFF_TOP_FROM := $(BUILD)/eco1/layout/.
FROM_TOP         := $(HANDOFF_TOP_FROM)/cranefly_ptw
handoff_from      = $(if $(filter cranefly_ptw,$(1)),$(FROM_TOP),$(FROM_SLICE))

# The kit's Liberty files of a corner, from the technology set-up. A session
# without them would write a view with no cell timing, so the hand-off stops.
corner_libs = $(or $(TECH_$(call upper,$(1))_LIBS),$(error handoff: no $(1) Liberty files of the kit in $(TECH_DIR)/tech.mk; run make tech))

# $(call handoff_files,NAME): every view of one level
handoff_files = $(addprefix $(HANDOFF_DIR)/$(1)/$(1), .gds .lef .v _logic.v .spef \
  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib) $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc))

.PHONY: handoff handoff-slice handoff-top \
        handoff-checks handoff-checks-bad \
        handoff-pins handoff-pins-bad handoff-model handoff-model-slice handoff-model-top handoff-model-bad \
        handoff-netlist handoff-netlist-bad handoff-sdc handoff-sdc-bad

handoff: handoff-slice handoff-top

handoff-slice: $(call handoff_files,ptw_slice)

handoff-top: $(call handoff_files,cranefly_ptw)

# ----------------------------------------------------------------------------
# Copies of the signed-off files
# ----------------------------------------------------------------------------
.SECONDEXPANSION:

$(HANDOFF_DIR)/%.gds: $$(call handoff_from,$$(notdir $$*))/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/%.spef: $$(call handoff_from,$$(notdir $$*))/6_final.spef
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/%.v: $$(call handoff_from,$$(notdir $$*))/6_final.v
	@mkdir -p $(@D)
	cp $< $@

# Fill, tap and decap cells have no pins but supplies and are left out.
HANDOFF_PHYSICAL := '^ (FILLER|FILLERxp5|TAPCELL|DECAP)[A-Za-z0-9]*_ASAP7_75t_[A-Z]+ [^ ]+ \(\);$$'

$(HANDOFF_DIR)/%_logic.v: $(HANDOFF_DIR)/%.v
	grep -v -E $(HANDOFF_PHYSICAL) $< > $@.tmp && mv $@.tmp $@

# The partition's abstract and timing views are those that the top was built
# and signed off with.
$(HANDOFF_SLICE)/ptw_slice.lef: $(FROM_SLICE)/ptw_slice.lef
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_SLICE)/ptw_slice_%.lib: $(FROM_SLICE)/ptw_slice_%.lib
	@mkdir -p $(@D)
	cp $< $@

# ----------------------------------------------------------------------------
# Top: abstract and timing views
# ----------------------------------------------------------------------------

# Each corner's view is written in a session that has that corner alone, with
# the partitions read through their own view of the same corner, from
# constraints without the driving cell, which the view would otherwise count
# into every arc. The abstract comes with the slow view.
HANDOFF_TOP_SDC = $(HANDOFF_TOP)/views.sdc

$(HANDOFF_TOP_SDC): $(TOP_SDC)
	@mkdir -p $(@D)
	grep -v "^ *set_driving_cell" $< > $@

handoff_top_view = $(TOP_ENV) SDC=$(HANDOFF_TOP_SDC) THREADS=$(HANDOFF_THREADS) \
  MACRO_LEFS="$(TECH_MACRO_LEFS) $(HANDOFF_SLICE)/ptw_slice.lef" \
  LIB_FILES="$(call corner_libs,$(1)) $(TECH_MACRO_LIBS) $(HANDOFF_SLICE)/ptw_slice_$(1).lib" \
  VIEW_ODB=$(FROM_TOP)/6_final.odb VIEW_SPEF=$(FROM_TOP)/6_final.spef VIEW_CORNER=$(1) \
  VIEW_LIB=$(HANDOFF_TOP)/cranefly_ptw_$(1).lib $(if $(filter slow,$(1)),VIEW_LEF=$(HANDOFF_TOP)/cranefly_ptw.lef)

$(HANDOFF_TOP)/cranefly_ptw_%.lib: $(FROM_TOP)/6_final.odb $(FROM_TOP)/6_final.spef $(HANDOFF_TOP_SDC) \
    $(HANDOFF_SLICE)/ptw_slice_%.lib $(HANDOFF_SLICE)/ptw_slice.lef flow/common/handoff_views.tcl
	@echo "cranefly_ptw $* view: log in $(HANDOFF_TOP)/views_$*.log"
	@$(call handoff_top_view,$*) $(PNR) flow/common/handoff_views.tcl > $(HANDOFF_TOP)/views_$*.log 2>&1 \
	  || { tail -20 $(HANDOFF_TOP)/views_$*.log; exit 1; }

$(HANDOFF_TOP)/cranefly_ptw.lef: $(HANDOFF_TOP)/cranefly_ptw_slow.lib
	@test -s $@

# ----------------------------------------------------------------------------
# Constraints of each mode
# ----------------------------------------------------------------------------

# The committed SDC read on the routed database in one mode, with its budgets
# tied to the register at the mean clock arrival, written out plain.
handoff_env = TECH_LEF="$(TECH_LEF)" CELL_LEFS="$(TECH_CELL_LEFS)" THREADS=$(HANDOFF_THREADS)

HANDOFF_SLICE_SESSION = $(handoff_env) MACRO_LEFS="$(TECH_MACRO_LEFS)" \
  LIB_FILES="$(call corner_libs,slow) $(TECH_MACRO_LIBS)" ODB=$(FROM_SLICE)/6_final.odb SPEF=$(FROM_SLICE)/6_final.spef
HANDOFF_TOP_SESSION = $(handoff_env) MACRO_LEFS="$(TECH_MACRO_LEFS) $(HANDOFF_SLICE)/ptw_slice.lef" \
  LIB_FILES="$(call corner_libs,slow) $(TECH_MACRO_LIBS) $(HANDOFF_SLICE)/ptw_slice_slow.lib" \
  ODB=$(FROM_TOP)/6_final.odb SPEF=$(FROM_TOP)/6_final.spef

$(HANDOFF_SLICE)/ptw_slice_%.sdc: $(SLICE_SDC) $(FROM_SLICE)/6_final.odb scripts/handoff_sdc.tcl
	@mkdir -p $(@D)
	@$(HANDOFF_SLICE_SESSION) SDC=$(SLICE_SDC) MODE=$* SDC_OUT=$@ \
	  $(PNR) scripts/handoff_sdc.tcl > $(HANDOFF_SLICE)/sdc_$*.log 2>&1 || { tail -20 $(HANDOFF_SLICE)/sdc_$*.log; exit 1; }
	@grep "^handoff_sdc" $(HANDOFF_SLICE)/sdc_$*.log

$(HANDOFF_TOP)/cranefly_ptw_%.sdc: $(TOP_SDC) $(FROM_TOP)/6_final.odb $(HANDOFF_SLICE)/ptw_slice_slow.lib scripts/handoff_sdc.tcl
	@mkdir -p $(@D)
	@$(HANDOFF_TOP_SESSION) SDC=$(TOP_SDC) MODE=$* SDC_OUT=$@ \
	  $(PNR) scripts/handoff_sdc.tcl > $(HANDOFF_TOP)/sdc_$*.log 2>&1 || { tail -20 $(HANDOFF_TOP)/sdc_$*.log; exit 1; }
	@grep "^handoff_sdc" $(HANDOFF_TOP)/sdc_$*.log

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
handoff-checks: handoff-pins handoff-model handoff-netlist handoff-sdc

handoff-checks-bad: handoff-pins-bad handoff-model-bad handoff-netlist-bad handoff-sdc-bad

# Pins against ports: the edges of the specification's pin plan, and the
# layers of each level's floorplan settings. The first rule that names a
# port binds.
HANDOFF_PINS_SLICE = --rule 'west=*:M4'
HANDOFF_PINS_TOP   = --rule 'south=req*,rsp*:M5,M7' --rule 'north=inv_*,ack_*:M5,M7' --rule 'west=*:M4,M6'

# $(call handoff_pins,NAME,RULES,LEF,NETLIST,REPORT)
handoff_pins = $(HANDOFF_PYTHON) scripts/handoff_pins.py --design $(1) $(2) --lef $(3) --netlist $(4) --report $(5)

handoff-pins: $(HANDOFF_SLICE)/ptw_slice.lef $(HANDOFF_SLICE)/ptw_slice_logic.v \
    $(HANDOFF_TOP)/cranefly_ptw.lef $(HANDOFF_TOP)/cranefly_ptw_logic.v
	@$(call handoff_pins,ptw_slice,$(HANDOFF_PINS_SLICE),$(HANDOFF_SLICE)/ptw_slice.lef,$(HANDOFF_SLICE)/ptw_slice_logic.v,$(HANDOFF_SLICE)/pins.txt)
	@$(call handoff_pins,cranefly_ptw,$(HANDOFF_PINS_TOP),$(HANDOFF_TOP)/cranefly_ptw.lef,$(HANDOFF_TOP)/cranefly_ptw_logic.v,$(HANDOFF_TOP)/pins.txt)

# The partition's abstract with one pin moved off its layer and one renamed:
# the check must report both.
handoff-pins-bad: $(HANDOFF_SLICE)/ptw_slice.lef $(HANDOFF_SLICE)/ptw_slice_logic.v
	@mkdir -p $(HANDOFF_DIR)/bad
	sed -f tests/cases/handoff_pins_moved.sed $(HANDOFF_SLICE)/ptw_slice.lef > $(HANDOFF_DIR)/bad/ptw_slice.lef
	-@$(call handoff_pins,ptw_slice,$(HANDOFF_PINS_SLICE),$(HANDOFF_DIR)/bad/ptw_slice.lef,$(HANDOFF_SLICE)/ptw_slice_logic.v,$(HANDOFF_DIR)/bad/pins.txt)
	@grep -q "^FAIL in_valid: on M5, not M4$$" $(HANDOFF_DIR)/bad/pins.txt
	@grep -q "^FAIL port slot_req has no LEF pin$$" $(HANDOFF_DIR)/bad/pins.txt
	@grep -q "^handoff_pins ptw_slice: FAIL" $(HANDOFF_DIR)/bad/pins.txt
	@echo "handoff-pins-bad: the moved and the renamed pin were reported"

# Timing views against the routed database: each port's worst setup and hold
# slack in mode func, from the database with its SPEF and from the view in a
# wrapper, both read with the committed SDC. A budget group passes when its
# worst slack from the view lies at most HANDOFF_OPTIMISM above and at most
# HANDOFF_PESSIMISM below the database's, at every corner named.
HANDOFF_MODEL_CORNERS ?= slow typical fast
HANDOFF_OPTIMISM      ?= 10
HANDOFF_PESSIMISM     ?= 30
HANDOFF_SKIP_SLICE    = core_clk scan_en
HANDOFF_SKIP_TOP      = core_clk fabric_clk core_rst_n fabric_rst_n scan_en scan_mode

# Both sides are timed on OpenROAD's timer, as sign-off times them, and the
# layout is read as DEF. The layout tool times gate inputs on one net as
# switching together and an output budget from the reference pin's early
# arrival.
HANDOFF_TIMER         ?= $(OPENROAD)

# $(call handoff_slack,NAME,SOURCE,CORNER,SDC,SKIP,LIB FILES,WORK FOLDER,EXTRA)
handoff_slack = $(handoff_env) MODE=func SOURCE=$(2) SDC=$(4) SKIP_PORTS="$(5)" LIB_FILES="$(6)" \
  OUT=$(7)/$(2)_$(3).tsv ARRIVALS=$(7)/arrivals_$(3).txt $(8) \
  $(HANDOFF_TIMER) scripts/handoff_port_slack.tcl > $(7)/$(2)_$(3).log 2>&1 || { tail -20 $(7)/$(2)_$(3).log; exit 1; }

# $(call handoff_model_level,NAME,SDC,SKIP,MACRO LEFS,LIB FILES OF CORNER,DEF,SPEF,VIEW OF CORNER,WORK FOLDER,PREFIX)
define handoff_model_level
	@mkdir -p $(9)
	$(HANDOFF_PYTHON) scripts/handoff_wrapper.py --netlist $(HANDOFF_DIR)/$(1)/$(1)_logic.v --module $(1) \
	  --wrapper $(1)_boundary --out $(9)/wrapper.v
	@$(foreach corner,$(HANDOFF_MODEL_CORNERS),\
	  echo "handoff-model $(1) $(corner)"; \
	  $(call handoff_slack,$(1),routed,$(corner),$(2),$(3),$(call $(strip $(5)),$(corner)),$(9),MACRO_LEFS="$(4)" DEF=$(strip $(6)) SPEF=$(strip $(7))); \
	  $(call handoff_slack,$(1),model,$(corner),$(2),$(3),$(call corner_libs,$(corner)) $(TECH_MACRO_LIBS),$(9),\
	    MODEL_LIB=$(call $(strip $(8)),$(corner)) MODEL_LEF=$(HANDOFF_DIR)/$(1)/$(1).lef \
	    WRAPPER=$(9)/wrapper.v WRAPPER_TOP=$(1)_boundary);)
	$(10)@$(HANDOFF_PYTHON) scripts/handoff_model_check.py --design $(1) --optimism $(HANDOFF_OPTIMISM) --pessimism $(HANDOFF_PESSIMISM) \
	  --report $(9)/model_check.txt $(foreach corner,$(HANDOFF_MODEL_CORNERS),--corner $(corner):$(9)/routed_$(corner).tsv:$(9)/model_$(corner).tsv)
endef

slice_corner_libs = $(call corner_libs,$(1)) $(TECH_MACRO_LIBS)
top_corner_libs   = $(call corner_libs,$(1)) $(TECH_MACRO_LIBS) $(HANDOFF_SLICE)/ptw_slice_$(1).lib
slice_view        = $(HANDOFF_SLICE)/ptw_slice_$(1).lib
top_view          = $(HANDOFF_TOP)/cranefly_ptw_$(1).lib

handoff-model: handoff-model-slice handoff-model-top

handoff-model-slice: $(call handoff_files,ptw_slice)
	$(call handoff_model_level,ptw_slice,$(SLICE_SDC),$(HANDOFF_SKIP_SLICE),$(TECH_MACRO_LEFS),slice_corner_libs,\
	  $(FROM_SLICE)/6_final.def,$(FROM_SLICE)/6_final.spef,slice_view,$(HANDOFF_SLICE)/model)

handoff-model-top: $(call handoff_files,cranefly_ptw) $(call handoff_files,ptw_slice)
	$(call handoff_model_level,cranefly_ptw,$(TOP_SDC),$(HANDOFF_SKIP_TOP),$(TECH_MACRO_LEFS) $(HANDOFF_SLICE)/ptw_slice.lef,\
	  top_corner_libs,$(FROM_TOP)/6_final.def,$(FROM_TOP)/6_final.spef,top_view,$(HANDOFF_TOP)/model)

# The partition's slow view handed off as its fast one, as a session with
# several corners loaded writes it: the check must fail at the fast corner.
HANDOFF_BAD = $(HANDOFF_DIR)/bad

handoff-model-bad: $(call handoff_files,ptw_slice)
	@mkdir -p $(HANDOFF_BAD)/model
	sed -f tests/cases/handoff_model_slow_as_fast.sed $(HANDOFF_SLICE)/ptw_slice_slow.lib > $(HANDOFF_BAD)/ptw_slice_fast.lib
	$(call handoff_model_level,ptw_slice,$(SLICE_SDC),$(HANDOFF_SKIP_SLICE),$(TECH_MACRO_LEFS),slice_corner_libs,\
	  $(FROM_SLICE)/6_final.def,$(FROM_SLICE)/6_final.spef,bad_slice_view,$(HANDOFF_BAD)/model,-)
	@grep -q "^handoff_model ptw_slice: FAIL .*fast" $(HANDOFF_BAD)/model/model_check.txt
	@echo "handoff-model-bad: the slow view passed off as the fast one was rejected"

bad_slice_view = $(if $(filter fast,$(1)),$(HANDOFF_BAD)/ptw_slice_fast.lib,$(HANDOFF_SLICE)/ptw_slice_$(1).lib)

# The netlist without physical cells against the one that sign-off proved
# equal to synthesis: the sign-off run must have passed equiv and rtl on the
# DEF and synthesized netlist that stand in the build now, and the netlist's
# statements must equal those of the run's own export of that DEF. The GDS
# and the partition's views must be the files that the runs read.
HANDOFF_SIGNOFF_DIR ?= $(BUILD)/signoff

# $(call handoff_netlist,NAME,NETLIST,REPORT,SAME FILES)
handoff_netlist = $(HANDOFF_PYTHON) scripts/handoff_netlist.py --design $(1) --config signoff/$(1).toml \
  --build $(BUILD) --signoff-dir $(HANDOFF_SIGNOFF_DIR)/$(1) --netlist $(2) --report $(3) $(4)

HANDOFF_SAME_SLICE = --same build/layout/ptw_slice/6_final.gds:$(HANDOFF_SLICE)/ptw_slice.gds
HANDOFF_SAME_TOP   = --same build/eco1/layout/cranefly_ptw/6_final.gds:$(HANDOFF_TOP)/cranefly_ptw.gds \
  --same build/layout/ptw_slice/ptw_slice.lef:$(HANDOFF_SLICE)/ptw_slice.lef \
  $(foreach corner,$(HANDOFF_CORNERS),--same build/layout/ptw_slice/ptw_slice_$(corner).lib:$(HANDOFF_SLICE)/ptw_slice_$(corner).lib)

handoff-netlist: $(call handoff_files,ptw_slice) $(call handoff_files,cranefly_ptw)
	@$(call handoff_netlist,ptw_slice,$(HANDOFF_SLICE)/ptw_slice_logic.v,$(HANDOFF_SLICE)/netlist_check.txt,$(HANDOFF_SAME_SLICE))
	@$(call handoff_netlist,cranefly_ptw_eco1,$(HANDOFF_TOP)/cranefly_ptw_logic.v,$(HANDOFF_TOP)/netlist_check.txt,$(HANDOFF_SAME_TOP))

# The partition's netlist with one buffer resized: the check must reject it.
handoff-netlist-bad: $(HANDOFF_SLICE)/ptw_slice_logic.v
	@mkdir -p $(HANDOFF_BAD)
	sed -f tests/cases/handoff_netlist_resized.sed $(HANDOFF_SLICE)/ptw_slice_logic.v > $(HANDOFF_BAD)/ptw_slice_logic.v
	@if cmp -s $(HANDOFF_SLICE)/ptw_slice_logic.v $(HANDOFF_BAD)/ptw_slice_logic.v; then \
	  echo "handoff-netlist-bad: tests/cases/handoff_netlist_resized.sed changed nothing"; exit 1; fi
	-@$(call handoff_netlist,ptw_slice,$(HANDOFF_BAD)/ptw_slice_logic.v,$(HANDOFF_BAD)/netlist_check.txt)
	@grep -q "^handoff_netlist ptw_slice: FAIL .*statements" $(HANDOFF_BAD)/netlist_check.txt
	@echo "handoff-netlist-bad: the resized netlist was rejected"

# Each mode's written SDC against the committed one on the same routed
# database at the slow corner: worst slack, total negative slack, the count
# of unconstrained endpoints and every port's worst setup and hold slack must
# agree within HANDOFF_SDC_TOLERANCE ps.
HANDOFF_SDC_TOLERANCE ?= 0.5

# $(call handoff_sdc_level,NAME,SESSION,COMMITTED SDC,WORK FOLDER,MODES,WRITTEN SDC OF MODE)
define handoff_sdc_level
	@mkdir -p $(4)
	@rm -f $(4)/sdc_check.txt
	@$(foreach mode,$(5),\
	  $(2) MODE=$(mode) SDC=$(3) OUT=$(4)/committed_$(mode).txt $(PNR) scripts/handoff_sdc_slack.tcl \
	    > $(4)/committed_$(mode).log 2>&1 || { tail -20 $(4)/committed_$(mode).log; exit 1; }; \
	  $(2) MODE=$(mode) SDC=$(call $(strip $(6)),$(mode)) OUT=$(4)/written_$(mode).txt $(PNR) scripts/handoff_sdc_slack.tcl \
	    > $(4)/written_$(mode).log 2>&1 || { tail -20 $(4)/written_$(mode).log; exit 1; }; \
	  awk -v mode=$(mode) -v limit=$(HANDOFF_SDC_TOLERANCE) \
	    'NR == FNR { committed[$$1] = $$2; next } \
	     !($$1 in committed) || (($$2 == "none") != (committed[$$1] == "none")) \
	       || ($$2 != "none" && ($$2 - committed[$$1] > limit || committed[$$1] - $$2 > limit)) \
	       { print "FAIL " mode " " $$1 ": written " $$2 ", committed " committed[$$1]; bad++ } \
	     END { print "mode " mode ": " FNR " figures, " bad + 0 " differ" }' \
	    $(4)/committed_$(mode).txt $(4)/written_$(mode).txt >> $(4)/sdc_check.txt;)
	@grep "^FAIL" $(4)/sdc_check.txt | head -10 || true
	@if grep -q "^FAIL" $(4)/sdc_check.txt; then echo "handoff_sdc $(1): FAIL" | tee -a $(4)/sdc_check.txt; else \
	  echo "handoff_sdc $(1): PASS ($(5))" | tee -a $(4)/sdc_check.txt; fi
endef

slice_sdc = $(HANDOFF_SLICE)/ptw_slice_$(1).sdc
top_sdc   = $(HANDOFF_TOP)/cranefly_ptw_$(1).sdc

handoff-sdc: $(call handoff_files,ptw_slice) $(call handoff_files,cranefly_ptw)
	$(call handoff_sdc_level,ptw_slice,$(HANDOFF_SLICE_SESSION),$(SLICE_SDC),$(HANDOFF_SLICE)/sdc,$(HANDOFF_MODES),slice_sdc)
	@! grep -q "^handoff_sdc ptw_slice: FAIL" $(HANDOFF_SLICE)/sdc/sdc_check.txt
	$(call handoff_sdc_level,cranefly_ptw,$(HANDOFF_TOP_SESSION),$(TOP_SDC),$(HANDOFF_TOP)/sdc,$(HANDOFF_MODES),top_sdc)
	@! grep -q "^handoff_sdc cranefly_ptw: FAIL" $(HANDOFF_TOP)/sdc/sdc_check.txt

# The partition's SDC of mode func without its setup uncertainty: the check
# must report the ports whose slack that moves.
bad_slice_sdc = $(HANDOFF_BAD)/ptw_slice_$(1).sdc

handoff-sdc-bad: $(call handoff_files,ptw_slice)
	@mkdir -p $(HANDOFF_BAD)
	sed -f tests/cases/handoff_sdc_no_uncertainty.sed $(HANDOFF_SLICE)/ptw_slice_func.sdc > $(HANDOFF_BAD)/ptw_slice_func.sdc
	$(call handoff_sdc_level,ptw_slice,$(HANDOFF_SLICE_SESSION),$(SLICE_SDC),$(HANDOFF_BAD)/sdc,func,bad_slice_sdc)
	@grep -q "^handoff_sdc ptw_slice: FAIL" $(HANDOFF_BAD)/sdc/sdc_check.txt
	@grep -q "^FAIL func setup_ps: written" $(HANDOFF_BAD)/sdc/sdc_check.txt
	@echo "handoff-sdc-bad: the SDC without its setup uncertainty was rejected"
