# usage: openroad -no_init -exit scripts/check_floorplan.tcl
#   FLOORPLAN_ODB       placed database (default: the slice after global placement)
#   FLOORPLAN_SETTINGS  floorplan settings of the flow (default: flow/slice/floorplan.mk)
set project [file dirname [file dirname [file normalize [info script]]]]
set odb_file $project/build/slice/results/asap7/wcg_slice/base/3_3_place_gp.odb
if { [info exists ::env(FLOORPLAN_ODB)] } {
  set odb_file $::env(FLOORPLAN_ODB)
}
set settings_file $project/flow/slice/floorplan.mk
if { [info exists ::env(FLOORPLAN_SETTINGS)] } {
  set settings_file $::env(FLOORPLAN_SETTINGS)
}

set failures 0
proc fail { message } {
  global failures
  puts "FAIL $message"
  incr failures
}
proc pass { message } {
  puts "ok   $message"
}

# flow settings
set settings [dict create]
set handle [open $settings_file]
foreach line [split [read $handle] \n] {
  if { [regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value] } {
    dict set settings $name $value
  }
}
close $handle
foreach name {MAX_ROUTING_LAYER SLICE_BANK_HALO SLICE_PIN_CHANNEL} {
  if { ![dict exists $settings $name] } {
    fail "$name is not set in $settings_file"
    dict set settings $name 0
  }
}
if { [dict get $settings MAX_ROUTING_LAYER] == "M6" } {
  pass "MAX_ROUTING_LAYER is M6"
} else {
  fail "MAX_ROUTING_LAYER is [dict get $settings MAX_ROUTING_LAYER], the slice routes on M1 to M6"
}

if { ![file exists $odb_file] } {
  fail "no database at $odb_file"
  exit 1
}
read_db $odb_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um { value } {
  upvar 1 dbu dbu
  return [format %.3f [expr { double($value) / $dbu }]]
}

# utilization: cells without taps, and banks, over the core
set cell_area 0.0
set banks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getName] == "fakeregfile_64x64" } {
    lappend banks $inst
  }
  if { [$master getType] == "CORE" || [$master isBlock] } {
    set cell_area [expr { $cell_area + double([$master getWidth]) * [$master getHeight] }]
  }
}
set utilization [expr { 100.0 * $cell_area / ([$core dx] * double([$core dy])) }]
if { $utilization >= 45.0 && $utilization <= 55.0 } {
  pass [format "utilization %.1f%%" $utilization]
} else {
  fail [format "utilization %.1f%%, outside 45%% to 55%%" $utilization]
}

# banks: one row on the north edge, FN then N in pairs, on grid and on track
set halo [expr { round([dict get $settings SLICE_BANK_HALO] * $dbu) }]
set channel [expr { round([dict get $settings SLICE_PIN_CHANNEL] * $dbu) }]
if { [llength $banks] != 8 } {
  fail "[llength $banks] banks, expected 8"
} else {
  set banks [lsort -command { apply {{a b} { expr { [[$a getBBox] xMin] - [[$b getBBox] xMin] }}} } $banks]
  set m4_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
  lassign [$m4_grid getGridPatternY 0] m4_origin m4_count m4_step
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set row_y [[[lindex $banks 0] getBBox] yMin]
  set failures_before $failures
  set index 0
  foreach bank $banks {
    set name [$bank getName]
    set box [$bank getBBox]
    set expected [expr { $index % 2 == 0 ? "MY" : "R0" }]
    if { [$bank getOrient] != $expected } {
      fail "$name is [$bank getOrient], expected $expected in place [expr { $index + 1 }] of the row"
    }
    if { [$box yMin] != $row_y } {
      fail "$name is at y [um [$box yMin]], off the bank row at [um $row_y]"
    }
    if { [$core yMax] - [$box yMax] > 2 * $dbu } {
      fail "$name top edge [um [$box yMax]] is not on the north edge of the core ([um [$core yMax]])"
    }
    if { [$box xMin] % $grid != 0 || [$box yMin] % $grid != 0 } {
      fail "$name is off the manufacturing grid"
    }
    set mpin [lindex [[[$bank getMaster] findMTerm "raddr_in\[0\]"] getMPins] 0]
    set pin_box [lindex [$mpin getGeometry] 0]
    if { ([$box yMin] + ([$pin_box yMin] + [$pin_box yMax]) / 2 - $m4_origin) % $m4_step != 0 } {
      fail "$name pins are off the M4 tracks"
    }
    if { [$bank getPlacementStatus] != "FIRM" && [$bank getPlacementStatus] != "LOCKED" } {
      fail "$name is [$bank getPlacementStatus], not fixed"
    }
    set bank_halo [$bank getHalo]
    if { $bank_halo == "NULL" || [$bank_halo xMin] < $halo || [$bank_halo yMin] < $halo } {
      fail "$name has no halo of [um $halo] um"
    }
    if { $index % 2 == 1 } {
      set west_box [[lindex $banks [expr { $index - 1 }]] getBBox]
      if { [$box xMin] - [$west_box xMax] < $channel } {
        fail "pin channel west of $name is [um [expr { [$box xMin] - [$west_box xMax] }]] um, under [um $channel]"
      }
    }
    incr index
  }
  if { $failures == $failures_before } {
    pass "8 banks in one row on the north edge in FN/N pairs, on grid, on track, with halos"
  }

  # keep-out over the row and its halo
  set keepout_y [expr { $row_y - $halo }]
  set covered 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if { ![$blockage isSoft] && [$box yMin] <= $keepout_y && [$box yMax] >= [$core yMax]
         && [$box xMin] <= [$core xMin] && [$box xMax] >= [$core xMax] } {
      set covered 1
    }
  }
  if { !$covered } {
    fail "no hard keep-out over the bank row from y [um $keepout_y] um"
  }
  foreach row [$block getRows] {
    if { [[$row getBBox] yMax] > $keepout_y } {
      fail "row [$row getName] reaches into the bank keep-out"
      set covered 0
    }
  }

  # global placement leaves cells off the rows, so only a legal placement is searched
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set legal 1
  set intruders 0
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getType] != "CORE" } {
      continue
    }
    set box [$inst getBBox]
    if { ([$box yMin] - [$core yMin]) % $row_height != 0 } {
      set legal 0
    }
    if { [$box yMax] > $keepout_y } {
      incr intruders
    }
  }
  if { $legal && $intruders > 0 } {
    fail "$intruders cells inside the bank keep-out"
  } elseif { $covered } {
    pass "bank keep-out from y [um $keepout_y] um is hard and has no rows"
  }
}

