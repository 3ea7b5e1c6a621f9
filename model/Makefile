BUILD := ../build/model
THREADS := 4
TIME_LIMIT := 300
RUMUR := rumur
RUMUR_FLAGS := --threads $(THREADS) --deadlock-detection off
CC := cc
CFLAGS := -O2 -mcx16

# run a checker under the time limit, pass only on a clean finish
define check
	timeout $(TIME_LIMIT) $(1) > $(2) 2>&1; status=$$?; \
	grep -v -e "states explored" -e "further liveness" $(2) | tail -n 6; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(2); then \
	  echo "$(1): failed with status $$status, see $(2)"; exit 1; fi
endef

# run a variant that must fail, show its trace
define counterexample
	timeout $(TIME_LIMIT) $(1) > $(2) 2>&1; status=$$?; \
	grep -v -e "states explored" -e ":Undefined" -e "^\s*$$" $(2); \
	if [ $$status -eq 1 ] && grep -q "error trace" $(2); then \
	  echo "$(1): counterexample found as expected"; exit 1; fi; \
	echo "$(1): no counterexample, status $$status"; exit 2
endef

.PHONY: all line pipeline single-write-back flush-no-wait clean
.SECONDARY:

all: line pipeline

line: $(BUILD)/line_protocol.run
	$(call check,$<,$(BUILD)/line_protocol.log)

pipeline: $(BUILD)/pipeline.run
	$(call check,$<,$(BUILD)/pipeline.log)

single-write-back: $(BUILD)/pipeline_single.run
	$(call counterexample,$<,$(BUILD)/pipeline_single.log)

flush-no-wait: $(BUILD)/line_protocol_no_wait.run
	$(call counterexample,$<,$(BUILD)/line_protocol_no_wait.log)

$(BUILD):
	mkdir -p $@

$(BUILD)/pipeline_single.m: pipeline.m | $(BUILD)
	sed 's/^  SINGLE_WRITE_BACK: false;/  SINGLE_WRITE_BACK: true;/' $< > $@
	grep -q "SINGLE_WRITE_BACK: true;" $@

$(BUILD)/line_protocol_no_wait.m: line_protocol.m | $(BUILD)
	sed 's/^  FLUSH_WAITS: true;/  FLUSH_WAITS: false;/' $< > $@
	grep -q "FLUSH_WAITS: false;" $@

$(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%.run: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

clean:
	rm -rf $(BUILD)
