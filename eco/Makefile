# Release 1.1: the mesh credit pool register, as a functional ECO on release
# 1.0's signed-off top. The start is the top's eco variant, which sign-off
# judged for release 1.0, and nothing here writes to it.
include $(dir $(lastword $(MAKEFILE_LIST)))../flow/Makefile

ECO_DIR = $(PROJECT_DIR)/eco
ECO_SOURCES = $(PROJECT_DIR)/build/eco/src
ECO_START = $(TOP_ECO_RESULTS)
ECO_STAMPS = $(TOP_WORK)/stamps/credits
CREDITS_RESULTS = $(TOP_WORK)/results/asap7/wcg_top/credits
CREDITS_REPORTS = $(TOP_WORK)/reports/asap7/wcg_top/credits
NULL_RESULTS = $(TOP_WORK)/results/asap7/wcg_top/null
NULL_REPORTS = $(TOP_WORK)/reports/asap7/wcg_top/null
ECO_VIEWS = SLICE_VIEWS=$(TOP_SIGNOFF_VIEWS)
CREDITS_ORFS = $(TOP_BACK_ORFS) $(ECO_VIEWS) FLOW_VARIANT=credits
NULL_ORFS = $(TOP_BACK_ORFS) $(ECO_VIEWS) FLOW_VARIANT=null
ECO_SETTINGS = $(TOP_BACK_SETTINGS)

.PHONY: credits-synth credits-patch credits-edit credits-final credits-timing credits null-eco null-eco-check

# patched RTL, synthesised as the released top was, into the credits variant
ECO_TOP_RTL = $(addprefix $(ECO_SOURCES)/rtl/,wcg_pkg.sv wcg_clock_gate.sv wcg_sram_64x64.sv wcg_sram_128x64.sv \
  wcg_reg_bank.sv wcg_store_in.sv wcg_dist_port.sv wcg_ret_queue.sv wcg_inject_arb.sv wcg_header_builder.sv \
  wcg_stage_fifo.sv wcg_mesh_port.sv wcg_top.sv)
$(ECO_TOP_RTL):
	$(MAKE) --no-print-directory -C $(PROJECT_DIR) eco-sources

$(eval $(call digest,$(ECO_STAMPS)/synth,$(ECO_TOP_RTL) $(TOP_VIEWS)/wcg_slice_ports.v $(TOP_CONFIG) \
  $(PROJECT_DIR)/constraints/wcg_top.sdc,$(TOP_FRONT_SETTINGS)))
$(CREDITS_RESULTS)/1_2_yosys.v: $(ECO_STAMPS)/synth
	$(TOP_ORFS) FLOW_VARIANT=credits VERILOG_FILES='$(ECO_TOP_RTL) $(TOP_VIEWS)/wcg_slice_ports.v' \
	  do-yosys-canonicalize do-yosys

credits-synth: $(CREDITS_RESULTS)/1_2_yosys.v

# cells of the changed cones, from both syntheses
ECO_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
ECO_CELL_LIBS = $(foreach vt,LVT SLVT RVT,$(addprefix $(ECO_LIB_DIR)/asap7sc7p5t_,AO_$(vt)_SS_nldm_211120.lib.gz \
  INVBUF_$(vt)_SS_nldm_220122.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  SEQ_$(vt)_SS_nldm_220123.lib)) $(ECO_LIB_DIR)/fakeregfile_64x64.lib $(ECO_LIB_DIR)/fakeregfile_128x64.lib \
  $(TOP_SIGNOFF_VIEWS)/wcg_slice_SS.lib
ECO_JSON = TMPDIR=/tmp yosys -q -p '$(foreach lib,$(ECO_CELL_LIBS),read_liberty -lib $(lib);) read_verilog $(1); write_json $(2)'
ECO_INSTANCES = u_mesh_port u_reg_bank

$(eval $(call digest,$(ECO_STAMPS)/patch,$(TOP_RESULTS)/1_2_yosys.v $(CREDITS_RESULTS)/1_2_yosys.v $(ECO_DIR)/cones.py,$(ECO_INSTANCES)))
$(CREDITS_RESULTS)/eco_patch.txt: $(ECO_STAMPS)/patch
	$(call ECO_JSON,$(TOP_RESULTS)/1_2_yosys.v,$(CREDITS_RESULTS)/released.json)
	$(call ECO_JSON,$(CREDITS_RESULTS)/1_2_yosys.v,$(CREDITS_RESULTS)/patched.json)
	python3 $(ECO_DIR)/cones.py $(CREDITS_RESULTS)/released.json $(CREDITS_RESULTS)/patched.json $(ECO_INSTANCES) > $@.new
	mv $@.new $@

credits-patch: $(CREDITS_RESULTS)/eco_patch.txt

