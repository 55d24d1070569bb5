# ============================================================================
# flow.mk : technology set-up, synthesis and equivalence targets
# ============================================================================

FLOW_HOME ?= /opt/orfs/flow
TECH_DIR  := $(BUILD)/tech
SYNTH_DIR := $(BUILD)/synth

design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

SLICE_RTL ?= $(call design_files,designs/ptw_slice.json)
TOP_RTL   ?= $(call design_files,designs/cranefly_ptw.json)

.PHONY: tech synth-slice synth-top equiv-slice

# ----------------------------------------------------------------------------
# Technology set-up
# ----------------------------------------------------------------------------

tech: $(TECH_DIR)/tech.mk

$(TECH_DIR)/tech.mk: flow/tech/tech_setup.tcl flow/tech/wire_rc_fit.tcl
	tclsh flow/tech/tech_setup.tcl $(FLOW_HOME)/platforms/asap7 $(TECH_DIR)

-include $(TECH_DIR)/tech.mk

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

SLICE_NETLIST := $(SYNTH_DIR)/ptw_slice/netlist.v
TOP_NETLIST   := $(SYNTH_DIR)/cranefly_ptw/netlist.v

# The top keeps the slice as a black box, timed by the routed slice's slow
# view.
SLICE_LIB ?= $(BUILD)/layout/ptw_slice/ptw_slice_slow.lib
SLICE_LEF ?= $(BUILD)/layout/ptw_slice/ptw_slice.lef

synth-slice: $(SLICE_NETLIST)

$(SLICE_NETLIST): $(SLICE_RTL) constraints/ptw_slice.sdc tools/synth.tcl $(TECH_DIR)/tech.mk
	$(call synthesize,ptw_slice,$(SLICE_RTL),constraints/ptw_slice.sdc,core_rst_n,,,,$(@D))

synth-top: $(TOP_NETLIST)

$(TOP_NETLIST): $(TOP_RTL) constraints/cranefly_ptw.sdc tools/synth.tcl $(TECH_DIR)/tech.mk $(SLICE_LIB) $(SLICE_LEF)
	$(call synthesize,cranefly_ptw,$(TOP_RTL),constraints/cranefly_ptw.sdc,core_rst_n fabric_rst_n,ptw_slice,$(SLICE_LIB),$(SLICE_LEF),$(@D))

# ----------------------------------------------------------------------------
# Equivalence of the slice's netlist with its RTL
# ----------------------------------------------------------------------------

# The synthesized netlist by default; a later netlist of the slice's layout
# can be named instead.
EQUIV_SLICE_NETLIST ?= $(SLICE_NETLIST)

equiv-slice: $(EQUIV_SLICE_NETLIST)
	$(call equivalence,ptw_slice,$(SLICE_RTL),$(EQUIV_SLICE_NETLIST),$(SYNTH_DIR)/ptw_slice/stages,,core_clk,scan_out,$(SYNTH_DIR)/equiv-slice)
