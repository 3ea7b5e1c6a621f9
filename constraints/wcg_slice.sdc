# mode and period
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
set clk_period 1000
if {$mode eq "shift"} {
  set clk_period 10000
}

# Port budgets, one set for all four instances, revised once from the first
# flat timing with extracted parasitics. The negative minimums make the slice
# hold its port paths past the instance's mean register clock, because the
# top's registers at the other end are clocked apart from the slice's. In
# shift every port gets 25% of the period, since the scan ports pass straight
# through the top, whose own ports take 20%.
set input_budget 450
set input_hold_budget -80
set output_budget 600
set output_hold_budget -100
if {$mode eq "shift"} {
  set input_budget [expr {0.25 * $clk_period}]
  set output_budget [expr {0.25 * $clk_period}]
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

# the buffer SRAMs have a typical view only, so they take 10% each way
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# scan_en holds the mode at sign-off. The flow leaves it free, so shift paths are
# timed at the functional period there and get hold repair at every corner.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis [expr {$mode eq "shift"}] [get_ports scan_en]
}

# drivers and loads
set distribution [get_ports {dist_valid dist_flush dist_line* dist_half dist_dest* dist_mask* dist_data*}]
set settings [get_ports {cfg_age_tick cfg_age_limit* cfg_fill_limit* slice_id*}]
set test_inputs [get_ports {scan_en scan_in*}]
set returns [get_ports {ret_valid ret_head ret_tail ret_data*}]

# write_timing_model counts the clock port's driving cell into every arc, so the
# timing views are written with the drivers left out
if {![info exists ::env(TIMING_VIEW)] || !$::env(TIMING_VIEW)} {
  # The flow loads only the LVT and SLVT libraries, which lack the RVT driver
  # that sign-off reads, so it takes the LVT buffer of the same drive.
  set driver BUFx4_ASAP7_75t_R
  if {![llength [get_lib_cells -quiet */$driver]]} {
    set driver BUFx4_ASAP7_75t_L
  }
  set_driving_cell -lib_cell $driver -pin Y [all_inputs]
}
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# reset
set_input_delay {*}$outside -max $input_budget [get_ports rst_n]
set_input_delay {*}$outside -min $input_hold_budget [get_ports rst_n]

# distribution in, credit out
set_input_delay {*}$outside -max $input_budget $distribution
set_input_delay {*}$outside -min $input_hold_budget $distribution
set_output_delay {*}$outside -max $output_budget [get_ports dist_credit]
set_output_delay {*}$outside -min $output_hold_budget [get_ports dist_credit]

# settings
set_input_delay {*}$outside -max $input_budget $settings
set_input_delay {*}$outside -min $input_hold_budget $settings

# returns out, credit in
set_output_delay {*}$outside -max $output_budget $returns
set_output_delay {*}$outside -min $output_hold_budget $returns
set_input_delay {*}$outside -max $input_budget [get_ports ret_credit]
set_input_delay {*}$outside -min $input_hold_budget [get_ports ret_credit]

# Scan keeps a minimum of 0. The top holds scan_en by case analysis, and the
# scan data paths kept at least 21 ps of hold in flat timing, so the 12,719
# scan enable pins need no hold delay for the top's clock offset.
set_input_delay {*}$outside -max $input_budget $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set_output_delay {*}$outside -max $output_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
