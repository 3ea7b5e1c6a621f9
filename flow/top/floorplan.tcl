# The slices stand in a 2x2 with a plain channel between the columns and the
# spine between the pairs. The lower pair is mirrored (MX), so every slice
# faces the spine with its pins. The staging SRAMs stand in the spine as two
# facing pairs astride the channel column, the tag SRAM east of them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

set slice_width $::env(SLICE_WIDTH)
set slice_height $::env(SLICE_HEIGHT)
set channel $::env(SLICE_CHANNEL)
set spine_bottom $slice_height
set spine_top [expr { $slice_height + $::env(SPINE_HEIGHT) }]
set east_column [expr { $slice_width + $channel }]
set column_centre [expr { $slice_width + $channel / 2 }]

proc instances_of { block master } {
  set found {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] == $master } {
      lappend found $inst
    }
  }
  return [lsort -command { apply {{a b} { string compare [$a getName] [$b getName] }} } $found]
}

# slices
set slices [instances_of $block wcg_slice]
if { [llength $slices] != 4 } {
  utl::error FLW 950 "expected 4 slices, found [llength $slices]"
}
set slice_places [dict create \
  u_slice0 [list 0 $spine_top R0] \
  u_slice1 [list $east_column $spine_top R0] \
  u_slice2 [list 0 0 MX] \
  u_slice3 [list $east_column 0 MX]]
foreach slice $slices {
  lassign [dict get $slice_places [$slice getName]] x y orientation
  place_macro -macro_name [$slice getName] -location [list $x $y] -orientation $orientation
}

# staging SRAMs: MY then R0 in each pair, so that the M4 pins of a pair face
# each other across a pin channel
set lanes [instances_of $block fakeregfile_128x64]
if { [llength $lanes] != 4 } {
  utl::error FLW 951 "expected 4 staging SRAMs, found [llength $lanes]"
}
set lane_master [[lindex $lanes 0] getMaster]
set lane_width [expr { double([$lane_master getWidth]) / $dbu }]
set lane_height [expr { double([$lane_master getHeight]) / $dbu }]
set pin_channel $::env(SRAM_PIN_CHANNEL)
set back_gap 2.0
set pair_width [expr { 2 * $lane_width + $pin_channel }]
set lane_y [expr { $spine_bottom + ($::env(SPINE_HEIGHT) - $lane_height) / 2 }]
set west_pair [expr { $column_centre - $back_gap / 2 - $pair_width }]
set east_pair [expr { $column_centre + $back_gap / 2 }]
foreach {index pair_x} [list 0 $west_pair 2 $east_pair] {
  place_macro -macro_name [[lindex $lanes $index] getName] -orientation MY \
    -location [list $pair_x $lane_y]
  place_macro -macro_name [[lindex $lanes [expr { $index + 1 }]] getName] -orientation R0 \
    -location [list [expr { $pair_x + $lane_width + $pin_channel }] $lane_y]
}

# tag SRAM, pins east towards the header builder
set tags [instances_of $block fakeregfile_64x64]
set tag_master [[lindex $tags 0] getMaster]
set tag_height [expr { double([$tag_master getHeight]) / $dbu }]
set tag_x [expr { $east_pair + $pair_width + $pin_channel }]
set tag_y [expr { $spine_bottom + ($::env(SPINE_HEIGHT) - $tag_height) / 2 }]
place_macro -macro_name [[lindex $tags 0] getName] -orientation MY -location [list $tag_x $tag_y]

set halo [expr { round($::env(SRAM_HALO) * $dbu) }]
foreach sram [concat $lanes $tags] {
  $sram setHalo $halo $halo $halo $halo 0
}

# Standard cells belong to the spine alone. Rows outside it are removed, which
# also keeps the channel between the slice columns free of cells and taps.
set keep_bottom [expr { round($spine_bottom * $dbu) }]
set keep_top [expr { round($spine_top * $dbu) }]
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box yMin] < $keep_bottom || [$box yMax] > $keep_top } {
    odb::dbRow_destroy $row
  }
}

# Each slice's distribution register and return queue stay beside that
# slice's pins, in the half of the spine that faces it.
set centre_y [expr { ($spine_bottom + $spine_top) / 2 }]
set half_bands [dict create \
  0 [list $centre_y $spine_top 0] \
  1 [list $centre_y $spine_top $east_column] \
  2 [list $spine_bottom $centre_y 0] \
  3 [list $spine_bottom $centre_y $east_column]]
set pin_middle [expr { $slice_width / 2 }]
dict for {slice band} $half_bands {
  lassign $band bottom top left
  foreach {unit west east} [list u_dist_port 0 [expr { $pin_middle + 4 }] u_ret_queue [expr { $pin_middle - 4 }] $slice_width] {
    set region [odb::dbRegion_create $block ${unit}${slice}_region]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [expr { round(($left + $west) * $dbu) }] [expr { round($bottom * $dbu) }] \
      [expr { round(($left + $east) * $dbu) }] [expr { round($top * $dbu) }]
    set members 0
    foreach inst [$block getInsts] {
      if { [string match "${unit}${slice}/*" [$inst getName]] } {
        $region addInst $inst
        incr members
      }
    }
    utl::info FLW 952 "${unit}${slice}: $members cells in its region"
  }
}
