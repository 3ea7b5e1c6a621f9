PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
SIGNOFF_OUT = $(PROJECT_DIR)/build/signoff
FLOW = $(MAKE) --no-print-directory -C $(PROJECT_DIR)/flow

.PHONY: ci layout-checks function-slice function-top bench early check-floorplan model slice-gp slice-place top-place images signoff clean

# the test command of the continuous integration: the function checks of both
# levels run beside the slice flow
ci:
	$(MAKE) --no-print-directory -j 4 function-slice function-top layout-checks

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
	$(FLOW) slice-check slice-check-bad slice-abstract-check

# protocol models, outside the continuous integration
model:
	$(MAKE) -C model

slice-gp slice-place top-place:
	$(FLOW) $@

images:
	$(FLOW) slice-image top-image slice-route-image top-route-image

# Every level from its sources to GDS, both sign-off runs and the own checks,
# for hours outside CI. The top is laid out on the final slice's own views,
# taken after the slice's ECO stage, and centred on its own clock report. The
# slice's reports before routing put its registers 13 ps (tree) and 22 ps
# (global routes) later than the routed one (slice run 6), and top run 5,
# centred on the tree's report, aimed its tree 31 ps later than top run 6. The slice's sign-off runs beside the top's
# flow. The top's sign-off must follow it, because its levels check reads the
# slice's sign-off report, which a running slice sign-off has emptied (Release
# 1.0 runs, third run). Every step runs, and the target fails if any of them
# did.
SLICE_FINAL = $(PROJECT_DIR)/build/slice/results/asap7/wcg_slice/eco

.PHONY: signoff-slice-check signoff-top-layout
signoff:
	$(FLOW) slice-gds slice-views
	status=0; \
	  $(MAKE) --no-print-directory -k -j 2 signoff-slice-check signoff-top-layout || status=1; \
	  $(FLOW) top-signoff TOP_SLICE_VIEWS=$(SLICE_FINAL) || status=1; \
	  $(MAKE) --no-print-directory check-scan || status=1; \
	  $(MAKE) --no-print-directory check-scan-block || status=1; \
	  $(MAKE) --no-print-directory check-fourstate || status=1; \
	  $(MAKE) --no-print-directory flat-timing || status=1; \
	  $(MAKE) --no-print-directory level-report || status=1; \
	  $(MAKE) --no-print-directory ir-instances || status=1; \
	  exit $$status

signoff-slice-check:
	$(FLOW) slice-signoff

signoff-top-layout:
	$(FLOW) top-slice-ports TOP_SLICE_VIEWS=$(SLICE_FINAL)
	$(FLOW) top-place TOP_SLICE_VIEWS=$(SLICE_FINAL)
	$(FLOW) top-cts top-grt top-route top-final top-gds top-retime top-clock top-eco TOP_SLICE_VIEWS=$(SLICE_FINAL)

# Hand-off views of both levels from their final databases, each level in a
# folder of its own under VIEWS_DIR. SLICE_WORK and TOP_WORK name the flow runs
# they are taken from, which are only read.
include $(PROJECT_DIR)/flow/common.mk
SLICE_WORK = $(PROJECT_DIR)/build/slice
TOP_WORK = $(PROJECT_DIR)/build/top
VIEWS_DIR = $(PROJECT_DIR)/build/views
VIEWS_CORNERS = SS TT FF
VIEWS_MODES = func shift
VIEWS_SLICE_FINAL = $(abspath $(SLICE_WORK))/results/asap7/wcg_slice/eco
VIEWS_TOP_VARIANT = eco
VIEWS_TOP_FINAL = $(abspath $(TOP_WORK))/results/asap7/wcg_top/$(VIEWS_TOP_VARIANT)
VIEWS_SLICE = $(abspath $(VIEWS_DIR))/slice
VIEWS_TOP = $(abspath $(VIEWS_DIR))/top
VIEWS_WORK = $(abspath $(VIEWS_DIR))/work
VIEWS_EXTRACT = openroad -no_init -threads 1 -exit $(PROJECT_DIR)/scripts/flat_extract.tcl
VIEWS_SESSION = FLOW_HOME=$(FLOW_HOME) openroad -no_init -threads 1 -exit $(VIEWS_WORK)/view.tcl
VIEWS_MACRO_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib

.PHONY: views views-slice views-top

views: views-slice views-top

views-slice: $(VIEWS_SLICE)/wcg_slice.gds $(VIEWS_SLICE)/wcg_slice.lef $(VIEWS_SLICE)/wcg_slice_func_SS.sdc

