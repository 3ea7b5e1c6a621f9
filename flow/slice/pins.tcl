# Every port is on the south edge, on M5 tracks. Distribution pins fill the
# west half and return pins the east half, with the clock at the centre and
# the settings, reset and scan pins around it.
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set layer [[ord::get_db_tech] findLayer M5]
set grid [$block findTrackGrid $layer]
set track_origin [lindex [$grid getGridPatternX 0] 0]
set track_step [lindex [$grid getGridPatternX 0] 2]

proc port_bits { block pattern } {
  set names {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if { [string match $pattern $name] && [$bterm getSigType] == "SIGNAL" } {
      regexp {\[([0-9]+)\]$} $name -> bit
      if { ![info exists bit] } {
        set bit 0
      }
      lappend names [list $name $bit]
      unset bit
    }
  }
  return [lmap entry [lsort -integer -index 1 $names] { lindex $entry 0 }]
}

# spread pins evenly on M5 tracks between two x positions (um)
proc place_span { names left right } {
  upvar 1 track_origin origin track_step step dbu dbu
  set count [llength $names]
  if { $count == 0 } {
    return
  }
  set first [expr { int(ceil(($left * $dbu - $origin) / double($step))) }]
  set last [expr { int(floor(($right * $dbu - $origin) / double($step))) }]
  set tracks [expr { $last - $first + 1 }]
  if { $tracks < $count } {
    utl::error FLW 920 "$count pins do not fit between $left and $right um"
  }
  set index 0
  foreach name $names {
    set track [expr { $first + ($index * ($tracks - 1)) / max($count - 1, 1) }]
    set x [expr { double($origin + $track * $step) / $dbu }]
    place_pin -pin_name $name -layer M5 -location [list $x 0] -pin_size {0.024 0.192} -force_to_die_boundary
    incr index
  }
}

set width [expr { double([$die dx]) / $dbu }]
set middle [expr { $width / 2 }]
set middle_span 8.0
set edge_margin 2.0

# distribution, from the data bits at the west corner to the controls near the middle
set dist_pins {}
foreach bus {dist_data dist_mask dist_line dist_half dist_dest dist_flush dist_valid dist_credit} {
  lappend dist_pins {*}[port_bits $block "${bus}*"]
}
place_span $dist_pins $edge_margin [expr { $middle - $middle_span }]

# return, from the controls near the middle to the data bits at the east corner
set ret_pins {}
foreach bus {ret_credit ret_valid ret_head ret_tail ret_data} {
  lappend ret_pins {*}[port_bits $block "${bus}*"]
}
place_span $ret_pins [expr { $middle + $middle_span }] [expr { $width - $edge_margin }]

# centre
set west_centre {}
foreach bus {cfg_age_tick cfg_age_limit cfg_fill_limit rst_n scan_en scan_in} {
  lappend west_centre {*}[port_bits $block "${bus}*"]
}
set east_centre {}
foreach bus {slice_id scan_out} {
  lappend east_centre {*}[port_bits $block "${bus}*"]
}
place_span $west_centre [expr { $middle - $middle_span + 1.0 }] [expr { $middle - 1.0 }]
place_span clk [expr { $middle - 0.05 }] [expr { $middle + 0.05 }]
place_span $east_centre [expr { $middle + 1.0 }] [expr { $middle + $middle_span - 1.0 }]

# every signal port must have been placed above
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] == "SIGNAL" && [$bterm getFirstPinPlacementStatus] == "NONE" } {
    utl::error FLW 921 "port [$bterm getName] has no place on the south edge"
  }
}
