MODEL_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD_DIR ?= $(MODEL_DIR)/../build/model
THREADS ?= 4
TIME_LIMIT ?= 300

RUMUR ?= rumur
CC ?= cc
CFLAGS := -std=gnu11 -O2 -mcx16
RUMUR_FLAGS := --threads $(THREADS) --deadlock-detection stuck --set-capacity 67108864

MODELS := messages pipeline

.PHONY: all clean $(MODELS)
.SECONDARY:

all: $(MODELS)

$(MODELS): %: $(BUILD_DIR)/%.log

# The checker comes from Debian.
$(BUILD_DIR)/.rumur:
	@mkdir -p $(BUILD_DIR)
	@command -v $(RUMUR) >/dev/null || { apt-get update && apt-get install -y rumur; }
	@command -v $(RUMUR) >/dev/null
	$(RUMUR) --version > $@

$(BUILD_DIR)/%.c: $(MODEL_DIR)/%.m $(BUILD_DIR)/.rumur
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(BUILD_DIR)/%: $(BUILD_DIR)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# A run that times out or reports an error fails, and its log is kept for reading.
$(BUILD_DIR)/%.log: $(BUILD_DIR)/%
	@rm -f $@
	@/usr/bin/time -f 'wall %e s, memory %M KB' timeout $(TIME_LIMIT) $< > $@.part 2>&1; \
	  status=$$?; tail -n 12 $@.part; \
	  if [ $$status -ne 0 ] || ! grep -q 'No error found' $@.part; then \
	    echo "$*: model check failed (status $$status), see $@.part"; exit 1; \
	  fi
	@mv $@.part $@

clean:
	rm -rf $(BUILD_DIR)
