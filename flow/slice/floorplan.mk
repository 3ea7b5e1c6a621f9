# Cells after scan and global placement (7,646 um2) and banks (1,873 um2) at
# 24 line entries fill 50% of the core at 145.152 x 131.22 um, in the aspect
# of the plan. Die edges are on 0.432 um in x (sites and M5 tracks) and on two
# rows in y.
export DIE_AREA = 0 0 147.312 133.38
export CORE_AREA = 1.08 1.08 146.232 132.30

# pins, scan swap, banks, taps and grid
export FOOTPRINT_TCL = $(SLICE_FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(SHARED_FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(SLICE_FLOW_DIR)/floorplan.tcl
export PDN_TCL = $(SLICE_FLOW_DIR)/pdn.tcl
export SLICE_PIN_CHANNEL = 8.64
export SLICE_BANK_HALO = 2.0
export MACRO_ROWS_HALO_X = 2.0
export MACRO_ROWS_HALO_Y = 2.0

# routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
