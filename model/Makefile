# Murphi models

BUILD := ../build/model
LIMIT := 300
THREADS := 4
CFLAGS := -std=c11 -O2 -mcx16
MODELS := context_protocol context_pipeline

.PHONY: all clean $(MODELS)
.SECONDARY:

all: $(MODELS)

# Generate and compile each verifier
$(BUILD)/%.c: %.m
	@mkdir -p $(BUILD)
	@echo "model: generating the verifier for $*"
	rumur --threads $(THREADS) --colour off --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	@echo "model: compiling $*"
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# Run each verifier, failing on an error, a counterexample or the time limit
$(MODELS): %: $(BUILD)/%
	@echo "model: checking $@ (limit $(LIMIT) s, log $(BUILD)/$@.log)"
	@status=0; \
	timeout $(LIMIT) $(BUILD)/$@ > $(BUILD)/$@.log 2>&1 || status=$$?; \
	grep -A2 "State Space Explored" $(BUILD)/$@.log | tail -1; \
	if [ $$status -eq 124 ]; then \
	  echo "model: $@ FAILED, no result within $(LIMIT) s"; exit 1; \
	fi; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(BUILD)/$@.log; then \
	  grep -A4 "error trace for the error" $(BUILD)/$@.log; \
	  echo "model: $@ FAILED, exit status $$status"; exit 1; \
	fi; \
	echo "model: $@ passed"

clean:
	rm -f $(foreach model,$(MODELS),$(BUILD)/$(model) $(BUILD)/$(model).c $(BUILD)/$(model).log)
