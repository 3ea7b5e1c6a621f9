# The top's ECO, timed with the views of the slice that sign-off reads. The
# stage is defined with the slice's. It goes from the routed database into the
# eco variant, which sign-off, the views and flat timing read. With no miss to
# mend it passes the routed database on unchanged.
TOP_ECO_RESULTS = $(TOP_WORK)/results/asap7/wcg_top/eco
TOP_ECO_REPORTS = $(TOP_WORK)/reports/asap7/wcg_top/eco
TOP_ECO_ORFS = $(TOP_BACK_ORFS) SLICE_VIEWS=$(TOP_SIGNOFF_VIEWS) FLOW_VARIANT=eco
TOP_ECO_MACRO_LIBS = $(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/,fakeregfile_64x64.lib fakeregfile_128x64.lib)
TOP_ECO_LIBS = $(foreach corner,SS TT FF,ECO_LIBS_$(corner)='$(TOP_ECO_MACRO_LIBS) $(TOP_SIGNOFF_VIEWS)/wcg_slice_$(corner).lib')

.PHONY: top-eco
$(TOP_ECO_RESULTS)/6_final.gds: $(TOP_RESULTS)/6_final.gds
	$(call eco_stage,$(TOP_ECO_ORFS),$(TOP_RESULTS),$(TOP_ECO_RESULTS),$(TOP_ECO_REPORTS),$(PROJECT_DIR)/constraints/wcg_top.sdc,$(TOP_ECO_LIBS))

top-eco: $(TOP_ECO_RESULTS)/6_final.gds
