# The eight banks stand in one row along the north edge as four facing pairs,
# FN then N, so that the M4 pins of a pair face each other across a pin
# channel. The banks' origins sit on the placement rows and their pins on M4
# tracks.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

set banks {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "fakeregfile_64x64" } {
    lappend banks $inst
  }
}
set banks [lsort -command { apply {{a b} { string compare [$a getName] [$b getName] }} } $banks]
if { [llength $banks] != 8 } {
  utl::error FLW 930 "expected 8 banks, found [llength $banks]"
}

set bank_master [[lindex $banks 0] getMaster]
set bank_width [$bank_master getWidth]
set bank_height [$bank_master getHeight]
set channel [expr { round($::env(SLICE_PIN_CHANNEL) * $dbu) }]
set halo [expr { round($::env(SLICE_BANK_HALO) * $dbu) }]

# lowest common step of the rows and the M4 tracks, below the core's top edge
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set m4_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
lassign [$m4_grid getGridPatternY 0] m4_origin m4_count m4_step
set pin_mpin [lindex [[$bank_master findMTerm "raddr_in\[0\]"] getMPins] 0]
set pin_offset [lindex [$pin_mpin getGeometry] 0]
set pin_centre [expr { ([$pin_offset yMin] + [$pin_offset yMax]) / 2 }]
set bank_y [expr { [$core yMax] - $bank_height }]
while { ($bank_y - [$core yMin]) % $row_height != 0 || ($bank_y + $pin_centre - $m4_origin) % $m4_step != 0 } {
  incr bank_y -1
}

# pairs spread evenly across the core, x on the site and M5 grid
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set x_step [expr { $site_width * 8 }]
set pair_width [expr { 2 * $bank_width + $channel }]
set pair_pitch [expr { [$core dx] / 4 }]
for { set pair 0 } { $pair < 4 } { incr pair } {
  set pair_x [expr { [$core xMin] + $pair * $pair_pitch + ($pair_pitch - $pair_width) / 2 }]
  set pair_x [expr { [$core xMin] + (($pair_x - [$core xMin]) / $x_step) * $x_step }]
  set west [lindex $banks [expr { 2 * $pair }]]
  set east [lindex $banks [expr { 2 * $pair + 1 }]]
  place_macro -macro_name [$west getName] -orientation MY \
    -location [list [expr { double($pair_x) / $dbu }] [expr { double($bank_y) / $dbu }]]
  place_macro -macro_name [$east getName] -orientation R0 \
    -location [list [expr { double($pair_x + $bank_width + $channel) / $dbu }] [expr { double($bank_y) / $dbu }]]
}

# halos, and one hard keep-out over the whole bank row. Its gaps are all too
# narrow for rows with their own taps, so the rows there are removed as well.
foreach bank $banks {
  $bank setHalo $halo $halo $halo $halo 0
}
set keepout_y [expr { $bank_y - $halo }]
odb::dbBlockage_create $block [$core xMin] $keepout_y [$core xMax] [$core yMax]
foreach row [$block getRows] {
  if { [[$row getBBox] yMax] > $keepout_y } {
    odb::dbRow_destroy $row
  }
}
utl::info FLW 931 "bank row at y [expr { double($bank_y) / $dbu }] um, keep-out from [expr { double($keepout_y) / $dbu }] um"
