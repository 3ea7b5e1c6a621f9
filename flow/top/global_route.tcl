# Capacity held back per layer. The distribution and return buses crowd the
# spine's lower layers, and a wider reserve there shortens detailed routing.
set_global_routing_layer_adjustment M2 0.35
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-M7 0.20
set_routing_layers -signal M2-M7 -clock M4-M7

# the HB delay cells for hold repair, as after the tree
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]

# Column balance on global routes. The trunk to the east tap detours around
# the spine's bus traffic, which the tree hook's placement estimate cannot see
# (top route 2: east pins 39 ps after the west ones), so the two columns are
# balanced again on a first global route, before the flow's own.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc column_arrival { side } {
  set latest 0
  foreach iterm [[[ord::get_db_block] findNet slice_clock_$side] getITerms] {
    if { [[[$iterm getInst] getMaster] getName] eq "wcg_slice" } {
      set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set latest [expr { max($latest, [get_property $pin arrival_max_rise]) }]
    }
  }
  return $latest
}

global_route -congestion_iterations 30
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
sta::worst_slack_cmd max
set gap [expr { [column_arrival east] - [column_arrival west] }]
utl::info FLW 974 [format "slice clock columns on global routes: west %.1f ps, east %.1f ps" \
  [column_arrival west] [column_arrival east]]
set increment 20.0
set step 0
while { abs($gap) > $increment / 2 && $step < 6 } {
  set early [expr { $gap > 0 ? "west" : "east" }]
  lassign [[[$block findInst slice_clock_tap_$early] findITerm A] getAvgXY] found x y
  global_route -start_incremental
  insert_buffer -load_pins [list slice_clock_tap_$early/A] -buffer_cell $::env(CTS_BUF_LIST) \
    -buffer_name column_balance_$step -net_name column_balance_net_$step \
    -location [list [expr { double($x) / $dbu - 2 - $step }] [expr { double($y) / $dbu }]]
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  set next [expr { [column_arrival east] - [column_arrival west] }]
  set increment [expr { abs($next - $gap) }]
  set gap $next
  incr step
}
utl::info FLW 975 [format "%d column balance buffers, west %.1f ps, east %.1f ps" $step \
  [column_arrival west] [column_arrival east]]
