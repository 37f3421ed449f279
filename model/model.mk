# Murphi models of the credit protocol and the output pipeline, checked by rumur

MODEL_DIR = build/model
MODEL_THREADS = 4
MODEL_SECONDS = 300
RUMUR_FLAGS = --threads $(MODEL_THREADS) --colour off --set-capacity 268435456

.PHONY: model model-bad

model: $(MODEL_DIR)/credit_protocol.log $(MODEL_DIR)/output_pipeline.log

# The credit model is asynchronous, so a state with no rule left is a deadlock.
# The output model is one clock rule, so there a state that only repeats itself is.
$(MODEL_DIR)/credit_protocol.log: DEADLOCK = stuck
$(MODEL_DIR)/output_pipeline.log: DEADLOCK = stuttering
$(MODEL_DIR)/credit_protocol_%.verdict: DEADLOCK = stuck
$(MODEL_DIR)/output_pipeline_%.verdict: DEADLOCK = stuttering

$(MODEL_DIR)/%.log: model/%.m model/model.mk
	@mkdir -p $(MODEL_DIR)
	rumur $(RUMUR_FLAGS) --deadlock-detection $(DEADLOCK) --output $(MODEL_DIR)/$*.c $<
	cc -O2 -mcx16 -o $(MODEL_DIR)/$* $(MODEL_DIR)/$*.c -lpthread
	@rm -f $@
	timeout $(MODEL_SECONDS) $(MODEL_DIR)/$* > $@.part 2>&1 || { tail -n 40 $@.part; exit 1; }
	grep -q "No error found" $@.part
	@mv $@.part $@
	@grep "states, " $@

# Each broken copy must be caught, or the checks prove nothing.
MODEL_BAD = credit_protocol_no_init credit_protocol_drop_keeps_credit output_pipeline_read_ahead

model-bad: $(MODEL_BAD:%=$(MODEL_DIR)/%.verdict)

$(MODEL_DIR)/credit_protocol_no_init.m: model/credit_protocol.m tests/cases/model_credit_no_init.patch
$(MODEL_DIR)/credit_protocol_drop_keeps_credit.m: model/credit_protocol.m tests/cases/model_credit_drop_keeps_credit.patch
$(MODEL_DIR)/output_pipeline_read_ahead.m: model/output_pipeline.m tests/cases/model_output_read_ahead.patch

$(MODEL_BAD:%=$(MODEL_DIR)/%.m):
	@mkdir -p $(MODEL_DIR)
	patch --quiet --output=- $(word 1,$^) $(word 2,$^) > $@

$(MODEL_DIR)/%.verdict: $(MODEL_DIR)/%.m
	rumur $(RUMUR_FLAGS) --deadlock-detection $(DEADLOCK) --output $(MODEL_DIR)/$*.c $<
	cc -O2 -mcx16 -o $(MODEL_DIR)/$* $(MODEL_DIR)/$*.c -lpthread
	@rm -f $@
	if timeout $(MODEL_SECONDS) $(MODEL_DIR)/$* > $(MODEL_DIR)/$*.log 2>&1; then \
	    echo "$*: broken copy passed"; exit 1; \
	fi
	grep -q "error trace" $(MODEL_DIR)/$*.log
	@grep -m1 -A2 "error trace for" $(MODEL_DIR)/$*.log | tail -n 1 | tee $@
