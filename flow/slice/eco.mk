# ECO on a routed database: setup at SS in func, hold at every corner in both
# modes, and slew, capacitance and fanout at every corner in func. ECO_HOLD_MARGIN
# (ps) is the slack that hold must end with at every corner, and
# ECO_SETUP_MARGIN the setup slack at SS that a delay cell must leave. With
# ECO_ALLOW_MISSES=1 the stage ends with its known misses listed instead of
# failing on them.
ECO_HOLD_MARGIN ?= 0
ECO_SETUP_MARGIN ?= 10
ECO_ALLOW_MISSES ?= 0
ECO_SCRIPTS = $(addprefix $(SHARED_FLOW_DIR)/,eco.tcl eco_load.tcl eco_extract.tcl eco_timing.tcl eco_setup.tcl \
  eco_split.tcl eco_repair.tcl eco_route_check.tcl)

# A net on a failing setup path is split when it has at least ECO_SPLIT_FANOUT
# loads and ECO_SPLIT_WIRE_DELAY (ps) of wire to one of them. Slice run 9's
# routed misses sat behind 63 to 102 ps of wire on nets of 33 to 44 loads.
ECO_SPLIT_WIRE_DELAY ?= 40
ECO_SPLIT_FANOUT ?= 8
ECO_SPLIT_GROUP ?= 12
ECO_SPLIT_ROOM ?= 20

# eco_stage(orfs,base,results,reports,constraints,libraries): parasitics and
# misses of the routed database, the setup session, one repair session for
# each corner and mode, setup at the slow corner on the edited database, then
# the incremental route, the flow's final report and GDS, and the misses again
define eco_stage
	@test -f $(2)/6_final.odb && test -f $(2)/6_final.sdc || { echo "no routed database in $(2)"; exit 1; }
	rm -rf $(3) $(4) $(subst /results/,/logs/,$(3))
	mkdir -p $(3) $(4) $(subst /results/,/logs/,$(3))
	cp $(2)/6_final.odb $(3)/eco_edit.odb
	touch $(3)/eco_changes.txt $(3)/eco_setup_slack.txt $(4)/eco_misses.rpt
	ECO_ODB=$(2)/6_final.odb ECO_SPEF=$(3)/eco_input.spef $(1) run RUN_SCRIPT=$(SHARED_FLOW_DIR)/eco_extract.tcl \
	  RUN_LOG_NAME_STEM=eco_extract
	for corner in SS TT FF; do \
	  for mode in func shift; do \
	    ECO_STAGE=before ECO_CORNER=$$corner ECO_MODE=$$mode ECO_ODB=$(2)/6_final.odb ECO_SPEF=$(3)/eco_input.spef \
	      $(call eco_settings,$(3),$(4),$(5),$(6)) $(1) run RUN_SCRIPT=$(SHARED_FLOW_DIR)/eco_timing.tcl \
	      RUN_LOG_NAME_STEM=eco_before_$${corner}_$$mode || exit 1; \
	  done; \
	done
	ECO_CORNER=SS ECO_MODE=func ECO_ODB=$(3)/eco_edit.odb ECO_SPEF=$(3)/eco_input.spef \
	  $(call eco_settings,$(3),$(4),$(5),$(6)) $(1) run RUN_SCRIPT=$(SHARED_FLOW_DIR)/eco_setup.tcl \
	  RUN_LOG_NAME_STEM=eco_setup_SS_func
	for corner in FF TT SS; do \
	  for mode in func shift; do \
	    ECO_CORNER=$$corner ECO_MODE=$$mode ECO_ODB=$(3)/eco_edit.odb ECO_SPEF=$(3)/eco_input.spef \
	      $(call eco_settings,$(3),$(4),$(5),$(6)) $(1) run RUN_SCRIPT=$(SHARED_FLOW_DIR)/eco_repair.tcl \
	      RUN_LOG_NAME_STEM=eco_repair_$${corner}_$$mode || exit 1; \
	  done; \
	done
	for mode in func shift; do \
	  ECO_STAGE=edit ECO_CORNER=SS ECO_MODE=$$mode ECO_ODB=$(3)/eco_edit.odb ECO_SPEF=$(3)/eco_input.spef \
	    $(call eco_settings,$(3),$(4),$(5),$(6)) $(1) run RUN_SCRIPT=$(SHARED_FLOW_DIR)/eco_timing.tcl \
	    RUN_LOG_NAME_STEM=eco_edit_SS_$$mode || exit 1; \
	done
	$(call eco_settings,$(3),$(4),$(5),$(6)) $(1) run RUN_SCRIPT=$(SHARED_FLOW_DIR)/eco.tcl RUN_LOG_NAME_STEM=eco_route
	cp $(2)/6_final.sdc $(3)/6_1_fill.sdc
	cp $(2)/6_final.sdc $(3)/6_final.sdc
	$(1) do-6_report
	$(1) do-gds
	for corner in SS TT FF; do \
	  for mode in func shift; do \
	    ECO_STAGE=after ECO_CORNER=$$corner ECO_MODE=$$mode ECO_ODB=$(3)/6_final.odb ECO_SPEF=$(3)/6_final.spef \
	      $(call eco_settings,$(3),$(4),$(5),$(6)) $(1) run RUN_SCRIPT=$(SHARED_FLOW_DIR)/eco_timing.tcl \
	      RUN_LOG_NAME_STEM=eco_after_$${corner}_$$mode || exit 1; \
	  done; \
	done
	cat $(4)/eco_timing.rpt
	@if test -s $(4)/eco_misses.rpt; then \
	  echo "misses left after the ECO, in $(4)/eco_misses.rpt:"; cat $(4)/eco_misses.rpt; \
	  test "$(ECO_ALLOW_MISSES)" = 1; \
	fi
