# Protocol models

MODEL_DIR := $(BUILD)/model
MODEL_THREADS := 2
MODEL_SECONDS := 300
MODEL_RUNS := messages messages_wide messages_reset pipeline pipeline_eco pipeline_eco_one_bank

.PHONY: model
model: $(foreach run,$(MODEL_RUNS),$(MODEL_DIR)/$(run).pass)
	@echo "model: all $(words $(MODEL_RUNS)) runs passed"

# Make each configuration from its model by changing constants, and stop
# when a constant is not found, so that a renamed constant cannot pass.
$(MODEL_DIR)/messages.m: model/pdr_messages.m
	@mkdir -p $(MODEL_DIR)
	cp $< $@

$(MODEL_DIR)/messages_wide.m: model/pdr_messages.m
	@mkdir -p $(MODEL_DIR)
	sed -e 's/^  REQUESTS: 2;/  REQUESTS: 3;/' -e 's/^  PREEMPTS: 2;/  PREEMPTS: 1;/' $< > $@
	grep -q '^  REQUESTS: 3;' $@ && grep -q '^  PREEMPTS: 1;' $@

$(MODEL_DIR)/messages_reset.m: model/pdr_messages.m
	@mkdir -p $(MODEL_DIR)
	sed -e 's/^  RESETS: 0;/  RESETS: 1;/' $< > $@
	grep -q '^  RESETS: 1;' $@

$(MODEL_DIR)/pipeline.m: model/pdr_pipeline.m
	@mkdir -p $(MODEL_DIR)
	cp $< $@

$(MODEL_DIR)/pipeline_eco.m: model/pdr_pipeline.m
	@mkdir -p $(MODEL_DIR)
	sed -e 's/^  ECO: false;/  ECO: true;/' $< > $@
	grep -q '^  ECO: true;' $@

# One bank set of four slots, so that a near merge read, a merge write that is
# not near and a save write can meet on one bank set
$(MODEL_DIR)/pipeline_eco_one_bank.m: model/pdr_pipeline.m
	@mkdir -p $(MODEL_DIR)
	sed -e 's/^  ECO: false;/  ECO: true;/' -e 's/^  BANK_SETS: 2;/  BANK_SETS: 1;/' -e 's/^  SLOTS: 2;/  SLOTS: 4;/' $< > $@
	grep -q '^  BANK_SETS: 1;' $@
	grep -q '^  SLOTS: 4;' $@

# The message model ends in a state with one idle rule, so a state with no
# rule at all is a deadlock. In the pipeline model time always moves on, so
# the liveness property finds a pipeline that can never finish.
$(MODEL_DIR)/messages.pass $(MODEL_DIR)/messages_wide.pass $(MODEL_DIR)/messages_reset.pass: MODEL_DEADLOCK := stuck
$(MODEL_DIR)/pipeline.pass $(MODEL_DIR)/pipeline_eco.pass $(MODEL_DIR)/pipeline_eco_one_bank.pass: MODEL_DEADLOCK := off

# Print the count of each cover. The verifier takes a cover that is never hit
# as an error, so a case that can no longer be reached fails the run.
$(MODEL_DIR)/%.pass: $(MODEL_DIR)/%.m
	@rm -f $@
	@echo "model $*: generating the verifier"
	rumur --quiet --threads $(MODEL_THREADS) --pack-state off \
	  --deadlock-detection $(MODEL_DEADLOCK) --output $(MODEL_DIR)/$*.c $<
	cc -O2 -mcx16 -o $(MODEL_DIR)/$* $(MODEL_DIR)/$*.c -lpthread
	@echo "model $*: checking, at most $(MODEL_SECONDS) s"
	@start=$$(date +%s); \
	  timeout $(MODEL_SECONDS) $(MODEL_DIR)/$* > $(MODEL_DIR)/$*.log 2>&1; \
	  status=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  summary=$$(grep -E '^[[:space:]]*[0-9]+ states,' $(MODEL_DIR)/$*.log | tail -1 | sed 's/^[[:space:]]*//'); \
	  if [ $$status -eq 0 ] && grep -q 'No error found' $(MODEL_DIR)/$*.log; then \
	    echo "model $*: PASS in $$seconds s, $$summary"; \
	    grep -E '^[[:space:]]*cover ' $(MODEL_DIR)/$*.log | sed 's/^[[:space:]]*/model $*: /'; \
	    touch $@; \
	  elif [ $$status -eq 124 ]; then \
	    echo "model $*: FAIL, time-out after $(MODEL_SECONDS) s"; exit 1; \
	  else \
	    echo "model $*: FAIL, see $(MODEL_DIR)/$*.log"; \
	    grep -E 'failed|violated|deadlock|not hit' $(MODEL_DIR)/$*.log | head -3; exit 1; \
	  fi
