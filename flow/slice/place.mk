# global placement
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY_LB_ADDON = 0.20
export POST_GLOBAL_PLACE_TCL = $(SHARED_FLOW_DIR)/scan_stitch.tcl

# repair and detailed placement
export TNS_END_PERCENT = 100
