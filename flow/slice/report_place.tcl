source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set report [open $::env(REPORTS_DIR)/3_place_timing.rpt w]
set block [ord::get_db_block]

# cells and threshold voltage mix, taps and fill left out
set counts [dict create L 0 SL 0 other 0]
set cell_area 0
set macro_area 0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
    continue
  }
  if { [$master getType] != "CORE" } {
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

# setup at the slow corner
puts $report [format "wns_ns %.3f" [expr { [sta::worst_slack_cmd max] * 1e9 }]]
puts $report [format "tns_ns %.3f" [expr { [sta::total_negative_slack_cmd max] * 1e9 }]]

# worst endpoints with their unit and logic depth
proc unit_of { name } {
  set parts [split [string map {\\ {}} $name] /]
  if { [llength $parts] < 3 } {
    return wcg_slice
  }
  return [join [lrange $parts 0 end-2] /]
}

puts $report "\nslack_ns depth start_unit end_unit startpoint endpoint"
foreach path_end [find_timing_paths -path_delay max -group_path_count 40 -endpoint_path_count 1 -sort_by_slack] {
  set start_cell ""
  catch { set start_cell [get_full_name [get_cells -quiet -of_objects [get_property $path_end startpoint]]] }
  set depth 0
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if { [get_property $pin direction] == "output" && [get_full_name [get_cells -of_objects $pin]] != $start_cell } {
      incr depth
    }
  }
  set start [get_full_name [get_property $path_end startpoint]]
  set end [get_full_name [get_property $path_end endpoint]]
  puts $report [format "%.3f %d %s %s %s %s" [expr { [get_property $path_end slack] / 1000.0 }] $depth \
    [unit_of $start] [unit_of $end] $start $end]
}
close $report

report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 \
  > $::env(REPORTS_DIR)/3_place_paths.rpt
puts [exec cat $::env(REPORTS_DIR)/3_place_timing.rpt]
