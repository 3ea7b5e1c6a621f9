global_route -end_incremental -verbose

# The router reads the routed wires of a net with a non-default rule without
# their taper marks, so the default-rule vias at its pins count against the
# rule's double spacing. Nets that keep their wires therefore lose the rule
# while the router runs and get it back after, which changes no shape since
# the rule's widths are the default ones. Nets routed again keep it.
set rules {}
foreach net [[ord::get_db_block] getNets] {
  set rule [$net getNonDefaultRule]
  if { $rule ne "NULL" && [$net getWire] ne "NULL" } {
    lappend rules $net $rule
    $net setNonDefaultRule NULL
  }
}
utl::info FLW 990 "[expr { [llength $rules] / 2 }] routed nets leave their non-default rule for the route"

set drc_report $::env(ECO_DRC_REPORT)
file delete $drc_report
detailed_route -output_drc $drc_report -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
foreach {net rule} $rules {
  $net setNonDefaultRule $rule
}
source $::env(SHARED_FLOW_DIR)/eco_route_check.tcl

# fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(RESULTS_DIR)/6_1_fill.odb