views-top: $(VIEWS_TOP)/wcg_top.gds $(VIEWS_TOP)/wcg_top.lef $(VIEWS_TOP)/wcg_top_func_SS.sdc

# One session a corner, with the kit's libraries of that corner. A session
# writes the timing view when its output is a .lib, else the constraints as
# they were read.
$(VIEWS_WORK)/view.tcl: $(PROJECT_DIR)/Makefile
	mkdir -p $(@D)
	printf '%s\n' \
	  'set corner $$::env(VIEW_CORNER)' \
	  'foreach path [glob $$::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_$${corner}_nldm_2*.lib*] {' \
	  '  if {[regexp {_(L|R|SL)VT_.._nldm_2[0-2]} $$path]} {' \
	  '    read_liberty $$path' \
	  '  }' \
	  '}' \
	  'foreach path $$::env(VIEW_LIBS) {' \
	  '  read_liberty $$path' \
	  '}' \
	  'read_db $$::env(VIEW_ODB)' \
	  'read_spef $$::env(VIEW_SPEF)' \
	  'set ::clock_tree_built 1' \
	  'source $$::env(VIEW_SDC)' \
	  'read_spef $$::env(VIEW_SPEF)' \
	  'set output $$::env(VIEW_OUTPUT)' \
	  'if {[file extension $$output] eq ".lib"} {' \
	  '  set_clock_latency -source 0 [all_clocks]' \
	  '  write_timing_model -library_name [file rootname [file tail $$output]] $$output' \
	  '} else {' \
	  '  write_sdc -no_timestamp $$output' \
	  '}' > $@

# layout, netlist and parasitics
$(VIEWS_SLICE)/wcg_slice.gds: $(VIEWS_SLICE_FINAL)/6_final.gds
	mkdir -p $(@D)
	cp $< $@

$(VIEWS_TOP)/wcg_top.gds: $(VIEWS_TOP_FINAL)/6_final.gds
	mkdir -p $(@D)
	cp $< $@

# The kit has one set of extraction rules, so every corner gets the same
# parasitics.
$(VIEWS_SLICE)/wcg_slice.v: private VIEWS_FINAL = $(VIEWS_SLICE_FINAL)
$(VIEWS_SLICE)/wcg_slice.v: $(VIEWS_SLICE_FINAL)/6_final.odb
$(VIEWS_TOP)/wcg_top.v: private VIEWS_FINAL = $(VIEWS_TOP_FINAL)
$(VIEWS_TOP)/wcg_top.v: $(VIEWS_TOP_FINAL)/6_final.odb
$(VIEWS_SLICE)/wcg_slice.v $(VIEWS_TOP)/wcg_top.v:
	mkdir -p $(@D) $(VIEWS_WORK)
	FLAT_ODB=$(VIEWS_FINAL)/6_final.odb FLAT_OUTPUT=$(basename $@) FLOW_HOME=$(FLOW_HOME) \
	  $(VIEWS_EXTRACT) > $(VIEWS_WORK)/extract_$(notdir $(basename $@)).log 2>&1
	for corner in $(VIEWS_CORNERS); do cp $(basename $@).spef $(basename $@)_$$corner.spef || exit 1; done
	rm $(basename $@).spef

# The slice's timing views come from its own flow's script, which reads the
# final database and writes the views in the flow's results folder. Here that
# folder holds links, so the flow run is only read.
VIEWS_SLICE_RESULTS = $(VIEWS_WORK)/slice/results/asap7/wcg_slice/base
$(VIEWS_SLICE)/wcg_slice.lef: $(VIEWS_SLICE)/wcg_slice.v $(PROJECT_DIR)/flow/slice/views.tcl $(SHARED_FLOW_DIR)/slice_abstract.tcl \
  $(PROJECT_DIR)/constraints/wcg_slice.sdc
	mkdir -p $(VIEWS_SLICE_RESULTS)
	ln -sf $(VIEWS_SLICE_FINAL)/6_final.odb $(VIEWS_SLICE_RESULTS)/6_final.odb
	ln -sf $(VIEWS_SLICE)/wcg_slice_SS.spef $(VIEWS_SLICE_RESULTS)/6_final.spef
	for corner in $(VIEWS_CORNERS); do \
	  VIEW_CORNER=$$corner $(call orfs,$(PROJECT_DIR)/flow/slice/config.mk,$(VIEWS_WORK)/slice) NUM_CORES=1 \
	    run RUN_SCRIPT=$(PROJECT_DIR)/flow/slice/views.tcl RUN_LOG_NAME_STEM=views_$$corner > /dev/null || exit 1; \
	  mv $(VIEWS_SLICE_RESULTS)/wcg_slice_$$corner.lib $(VIEWS_SLICE)/ || exit 1; \
	done
	mv $(VIEWS_SLICE_RESULTS)/wcg_slice.lef $@

