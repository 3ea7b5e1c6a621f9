source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

# Each corner reads the extracted parasitics for itself. They are read again
# after the constraints, so that the output load is timed.
set spef $::env(RESULTS_DIR)/6_final.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
source $::env(SLICE_CONSTRAINTS)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

set report [open $::env(REPORTS_DIR)/6_final_timing.rpt w]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# cells and threshold voltage mix, taps and fill left out
set counts [dict create L 0 SL 0 other 0]
set cell_area 0
set macro_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
    continue
  }
  if { [$master getType] ne "CORE" || [$master isFiller] } {
    continue
  }
  set cell_area [expr { $cell_area + $area }]
  if { [regexp {_ASAP7_75t_(L|SL)$} [$master getName] -> vt] } {
    dict incr counts $vt
  } else {
    dict incr counts other
  }
}
set cells [expr { [dict get $counts L] + [dict get $counts SL] + [dict get $counts other] }]
set core [$block getCoreArea]
set core_area [expr { double([$core dx]) * [$core dy] / $dbu / $dbu }]
puts $report "cells $cells (LVT [dict get $counts L], SLVT [dict get $counts SL], other [dict get $counts other])"
puts $report [format "slvt_share_pct %.1f" [expr { 100.0 * [dict get $counts SL] / $cells }]]
puts $report [format "cell_area_um2 %.1f macro_area_um2 %.1f core_area_um2 %.1f utilization_pct %.1f" \
  $cell_area $macro_area $core_area [expr { 100.0 * ($cell_area + $macro_area) / $core_area }]]

# setup and hold at each corner
foreach corner $::env(CORNERS) {
  foreach {check delay} {setup max hold min} {
    set worst 0
    set total 0
    set failing 0
    foreach path_end [find_timing_paths -path_delay $delay -scenes $corner -slack_max 0 \
      -group_path_count 100000 -endpoint_path_count 1] {
      set slack [get_property $path_end slack]
      set worst [expr { min($worst, $slack) }]
      set total [expr { $total + $slack }]
      incr failing
    }
    if { $failing == 0 } {
      set worst [get_property [lindex [find_timing_paths -path_delay $delay -scenes $corner] 0] slack]
    }
    puts $report [format "%s %s wns_ns %.3f tns_ns %.3f failing_endpoints %d" $corner $check \
      [expr { $worst / 1000.0 }] [expr { $total / 1000.0 }] $failing]
  }
}
close $report

foreach corner $::env(CORNERS) {
  report_checks -path_delay max -scenes $corner -group_path_count 5 -fields {fanout cap slew} -digits 1 \
    > $::env(REPORTS_DIR)/6_final_paths_${corner}_setup.rpt
  report_checks -path_delay min -scenes $corner -group_path_count 5 -fields {fanout cap slew} -digits 1 \
    > $::env(REPORTS_DIR)/6_final_paths_${corner}_hold.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS_DIR)/6_final_electrical.rpt
puts [exec cat $::env(REPORTS_DIR)/6_final_timing.rpt]

source $::env(SLICE_FLOW_DIR)/report_clock.tcl