# The new cells are set down beside these registers, and the new registers
# join the anchor's scan chain after it.
ECO_ANCHORS = u_mesh_port credit_count\[0\] u_reg_bank fill_limit\[0\]
ECO_EDIT_SETTINGS = ECO_ANCHORS='$(ECO_ANCHORS)' ECO_REPEATER=BUFx4f_ASAP7_75t_L ECO_REPEATER_SPACING_UM=60 \
  ECO_FILL_WINDOW_UM=8

# edit and incremental route, into the credits variant
$(eval $(call digest,$(ECO_STAMPS)/edit,$(ECO_START)/6_final.odb $(CREDITS_RESULTS)/eco_patch.txt $(ECO_DIR)/credits.tcl \
  $(ECO_DIR)/route.tcl $(SHARED_FLOW_DIR)/eco_route_check.tcl,$(ECO_SETTINGS) $(ECO_EDIT_SETTINGS)))
$(CREDITS_RESULTS)/6_1_fill.odb: $(ECO_STAMPS)/edit
	mkdir -p $(CREDITS_RESULTS) $(CREDITS_REPORTS) $(TOP_WORK)/logs/asap7/wcg_top/credits
	ECO_START_ODB=$(ECO_START)/6_final.odb ECO_PATCH=$(CREDITS_RESULTS)/eco_patch.txt $(ECO_EDIT_SETTINGS) \
	  ECO_CHANGES=$(CREDITS_RESULTS)/eco_changes.txt ECO_DRC_REPORT=$(CREDITS_REPORTS)/eco_route_drc.rpt \
	  ECO_CHAINS_IN=$(TOP_RESULTS)/scan_chains.txt \
	  $(CREDITS_ORFS) run RUN_SCRIPT=$(ECO_DIR)/credits.tcl RUN_LOG_NAME_STEM=eco_credits

credits-edit: $(CREDITS_RESULTS)/6_1_fill.odb

# extraction, final database and GDS
$(CREDITS_RESULTS)/6_final.gds: $(CREDITS_RESULTS)/6_1_fill.odb
	cp $(ECO_START)/6_final.sdc $(CREDITS_RESULTS)/6_1_fill.sdc
	cp $(ECO_START)/6_final.sdc $(CREDITS_RESULTS)/6_final.sdc
	$(CREDITS_ORFS) do-6_report
	$(CREDITS_ORFS) do-gds

credits-final: $(CREDITS_RESULTS)/6_final.gds

# timing at each corner and mode on the extracted ECO database
credits-timing: $(CREDITS_RESULTS)/6_final.gds
	rm -f $(CREDITS_REPORTS)/eco_timing.rpt $(CREDITS_REPORTS)/eco_misses.rpt
	touch $(CREDITS_REPORTS)/eco_timing.rpt $(CREDITS_REPORTS)/eco_misses.rpt
	for corner in SS TT FF; do \
	  for mode in func shift; do \
	    ECO_STAGE=after ECO_CORNER=$$corner ECO_MODE=$$mode ECO_ODB=$(CREDITS_RESULTS)/6_final.odb \
	      ECO_SPEF=$(CREDITS_RESULTS)/6_final.spef $(call eco_settings,$(CREDITS_RESULTS),$(CREDITS_REPORTS),$(PROJECT_DIR)/constraints/wcg_top.sdc,$(TOP_ECO_LIBS)) \
	      $(CREDITS_ORFS) run RUN_SCRIPT=$(SHARED_FLOW_DIR)/eco_timing.tcl RUN_LOG_NAME_STEM=credits_after_$${corner}_$$mode || exit 1; \
	  done; \
	done
	cat $(CREDITS_REPORTS)/eco_timing.rpt
	@if test -s $(CREDITS_REPORTS)/eco_misses.rpt; then \
	  echo "misses after the ECO, in $(CREDITS_REPORTS)/eco_misses.rpt:"; cat $(CREDITS_REPORTS)/eco_misses.rpt; exit 1; \
	fi

credits: credits-timing

# The released database routed again with no edit. Its wires must come out
# as they went in, with no router violation.
$(NULL_RESULTS)/6_1_fill.odb: $(ECO_START)/6_final.odb $(ECO_DIR)/null.tcl $(ECO_DIR)/route.tcl
	mkdir -p $(NULL_RESULTS) $(NULL_REPORTS) $(TOP_WORK)/logs/asap7/wcg_top/null
	ECO_START_ODB=$(ECO_START)/6_final.odb ECO_DRC_REPORT=$(NULL_REPORTS)/eco_route_drc.rpt \
	  $(NULL_ORFS) run RUN_SCRIPT=$(ECO_DIR)/null.tcl RUN_LOG_NAME_STEM=eco_null

null-eco: $(NULL_RESULTS)/6_1_fill.odb
	NULL_START=$(ECO_START)/6_final.odb NULL_END=$(NULL_RESULTS)/6_1_fill.odb NULL_WORK=$(NULL_REPORTS) \
	  openroad -no_init -threads 1 -exit $(ECO_DIR)/same_wires.tcl
