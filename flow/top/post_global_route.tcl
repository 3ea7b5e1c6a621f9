# slice pins on the final global routes
# The flow routes every net again after the balance in the hook before it,
# which left the east slice pins 12.4 ps after the west ones in top run 6.
# The pins are balanced once more here, by the same delay buffers inside an
# incremental route, on the routes that detailed routing follows. The procs
# come from that earlier hook, which ran in this session.
set block [ord::get_db_block]
set slice_pins {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "wcg_slice" } {
    lappend slice_pins [$inst getName]/clk
  }
}
source $::env(TOP_FLOW_DIR)/slice_window.tcl
lassign [slice_tree_window SS] inside(min) inside(max) inside_source

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
sta::worst_slack_cmd max
lassign [clock_figures $slice_pins $inside(min) $inside(max)] early late lead offset first last early_pin late_pin
utl::info FLW 989 [format "after the flow's global route: slice pins %.1f to %.1f ps, spine registers %.1f to %.1f ps" \
  $early $late $first $last]

set increment 20.0
set step 0
while { $late - $early > $increment / 2 && $step < 4 } {
  set previous_early $early_pin
  delay_buffer $lead slice_clock_final_balance_$step
  set gap [expr { $late - $early }]
  lassign [clock_figures $slice_pins $inside(min) $inside(max)] early late lead offset first last early_pin late_pin
  set increment [expr { max(10.0, abs($gap - ($late - $early))) }]
  incr step
  if { $late_pin eq $previous_early } {
    break
  }
}
utl::info FLW 990 [format "%d pin buffers: slice pins %.1f to %.1f ps, spine registers %.1f to %.1f ps" \
  $step $early $late $first $last]

# flit and st_ready output hold
# The global routes put the flit registers' clock later at FF than the
# extracted routes do, and the outputs' hold slack fell by 20 to 45 ps
# between the two in top run 9 (-7.1 ps routed after +22.0 ps here). Port
# paths see the whole error, while register paths lose it on both sides. So
# the flit outputs are repaired once more, against their hold bound moved by
# that error, and the bound is put back before the database is written.
# st_ready is held to the compute tile's edge in the same way.
set flit_hold_error 45.0
set sdc_copy [file join $::env(RESULTS_DIR) 5_1_grt_flit_hold.sdc]
write_sdc -no_timestamp $sdc_copy
set file [open $sdc_copy]
set flit_bounds [lsearch -all -inline -regexp [split [read $file] \n] {^set_output_delay \S+ .* -min .*(mesh_|st_ready)}]
close $file
file delete $sdc_copy

# written without -add_delay, which would keep the lower of two minimum delays
set flit_bounds [lmap line $flit_bounds { string map {" -add_delay" ""} $line }]
foreach line $flit_bounds {
  regexp {^set_output_delay (\S+) (.*)$} $line match value rest
  eval set_output_delay [expr { $value - $flit_hold_error }] $rest
}
estimate_parasitics -global_routing
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin 0 -verbose
foreach line $flit_bounds {
  eval $line
}
write_sdc -no_timestamp $sdc_copy
set file [open $sdc_copy]
set restored [lsearch -all -inline -regexp [split [read $file] \n] {^set_output_delay \S+ .* -min .*(mesh_|st_ready)}]
close $file
file delete $sdc_copy
if { [lmap line $restored { string map {" -add_delay" ""} $line }] ne $flit_bounds } {
  error "the flit outputs' hold bounds were not put back as the constraints give them"
}
utl::info FLW 991 "[llength $flit_bounds] flit and st_ready output hold bounds repaired $flit_hold_error ps clear of the estimate"

# slew and load after the repairs
# The flow's timing repair left two staging SRAM data inputs, each driven by
# an INVx1 across the spine, at 360 ps on global routes in top run 9.
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -violators
