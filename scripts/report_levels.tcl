set project [file dirname [file dirname [file normalize [info script]]]]
set slvt_limit 28.0
set channel_limit 12.0
set stages {6_final 5_route 5_3_fillcell 5_2_route 5_1_grt 4_cts 4_1_cts 3_place 3_5_place_dp 3_4_place_resized
  3_3_place_gp 2_floorplan}

set failures 0
proc fail { message } {
  global failures
  puts "FAIL $message"
  incr failures
}
proc pass { message } {
  puts "PASS $message"
}

proc um { value } {
  global dbu
  return [expr { double($value) / $dbu }]
}

# the final database of each level, else its latest stage
set blocks [dict create]
foreach level {wcg_slice wcg_top} {
  set results $project/build/[string range $level 4 end]/results/asap7/$level/base
  set override LEVELS_[string toupper [string range $level 4 end]]_ODB
  if { [info exists ::env($override)] && $::env($override) ne "" } {
    set found $::env($override)
  } else {
    set found ""
    if { [file exists [file dirname $results]/eco/6_final.odb] && [file exists $results/6_final.odb]
         && [file mtime [file dirname $results]/eco/6_final.odb] >= [file mtime $results/6_final.odb] } {
      set found [file dirname $results]/eco/6_final.odb
    }
    foreach stage [expr { $found eq "" ? $stages : {} }] {
      if { [file exists $results/$stage.odb] } {
        set found $results/$stage.odb
        break
      }
    }
  }
  if { $found eq "" } {
    fail "$level: no database under $results"
    continue
  }
  if { ![file exists $found] } {
    fail "$level: no database $found"
    continue
  }
  set db [odb::dbDatabase_create]
  if { [catch { odb::read_db $db $found } message] || [$db getChip] eq "NULL" } {
    fail "$level: $found is unreadable $message"
    continue
  }
  dict set blocks $level [[$db getChip] getBlock]
  puts "$level: [file tail $found] ([file dirname $found])"
}
if { [dict size $blocks] < 2 } {
  puts "report_levels: FAIL, $failures databases missing"
  exit 1
}
set dbu [[dict get $blocks wcg_slice] getDbUnitsPerMicron]

# standard cells by Vt, taps, fill and decap left out
set counts [dict create]
foreach level {wcg_slice wcg_top} {
  set block [dict get $blocks $level]
  set cells 0
  set slvt 0
  set cell_area 0.0
  set slvt_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr { [um [$master getWidth]] * [um [$master getHeight]] }]
    if { [$master isBlock] } {
      set macro_area [expr { $macro_area + $area }]
      continue
    }
    if { ![string match CORE* [$master getType]] || [$master getType] in {CORE_WELLTAP CORE_SPACER}
         || [string match DECAP* [$master getName]] || [string match FILLER* [$master getName]] } {
      continue
    }
    incr cells
    set cell_area [expr { $cell_area + $area }]
    if { [string match *_ASAP7_75t_SL [$master getName]] } {
      incr slvt
      set slvt_area [expr { $slvt_area + $area }]
    }
  }
  dict set counts $level [dict create cells $cells slvt $slvt cell_area $cell_area slvt_area $slvt_area \
    macro_area $macro_area]
}

puts ""
puts [format "%-11s %8s %8s %8s %12s %12s" level cells SLVT "SLVT (%)" "cells (um2)" "blocks (um2)"]
set slice_count [llength [lmap inst [[dict get $blocks wcg_top] getInsts] {
  expr { [[$inst getMaster] getName] eq "wcg_slice" ? $inst : [continue] } }]]
set whole_cells 0
set whole_slvt 0
foreach level {wcg_slice wcg_top} {
  set entry [dict get $counts $level]
  set share [expr { 100.0 * [dict get $entry slvt] / max(1, [dict get $entry cells]) }]
  puts [format "%-11s %8d %8d %8.1f %12.1f %12.1f" $level [dict get $entry cells] [dict get $entry slvt] $share \
    [dict get $entry cell_area] [dict get $entry macro_area]]
  set copies [expr { $level eq "wcg_slice" ? $slice_count : 1 }]
  incr whole_cells [expr { $copies * [dict get $entry cells] }]
  incr whole_slvt [expr { $copies * [dict get $entry slvt] }]
}
set whole_share [expr { 100.0 * $whole_slvt / max(1, $whole_cells) }]
puts [format "%-11s %8d %8d %8.1f" "both levels" $whole_cells $whole_slvt $whole_share]
foreach level {wcg_slice wcg_top} {
  set entry [dict get $counts $level]
  set share [expr { 100.0 * [dict get $entry slvt] / max(1, [dict get $entry cells]) }]
  set line [format "%s SLVT %.1f%% of %d standard cells (limit %.0f%%)" $level $share [dict get $entry cells] $slvt_limit]
  if { [dict get $entry cells] > 0 && $share <= $slvt_limit } {
    pass $line
  } else {
    fail $line
  }
}
set line [format "both levels SLVT %.1f%% of %d standard cells, %d slices counted (limit %.0f%%)" \
  $whole_share $whole_cells $slice_count $slvt_limit]
