source $::env(TOP_FLOW_DIR)/load_corner.tcl
set report [open $::env(REPORTS_DIR)/6_final_timing_$corner.rpt w]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# cells and area, taps and fill left out
set cells 0
set cell_area 0
set macro_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
  } elseif { [$master getType] eq "CORE" && ![$master isFiller] } {
    set cell_area [expr { $cell_area + $area }]
    incr cells
  }
}
set die [$block getDieArea]
puts $report [format "cells %d cell_area_um2 %.1f macro_area_um2 %.1f die_area_um2 %.1f" $cells $cell_area \
  $macro_area [expr { double([$die dx]) * [$die dy] / $dbu / $dbu }]]

# setup and hold
foreach {check delay} {setup max hold min} {
  set worst ""
  set total 0
  set failing 0
  foreach path_end [find_timing_paths -path_delay $delay -slack_max 0 -group_path_count 100000 -endpoint_path_count 1] {
    set slack [get_property $path_end slack]
    if { $worst eq "" || $slack < $worst } {
      set worst $slack
    }
    set total [expr { $total + $slack }]
    incr failing
  }
  if { $failing == 0 } {
    set worst [get_property [lindex [find_timing_paths -path_delay $delay] 0] slack]
  }
  puts $report [format "%s %s wns_ps %.1f tns_ps %.1f failing_endpoints %d" $corner $check $worst $total $failing]
}
close $report

report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 \
  > $::env(REPORTS_DIR)/6_final_paths_${corner}_setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {fanout cap slew} -digits 1 \
  > $::env(REPORTS_DIR)/6_final_paths_${corner}_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS_DIR)/6_final_electrical_$corner.rpt
puts [exec cat $::env(REPORTS_DIR)/6_final_timing_$corner.rpt]

source $::env(TOP_FLOW_DIR)/report_clock.tcl
