PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
SIGNOFF_OUT = $(PROJECT_DIR)/build/signoff
FLOW = $(MAKE) --no-print-directory -C $(PROJECT_DIR)/flow

.PHONY: ci layout-checks function-slice function-top bench early check-floorplan model slice-gp slice-place top-place images signoff clean

# the test command of the continuous integration: the function checks of both
# levels run beside the slice flow
ci:
	$(MAKE) --no-print-directory -j 3 function-slice function-top layout-checks

layout-checks: check-floorplan early

# function checks on the RTL, with mutants and coverage
function-slice:
	signoff run signoff/wcg_slice.toml --only lock,design,bench,mutants,coverage -j 4 --out $(SIGNOFF_OUT)/wcg_slice.function

function-top:
	signoff run signoff/wcg_top.toml --only lock,design,bench,mutants,coverage -j 4 --out $(SIGNOFF_OUT)/wcg_top.function

bench:
	signoff run signoff/wcg_slice.toml --only lock,design,bench --out $(SIGNOFF_OUT)/wcg_slice.bench
	signoff run signoff/wcg_top.toml --only lock,design,bench --out $(SIGNOFF_OUT)/wcg_top.bench

# constraints and taps before routing
early: slice-gp
	signoff run signoff/wcg_slice.toml --early build/slice/results/asap7/wcg_slice/base/3_3_place_gp.odb \
	  --out $(SIGNOFF_OUT)/wcg_slice.early
	$(FLOW) top-views
	$(FLOW) top-synth
	signoff run signoff/wcg_top.toml -D slice_views=build/top/views --early build/top/results/asap7/wcg_top/base/1_2_yosys.v \
	  --out $(SIGNOFF_OUT)/wcg_top.early

# floorplan and scan targets, on the placed slice and on a broken copy of it
check-floorplan: slice-gp
	$(FLOW) slice-check slice-check-bad

# protocol models, outside the continuous integration
model:
	$(MAKE) -C model

slice-gp slice-place top-place:
	$(FLOW) $@

images:
	$(FLOW) slice-image top-image slice-route-image top-route-image

# Every level from its sources to GDS, both sign-off runs and the own checks,
# for hours outside CI. The top is placed with slice views from the slice's
# floorplan and built on from views of its clock-tree database, as in the
# recorded runs. Every step runs, and the target fails if any of them did.
SLICE_BASE = $(PROJECT_DIR)/build/slice/results/asap7/wcg_slice/base
signoff:
	$(FLOW) slice-gds slice-views
	$(FLOW) top-views SLICE_VIEW_ODB=$(SLICE_BASE)/2_floorplan.odb
	$(FLOW) top-place
	$(FLOW) top-views SLICE_VIEW_ODB=$(SLICE_BASE)/4_cts.odb
	$(FLOW) top-cts top-grt top-route top-final top-gds top-retime top-clock
	status=0; \
	  $(FLOW) slice-signoff || status=1; \
	  $(FLOW) top-signoff || status=1; \
	  $(MAKE) --no-print-directory check-scan || status=1; \
	  $(MAKE) --no-print-directory check-fourstate || status=1; \
	  $(MAKE) --no-print-directory flat-timing || status=1; \
	  $(MAKE) --no-print-directory level-report || status=1; \
	  exit $$status

clean:
	rm -rf build/*

# own checks: four-state reset run and scan shift through every chain
include $(PROJECT_DIR)/scripts/checks.mk

# flat timing across both levels, and the level report
include $(PROJECT_DIR)/scripts/flat.mk