endef

eco_settings = ECO_CONSTRAINTS=$(3) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) $(4) \
  ECO_SPLIT_WIRE_DELAY=$(ECO_SPLIT_WIRE_DELAY) ECO_SPLIT_FANOUT=$(ECO_SPLIT_FANOUT) ECO_SPLIT_GROUP=$(ECO_SPLIT_GROUP) \
  ECO_SPLIT_ROOM=$(ECO_SPLIT_ROOM) ECO_EDIT_ODB=$(1)/eco_edit.odb ECO_CHANGES=$(1)/eco_changes.txt ECO_SETUP_SLACK=$(1)/eco_setup_slack.txt \
  ECO_TIMING_REPORT=$(2)/eco_timing.rpt ECO_MISSES=$(2)/eco_misses.rpt ECO_DRC_REPORT=$(2)/eco_route_drc.rpt

# The slice's stage goes from the routed database into the eco variant. With
# no miss to mend it passes the routed database on unchanged.
SLICE_ECO_ORFS = $(SLICE_BACK_ORFS) FLOW_VARIANT=eco
SLICE_ECO_LIBS = $(foreach corner,SS TT FF,ECO_LIBS_$(corner)='$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib')
SLICE_ECO_SETTINGS = $(SLICE_BACK_SETTINGS) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
  ECO_SPLIT_WIRE_DELAY=$(ECO_SPLIT_WIRE_DELAY) ECO_SPLIT_FANOUT=$(ECO_SPLIT_FANOUT) ECO_SPLIT_GROUP=$(ECO_SPLIT_GROUP) \
  ECO_SPLIT_ROOM=$(ECO_SPLIT_ROOM)

.PHONY: slice-eco slice-eco-check-bad
$(eval $(call digest,$(SLICE_STAMPS)/eco,$(SLICE_RESULTS)/6_final.odb $(SLICE_SDC) $(SLICE_DIR)/eco.mk \
  $(ECO_SCRIPTS),$(SLICE_ECO_SETTINGS)))
$(SLICE_ECO_RESULTS)/6_final.gds: $(SLICE_STAMPS)/eco
	$(call eco_stage,$(SLICE_ECO_ORFS),$(SLICE_RESULTS),$(SLICE_ECO_RESULTS),$(SLICE_ECO_REPORTS),$(SLICE_SDC),$(SLICE_ECO_LIBS))

slice-eco: $(SLICE_ECO_RESULTS)/6_final.gds

# the route gate on a report with violations
slice-eco-check-bad:
	! ECO_DRC_REPORT=$(PROJECT_DIR)/tests/cases/eco_route_drc.rpt openroad -no_init -exit $(SHARED_FLOW_DIR)/eco_route_check.tcl
