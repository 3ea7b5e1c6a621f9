# mode, period and corner
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
set clk_period 1000
if {$mode eq "shift"} {
  set clk_period 10000
}
set role fast
if {[info exists ::env(SIGNOFF_ROLE)]} {
  set role $::env(SIGNOFF_ROLE)
}

# clk
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the tag and staging SRAMs have a typical view only, so they take 10% each way
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_128x64}]

# scan_en holds the mode at sign-off. The flow leaves it free, so shift paths are
# timed at the functional period there and get hold repair at every corner.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis [expr {$mode eq "shift"}] [get_ports scan_en]
}

# drivers and loads
set store_inputs [get_ports {st_valid st_addr* st_mask* st_data*}]
set mesh_outputs [get_ports {mesh_valid mesh_head mesh_tail mesh_data*}]
set test_inputs [get_ports {scan_en scan_in*}]

# The flow loads only the LVT and SLVT libraries, which lack the RVT driver
# that sign-off reads, so it takes the LVT buffer of the same drive.
set driver BUFx4_ASAP7_75t_R
if {![llength [get_lib_cells -quiet */$driver]]} {
  set driver BUFx4_ASAP7_75t_L
}
set_driving_cell -lib_cell $driver -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 10 $mesh_outputs

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# test ports against the mean arrival, every port in shift at 20% of the period
set budget 350
if {$mode eq "shift"} {
  set budget [expr {0.2 * $clk_period}]
}

# neighbouring tiles
# The compute tile's and the router's registers are clocked 600 ps after our
# clock pin at SS. At TT and FF their trees are taken to scale as this block's
# own tree does (0.786 and 0.668), which puts their edge at 471.6 ps and
# 400.8 ps. Hold against their capture edge is rounded up to the next 10 ps,
# and the earliest store launch down to 10 ps and then 10 ps more, so that a
# layout whose tree scales a little differently still stays inside the rule.
# The credit keeps 400 ps and 300 ps, which lie further below it.
# The flow repairs both corners in one session with the fast figures, because
# delay cells that hold 410 ps at FF give over 600 ps at SS. Sign-off gives
# each corner its own earliest input figure, since the fast one at SS would
# ask for delay at the capture registers. For the same reason the flow's
# session takes the SS store figure, which would otherwise put about 100 ps of
# delay on every store input. At FF the store inputs hold by about 60 ps
# without delay, and sign-off checks them there with the fast figure.
set capture_hold -410
set store_min 390
set credit_min 300
if {![info exists ::env(SIGNOFF_ROLE)]} {
  set store_min 600
}
if {$role eq "typical"} {
  set capture_hold -480
  set store_min 460
  set credit_min 400
} elseif {$role ne "fast"} {
  set capture_hold -600
  set store_min 600
  set credit_min 600
}

# reset and store port
# The tile takes 350 ps of each path from its 600 ps edge, so 950 ps in and
# -250 ps out.
if {$mode eq "func"} {
  set_input_delay -clock clk -max 950 [get_ports rst_n]
  set_input_delay -clock clk -min $store_min [get_ports rst_n]
  set_input_delay -clock clk -max 950 $store_inputs
  set_input_delay -clock clk -min $store_min $store_inputs
  set_output_delay -clock clk -max -250 [get_ports st_ready]
  set_output_delay -clock clk -min $capture_hold [get_ports st_ready]
} else {
  set_input_delay {*}$outside -max $budget [get_ports rst_n]
  set_input_delay {*}$outside -min 0 [get_ports rst_n]
  set_input_delay {*}$outside -max $budget $store_inputs
  set_input_delay {*}$outside -min 0 $store_inputs
  set_output_delay {*}$outside -max $budget [get_ports st_ready]
  set_output_delay {*}$outside -min 0 [get_ports st_ready]
}

# mesh port
# The router takes 500 ps of each path from its 600 ps edge, so 1100 ps in
# and -100 ps out.
if {$mode eq "func"} {
  set_input_delay -clock clk -max 1100 [get_ports mesh_credit]
  set_input_delay -clock clk -min $credit_min [get_ports mesh_credit]
  set_output_delay -clock clk -max -100 $mesh_outputs
  set_output_delay -clock clk -min $capture_hold $mesh_outputs
} else {
  set_input_delay {*}$outside -max $budget [get_ports mesh_credit]
  set_input_delay {*}$outside -min 0 [get_ports mesh_credit]
  set_output_delay {*}$outside -max $budget $mesh_outputs
  set_output_delay {*}$outside -min 0 $mesh_outputs
}

# scan
set_input_delay {*}$outside -max $budget $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set_output_delay {*}$outside -max $budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
