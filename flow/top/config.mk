export DESIGN_NAME = wcg_top
export DESIGN_NICKNAME = wcg_top
export PLATFORM = asap7

export PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))/../..)
export TOP_FLOW_DIR = $(PROJECT_DIR)/flow/top
export SHARED_FLOW_DIR = $(PROJECT_DIR)/flow/scripts

# slice views: the slice flow's abstract once it exists, else the top's own
SLICE_FLOW_VIEWS = $(PROJECT_DIR)/build/slice/results/asap7/wcg_slice/eco
TOP_OWN_VIEWS = $(PROJECT_DIR)/build/top/views
export SLICE_VIEWS ?= $(if $(wildcard $(SLICE_FLOW_VIEWS)/wcg_slice.lef),$(SLICE_FLOW_VIEWS),$(TOP_OWN_VIEWS))

# synthesis, with the slice as a black box from its timing view
TOP_RTL = $(addprefix $(PROJECT_DIR)/rtl/,wcg_pkg.sv wcg_clock_gate.sv wcg_sram_64x64.sv wcg_sram_128x64.sv \
  wcg_reg_bank.sv wcg_store_in.sv wcg_dist_port.sv wcg_ret_queue.sv wcg_inject_arb.sv wcg_header_builder.sv \
  wcg_stage_fifo.sv wcg_mesh_port.sv wcg_top.sv)
export VERILOG_FILES = $(TOP_RTL) $(TOP_OWN_VIEWS)/wcg_slice_ports.v
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_DIR)/constraints/wcg_top.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1000
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# macros: tag and staging SRAMs, and the four slices
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
  $(SLICE_VIEWS)/wcg_slice.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
  $(SLICE_VIEWS)/wcg_slice_SS.lib
export GDS_ALLOW_EMPTY = fake.*

# floorplan: two slice columns with a 12 um channel, and a spine between
# the pairs, sized from the slice's abstract. The die is rounded up to whole
# sites and rows, so a sliver is left at the east and north edges.
export SLICE_CHANNEL = 12.0
# The spine is 70 um high. At 50 um, global routing fell about 660 horizontal
# tracks short where the buses cross the SRAM row, because the SRAMs block M2
# to M4 and the slices every layer below M7.
export SPINE_HEIGHT = 70.0
SLICE_SIZE := $(shell sed -n 's/^ *SIZE \([0-9.]*\) BY \([0-9.]*\) ;.*/\1 \2/p' $(SLICE_VIEWS)/wcg_slice.lef)
export SLICE_WIDTH = $(word 1,$(SLICE_SIZE))
export SLICE_HEIGHT = $(word 2,$(SLICE_SIZE))
DIE_SIZE := $(shell awk 'function up(value, step) { count = int(value / step); return (value / step - count > 1e-6 ? count + 1 : count) * step } \
  BEGIN { printf "%.3f %.3f", up(2 * $(SLICE_WIDTH) + $(SLICE_CHANNEL), 0.054), up(2 * $(SLICE_HEIGHT) + $(SPINE_HEIGHT), 0.27) }')
export DIE_AREA = 0 0 $(DIE_SIZE)
export CORE_AREA = 0 0 $(DIE_SIZE)
export FOOTPRINT_TCL = $(TOP_FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(SHARED_FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/floorplan.tcl
export SRAM_PIN_CHANNEL = 6.0
export SRAM_HALO = 2.0
export MACRO_ROWS_HALO_X = 2.0
export MACRO_ROWS_HALO_Y = 2.0
export PDN_TCL = $(TOP_FLOW_DIR)/pdn.tcl

# placement
# Timing-driven global placement stops with RSZ-2008 (wire step options empty)
# while it rebuffers a store input, so the top places by wire length alone.
export PLACE_DENSITY = 0.65
# repair aims under the limits by the slice's margins
export SLEW_MARGIN = 20
export CAP_MARGIN = 10
export GPL_TIMING_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/post_global_place.tcl

# routing layers: signals to M7, supplies on M8 and M9
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# clock tree: the spine's register tree from the stock builder, then the
# trunk, the slice tree, the spine branch's delay and the SRAM taps from the
# hooks, then repair at both corners once the port budgets have been referred
# to the built tree. The constraints' path is passed on under its own name,
# because the flow drops SDC_FILE after synthesis.
TOP_MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TOP_MACRO_LIBS) $(SLICE_VIEWS)/wcg_slice_SS.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TOP_MACRO_LIBS) $(SLICE_VIEWS)/wcg_slice_FF.lib
export TOP_CONSTRAINTS = $(PROJECT_DIR)/constraints/wcg_top.sdc
# SLVT tree buffers, as in the slice: on top run 6's global routes the LVT
# tree put the slice pins at 301 to 313 ps and the slice registers 8.7 ps past
# the insertion limit, and the same routes with SLVT buffers gave 258 to 270 ps
export CTS_BUF_LIST = BUFx12_ASAP7_75t_SL
export PRE_CTS_TCL = $(TOP_FLOW_DIR)/cts.tcl
export POST_CTS_TCL = $(TOP_FLOW_DIR)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# Hold is repaired 10 ps clear, because the top is laid out with slice views
# from the slice's clock tree and timed at the end with the routed ones.
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0

# the SRAMs' lead on the spine's register mean at the slow corner, in ps
export SRAM_CLOCK_LEAD = 25

# global route
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/post_global_route.tcl
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose

# the kit has no antenna rules
export SKIP_ANTENNA_REPAIR = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# detailed route
export DETAILED_ROUTE_END_ITERATION = 64

# final: the slice's layout is merged into the GDS
export ADDITIONAL_GDS = $(PROJECT_DIR)/build/slice/results/asap7/wcg_slice/eco/6_final.gds
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW_DIR)/final.tcl