# The top's timing views are written the same way, from its constraints
# without the driving cell, which write_timing_model would count into every
# arc.
$(VIEWS_WORK)/wcg_top_view.sdc: $(PROJECT_DIR)/constraints/wcg_top.sdc
	mkdir -p $(@D)
	test $$(grep -c '^set_driving_cell' $<) -eq 1
	sed '/^set_driving_cell/d' $< > $@

$(VIEWS_TOP)/wcg_top.lef: $(VIEWS_TOP)/wcg_top.v $(VIEWS_WORK)/wcg_top_view.sdc $(VIEWS_WORK)/view.tcl \
  $(VIEWS_SLICE)/wcg_slice.lef
	$(foreach corner,$(VIEWS_CORNERS),\
	  VIEW_CORNER=$(corner) VIEW_LIBS="$(VIEWS_MACRO_LIBS) $(VIEWS_SLICE)/wcg_slice_$(corner).lib" \
	  VIEW_ODB=$(VIEWS_TOP_FINAL)/6_final.odb VIEW_SPEF=$(VIEWS_TOP)/wcg_top_$(corner).spef \
	  VIEW_SDC=$(VIEWS_WORK)/wcg_top_view.sdc VIEW_OUTPUT=$(VIEWS_TOP)/wcg_top_$(corner).lib \
	  $(VIEWS_SESSION) > $(VIEWS_WORK)/top_views_$(corner).log 2>&1 &&) true
	echo 'read_db $(VIEWS_TOP_FINAL)/6_final.odb; write_abstract_lef -bloat_occupied_layers $@' \
	  | openroad -no_init -threads 1 -exit > $(VIEWS_WORK)/top_abstract.log 2>&1

# constraints of each mode at each corner, with the mode and the corner's role
# set as sign-off sets them
VIEWS_ROLE_SS = slow
VIEWS_ROLE_TT = typical
VIEWS_ROLE_FF = fast
$(VIEWS_SLICE)/wcg_slice_func_SS.sdc: private VIEWS_FINAL = $(VIEWS_SLICE_FINAL)
$(VIEWS_SLICE)/wcg_slice_func_SS.sdc: private VIEWS_LEVEL = slice
$(VIEWS_SLICE)/wcg_slice_func_SS.sdc: $(VIEWS_SLICE)/wcg_slice.v $(VIEWS_WORK)/view.tcl \
  $(PROJECT_DIR)/constraints/wcg_slice.sdc
$(VIEWS_TOP)/wcg_top_func_SS.sdc: private VIEWS_FINAL = $(VIEWS_TOP_FINAL)
$(VIEWS_TOP)/wcg_top_func_SS.sdc: private VIEWS_LEVEL = top
$(VIEWS_TOP)/wcg_top_func_SS.sdc: private VIEWS_SLICE_LIB = $(VIEWS_SLICE)/wcg_slice_CORNER.lib
$(VIEWS_TOP)/wcg_top_func_SS.sdc: $(VIEWS_TOP)/wcg_top.v $(VIEWS_WORK)/view.tcl \
  $(PROJECT_DIR)/constraints/wcg_top.sdc $(VIEWS_SLICE)/wcg_slice.lef
$(VIEWS_SLICE)/wcg_slice_func_SS.sdc $(VIEWS_TOP)/wcg_top_func_SS.sdc:
	$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),\
	  SIGNOFF_MODE=$(mode) SIGNOFF_ROLE=$(VIEWS_ROLE_$(corner)) VIEW_CORNER=$(corner) \
	  VIEW_LIBS="$(VIEWS_MACRO_LIBS) $(subst CORNER,$(corner),$(VIEWS_SLICE_LIB))" \
	  VIEW_ODB=$(VIEWS_FINAL)/6_final.odb VIEW_SPEF=$(@D)/wcg_$(VIEWS_LEVEL)_$(corner).spef \
	  VIEW_SDC=$(PROJECT_DIR)/constraints/wcg_$(VIEWS_LEVEL).sdc VIEW_OUTPUT=$(@D)/wcg_$(VIEWS_LEVEL)_$(mode)_$(corner).sdc \
	  $(VIEWS_SESSION) > $(VIEWS_WORK)/$(VIEWS_LEVEL)_$(mode)_$(corner).log 2>&1 &&)) true

clean:
	rm -rf build/*

# own checks: four-state reset run and scan shift through every chain
include $(PROJECT_DIR)/scripts/checks.mk

# flat timing across both levels, and the level report
include $(PROJECT_DIR)/scripts/flat.mk
