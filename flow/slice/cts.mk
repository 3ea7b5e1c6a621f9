# Both corners from the tree onward, with the banks' typical view in each. The
# constraints' path is passed on under its own name, because the flow drops
# SDC_FILE after synthesis.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export SLICE_CONSTRAINTS = $(SLICE_SDC)

# Clock tree in SLVT buffers of one size: LVT gave 355 ps of insertion at SS
# against 308 ps in SLVT, for a few hundred cells.
export CTS_BUF_LIST = BUFx12_ASAP7_75t_SL
export PRE_CTS_TCL = $(SLICE_FLOW_DIR)/cts.tcl
export BANK_CLOCK_LEAD = 25
# a bank more than this many ps before its target gets a delay buffer
export BANK_CLOCK_WINDOW = 8
# Register tree balance (balance.tcl): units further than GATE_CLOCK_WINDOW
# ps from the register mean move, a tree buffer counts as CLOCK_BUFFER_DELAY
# ps (the builder's delay buffers stood 20.6 ps apart at SS in slice run 8),
# and a tap's net takes new units only while it has at most CLOCK_TAP_LOADS
# pins.
export GATE_CLOCK_WINDOW = 6
export CLOCK_BUFFER_DELAY = 20
export CLOCK_TAP_LOADS = 16
# registers with less setup slack than this at SS, before repair, get a clock
# buffer of their own (useful skew, post_cts.tcl)
export USEFUL_SKEW_SLACK = 20
# outputs with less setup than this at SS after repair are taken off shared
# hold cells (hold_split.tcl)
export HOLD_SPLIT_SETUP = 100
export HOLD_SPLIT_ESTIMATE_ERROR = 25

# Timing is repaired in the hook after the tree, once the port budgets have
# been referred to the built tree.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(SLICE_FLOW_DIR)/post_cts.tcl
# Hold is repaired 15 ps clear: at 5 ps one scan path missed by 0.035 ps once
# routed, and flat timing reads hold inside a block 4 to 6 ps worse than alone.
export HOLD_SLACK_MARGIN = 15
# Setup is repaired 10 ps clear: slice run 5 met setup in repair (+1.2 ps on
# global routes), ended at -2.7 ps once routed, and sign-off, which drives the
# inputs from the RVT buffer that the flow does not load, read -4.9 ps.
export SETUP_SLACK_MARGIN = 10
