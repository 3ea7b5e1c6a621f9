TOP_CONFIG = $(PROJECT_DIR)/flow/top/config.mk
TOP_WORK = $(PROJECT_DIR)/build/top
TOP_RESULTS = $(TOP_WORK)/results/asap7/wcg_top/base
TOP_REPORTS = $(TOP_WORK)/reports/asap7/wcg_top/base
TOP_VIEWS = $(TOP_WORK)/views
TOP_DIR = $(PROJECT_DIR)/flow/top
TOP_NUM_CORES = 4
TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_WORK) \
  NUM_CORES=$(TOP_NUM_CORES) DONT_USE_CELLS='$(DONT_USE_CELLS)'

# the slice database that the top's own views are written from, when the slice
# flow has written no abstract yet
SLICE_VIEW_ODB ?= $(lastword $(wildcard $(PROJECT_DIR)/build/slice/results/asap7/wcg_slice/base/2_floorplan.odb \
  $(PROJECT_DIR)/build/slice/results/asap7/wcg_slice/base/3_place.odb))

.PHONY: top-views top-synth top-floorplan top-place top-report top-image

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

top-synth:
	$(TOP_ORFS) synth

top-floorplan: top-synth
	$(TOP_ORFS) floorplan

top-place: top-floorplan
	$(TOP_ORFS) place

# placed timing at the slow corner, die and spine figures
top-report:
	SLICE_VIEWS=$$($(TOP_ORFS) print-SLICE_VIEWS | sed -n 's/^SLICE_VIEWS: //p') \
	ODB_FILE=$(TOP_RESULTS)/3_place.odb PROJECT_DIR=$(PROJECT_DIR) FLOW_HOME=$(FLOW_HOME) \
	SLICE_HEIGHT=$$($(TOP_ORFS) print-SLICE_HEIGHT | sed -n 's/^SLICE_HEIGHT: //p') SPINE_HEIGHT=50.0 \
	openroad -no_init -exit $(TOP_DIR)/report_place.tcl 2>&1 | tee $(TOP_REPORTS)/3_place_timing.rpt

top-image:
	echo 'read_db $(TOP_RESULTS)/3_place.odb; write_def $(TOP_RESULTS)/3_place.def' | openroad -no_init -exit
	DEF_FILE=$(TOP_RESULTS)/3_place.def IMAGE_FILE=$(PROJECT_DIR)/runs/top_place.png FLOW_HOME=$(FLOW_HOME) \
	SLICE_LEF=$$($(TOP_ORFS) print-SLICE_VIEWS | sed -n 's/^SLICE_VIEWS: //p')/wcg_slice.lef \
	klayout -b -r $(TOP_DIR)/image.py
