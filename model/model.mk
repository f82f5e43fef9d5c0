# Model checking

MODEL_DIR := model/murphi
MODEL_BUILD := build/model
MODEL_THREADS ?= 2
MODEL_TIMEOUT ?= 300
MODEL_CFLAGS ?= -std=c11 -O2 -mcx16
MODELS := mesh_messages bank_pipeline

.PHONY: model model-mutants $(addprefix model-,$(MODELS))

model: $(addprefix model-,$(MODELS))

# Generate and compile each verifier
$(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m
	@mkdir -p $(MODEL_BUILD)
	@echo "model: generating the verifier of $*"
	rumur --threads $(MODEL_THREADS) --deadlock-detection stuck --pack-state off --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	$(CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# Run each verifier; an error, a time-out or a missing summary fails
$(addprefix model-,$(MODELS)): model-%: $(MODEL_BUILD)/%.verifier
	@echo "model: checking $* (limit $(MODEL_TIMEOUT) s)"
	@start=$$(date +%s); \
	timeout $(MODEL_TIMEOUT) $< > $(MODEL_BUILD)/$*.log 2>&1; status=$$?; \
	end=$$(date +%s); \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_BUILD)/$*.log; then \
	  grep -v "states explored\|further liveness" $(MODEL_BUILD)/$*.log | tail -n 60; \
	  echo "model: $* FAILED (exit $$status, log $(MODEL_BUILD)/$*.log)"; \
	  exit 1; \
	fi; \
	echo "model: $* passed, $$(grep -o '[0-9]* states, [0-9]* rules fired' $(MODEL_BUILD)/$*.log), $$((end - start)) s"

# Plant known bugs in copies of the models and expect each to fail. One
# thread keeps the search order, and so the first counterexample, the same
# from run to run.
model-mutants:
	sh model/plant_bugs.sh $(MODEL_DIR) $(MODEL_BUILD)/mutants 1
