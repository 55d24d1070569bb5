# ============================================================================
# Makefile : Cranefly-PTW build, test and sign-off entry points
# ============================================================================

BUILD ?= build

.PHONY: all test model signoff clean

all: test

-include tools/tools.mk
-include tb/tb.mk
-include model/model.mk
-include flow/flow.mk
-include flow/layout.mk
-include flow/signoff.mk
-include scripts/checks.mk
-include scripts/power.mk
-include scripts/measure.mk
-include flow/handoff.mk
-include flow/eco.mk

clean:
	rm -rf $(BUILD)/*
