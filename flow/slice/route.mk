# global route
export PRE_GLOBAL_ROUTE_TCL = $(SLICE_FLOW_DIR)/global_route.tcl
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose

# the kit has no antenna rules
export SKIP_ANTENNA_REPAIR = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# detailed route
export DETAILED_ROUTE_END_ITERATION = 64
