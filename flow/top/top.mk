TOP_CONFIG = $(PROJECT_DIR)/flow/top/config.mk
TOP_WORK = $(PROJECT_DIR)/build/top
TOP_RESULTS = $(TOP_WORK)/results/asap7/wcg_top/base
TOP_REPORTS = $(TOP_WORK)/reports/asap7/wcg_top/base
TOP_VIEWS = $(TOP_WORK)/views
TOP_DIR = $(PROJECT_DIR)/flow/top
TOP_NUM_CORES = 6

# The top is laid out with its own views of the slice, written from the
# slice's clock-tree database once there is one, so that the top's back end
# can run beside the slice's routing. The abstract is the same once routed,
# since every layer up to M6 is blocked whole. Final timing and sign-off read
# the routed slice's views.
TOP_SLICE_VIEWS ?= $(TOP_VIEWS)
TOP_SIGNOFF_VIEWS ?= $(if $(wildcard $(SLICE_ECO_RESULTS)/wcg_slice.lef),$(SLICE_ECO_RESULTS),$(TOP_SLICE_VIEWS))

# The top's tree is centred on the slice's own clock report: the routed
# slice's once it exists, else the one from its global route or its tree.
TOP_SLICE_CLOCK_REPORT ?= $(firstword $(wildcard $(addprefix $(SLICE_REPORTS)/,6_final_clock.rpt 5_1_grt_clock.rpt \
  4_cts_clock.rpt)) $(SLICE_REPORTS)/6_final_clock.rpt)

TOP_ORFS = $(MAKE) -j 1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_WORK) \
  NUM_CORES=$(TOP_NUM_CORES) DONT_USE_CELLS='$(DONT_USE_CELLS)' SLICE_VIEWS=$(TOP_SLICE_VIEWS) \
  SLICE_CLOCK_REPORT=$(TOP_SLICE_CLOCK_REPORT)

# the slice database that the top's own views are written from, when the slice
# flow has written no abstract yet
SLICE_VIEW_ODB ?= $(lastword $(wildcard $(PROJECT_DIR)/build/slice/results/asap7/wcg_slice/base/2_floorplan.odb \
  $(PROJECT_DIR)/build/slice/results/asap7/wcg_slice/base/3_place.odb \
  $(PROJECT_DIR)/build/slice/results/asap7/wcg_slice/base/4_cts.odb))

.PHONY: top-views top-slice-ports top-synth top-floorplan top-place top-report top-image

# slice abstract, one corner a session, and the port list that synthesis reads
top-views: $(SLICE_VIEW_ODB)
	mkdir -p $(TOP_VIEWS)
	for corner in SS TT FF; do \
	  VIEW_CORNER=$$corner SLICE_ODB=$(SLICE_VIEW_ODB) SLICE_SDC=$(PROJECT_DIR)/constraints/wcg_slice.sdc \
	  VIEWS_DIR=$(TOP_VIEWS) FLOW_HOME=$(FLOW_HOME) openroad -no_init -exit $(TOP_DIR)/slice_views.tcl \
	  > $(TOP_VIEWS)/views_$$corner.log 2>&1 || exit 1; \
	done
	TMPDIR=/tmp yosys -q -p "read_liberty -lib $(TOP_VIEWS)/wcg_slice_SS.lib; write_verilog -noattr -blackboxes $(TOP_VIEWS)/ports.v"
	sed -e '/^\/\*/d' -e 's/ VSS, VDD,//' -e '/VDD;/d' -e '/VSS;/d' $(TOP_VIEWS)/ports.v > $(TOP_VIEWS)/wcg_slice_ports.v

# port list from the slice view in use, when that is the slice flow's
top-slice-ports:
	mkdir -p $(TOP_VIEWS)
	TMPDIR=/tmp yosys -q -p "read_liberty -lib $(TOP_SLICE_VIEWS)/wcg_slice_SS.lib; write_verilog -noattr -blackboxes $(TOP_VIEWS)/ports.v"
	sed -e '/^\/\*/d' -e 's/ VSS, VDD,//' -e '/VDD;/d' -e '/VSS;/d' $(TOP_VIEWS)/ports.v > $(TOP_VIEWS)/wcg_slice_ports.v