# ports: south edge on M5, distribution west, return east, clock in the middle
set middle [expr { ([$die xMin] + [$die xMax]) / 2 }]
set misplaced 0
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] != "SIGNAL" } {
    continue
  }
  set name [$bterm getName]
  set box [$bterm getBBox]
  set pins [$bterm getBPins]
  if { [llength $pins] == 0 || [[lindex $pins 0] getPlacementStatus] == "NONE" } {
    fail "port $name is not placed"
    incr misplaced
    continue
  }
  set layer [[lindex [[lindex $pins 0] getBoxes] 0] getTechLayer]
  if { [$box yMin] != [$die yMin] } {
    fail "port $name is not on the south edge (y [um [$box yMin]])"
    incr misplaced
  } elseif { [$layer getName] != "M5" } {
    fail "port $name is on [$layer getName], not M5"
    incr misplaced
  } elseif { [string match dist_* $name] && [$box xMax] > $middle } {
    fail "port $name is in the east half (x [um [$box xMin]])"
    incr misplaced
  } elseif { [string match ret_* $name] && [$box xMin] < $middle } {
    fail "port $name is in the west half (x [um [$box xMin]])"
    incr misplaced
  } elseif { $name == "clk" && abs(([$box xMin] + [$box xMax]) / 2 - $middle) > $dbu } {
    fail "clk is [um [expr { ([$box xMin] + [$box xMax]) / 2 - $middle }]] um from the middle of the south edge"
    incr misplaced
  }
}
if { $misplaced == 0 } {
  pass "every port on the south edge on M5, dist_ west, ret_ east, clk in the middle"
}

# supply pins on M6
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set layers {}
  if { $net != "NULL" } {
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend layers [[$box getTechLayer] getName]
        }
      }
    }
  }
  if { [llength $layers] > 0 && [lsort -unique $layers] == "M6" } {
    pass "$net_name pins on M6"
  } else {
    fail "$net_name pins are on {[lsort -unique $layers]}, expected M6 only"
  }
}

# scan chains, traced from scan_in to scan_out through any repair buffers
proc next_hop { net } {
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if { [string match SDFH* $master] && $pin == "SI" } {
      return [list $inst [[$inst findITerm QN] getNet]]
    }
    if { [string match BUF* $master] } {
      return [list "" [[$inst findITerm Y] getNet]]
    }
  }
  return {}
}
set scan_flops 0
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    incr scan_flops
  }
}
set chains 0
set chained 0
for { set chain 0 } { [$block findBTerm "scan_in\[$chain\]"] != "NULL" } { incr chain } {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set out_bterm [$block findBTerm "scan_out\[$chain\]"]
  set length 0
  set closed 0
  while { $net != "NULL" && $length <= $scan_flops } {
    if { [lsearch [$net getBTerms] $out_bterm] >= 0 } {
      set closed 1
      break
    }
    set hop [next_hop $net]
    if { $hop == {} } {
      break
    }
    lassign $hop inst net
    if { $inst != "" } {
      incr length
    }
  }
  if { $closed && $length > 0 } {
    incr chains
    incr chained $length
  } else {
    fail "scan chain $chain is broken after $length flops"
  }
}
if { $chains == 8 && $chained == $scan_flops } {
  pass "8 scan chains hold all $scan_flops scan flops"
} else {
  fail "$chains closed scan chains hold $chained of $scan_flops scan flops, expected 8 holding all"
}
set plain 0
foreach inst [$block getInsts] {
  if { [string match DFF* [[$inst getMaster] getName]] } {
    incr plain
  }
}
if { $plain > 0 } {
  fail "$plain flops are not scan flops"
}

if { $failures > 0 } {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: passed"
