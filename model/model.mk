# ============================================================================
# model.mk : Murphi model checks of the shootdowns and slice pipeline
# ============================================================================

MODEL_BUILD   := $(BUILD)/model
MODEL_THREADS ?= 2
MODEL_LIMIT   ?= 300
RUMUR         ?= rumur
RUMUR_FLAGS   := --threads $(MODEL_THREADS) --deadlock-detection stuck --max-errors 1
MODEL_CC      ?= cc
MODEL_CFLAGS  := -O2 -mcx16

# ----------------------------------------------------------------------------
# Runs that must pass: model, constant settings
# ----------------------------------------------------------------------------
MODEL_PASS := shootdown_walks shootdown_roots shootdown_ports slice_pipe

FILE_shootdown_walks := shootdown
SET_shootdown_walks  := SD_BUDGET=2 ROOT_WRITES=0 PORT_CONTROL=false CORE_RESETS=0 PORT_RESETS=0 STRAYS=0
FILE_shootdown_roots := shootdown
SET_shootdown_roots  := SD_BUDGET=1 ROOT_WRITES=1 PORT_CONTROL=false CORE_RESETS=0 PORT_RESETS=0 STRAYS=0
FILE_shootdown_ports := shootdown
SET_shootdown_ports  := SD_BUDGET=4 QUEUE=4 COUNT_MAX=4 TRAFFIC=false
FILE_slice_pipe      := slice_pipe
SET_slice_pipe       := SD_BUDGET=1

# ----------------------------------------------------------------------------
# Runs with one fix removed: model, settings, the failure they must show
# ----------------------------------------------------------------------------
MODEL_FAIL := no_dr3 no_dr4 no_dr6 no_case1 no_case5 case5_as_worded clear_as_worded \
              no_apply_fill_wait no_dr9 no_forced_miss no_pipe_fill_wait no_dropped_merge

FILE_no_dr3              := shootdown
SET_no_dr3               := $(SET_shootdown_walks) DR3_HANDOVER=false
WANT_no_dr3              := stale response handed over
FILE_no_dr4              := shootdown
SET_no_dr4               := SD_BUDGET=3 TRAFFIC=false DR4_BROADCASTS=false
WANT_no_dr4              := completion before an enabled port took the invalidation
FILE_no_dr6              := shootdown
SET_no_dr6               := $(SET_shootdown_roots) DR6_CTX_ORDER=false
WANT_no_dr6              := stale response handed over
FILE_no_case1            := shootdown
SET_no_case1             := SD_BUDGET=3 TRAFFIC=false CASE1_COUNT_ALL=false
WANT_no_case1            := completion before an enabled port took the invalidation
FILE_no_case5            := shootdown
SET_no_case5             := SD_BUDGET=3 TRAFFIC=false CASE5_RULE=0
WANT_no_case5            := completion before an enabled port took the invalidation
FILE_case5_as_worded     := shootdown
SET_case5_as_worded      := SD_BUDGET=3 TRAFFIC=false CASE5_RULE=1
WANT_case5_as_worded     := completion before an enabled port took the invalidation
FILE_clear_as_worded     := shootdown
SET_clear_as_worded      := SD_BUDGET=3 TRAFFIC=false CLEAR_RULE=0
WANT_clear_as_worded     := completion before an enabled port took the invalidation
FILE_no_apply_fill_wait  := shootdown
SET_no_apply_fill_wait   := $(SET_shootdown_walks) APPLY_FILL_WAIT=false
WANT_no_apply_fill_wait  := page filled twice
FILE_no_dr9              := slice_pipe
SET_no_dr9               := SD_BUDGET=1 DR9_RELOOKUP=false
WANT_no_dr9              := page filled twice into the set
FILE_no_forced_miss      := slice_pipe
SET_no_forced_miss       := SD_BUDGET=1 FORCED_MISS=false
WANT_no_forced_miss      := stale response on out_valid
FILE_no_pipe_fill_wait   := slice_pipe
SET_no_pipe_fill_wait    := SD_BUDGET=1 APPLY_FILL_WAIT=false
WANT_no_pipe_fill_wait   := page filled twice into the set
FILE_no_dropped_merge    := slice_pipe
SET_no_dropped_merge     := SD_BUDGET=1 MERGE_DROPPED=false
WANT_no_dropped_merge    := one owner walker a page

# ----------------------------------------------------------------------------
# Generation, compile and run
# ----------------------------------------------------------------------------
model_key   = $(word 1,$(subst =, ,$(1)))
model_value = $(word 2,$(subst =, ,$(1)))
model_sed   = $(foreach kv,$(1),-e 's/^\(  $(call model_key,$(kv)) *: \)[^;]*;/\1$(call model_value,$(kv));/')

.PHONY: model model_tool
.SECONDEXPANSION:
.PRECIOUS: $(MODEL_BUILD)/%.m $(MODEL_BUILD)/%.bin

model_tool:
	@command -v $(RUMUR) >/dev/null || apt-get install -y rumur

# The copy carries the settings of its run, so a name that matches no constant fails here.
$(MODEL_BUILD)/%.m: model/$$(FILE_$$*).m | model_tool
	@mkdir -p $(MODEL_BUILD)
	sed $(call model_sed,$(SET_$*)) $< > $@
	@for kv in $(SET_$*); do \
	  grep -q "^  $${kv%%=*} *: $${kv#*=};" $@ || { echo "$@: no constant $$kv"; rm -f $@; exit 1; }; \
	done

$(MODEL_BUILD)/%.bin: $(MODEL_BUILD)/%.m
	$(RUMUR) $(RUMUR_FLAGS) --output $(MODEL_BUILD)/$*.c $<
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $(MODEL_BUILD)/$*.c -lpthread

$(addprefix $(MODEL_BUILD)/,$(addsuffix .log,$(MODEL_PASS))): $(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.bin
	@start=$$(date +%s); timeout $(MODEL_LIMIT) $< > $@.run 2>&1; status=$$?; \
	echo "seconds $$(( $$(date +%s) - start ))" >> $@.run; \
	if [ $$status -eq 0 ] && grep -q "No error found" $@.run; then mv $@.run $@; \
	else echo "$*: FAILED (exit $$status), see $@.run"; exit 1; fi
	@echo "$*: $$(grep -o '[0-9]* states, [0-9]* rules fired' $@) in $$(grep -o '[0-9]*$$' $@ | tail -1) s, no error"

$(addprefix $(MODEL_BUILD)/,$(addsuffix .log,$(MODEL_FAIL))): $(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.bin
	@timeout $(MODEL_LIMIT) $< > $@.run 2>&1; \
	if grep -q "$(WANT_$*)" $@.run; then mv $@.run $@; \
	else echo "$*: the failure '$(WANT_$*)' was not shown, see $@.run"; exit 1; fi
	@echo "$*: fails as intended, $(WANT_$*), trace of $$(grep -c '^Rule' $@) steps"

model: $(addprefix $(MODEL_BUILD)/,$(addsuffix .log,$(MODEL_PASS) $(MODEL_FAIL)))