# Synthesis, floorplan and placement are redone when their inputs' content
# changes, as the back end is, since the flow itself compares file dates and a
# checkout laid anew is newer than every result.
TOP_STAMPS = $(TOP_WORK)/stamps
# the slice views are named relative to the checkout, so that a checkout at
# another path finds its stamps current
TOP_SLICE_VIEWS_NAME = $(patsubst $(PROJECT_DIR)/%,%,$(abspath $(TOP_SLICE_VIEWS)))
TOP_FRONT_SETTINGS = NUM_CORES=$(TOP_NUM_CORES) DONT_USE_CELLS=$(DONT_USE_CELLS) SLICE_VIEWS=$(TOP_SLICE_VIEWS_NAME)
TOP_SLICE_VIEW_FILES = $(TOP_SLICE_VIEWS)/wcg_slice.lef $(TOP_SLICE_VIEWS)/wcg_slice_SS.lib

# synthesis, with the slice as a black box from its port list
TOP_SYNTH_INPUTS = $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv)) $(TOP_VIEWS)/wcg_slice_ports.v $(TOP_CONFIG) \
  $(PROJECT_DIR)/constraints/wcg_top.sdc
$(eval $(call digest,$(TOP_STAMPS)/yosys,$(TOP_SYNTH_INPUTS),$(TOP_FRONT_SETTINGS)))
$(TOP_RESULTS)/1_2_yosys.v: $(TOP_STAMPS)/yosys
	$(TOP_ORFS) do-yosys-canonicalize do-yosys

$(eval $(call digest,$(TOP_STAMPS)/synth,$(TOP_RESULTS)/1_2_yosys.v $(PROJECT_DIR)/constraints/wcg_top.sdc \
  $(TOP_SLICE_VIEW_FILES),$(TOP_FRONT_SETTINGS)))
$(TOP_RESULTS)/1_synth.odb: $(TOP_STAMPS)/synth
	cp $(PROJECT_DIR)/constraints/wcg_top.sdc $(TOP_RESULTS)/1_2_yosys.sdc
	$(TOP_ORFS) do-1_synth

top-synth: $(TOP_RESULTS)/1_synth.odb

# floorplan, pins, slices and SRAMs, taps and grid
TOP_FLOORPLAN_INPUTS = $(TOP_RESULTS)/1_synth.odb $(TOP_CONFIG) $(TOP_DIR)/pins.tcl $(TOP_DIR)/floorplan.tcl \
  $(TOP_DIR)/pdn.tcl $(SHARED_FLOW_DIR)/scan_swap.tcl $(TOP_SLICE_VIEW_FILES)
$(eval $(call digest,$(TOP_STAMPS)/floorplan,$(TOP_FLOORPLAN_INPUTS),$(TOP_FRONT_SETTINGS)))
$(TOP_RESULTS)/2_floorplan.odb: $(TOP_STAMPS)/floorplan
	$(TOP_ORFS) do-floorplan

top-floorplan: $(TOP_RESULTS)/2_floorplan.odb

# placement, scan stitching, repair and detailed placement
TOP_PLACE_INPUTS = $(TOP_RESULTS)/2_floorplan.odb $(TOP_CONFIG) $(TOP_DIR)/post_global_place.tcl $(TOP_DIR)/scan.tcl $(SHARED_FLOW_DIR)/scan_stitch.tcl \
  $(TOP_SLICE_VIEW_FILES)
$(eval $(call digest,$(TOP_STAMPS)/place,$(TOP_PLACE_INPUTS),$(TOP_FRONT_SETTINGS)))
$(TOP_RESULTS)/3_place.odb: $(TOP_STAMPS)/place
	$(TOP_ORFS) do-place

top-place: $(TOP_RESULTS)/3_place.odb

