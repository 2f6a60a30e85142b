# Protocol models

MODEL_DIR := $(BUILD)/model
MODEL_THREADS := 8
MODEL_TIMEOUT := 300
MODELS := link_messages replay_pipeline
MODEL_CASES := nack_storm stale_nack word_lost early_release

.PHONY: model model-counterexamples

model: $(MODELS:%=$(MODEL_DIR)/%.pass)

model-counterexamples: $(MODEL_CASES:%=$(MODEL_DIR)/%.trace)

# generate and compile one checker
$(MODEL_DIR)/%.c: model/%.m
	@mkdir -p $(@D)
	rumur --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_DIR)/%.bin: $(MODEL_DIR)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# run a checker, failing on a time-out, a crash or any incomplete search
$(MODEL_DIR)/%.pass: $(MODEL_DIR)/%.bin
	@echo "model: checking $* (at most $(MODEL_TIMEOUT) s)"
	@status=0; timeout $(MODEL_TIMEOUT) $< > $(MODEL_DIR)/$*.log 2>&1 || status=$$?; \
	grep -A 6 "^Status:" $(MODEL_DIR)/$*.log || tail -n 5 $(MODEL_DIR)/$*.log; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_DIR)/$*.log; then \
		echo "model: $* FAILED (exit $$status), see $(MODEL_DIR)/$*.log"; exit 1; \
	fi
	@touch $@

# build variants with one earlier rule
$(MODEL_DIR)/nack_storm.m: VARIANT_RULE = NACK_RULE
$(MODEL_DIR)/stale_nack.m: VARIANT_RULE = SDF_RULE
$(MODEL_DIR)/word_lost.m: VARIANT_RULE = CREDIT_RULE
$(MODEL_DIR)/early_release.m: VARIANT_RULE = RELEASE_RULE
$(MODEL_DIR)/nack_storm.m $(MODEL_DIR)/stale_nack.m: model/link_messages.m
$(MODEL_DIR)/word_lost.m $(MODEL_DIR)/early_release.m: model/replay_pipeline.m

$(MODEL_DIR)/nack_storm.trace $(MODEL_DIR)/stale_nack.trace: EXPECTED_FAILURE = replay without a link fault to cause it
$(MODEL_DIR)/word_lost.trace: EXPECTED_FAILURE = frame word lost at word selection
$(MODEL_DIR)/early_release.trace: EXPECTED_FAILURE = region slot rewritten while it is read

$(MODEL_CASES:%=$(MODEL_DIR)/%.m):
	@mkdir -p $(@D)
	sed 's/^  $(VARIANT_RULE) : 1;/  $(VARIANT_RULE) : 0;/' $< > $@
	@grep -q "^  $(VARIANT_RULE) : 0;" $@ || { echo "model: $(VARIANT_RULE) not found in $<"; exit 1; }

# one thread gives the shortest counterexample and the same one every run
$(MODEL_CASES:%=$(MODEL_DIR)/%.trace): $(MODEL_DIR)/%.trace: $(MODEL_DIR)/%.m model/trace_listing.py
	rumur --threads 1 --counterexample-trace full --output $(MODEL_DIR)/$*.c $<
	cc -O2 -mcx16 -o $(MODEL_DIR)/$*.bin $(MODEL_DIR)/$*.c -lpthread
	@echo "model: $* must fail with: $(EXPECTED_FAILURE)"
	@status=0; timeout $(MODEL_TIMEOUT) $(MODEL_DIR)/$*.bin > $(MODEL_DIR)/$*.log 2>&1 || status=$$?; \
	if [ $$status -eq 0 ] || ! grep -q "$(EXPECTED_FAILURE)" $(MODEL_DIR)/$*.log; then \
		echo "model: $* did not show its counterexample (exit $$status)"; exit 1; \
	fi
	python3 model/trace_listing.py < $(MODEL_DIR)/$*.log > $@.new
	mv $@.new $@
	diff -u tests/cases/$*.trace $@
	@echo "model: $* shows the counterexample in tests/cases/$*.trace"
