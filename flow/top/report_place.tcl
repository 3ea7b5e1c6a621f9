# Placed timing of the top at the slow corner, in func with scan_en held low,
# the slices taken from their timing view. Spine utilization is the cell and
# SRAM area over the spine's area.
set platform $::env(FLOW_HOME)/platforms/asap7
set ::env(SIGNOFF_MODE) func
set ::env(SIGNOFF_ROLE) slow

foreach path [glob $platform/lib/NLDM/asap7sc7p5t_*VT_SS_nldm_2*.lib*] {
  if { [regexp {_(L|R|SL)VT_} $path] } {
    read_liberty $path
  }
}
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_liberty $::env(SLICE_VIEWS)/wcg_slice_SS.lib
read_db $::env(ODB_FILE)
source $platform/setRC.tcl
estimate_parasitics -placement
read_sdc $::env(PROJECT_DIR)/constraints/wcg_top.sdc

report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_checks -path_delay min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

# worst endpoints; the clock is ideal until the tree is built, so ports timed
# against the pin (mesh) still lack the insertion delay here
report_checks -path_delay max -group_path_count 12 -format end
report_checks -path_delay min -group_path_count 12 -format end

# die and spine
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr { double([$die dx]) / $dbu }]
set die_height [expr { double([$die dy]) / $dbu }]
set spine_bottom [expr { $::env(SLICE_HEIGHT) * $dbu }]
set spine_top [expr { ($::env(SLICE_HEIGHT) + $::env(SPINE_HEIGHT)) * $dbu }]
set cell_area 0
set sram_area 0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  set area [expr { double([$box getDX]) * [$box getDY] / ($dbu * $dbu) }]
  if { [$master getName] eq "wcg_slice" } {
    continue
  }
  if { [$box yMin] < $spine_bottom || [$box yMax] > $spine_top } {
    utl::warn FLW 960 "[$inst getName] lies outside the spine"
  }
  if { [$master isBlock] } {
    set sram_area [expr { $sram_area + $area }]
  } else {
    set cell_area [expr { $cell_area + $area }]
    incr cell_count
  }
}
set spine_area [expr { $die_width * $::env(SPINE_HEIGHT) }]
puts [format "die %.2f x %.2f um, %.0f um2" $die_width $die_height [expr { $die_width * $die_height }]]
puts [format "spine %.0f um2: %d cells %.0f um2, SRAMs %.0f um2, utilization %.1f%%" $spine_area $cell_count \
  $cell_area $sram_area [expr { 100 * ($cell_area + $sram_area) / $spine_area }]]
