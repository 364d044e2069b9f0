# Protocol models

MODEL_SOURCE ?= models
MODEL_DIR := $(BUILD)/model
MODEL_NAMES := fill_link walker_pipeline lookahead_pipeline
MODEL_THREADS := 4
MODEL_SECONDS := 300

.PHONY: model
model: $(MODEL_NAMES:%=$(MODEL_DIR)/%.pass)

.PRECIOUS: $(MODEL_DIR)/%.c $(MODEL_DIR)/%.verifier

$(MODEL_DIR)/%.c: $(MODEL_SOURCE)/%.m
	@mkdir -p $(MODEL_DIR)
	@echo "model: generating the verifier of $*"
	rumur --quiet --threads $(MODEL_THREADS) --deadlock-detection off --output $@ $<

$(MODEL_DIR)/%.verifier: $(MODEL_DIR)/%.c
	@echo "model: compiling $*"
	$(CC) -O2 -mcx16 -o $@ $< -lpthread

# The verifier's exit status goes through a file because its output is shown
# while it runs, and a pipe would hide the status.
$(MODEL_DIR)/%.pass: $(MODEL_DIR)/%.verifier
	@rm -f $@ $(MODEL_DIR)/$*.status
	@echo "model: checking $* (limit $(MODEL_SECONDS) s)"
	@( timeout $(MODEL_SECONDS) $<; echo $$? > $(MODEL_DIR)/$*.status ) 2>&1 | tee $(MODEL_DIR)/$*.log
	@status=$$(cat $(MODEL_DIR)/$*.status 2>/dev/null || echo missing); \
	if [ "$$status" != 0 ] || ! grep -q "No error found" $(MODEL_DIR)/$*.log; then \
	  echo "model: $* FAILED (exit status $$status, log $(MODEL_DIR)/$*.log)"; \
	  exit 1; \
	fi
	@echo "model: $* passed"
	@touch $@
