# Store, clock, reset and scan pins stand on the west edge and mesh pins on the
# east edge, all on M4 tracks within the spine. The clock sits on the spine's
# centre line, with the store data north of it and the rest south of it.
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set grid [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
lassign [$grid getGridPatternY 0] track_origin track_count track_step

proc port_bits { block pattern } {
  set names {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if { [string match $pattern $name] && [$bterm getSigType] == "SIGNAL" } {
      set bit 0
      regexp {\[([0-9]+)\]$} $name -> bit
      lappend names [list $name $bit]
    }
  }
  return [lmap entry [lsort -integer -index 1 $names] { lindex $entry 0 }]
}

# spread pins evenly on M4 tracks between two heights (um), from north to south
proc place_span { names edge_x bottom top } {
  upvar 1 track_origin origin track_step step dbu dbu
  set count [llength $names]
  set first [expr { int(ceil(($bottom * $dbu - $origin) / double($step))) }]
  set last [expr { int(floor(($top * $dbu - $origin) / double($step))) }]
  set tracks [expr { $last - $first + 1 }]
  if { $tracks < $count } {
    utl::error FLW 940 "$count pins do not fit between $bottom and $top um"
  }
  set index 0
  foreach name $names {
    set track [expr { $last - ($index * ($tracks - 1)) / max($count - 1, 1) }]
    set y [expr { double($origin + $track * $step) / $dbu }]
    place_pin -pin_name $name -layer M4 -location [list $edge_x $y] -pin_size {0.192 0.024} -force_to_die_boundary
    incr index
  }
}

set spine_bottom $::env(SLICE_HEIGHT)
set spine_top [expr { $spine_bottom + $::env(SPINE_HEIGHT) }]
set centre [expr { ($spine_bottom + $spine_top) / 2 }]
set east [expr { double([$die xMax]) / $dbu }]
set margin 1.0

# west edge
set north {}
foreach bus {st_data st_mask} {
  lappend north {*}[port_bits $block "${bus}*"]
}
set south {}
foreach bus {st_addr st_valid st_ready rst_n scan_en scan_in scan_out} {
  lappend south {*}[port_bits $block "${bus}*"]
}
place_span clk 0 [expr { $centre - 0.03 }] [expr { $centre + 0.03 }]
place_span $north 0 [expr { $centre + 0.5 }] [expr { $spine_top - $margin }]
place_span $south 0 [expr { $spine_bottom + $margin }] [expr { $centre - 0.5 }]

# east edge
set mesh {}
foreach bus {mesh_credit mesh_valid mesh_head mesh_tail mesh_data} {
  lappend mesh {*}[port_bits $block "${bus}*"]
}
place_span $mesh $east [expr { $spine_bottom + $margin }] [expr { $spine_top - $margin }]
