ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BUILD := $(ROOT)/build/tb
OBJ := $(BUILD)/obj

PACKAGE := $(ROOT)/rtl/wcg_pkg.sv
DESIGN := $(PACKAGE) $(filter-out $(PACKAGE),$(wildcard $(ROOT)/rtl/*.sv)) $(wildcard $(ROOT)/rtl/models/*.v)
BENCH := $(ROOT)/tb/wcg_ref_pkg.sv $(ROOT)/tb/wcg_tb.sv
EXTRA ?=

RUNS := test=workload test=latency test=merge test=split test=flush test=evict \
        test=config test=reset test=packets test=stride test=random,seed=1 test=random,seed=2 \
        test=victims

VERILATOR_FLAGS := --binary --timing --assert -j 4 --top-module wcg_tb --timescale 1ns/1ps \
                   -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD

.PHONY: build run run-bad clean

build: $(OBJ)/wcg_tb

# behavioural stand-in for the kit's clock gate, for this local build only
$(BUILD)/cells/clock_gate_cell.sv:
	mkdir -p $(dir $@)
	printf '%s\n' \
	  'module ICGx1_ASAP7_75t_L (input logic CLK, input logic ENA, input logic SE, output logic GCLK);' \
	  '  logic enable_latched;' \
	  '  always_latch if (!CLK) enable_latched = ENA | SE;' \
	  '  assign GCLK = CLK & enable_latched;' \
	  'endmodule' > $@

$(OBJ)/wcg_tb: $(DESIGN) $(BENCH) $(EXTRA) $(BUILD)/cells/clock_gate_cell.sv
	verilator $(VERILATOR_FLAGS) --Mdir $(OBJ) -o wcg_tb \
	  $(DESIGN) $(EXTRA) $(BUILD)/cells/clock_gate_cell.sv $(BENCH) > $(BUILD)/build.log 2>&1 \
	  || (tail -40 $(BUILD)/build.log; exit 1)

run: build
	@cd $(ROOT) && total=0; for run in $(RUNS); do \
	  args=$$(echo "+$$run" | sed 's/,/ +/g'); \
	  log=$(BUILD)/$$run.log; \
	  start=$$(date +%s.%N); \
	  $(OBJ)/wcg_tb $$args +period_ns=1.0 > $$log 2>&1; \
	  end=$$(date +%s.%N); \
	  printf '%-20s %-60s %6.2f s  %s\n' "$$run" "$$(grep -E "^BENCH|Assertion|Error" $$log | tail -1 | cut -c1-60)" \
	    "$$(echo "$$end - $$start" | bc)" "$$(grep -h '^FIGURE' $$log | grep -v 'FIGURE cycles' | tr '\n' ' ')"; \
	done

# the stride run on a bench whose slow router answers a cycle early, which the
# rate check must fail
BAD := $(BUILD)/bad

$(BAD)/wcg_tb.sv: $(ROOT)/tb/wcg_tb.sv $(ROOT)/tests/cases/slow_router_bad.patch
	mkdir -p $(dir $@)
	patch -s -o $@ $(ROOT)/tb/wcg_tb.sv $(ROOT)/tests/cases/slow_router_bad.patch

$(BAD)/obj/wcg_tb: $(DESIGN) $(ROOT)/tb/wcg_ref_pkg.sv $(BAD)/wcg_tb.sv $(BUILD)/cells/clock_gate_cell.sv
	verilator $(VERILATOR_FLAGS) --Mdir $(BAD)/obj -o wcg_tb \
	  $(DESIGN) $(BUILD)/cells/clock_gate_cell.sv $(ROOT)/tb/wcg_ref_pkg.sv $(BAD)/wcg_tb.sv > $(BAD)/build.log 2>&1 \
	  || (tail -40 $(BAD)/build.log; exit 1)

run-bad: $(BAD)/obj/wcg_tb
	cd $(ROOT) && $(BAD)/obj/wcg_tb +test=stride +period_ns=1.0 > $(BAD)/stride.log 2>&1
	grep '^BENCH FAIL: flit rate .* with a six-cycle credit return' $(BAD)/stride.log
	! grep -q '^BENCH PASS' $(BAD)/stride.log

clean:
	rm -rf $(OBJ) $(BAD) $(BUILD)/cells
