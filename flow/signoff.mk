# ============================================================================
# signoff.mk : rebuild of both levels and the whole sign-off
# ============================================================================

SIGNOFF_DIR := $(BUILD)/signoff

# Own checks, each a make target. Those that read no sign-off run are made
# beside the two tops' sign-off runs; the rest follow them. The partition's
# sign-off run comes before both groups, so a check that reads only it may
# stand in the early group.
EARLY_CHECKS ?= scan-shift reset-x measure-level-slice measure-level-top measure-wire-rc \
                scan-shift-eco1 reset-x-eco1 measure-level-eco1 equiv-eco1 $(EARLY_BAD_INPUTS)
LATE_CHECKS  ?= measure-flat-timing measure-stages measure-flat-timing-eco1 $(LATE_BAD_INPUTS)
OWN_CHECKS   ?= $(EARLY_CHECKS) $(LATE_CHECKS)

# Every bad input of the own checks, each judged on its own. The power map's
# and the drop map's read the ECO top's sign-off run (its instance power and
# its ir folder), so they follow the tops' runs.
EARLY_BAD_INPUTS ?= check-floorplan-bad gate-bad reset-x-bad scan-shift-bad measure-bad eco1-cone-bad \
                    equiv-eco1-bad eco1-bench-bad
LATE_BAD_INPUTS  ?= power-map-workload-bad drop-map-bad
BAD_INPUTS       ?= $(EARLY_BAD_INPUTS) $(LATE_BAD_INPUTS)

# Records that the run's notes take, each a make target; they judge nothing
# but fail on a missing or unreadable report
RUN_RECORDS ?= measure-paths power-map-workload drop-map measure-clocks measure-clock-wire measure-read-path \
               measure-hold-buffers

# Configurations, one verdict line each
SIGNOFF_CONFIGS := ptw_slice cranefly_ptw cranefly_ptw_eco1

.PHONY: signoff signoff-slice signoff-top signoff-eco1 signoff-tops signoff-scripts signoff-records

# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------

# A level is judged only once every level below it has its GDS and views.
# The verdict line is kept, and the run goes on to the next level, so that
# one run shows every miss. The level's folder is removed first, because the
# sign-off command refuses a folder that holds files it did not write, as a
# run stopped by hand can leave it.
signoff_level = echo "signoff $(1): log in $(SIGNOFF_DIR)/$(1).log"; \
  mkdir -p $(SIGNOFF_DIR); \
  rm -rf $(SIGNOFF_DIR)/$(1) $(SIGNOFF_DIR)/$(1).verdict; \
  signoff run signoff/$(1).toml $(SIGNOFF_FLAGS) > $(SIGNOFF_DIR)/$(1).log 2>&1; \
  tail -n 1 $(SIGNOFF_DIR)/$(1).log | tee $(SIGNOFF_DIR)/$(1).verdict

signoff-slice: $(SLICE_DIR)/6_final.gds $(SLICE_VIEW_LIBS)
	@$(call signoff_level,ptw_slice)

signoff-top: $(TOP_DIR)/6_final.gds
	@$(call signoff_level,cranefly_ptw)

# Named in full, since the ECO's folders are set in a later include
signoff-eco1: $(BUILD)/eco1/layout/cranefly_ptw/6_final.gds $(BUILD)/eco1/synth/netlist.v
	@$(call signoff_level,cranefly_ptw_eco1)

# The released top and the ECO's top are judged after the partition, whose
# run both tops' levels check reads, each in a folder of its own. They run one
# after the other: side by side in run 18 the two runs took all 47 GB of the
# machine, and the system ended the ECO's run.
signoff-tops:
	$(MAKE) $(TOP_DIR)/6_final.gds $(ECO1_LAYOUT)/6_final.gds $(ECO1_SYNTH)/netlist.v
	$(MAKE) signoff-top
	$(MAKE) signoff-eco1

# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------
# Each check is made with -k, so that a check of several cases, such as the
# wrong ECO netlists, runs every case after one fails. SCRIPTS_LIST names the
# file of result lines.
SCRIPTS_LIST ?= signoff_scripts

signoff-scripts:
	@mkdir -p $(SIGNOFF_DIR)
	@status=0; \
	for check in $(OWN_CHECKS); do \
	  if $(MAKE) -s -k $$check > $(SIGNOFF_DIR)/$$check.log 2>&1; then \
	    echo "pass $$check"; \
	  else \
	    echo "FAIL $$check ($(SIGNOFF_DIR)/$$check.log)"; status=1; \
	  fi; \
	done | tee $(SIGNOFF_DIR)/$(SCRIPTS_LIST).txt; \
	! grep -q "^FAIL" $(SIGNOFF_DIR)/$(SCRIPTS_LIST).txt

signoff-records:
	@mkdir -p $(SIGNOFF_DIR)
	@for record in $(RUN_RECORDS); do \
	  if $(MAKE) -s $$record > $(SIGNOFF_DIR)/$$record.log 2>&1; then \
	    echo "written $$record"; \
	  else \
	    echo "FAIL $$record ($(SIGNOFF_DIR)/$$record.log)"; \
	  fi; \
	done | tee $(SIGNOFF_DIR)/signoff_records.txt; \
	! grep -q "^FAIL" $(SIGNOFF_DIR)/signoff_records.txt

# ----------------------------------------------------------------------------
# Whole run
# ----------------------------------------------------------------------------

# Passes only when every configuration says SIGNOFF PASS and every own check
# passes. Once both tops are built, the early own checks run beside the tops'
# sign-off runs, which take most of the time; the result lines of both
# groups are joined into signoff_scripts.txt.
signoff:
	$(MAKE) signoff-slice
	$(MAKE) $(TOP_DIR)/6_final.gds $(ECO1_LAYOUT)/6_final.gds $(ECO1_SYNTH)/netlist.v
	@mkdir -p $(SIGNOFF_DIR)
	@rm -f $(SIGNOFF_DIR)/signoff_scripts_early.txt $(SIGNOFF_DIR)/signoff_scripts_late.txt
	@{ $(MAKE) signoff-scripts OWN_CHECKS="$(EARLY_CHECKS)" SCRIPTS_LIST=signoff_scripts_early \
	  > $(SIGNOFF_DIR)/signoff_scripts_early.log 2>&1; } & early=$$!; \
	$(MAKE) signoff-tops; tops=$$?; \
	wait $$early; exit $$tops
	-$(MAKE) signoff-scripts OWN_CHECKS="$(LATE_CHECKS)" SCRIPTS_LIST=signoff_scripts_late
	@cat $(SIGNOFF_DIR)/signoff_scripts_early.txt $(SIGNOFF_DIR)/signoff_scripts_late.txt > $(SIGNOFF_DIR)/signoff_scripts.txt \
	  || echo "FAIL a group of own checks left no result lines" >> $(SIGNOFF_DIR)/signoff_scripts.txt
	-$(MAKE) signoff-records
	@cat $(foreach config,$(SIGNOFF_CONFIGS),$(SIGNOFF_DIR)/$(config).verdict) $(SIGNOFF_DIR)/signoff_scripts.txt \
	  $(SIGNOFF_DIR)/signoff_records.txt
	@$(foreach config,$(SIGNOFF_CONFIGS),grep -q "^SIGNOFF PASS" $(SIGNOFF_DIR)/$(config).verdict;)
	@test $$(grep -c "^pass \|^FAIL " $(SIGNOFF_DIR)/signoff_scripts.txt) -eq $(words $(OWN_CHECKS))
	@! grep -q "^FAIL" $(SIGNOFF_DIR)/signoff_scripts.txt
