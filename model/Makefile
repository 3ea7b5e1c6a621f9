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

.PHONY: all line pipeline victim single-write-back select-hit flush-no-wait clean
.SECONDARY:

all: line pipeline victim

line: $(BUILD)/line_protocol.run
	$(call check,$<,$(BUILD)/line_protocol.log)

pipeline: $(BUILD)/pipeline.run
	$(call check,$<,$(BUILD)/pipeline.log)

victim: $(BUILD)/pipeline_victim.run
	$(call check,$<,$(BUILD)/pipeline_victim.log)

single-write-back: $(BUILD)/pipeline_single.run
	$(call counterexample,$<,$(BUILD)/pipeline_single.log)

select-hit: $(BUILD)/pipeline_select_hit.run
	$(call counterexample,$<,$(BUILD)/pipeline_select_hit.log)

flush-no-wait: $(BUILD)/line_protocol_no_wait.run
	$(call counterexample,$<,$(BUILD)/line_protocol_no_wait.log)

$(BUILD):
	mkdir -p $@

# with two addresses a miss can only meet a closing entry, which is taken
# first, so a third address is needed to reach the victim
$(BUILD)/pipeline_victim.m: pipeline.m | $(BUILD)
	sed -e 's/^  ADDRESSES: 2;/  ADDRESSES: 3;/' -e 's/^  FLUSHES: 2;/  FLUSHES: 1;/' $< > $@
	grep -q "ADDRESSES: 3;" $@
	grep -q "FLUSHES: 1;" $@

$(BUILD)/pipeline_single.m: pipeline.m | $(BUILD)
	sed 's/^  SINGLE_WRITE_BACK: false;/  SINGLE_WRITE_BACK: true;/' $< > $@
	grep -q "SINGLE_WRITE_BACK: true;" $@

$(BUILD)/pipeline_select_hit.m: pipeline.m | $(BUILD)
	sed 's/^  LOOKUP_EXCLUDES_SELECT: true;/  LOOKUP_EXCLUDES_SELECT: false;/' $< > $@
	grep -q "LOOKUP_EXCLUDES_SELECT: false;" $@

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