if { $whole_share <= $slvt_limit } {
  pass $line
} else {
  fail $line
}

# slice utilization: cells and banks over the core
set slice [dict get $blocks wcg_slice]
set core [$slice getCoreArea]
set core_area [expr { [um [$core dx]] * [um [$core dy]] }]
set entry [dict get $counts wcg_slice]
set utilization [expr { 100.0 * ([dict get $entry cell_area] + [dict get $entry macro_area]) / $core_area }]
puts ""
puts [format "wcg_slice utilization %.1f%%: %.1f um2 of cells and %.1f um2 of banks in a %.1f um2 core" $utilization \
  [dict get $entry cell_area] [dict get $entry macro_area] $core_area]

# dies, and the slice's footprint at the top against its own die
puts ""
puts [format "%-11s %10s %10s %12s %8s" level "width (um)" "height (um)" "area (um2)" aspect]
foreach level {wcg_slice wcg_top} {
  set die [[dict get $blocks $level] getDieArea]
  puts [format "%-11s %10.3f %10.3f %12.1f %8.3f" $level [um [$die dx]] [um [$die dy]] \
    [expr { [um [$die dx]] * [um [$die dy]] }] [expr { double([$die dx]) / [$die dy] }]]
}
set top [dict get $blocks wcg_top]
set slice_die [$slice getDieArea]
set places [dict create]
foreach inst [$top getInsts] {
  if { [[$inst getMaster] getName] eq "wcg_slice" } {
    dict set places [$inst getName] $inst
  }
}
set master_width ""
foreach name {u_slice0 u_slice1 u_slice2 u_slice3} {
  if { ![dict exists $places $name] } {
    fail "wcg_top has no $name"
    continue
  }
  set master [[dict get $places $name] getMaster]
  set master_width [um [$master getWidth]]
  set master_height [um [$master getHeight]]
}
if { $master_width ne "" } {
  set line [format "slice footprint at the top %.3f x %.3f um, slice die %.3f x %.3f um" $master_width $master_height \
    [um [$slice_die dx]] [um [$slice_die dy]]]
  if { abs($master_width - [um [$slice_die dx]]) < 0.001 && abs($master_height - [um [$slice_die dy]]) < 0.001 } {
    pass $line
  } else {
    fail $line
  }
}

# channels between the slice columns, and the spine between the pairs
puts ""
foreach {west east} {u_slice0 u_slice1 u_slice2 u_slice3} {
  if { ![dict exists $places $west] || ![dict exists $places $east] } {
    continue
  }
  set west_box [[dict get $places $west] getBBox]
  set east_box [[dict get $places $east] getBBox]
  set gap [um [expr { [$east_box xMin] - [$west_box xMax] }]]
  set line [format "channel %s to %s %.3f um (limit %.0f um)" $west $east $gap $channel_limit]
  if { $gap > 0 && $gap <= $channel_limit + 0.0005 && [$west_box yMin] == [$east_box yMin] } {
    pass $line
  } else {
    fail "$line[expr { [$west_box yMin] != [$east_box yMin] ? ", rows offset" : "" }]"
  }
}
if { [dict exists $places u_slice0] && [dict exists $places u_slice2] } {
  set spine [um [expr { [[[dict get $places u_slice0] getBBox] yMin] - [[[dict get $places u_slice2] getBBox] yMax] }]]
  puts [format "spine between the pairs %.3f um high" $spine]
}

# macro orientations, west to east within each group
proc by_x { insts } {
  return [lsort -command { apply {{a b} { expr { [[$a getBBox] xMin] - [[$b getBBox] xMin] }}} } $insts]
}
proc check_orientations { label insts expected } {
  set found [lmap inst $insts { $inst getOrient }]
  set names [lmap inst $insts { $inst getName }]
  set line "$label: [join [lmap name $names orient $found { string cat $name " " $orient }] {, }]"
  if { $found eq $expected } {
    pass $line
  } else {
    fail "$line, expected [join $expected { }]"
  }
}
puts ""
check_orientations "slices" [lmap name {u_slice0 u_slice1 u_slice2 u_slice3} {
  expr { [dict exists $places $name] ? [dict get $places $name] : [continue] } }] {R0 R0 MX MX}
set banks {}
foreach inst [$slice getInsts] {
  if { [[$inst getMaster] getName] eq "fakeregfile_64x64" } {
    lappend banks $inst
  }
}
check_orientations "slice banks" [by_x $banks] {MY R0 MY R0 MY R0 MY R0}
set lanes {}
set tags {}
foreach inst [$top getInsts] {
  switch [[$inst getMaster] getName] {
    fakeregfile_128x64 { lappend lanes $inst }
    fakeregfile_64x64 { lappend tags $inst }
  }
}
check_orientations "staging SRAMs" [by_x $lanes] {MY R0 MY R0}
check_orientations "tag SRAM" $tags {MY}

if { $failures > 0 } {
  puts "report_levels: FAIL, $failures items"
  exit 1
}
puts "report_levels: PASS"
