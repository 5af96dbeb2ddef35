MODELS := lifecycle count_pipeline
THREADS := 2
TIMEOUT := 300
BUG ?=

ifeq ($(BUG),)
BUILD := $(CURDIR)/../build/model
else ifeq ($(BUG),early_close)
BUILD := $(CURDIR)/../build/model/early_close
else
$(error BUG must be empty or early_close)
endif

.PHONY: all clean $(MODELS)
.SECONDARY:

all: $(MODELS)

$(MODELS): %: $(BUILD)/%
	@echo "== $*"
	@status=0; timeout $(TIMEOUT) $< > $(BUILD)/$*.log 2>&1 || status=$$?; \
	if [ $$status -eq 124 ]; then echo "$*: time-out after $(TIMEOUT) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(BUILD)/$*.log; then \
	  sed -n '/error trace for/,$$p' $(BUILD)/$*.log | grep -v ':Undefined$$'; \
	  echo "$*: failed with exit status $$status, log in $(BUILD)/$*.log"; exit 1; \
	fi; \
	grep -A2 "State Space Explored" $(BUILD)/$*.log | tail -1

# the bug variant is a copy with one constant changed
$(BUILD)/%.m: %.m
	mkdir -p $(BUILD)
	sed '$(if $(BUG),s/^  EARLY_CLOSE: false;/  EARLY_CLOSE: true;/)' $< > $@
	$(if $(BUG),grep -q '^  EARLY_CLOSE: true;' $@)

$(BUILD)/%.c: $(BUILD)/%.m
	rumur --threads $(THREADS) --deadlock-detection stuttering --colour off --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	cc -std=c11 -O2 -mcx16 -o $@ $< -lpthread

clean:
	rm -rf $(CURDIR)/../build/model
