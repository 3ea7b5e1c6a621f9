FLAT_PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLAT_WORK ?= $(FLAT_PROJECT)/build/flat
FLAT_TIMING = sta -no_init -threads 2 -exit $(FLAT_PROJECT)/scripts/flat_timing.tcl

.PHONY: flat-timing flat-timing-estimate flat-timing-bad slice-port-slack level-report

# Both levels flat, each corner and mode in a session of its own. Each level's
# files are looked for in its flow results (the slice's after its ECO stage)
# and its sign-off run.
FLAT_TOP_RESULTS ?= $(FLAT_PROJECT)/build/top/results/asap7/wcg_top/base
FLAT_SLICE_RESULTS ?= $(FLAT_PROJECT)/build/slice/results/asap7/wcg_slice/eco
FLAT_TOP_SIGNOFF ?= $(FLAT_PROJECT)/build/signoff/wcg_top

flat-timing:
	mkdir -p $(FLAT_WORK)
	FLAT_WORK=$(FLAT_WORK) FLAT_TOP_RESULTS=$(FLAT_TOP_RESULTS) FLAT_SLICE_RESULTS=$(FLAT_SLICE_RESULTS) \
	  FLAT_TOP_SIGNOFF=$(FLAT_TOP_SIGNOFF) \
	  $(FLAT_TIMING) > $(FLAT_WORK)/flat_timing.log 2>&1; status=$$?; \
	  grep -v '^Warning 1212' $(FLAT_WORK)/flat_timing.log; exit $$status

# the same on an earlier stage of both levels, with estimated parasitics
FLAT_STAGE ?= 5_1_grt
flat-timing-estimate:
	mkdir -p $(FLAT_WORK)/$(FLAT_STAGE)
	FLAT_STAGE=$(FLAT_STAGE) $(FLAT_TIMING) > $(FLAT_WORK)/$(FLAT_STAGE)/flat_timing.log 2>&1; status=$$?; \
	  grep -v '^Warning 1212' $(FLAT_WORK)/$(FLAT_STAGE)/flat_timing.log; exit $$status

# a slice SPEF path that does not exist, a top netlist without u_slice3 and a
# slice constraint set without budgets,
# on the final results or, before they exist, on the estimate stage
FLAT_BAD_WORK = $(FLAT_WORK)/bad
FLAT_FINAL = $(wildcard $(FLAT_PROJECT)/build/signoff/wcg_top/layout/final.v \
  $(FLAT_PROJECT)/build/top/results/asap7/wcg_top/eco/6_final.v)
FLAT_BAD_STAGE = $(if $(FLAT_FINAL),,$(FLAT_STAGE))
FLAT_BAD_SOURCE = $(if $(FLAT_FINAL),$(firstword $(FLAT_FINAL)),$(FLAT_BAD_WORK)/$(FLAT_STAGE)/wcg_top.v)
FLAT_BAD_TIMING = FLAT_WORK=$(FLAT_BAD_WORK) FLAT_STAGE=$(FLAT_BAD_STAGE) FLAT_CORNERS=SS FLAT_MODES=func $(FLAT_TIMING)
flat-timing-bad:
	mkdir -p $(FLAT_BAD_WORK)
	! FLAT_SLICE_SPEF=$(FLAT_BAD_WORK)/missing.spef $(FLAT_BAD_TIMING) > $(FLAT_BAD_WORK)/missing_spef.log 2>&1
	grep '^FAIL wcg_slice: missing file .*/missing.spef$$' $(FLAT_BAD_WORK)/missing_spef.log
	FLAT_BAD_SOURCE=$(FLAT_BAD_SOURCE) FLAT_BAD_NETLIST=$(FLAT_BAD_WORK)/wcg_top.v \
	  tclsh $(FLAT_PROJECT)/tests/cases/flat_bad.tcl
	! FLAT_TOP_NETLIST=$(FLAT_BAD_WORK)/wcg_top.v $(FLAT_BAD_TIMING) > $(FLAT_BAD_WORK)/missing_slice.log 2>&1
	grep '^FAIL SS func u_slice3 is missing from the top netlist$$' $(FLAT_BAD_WORK)/missing_slice.log
	grep '^flat_timing: FAIL' $(FLAT_BAD_WORK)/missing_slice.log
	printf '# a slice constraint set without its budgets\n' > $(FLAT_BAD_WORK)/no_budget.sdc
	! FLAT_SLICE_SDC=$(FLAT_BAD_WORK)/no_budget.sdc $(FLAT_BAD_TIMING) > $(FLAT_BAD_WORK)/no_budget.log 2>&1
	grep '^FAIL SS func no input budget in .*/no_budget.sdc$$' $(FLAT_BAD_WORK)/no_budget.log

# worst slack of each slice port group inside the slice, on its sign-off
# netlist and parasitics, for the budget record
FLAT_FLOW_HOME ?= $(if $(FLOW_HOME),$(FLOW_HOME),/opt/orfs/flow)
SLICE_SIGNOFF = $(FLAT_PROJECT)/build/signoff/wcg_slice
slice-port-slack:
	mkdir -p $(FLAT_WORK)
	for corner in SS FF; do for mode in func shift; do \
	  PORT_CORNER=$$corner PORT_MODE=$$mode PORT_NETLIST=$(SLICE_SIGNOFF)/layout/final.v \
	    PORT_SPEF=$(SLICE_SIGNOFF)/parasitics/$$corner.spef FLOW_HOME=$(FLAT_FLOW_HOME) \
	    sta -no_init -threads 2 -exit $(FLAT_PROJECT)/scripts/slice_port_slack.tcl > $(FLAT_WORK)/port_$${corner}_$$mode.log 2>&1; \
	  status=$$?; grep -v '^Warning' $(FLAT_WORK)/port_$${corner}_$$mode.log | grep '^\(SS\|FF\|FAIL\)'; \
	  [ $$status -eq 0 ] || exit 1; \
	done; done

# Vt share, utilization, channels, dies and macro orientations. With no top
# database given, the top's latest one is taken.
LEVELS_TOP_ODB ?=

level-report:
	LEVELS_TOP_ODB=$(LEVELS_TOP_ODB) openroad -no_init -threads 2 -exit $(FLAT_PROJECT)/scripts/report_levels.tcl