# placed timing at the slow corner, die and spine figures
top-report:
	SLICE_VIEWS=$$($(TOP_ORFS) print-SLICE_VIEWS | sed -n 's/^SLICE_VIEWS: //p') \
	ODB_FILE=$(TOP_RESULTS)/3_place.odb PROJECT_DIR=$(PROJECT_DIR) FLOW_HOME=$(FLOW_HOME) \
	SLICE_HEIGHT=$$($(TOP_ORFS) print-SLICE_HEIGHT | sed -n 's/^SLICE_HEIGHT: //p') SPINE_HEIGHT=$$($(TOP_ORFS) print-SPINE_HEIGHT | sed -n 's/^SPINE_HEIGHT: //p') \
	openroad -no_init -exit $(TOP_DIR)/report_place.tcl 2>&1 | tee $(TOP_REPORTS)/3_place_timing.rpt

top-image:
	echo 'read_db $(TOP_RESULTS)/3_place.odb; write_def $(TOP_RESULTS)/3_place.def' | openroad -no_init -exit
	DEF_FILE=$(TOP_RESULTS)/3_place.def IMAGE_FILE=$(PROJECT_DIR)/runs/top_place.png FLOW_HOME=$(FLOW_HOME) \
	SLICE_LEF=$$($(TOP_ORFS) print-SLICE_VIEWS | sed -n 's/^SLICE_VIEWS: //p')/wcg_slice.lef \
	klayout -b -r $(TOP_DIR)/image.py

# Back-end stages run on the front end's cores, with both corners loaded from
# the tree onward. The stock metrics are left out, since the final report
# times each corner itself.
TOP_BACK_ORFS = $(TOP_ORFS) CORNERS='slow fast' SKIP_REPORT_METRICS=1
TOP_BACK_SETTINGS = NUM_CORES=$(TOP_NUM_CORES) DONT_USE_CELLS=$(DONT_USE_CELLS) SLICE_VIEWS=$(TOP_SLICE_VIEWS_NAME)

.PHONY: top-clock-cts top-clock-grt top-cts top-grt top-route top-final top-gds top-retime top-clock top-route-image top-signoff

# clock tree: register tree, root delay, slice trunk and SRAM taps, then
# repair at both corners
TOP_CTS_INPUTS = $(TOP_RESULTS)/3_place.odb $(PROJECT_DIR)/constraints/wcg_top.sdc $(TOP_CONFIG) \
  $(TOP_DIR)/cts.tcl $(TOP_DIR)/post_cts.tcl $(TOP_DIR)/slice_window.tcl $(TOP_SLICE_CLOCK_REPORT)
$(eval $(call digest,$(TOP_STAMPS)/cts,$(TOP_CTS_INPUTS),$(TOP_BACK_SETTINGS)))
$(TOP_RESULTS)/4_cts.odb: $(TOP_STAMPS)/cts
	$(TOP_BACK_ORFS) do-4_1_cts do-4_cts

top-cts: $(TOP_RESULTS)/4_cts.odb

# global route with repair
$(eval $(call digest,$(TOP_STAMPS)/global_route,$(TOP_RESULTS)/4_cts.odb $(TOP_DIR)/global_route.tcl $(TOP_DIR)/post_global_route.tcl \
  $(TOP_DIR)/slice_window.tcl $(TOP_SLICE_CLOCK_REPORT),$(TOP_BACK_SETTINGS)))
$(TOP_RESULTS)/5_1_grt.odb: $(TOP_STAMPS)/global_route
	$(TOP_BACK_ORFS) do-5_1_grt

top-grt: $(TOP_RESULTS)/5_1_grt.odb

