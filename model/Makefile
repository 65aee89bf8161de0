MODEL_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD_DIR ?= $(abspath $(MODEL_DIR)/../build/model)

RUMUR ?= rumur
CC ?= cc
CFLAGS := -O2 -mcx16 -pthread
THREADS := 4
TIME_LIMIT := 300

MODELS := messages pipeline

.PHONY: all model clean
all model: $(addprefix $(BUILD_DIR)/,$(addsuffix .pass,$(MODELS)))

$(BUILD_DIR)/%.c: $(MODEL_DIR)/%.m
	@mkdir -p $(BUILD_DIR)
	$(RUMUR) --threads $(THREADS) --deadlock-detection off --colour off --output $@ $<

$(BUILD_DIR)/%.bin: $(BUILD_DIR)/%.c
	$(CC) $(CFLAGS) -o $@ $< 2> $(BUILD_DIR)/$*.cc.log || { cat $(BUILD_DIR)/$*.cc.log; exit 1; }

# A verifier that times out or reports an error fails the target.
$(BUILD_DIR)/%.pass: $(BUILD_DIR)/%.bin
	@rm -f $@
	timeout $(TIME_LIMIT) $< > $(BUILD_DIR)/$*.log 2>&1; \
	  status=$$?; \
	  tail -n 6 $(BUILD_DIR)/$*.log; \
	  if [ $$status -eq 124 ]; then echo "$*: did not finish in $(TIME_LIMIT) s"; exit 1; fi; \
	  grep -q "No error found" $(BUILD_DIR)/$*.log || { echo "$*: error found, see $(BUILD_DIR)/$*.log"; exit 1; }; \
	  [ $$status -eq 0 ] || { echo "$*: verifier exit $$status"; exit 1; }
	@touch $@

clean:
	rm -rf $(BUILD_DIR)
