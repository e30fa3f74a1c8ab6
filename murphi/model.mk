MODEL_DIR ?= build/model
MODEL_THREADS ?= 4
MODEL_TIME_LIMIT ?= 300
RUMUR ?= rumur
MODEL_CC ?= gcc
MODEL_CFLAGS ?= -O2 -mcx16

MODELS := dispatch_messages dispatch_pipeline

# RULES SWITCHED OFF, WITH THE CHECK EXPECTED TO FAIL
# Each name is a constant of the model, and the word after the colon must appear in the error line.
dispatch_messages_BREAKS := ADMIT_CHOSEN_ONLY:exceed RESET_COVERS_LANES:interleaved STAGE_HOLDS_IN_RESET:head \
  BIST_WAITS_FOR_DISPATCH:holding ARM_AFTER_LOW:pending END_AFTER_LAST_BEAT:covers
dispatch_pipeline_BREAKS := SELECT_SKIPS_COMMIT_CYCLE:third COUNT_ONE_UPDATE:outstanding GATE_SEES_PICK:picked \
  GRANT_AFTER_POP:empty

BREAK_RUNS := $(foreach model,$(MODELS),$(foreach pair,$($(model)_BREAKS),$(model)-no-$(firstword $(subst :, ,$(pair)))))

.PHONY: model
.PRECIOUS: $(MODEL_DIR)/%.c
model: $(MODELS:%=$(MODEL_DIR)/%.pass) $(BREAK_RUNS:%=$(MODEL_DIR)/%.fail)

# MODELS AS WRITTEN
$(MODELS:%=$(MODEL_DIR)/%.c): $(MODEL_DIR)/%.c: $(STAMPS)/murphi/%.m.md5
	mkdir -p $(MODEL_DIR)
	$(RUMUR) --threads $(MODEL_THREADS) --deadlock-detection stuck --output $@ murphi/$*.m

$(MODEL_DIR)/%.pass: $(MODEL_DIR)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_DIR)/$* $< -lpthread
	timeout $(MODEL_TIME_LIMIT) $(MODEL_DIR)/$* > $(MODEL_DIR)/$*.log 2>&1 || { tail -40 $(MODEL_DIR)/$*.log; exit 1; }
	grep -q 'No error found' $(MODEL_DIR)/$*.log
	grep 'states,' $(MODEL_DIR)/$*.log | tail -1 > $@

# MODELS WITH ONE RULE OFF
# A single thread gives the shortest counterexample.
define break_run
$(MODEL_DIR)/$(1)-no-$(2).m: $(call stamped,murphi/$(1).m)
	mkdir -p $(MODEL_DIR)
	sed 's/^  $(2): true;/  $(2): false;/' murphi/$(1).m > $$@
	grep -q '^  $(2): false;' $$@

$(MODEL_DIR)/$(1)-no-$(2).fail: $(MODEL_DIR)/$(1)-no-$(2).m
	$(RUMUR) --threads 1 --deadlock-detection stuck --output $(MODEL_DIR)/$(1)-no-$(2).c $$<
	$(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_DIR)/$(1)-no-$(2) $(MODEL_DIR)/$(1)-no-$(2).c -lpthread
	! timeout $(MODEL_TIME_LIMIT) $(MODEL_DIR)/$(1)-no-$(2) > $(MODEL_DIR)/$(1)-no-$(2).log 2>&1
	grep -A2 'error trace for' $(MODEL_DIR)/$(1)-no-$(2).log | grep -q '$(3)'
	grep 'fired\.' $(MODEL_DIR)/$(1)-no-$(2).log > $$@
endef

$(foreach model,$(MODELS),$(foreach pair,$($(model)_BREAKS),$(eval $(call break_run,$(model),$(firstword $(subst :, ,$(pair))),$(lastword $(subst :, ,$(pair)))))))
