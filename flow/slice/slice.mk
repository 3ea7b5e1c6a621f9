SLICE_CONFIG = $(PROJECT_DIR)/flow/slice/config.mk
SLICE_WORK = $(PROJECT_DIR)/build/slice
SLICE_RESULTS = $(SLICE_WORK)/results/asap7/wcg_slice/base
SLICE_REPORTS = $(SLICE_WORK)/reports/asap7/wcg_slice/base
SLICE_LOGS = $(SLICE_WORK)/logs/asap7/wcg_slice/base
SLICE_STAMPS = $(SLICE_WORK)/stamps
SLICE_ECO_RESULTS = $(SLICE_WORK)/results/asap7/wcg_slice/eco
SLICE_ECO_REPORTS = $(SLICE_WORK)/reports/asap7/wcg_slice/eco
SLICE_ORFS = $(call orfs,$(SLICE_CONFIG),$(SLICE_WORK))

SLICE_RTL ?= $(addprefix $(PROJECT_DIR)/,$(shell python3 -c "import json; print(' '.join(json.load(open('$(PROJECT_DIR)/designs/wcg_slice.json'))['files']))"))
SLICE_SDC = $(firstword $(wildcard $(PROJECT_DIR)/constraints/wcg_slice.sdc) $(SLICE_WORK)/scratch/scratch.sdc)
SLICE_SETTINGS = NUM_CORES=$(NUM_CORES) DONT_USE_CELLS=$(DONT_USE_CELLS)
SLICE_DIR = $(PROJECT_DIR)/flow/slice

.PHONY: slice-synth slice-floorplan slice-gp slice-place slice-report slice-check slice-check-bad slice-image slice-clean
.PHONY: slice-abstract-check slice-clock-cts slice-clock-grt slice-cts slice-grt slice-route slice-final slice-gds slice-views slice-route-image slice-signoff