# detailed route and filler cells
$(eval $(call digest,$(TOP_STAMPS)/route,$(TOP_RESULTS)/5_1_grt.odb,$(TOP_BACK_SETTINGS)))
$(TOP_RESULTS)/5_route.odb: $(TOP_STAMPS)/route
	$(TOP_BACK_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

top-route: $(TOP_RESULTS)/5_route.odb

# extraction and final database, then timing at each corner and the clock
# figures
TOP_FINAL_INPUTS = $(TOP_RESULTS)/5_route.odb $(TOP_DIR)/final.tcl $(TOP_DIR)/load_corner.tcl \
  $(TOP_DIR)/report_final.tcl $(TOP_DIR)/report_clock.tcl $(PROJECT_DIR)/constraints/wcg_top.sdc
$(eval $(call digest,$(TOP_STAMPS)/final,$(TOP_FINAL_INPUTS),$(TOP_BACK_SETTINGS)))
$(TOP_RESULTS)/6_final.odb: $(TOP_STAMPS)/final
	$(TOP_BACK_ORFS) do-finish
	for corner in SS TT FF; do \
	  REPORT_CORNER=$$corner $(TOP_BACK_ORFS) run RUN_SCRIPT=$(TOP_DIR)/report_final.tcl \
	    RUN_LOG_NAME_STEM=6_final_timing_$$corner || exit 1; \
	done

top-final: $(TOP_RESULTS)/6_final.odb

# GDS with the slice's layout merged
$(TOP_RESULTS)/6_final.gds: $(TOP_RESULTS)/6_final.odb
	$(TOP_BACK_ORFS) do-gds

top-gds: $(TOP_RESULTS)/6_final.gds

# timing at each corner again with the routed slice's views
top-retime: $(TOP_RESULTS)/6_final.odb
	for corner in SS TT FF; do \
	  REPORT_CORNER=$$corner $(TOP_BACK_ORFS) SLICE_VIEWS=$(TOP_SIGNOFF_VIEWS) run RUN_SCRIPT=$(TOP_DIR)/report_final.tcl \
	    RUN_LOG_NAME_STEM=6_final_timing_signoff_views_$$corner || exit 1; \
	done

# insertion and skew on the tree and on global routes, with estimated
# parasitics, before any detailed routing
top-clock-cts: $(TOP_RESULTS)/4_cts.odb
top-clock-grt: $(TOP_RESULTS)/5_1_grt.odb
top-clock-cts top-clock-grt:
	for corner in SS FF; do \
	  REPORT_STAGE=$(if $(filter top-clock-cts,$@),4_cts,5_1_grt) REPORT_CORNER=$$corner $(TOP_BACK_ORFS) run \
	    RUN_SCRIPT=$(TOP_DIR)/report_clock.tcl RUN_LOG_NAME_STEM=$(if $(filter top-clock-cts,$@),4_cts,5_1_grt)_clock_$$corner || exit 1; \
	done

# insertion and skew at each corner, per slice and at the top
top-clock: $(TOP_RESULTS)/6_final.odb
	for corner in SS TT FF; do \
	  REPORT_CORNER=$$corner $(TOP_BACK_ORFS) SLICE_VIEWS=$(TOP_SIGNOFF_VIEWS) run RUN_SCRIPT=$(TOP_DIR)/report_clock.tcl \
	    RUN_LOG_NAME_STEM=6_final_clock_$$corner || exit 1; \
	done

# layout picture of the routed top: the top's signal routing on M5 to M7 over
# the slices' outlines. The supply nets are left out of the picture's DEF,
# since the M6 and M7 straps cover the whole die.
TOP_IMAGE_LAYERS ?= M5 M6 M7
top-route-image: $(TOP_RESULTS)/6_final.gds
	echo 'read_db $(TOP_RESULTS)/6_final.odb; write_def $(TOP_RESULTS)/6_final_image.def' | openroad -no_init -exit
	sed -i '/^SPECIALNETS/,/^END SPECIALNETS/d' $(TOP_RESULTS)/6_final_image.def
	DEF_FILE=$(TOP_RESULTS)/6_final_image.def IMAGE_FILE=$(PROJECT_DIR)/runs/top_route.png FLOW_HOME=$(FLOW_HOME) \
	SLICE_LEF=$(TOP_SLICE_VIEWS)/wcg_slice.lef IMAGE_LAYERS="$(TOP_IMAGE_LAYERS)" klayout -b -r $(TOP_DIR)/image.py

# sign-off of the top after its ECO, with the routed slice's views. The ECO
# stage is read first, since a prerequisite is expanded where the rule stands.
include $(TOP_DIR)/eco.mk
top-signoff: $(TOP_ECO_RESULTS)/6_final.gds
	cd $(PROJECT_DIR) && signoff run signoff/wcg_top.toml -j $(TOP_NUM_CORES) \
	  -D slice_views=$(patsubst $(PROJECT_DIR)/%,%,$(TOP_SIGNOFF_VIEWS)) --out build/signoff/wcg_top
