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