# synthesis
$(eval $(call digest,$(SLICE_STAMPS)/yosys,$(SLICE_RTL) $(PROJECT_DIR)/designs/wcg_slice.json $(SLICE_CONFIG) $(SLICE_DIR)/synth.mk $(SLICE_DIR)/synth_names.tcl,$(SLICE_SETTINGS)))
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
$(eval $(call digest,$(SLICE_STAMPS)/detail_place,$(SLICE_RESULTS)/3_3_place_gp.odb $(SLICE_DIR)/place.mk $(SLICE_DIR)/scan_enable.tcl,$(SLICE_SETTINGS)))
$(SLICE_RESULTS)/3_place.odb: $(SLICE_STAMPS)/detail_place
	$(SLICE_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

slice-place: $(SLICE_RESULTS)/3_place.odb

# placed timing at the slow corner
$(eval $(call digest,$(SLICE_STAMPS)/report,$(SLICE_RESULTS)/3_place.odb $(SLICE_DIR)/report_place.tcl,$(SLICE_SETTINGS)))
$(SLICE_REPORTS)/3_place_timing.rpt: $(SLICE_STAMPS)/report
	$(SLICE_ORFS) run RUN_SCRIPT=$(SLICE_DIR)/report_place.tcl RUN_LOG_NAME_STEM=3_place_timing

slice-report: $(SLICE_REPORTS)/3_place_timing.rpt

# Back-end stages run on 8 threads whatever the front end was given. The
# stock metrics are left out, since the final report times each corner itself.
SLICE_BACK_CORES = 8
SLICE_BACK_ORFS = $(SLICE_ORFS) NUM_CORES=$(SLICE_BACK_CORES) SKIP_REPORT_METRICS=1
SLICE_BACK_SETTINGS = NUM_CORES=$(SLICE_BACK_CORES) DONT_USE_CELLS=$(DONT_USE_CELLS)

# clock tree, banks on the register tree, repair at both corners
SLICE_CTS_INPUTS = $(SLICE_RESULTS)/3_place.odb $(SLICE_SDC) $(SLICE_DIR)/cts.mk $(SLICE_DIR)/cts.tcl $(SLICE_DIR)/post_cts.tcl $(SLICE_DIR)/balance.tcl $(SLICE_DIR)/hold_split.tcl
$(eval $(call digest,$(SLICE_STAMPS)/cts,$(SLICE_CTS_INPUTS),$(SLICE_BACK_SETTINGS)))
$(SLICE_RESULTS)/4_cts.odb: $(SLICE_STAMPS)/cts
	$(SLICE_BACK_ORFS) do-4_1_cts do-4_cts

slice-cts: $(SLICE_RESULTS)/4_cts.odb

# clock figures on the tree and on global routes, for the top to be built
# against before the slice is routed. The reports get no file rule, so that
# the top, whose stages hash them, never rebuilds the slice.
slice-clock-cts: $(SLICE_RESULTS)/4_cts.odb
slice-clock-grt: $(SLICE_RESULTS)/5_1_grt.odb
slice-clock-cts slice-clock-grt:
	REPORT_STAGE=$(basename $(notdir $<)) $(SLICE_BACK_ORFS) run RUN_SCRIPT=$(SLICE_DIR)/report_stage_clock.tcl \
	  RUN_LOG_NAME_STEM=$(basename $(notdir $<))_clock

# global route with repair
$(eval $(call digest,$(SLICE_STAMPS)/global_route,$(SLICE_RESULTS)/4_cts.odb $(SLICE_DIR)/route.mk $(SLICE_DIR)/global_route.tcl,$(SLICE_BACK_SETTINGS)))
$(SLICE_RESULTS)/5_1_grt.odb: $(SLICE_STAMPS)/global_route
	$(SLICE_BACK_ORFS) do-5_1_grt

slice-grt: $(SLICE_RESULTS)/5_1_grt.odb

# detailed route and filler cells
$(eval $(call digest,$(SLICE_STAMPS)/route,$(SLICE_RESULTS)/5_1_grt.odb $(SLICE_DIR)/route.mk,$(SLICE_BACK_SETTINGS)))
$(SLICE_RESULTS)/5_route.odb: $(SLICE_STAMPS)/route
	$(SLICE_BACK_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

slice-route: $(SLICE_RESULTS)/5_route.odb

# extraction and final database, then timing and clock figures with the
# parasitics read for each corner
$(eval $(call digest,$(SLICE_STAMPS)/final,$(SLICE_RESULTS)/5_route.odb $(SLICE_DIR)/report_final.tcl $(SLICE_DIR)/report_clock.tcl $(SLICE_SDC),$(SLICE_BACK_SETTINGS)))
$(SLICE_RESULTS)/6_final.odb: $(SLICE_STAMPS)/final
	$(SLICE_BACK_ORFS) do-finish
	$(SLICE_BACK_ORFS) run RUN_SCRIPT=$(SLICE_DIR)/report_final.tcl RUN_LOG_NAME_STEM=6_final_timing

slice-final: $(SLICE_RESULTS)/6_final.odb

$(SLICE_RESULTS)/6_final.gds: $(SLICE_RESULTS)/6_final.odb
	$(SLICE_BACK_ORFS) do-gds

# The ECO stage on the routed database makes the slice's final database and
# GDS in the eco variant (eco.mk), from which the views and sign-off are taken.
slice-gds: $(SLICE_ECO_RESULTS)/6_final.gds

# abstract and timing views for the top, one corner a session
$(SLICE_ECO_RESULTS)/wcg_slice.lef: $(SLICE_ECO_RESULTS)/6_final.gds $(SLICE_DIR)/views.tcl $(SHARED_FLOW_DIR)/slice_abstract.tcl \
  $(SLICE_SDC)
	for corner in SS TT FF; do \
	  VIEW_CORNER=$$corner $(SLICE_BACK_ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(SLICE_DIR)/views.tcl \
	    RUN_LOG_NAME_STEM=7_views_$$corner || exit 1; \
	done

slice-views: $(SLICE_ECO_RESULTS)/wcg_slice.lef

# layout picture of the final slice
slice-route-image: $(SLICE_ECO_RESULTS)/6_final.gds
	ROUTE_GDS=$< ROUTE_PNG=$(PROJECT_DIR)/runs/slice_route.png BANK_LEF=$(FLOW_HOME)/platforms/asap7/lef/fakeregfile_64x64.lef \
	  klayout -zz -r $(SLICE_DIR)/route_image.py

# sign-off of the final slice
slice-signoff: $(SLICE_ECO_RESULTS)/6_final.gds
	cd $(PROJECT_DIR) && signoff run signoff/wcg_slice.toml -j $(SLICE_BACK_CORES) --out build/signoff/wcg_slice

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

# the abstract writer on the placed database, and once with a strap outside
# the obstruction that it writes
slice-abstract-check: $(SLICE_CHECK_ODB)
	mkdir -p $(SLICE_WORK)/tests
	rm -f $(SLICE_WORK)/tests/abstract.lef
	echo 'read_db $(SLICE_CHECK_ODB); source $(SHARED_FLOW_DIR)/slice_abstract.tcl; write_slice_abstract $(SLICE_WORK)/tests/abstract.lef' \
	  | openroad -no_init -exit > $(SLICE_WORK)/tests/abstract.log
	grep -q '^  OBS' $(SLICE_WORK)/tests/abstract.lef
	! ABSTRACT_ODB=$(SLICE_CHECK_ODB) ABSTRACT_OUTPUT=$(SLICE_WORK)/tests/abstract_bad.lef SHARED_FLOW_DIR=$(SHARED_FLOW_DIR) \
	  openroad -no_init -exit $(PROJECT_DIR)/tests/cases/slice_abstract_bad.tcl > $(SLICE_WORK)/tests/abstract_bad.log 2>&1

# layout picture of the placed slice
slice-image: $(SLICE_RESULTS)/3_place.odb
	LAYOUT_ODB=$< LAYOUT_SHAPES=$(SLICE_WORK)/objects/layout_shapes.txt \
	  openroad -no_init -exit $(SHARED_FLOW_DIR)/layout_image.tcl > /dev/null
	LAYOUT_SHAPES=$(SLICE_WORK)/objects/layout_shapes.txt LAYOUT_PNG=$(PROJECT_DIR)/runs/slice_place.png \
	  klayout -zz -r $(SHARED_FLOW_DIR)/layout_image.py

slice-clean:
	rm -rf $(SLICE_WORK)/results $(SLICE_WORK)/logs $(SLICE_WORK)/reports $(SLICE_WORK)/objects $(SLICE_STAMPS)
include $(SLICE_DIR)/eco.mk
