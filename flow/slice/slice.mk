SLICE_CONFIG = $(PROJECT_DIR)/flow/slice/config.mk
SLICE_WORK = $(PROJECT_DIR)/build/slice
SLICE_RESULTS = $(SLICE_WORK)/results/asap7/wcg_slice/base
SLICE_REPORTS = $(SLICE_WORK)/reports/asap7/wcg_slice/base
SLICE_LOGS = $(SLICE_WORK)/logs/asap7/wcg_slice/base
SLICE_STAMPS = $(SLICE_WORK)/stamps
SLICE_ORFS = $(call orfs,$(SLICE_CONFIG),$(SLICE_WORK))

SLICE_RTL ?= $(addprefix $(PROJECT_DIR)/,$(shell python3 -c "import json; print(' '.join(json.load(open('$(PROJECT_DIR)/designs/wcg_slice.json'))['files']))"))
SLICE_SDC = $(firstword $(wildcard $(PROJECT_DIR)/constraints/wcg_slice.sdc) $(SLICE_WORK)/scratch/scratch.sdc)
SLICE_SETTINGS = NUM_CORES=$(NUM_CORES) DONT_USE_CELLS=$(DONT_USE_CELLS)
SLICE_DIR = $(PROJECT_DIR)/flow/slice

.PHONY: slice-synth slice-floorplan slice-gp slice-place slice-report slice-check slice-check-bad slice-image slice-clean

# synthesis
$(eval $(call digest,$(SLICE_STAMPS)/yosys,$(SLICE_RTL) $(PROJECT_DIR)/designs/wcg_slice.json $(SLICE_CONFIG) $(SLICE_DIR)/synth.mk,$(SLICE_SETTINGS)))
$(SLICE_RESULTS)/1_2_yosys.v: $(SLICE_STAMPS)/yosys
	$(SLICE_ORFS) do-yosys-canonicalize do-yosys

$(eval $(call digest,$(SLICE_STAMPS)/synth,$(SLICE_RESULTS)/1_2_yosys.v $(SLICE_SDC),$(SLICE_SETTINGS)))
$(SLICE_RESULTS)/1_synth.odb: $(SLICE_STAMPS)/synth
	cp $(SLICE_SDC) $(SLICE_RESULTS)/1_2_yosys.sdc
	$(SLICE_ORFS) do-1_synth

slice-synth: $(SLICE_RESULTS)/1_synth.odb

# floorplan, scan swap, pins, banks, taps and grid
SLICE_FLOORPLAN_INPUTS = $(SLICE_RESULTS)/1_synth.odb $(SLICE_DIR)/floorplan.mk $(SLICE_DIR)/pins.tcl \
  $(SLICE_DIR)/floorplan.tcl $(SLICE_DIR)/pdn.tcl $(SHARED_FLOW_DIR)/scan_swap.tcl
$(eval $(call digest,$(SLICE_STAMPS)/floorplan,$(SLICE_FLOORPLAN_INPUTS),$(SLICE_SETTINGS)))
$(SLICE_RESULTS)/2_floorplan.odb: $(SLICE_STAMPS)/floorplan
	$(SLICE_ORFS) do-floorplan

slice-floorplan: $(SLICE_RESULTS)/2_floorplan.odb

# global placement and scan stitching, the CI target
$(eval $(call digest,$(SLICE_STAMPS)/global_place,$(SLICE_RESULTS)/2_floorplan.odb $(SLICE_DIR)/place.mk $(SHARED_FLOW_DIR)/scan_stitch.tcl,$(SLICE_SETTINGS)))
$(SLICE_RESULTS)/3_3_place_gp.odb: $(SLICE_STAMPS)/global_place
	$(SLICE_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

slice-gp: $(SLICE_RESULTS)/3_3_place_gp.odb

# repair and detailed placement
$(eval $(call digest,$(SLICE_STAMPS)/detail_place,$(SLICE_RESULTS)/3_3_place_gp.odb $(SLICE_DIR)/place.mk,$(SLICE_SETTINGS)))
$(SLICE_RESULTS)/3_place.odb: $(SLICE_STAMPS)/detail_place
	$(SLICE_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

slice-place: $(SLICE_RESULTS)/3_place.odb

# placed timing at the slow corner
$(eval $(call digest,$(SLICE_STAMPS)/report,$(SLICE_RESULTS)/3_place.odb $(SLICE_DIR)/report_place.tcl,$(SLICE_SETTINGS)))
$(SLICE_REPORTS)/3_place_timing.rpt: $(SLICE_STAMPS)/report
	$(SLICE_ORFS) run RUN_SCRIPT=$(SLICE_DIR)/report_place.tcl RUN_LOG_NAME_STEM=3_place_timing

slice-report: $(SLICE_REPORTS)/3_place_timing.rpt

# floorplan and scan targets on the placed database, and once on a broken copy
SLICE_CHECK_ODB ?= $(SLICE_RESULTS)/3_3_place_gp.odb
slice-check: $(SLICE_CHECK_ODB)
	FLOORPLAN_ODB=$(SLICE_CHECK_ODB) openroad -no_init -exit $(PROJECT_DIR)/scripts/check_floorplan.tcl

slice-check-bad: $(SLICE_CHECK_ODB)
	mkdir -p $(SLICE_WORK)/tests
	FLOORPLAN_GOOD_ODB=$(SLICE_CHECK_ODB) FLOORPLAN_BAD_ODB=$(SLICE_WORK)/tests/floorplan_bad.odb \
	  openroad -no_init -exit $(PROJECT_DIR)/tests/cases/floorplan_bad.tcl > $(SLICE_WORK)/tests/floorplan_bad.log
	! FLOORPLAN_ODB=$(SLICE_WORK)/tests/floorplan_bad.odb FLOORPLAN_SETTINGS=$(PROJECT_DIR)/tests/cases/floorplan_bad.mk \
	  openroad -no_init -exit $(PROJECT_DIR)/scripts/check_floorplan.tcl

# layout picture of the placed slice
slice-image: $(SLICE_RESULTS)/3_place.odb
	LAYOUT_ODB=$< LAYOUT_SHAPES=$(SLICE_WORK)/objects/layout_shapes.txt \
	  openroad -no_init -exit $(SHARED_FLOW_DIR)/layout_image.tcl > /dev/null
	LAYOUT_SHAPES=$(SLICE_WORK)/objects/layout_shapes.txt LAYOUT_PNG=$(PROJECT_DIR)/runs/slice_place.png \
	  klayout -zz -r $(SHARED_FLOW_DIR)/layout_image.py

slice-clean:
	rm -rf $(SLICE_WORK)/results $(SLICE_WORK)/logs $(SLICE_WORK)/reports $(SLICE_WORK)/objects $(SLICE_STAMPS)
