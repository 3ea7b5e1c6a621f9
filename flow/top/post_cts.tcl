# Port budgets are referred to the built tree. The register nearest the mean
# that the constraints pick stays the nearest, since the delay buffers below
# move every register alike.
set ::clock_tree_built 1
source $::env(TOP_CONSTRAINTS)

# scan_en is left free in the flow, so that shift paths get hold repair, but
# at the functional period its 10,000 loads are no setup path: scan_en only
# changes in shift, where the clock is 10 ns. The flow alone times it so.
set_multicycle_path -setup 10 -from [get_ports scan_en]
set_multicycle_path -hold 9 -from [get_ports scan_en]
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc late_arrival { pin_name } {
  set pin [get_pins $pin_name]
  sta::worst_slack_cmd max
  return [get_property $pin arrival_max_rise]
}

proc register_arrivals {} {
  set values {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match SDF* [[$inst getMaster] getName]] } {
      lappend values [late_arrival [$inst getName]/CLK]
    }
  }
  return [lsort -real $values]
}

proc register_mean {} {
  set values [register_arrivals]
  return [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]
}

proc place_new { inst x y } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setLocation [expr { round($x * $dbu) }] [expr { round($y * $dbu) }]
  $inst setPlacementStatus PLACED
}

# Every buffer that insert_buffer adds here names its output net with its own
# index: a shared net name is made unique with a numeric suffix, which gave
# nets the names of other buffers and a netlist that Verilog readers refuse.
proc clock_net { name } {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

proc clock_buffer { name x y input } {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CTS_BUF_LIST)] $name]
  place_new $buffer $x $y
  [$buffer findITerm A] connect $input
  set output [clock_net ${name}_net]
  [$buffer findITerm Y] connect $output
  return $output
}

# trunk and slice tree
# The port drives only a trunk of buffers along the spine to a centre tap
# midway between the two slice columns. The spine branch, which feeds the
# stock register tree, leaves the trunk on the way. At the centre tap starts
# the slice tree: a centre buffer, one buffer on the spine's centre line in
# each column, and one driver beside each slice clock pin, so that every
# slice pin is reached through the same three buffers and the same lengths
# of wire.
set keepouts {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    lappend keepouts [list [expr { double([$box xMin]) / $dbu - 3 }] [expr { double([$box yMin]) / $dbu - 3 }] \
      [expr { double([$box xMax]) / $dbu + 3 }] [expr { double([$box yMax]) / $dbu + 3 }]]
  }
}

# A point inside a macro or a slice, or within 3 um of one, moves up or down
# to the nearer clear edge.
proc clear_of_macros { x y keepouts } {
  for { set pass 0 } { $pass < 8 } { incr pass } {
    set moved 0
    foreach keepout $keepouts {
      lassign $keepout west south east north
      if { $x > $west && $x < $east && $y > $south && $y < $north } {
        set y [expr { $north - $y <= $y - $south ? $north : $south }]
        set moved 1
      }
    }
    if { !$moved } {
      break
    }
  }
  return $y
}

# tree buffers out of the SRAM channels
# The builder puts the upper buffers of the register tree at their sinks'
# centroid, which can fall in the pin channel between two FIFO macros. Their
# nets then leave through the spine's most crowded gcells and came out up to
# 100 ps late on global routes, so each such buffer moves to the nearer clear
# edge of the macro row.
set moved 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne $::env(CTS_BUF_LIST) } {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  if { $net eq "NULL" || [$net getSigType] ne "CLOCK" } {
    continue
  }
  set box [$inst getBBox]
  set x [expr { double([$box xMin] + [$box xMax]) / 2 / $dbu }]
  set y [expr { double([$box yMin] + [$box yMax]) / 2 / $dbu }]
  set clear_y [clear_of_macros $x $y $keepouts]
  if { $clear_y != $y } {
    place_new $inst [expr { double([$box xMin]) / $dbu }] $clear_y
    incr moved
  }
}
utl::info FLW 981 "$moved register tree buffers moved out of the SRAM channels"

set port [$block findBTerm clk]
set port_box [$port getBBox]
set port_x [expr { double([$port_box xMax]) / $dbu }]
set port_y [expr { double([$port_box yMin] + [$port_box yMax]) / 2 / $dbu }]

set slice_pins {}
foreach entry $::macro_clock_pins {
  lassign $entry name pin
  set inst [$block findInst $name]
  if { [[$inst getMaster] getName] eq "wcg_slice" } {
    lassign [[$inst findITerm $pin] getAvgXY] found x y
    lappend slice_pins [list $name [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]]
  }
}
if { [llength $slice_pins] != 4 } {
  utl::error FLW 976 "[llength $slice_pins] slice clock pins found, four expected"
}
set west_x [tcl::mathfunc::min {*}[lmap entry $slice_pins { lindex $entry 1 }]]
set east_x [tcl::mathfunc::max {*}[lmap entry $slice_pins { lindex $entry 1 }]]
set middle_y [expr { [tcl::mathop::+ {*}[lmap entry $slice_pins { lindex $entry 2 }]] / 4 }]
set centre_x [expr { ($west_x + $east_x) / 2 }]
set centre_y [clear_of_macros $centre_x $middle_y $keepouts]

# The stock tree's roots hang on the port's net until the spine branch takes
# them over. Its buffer stands at their centroid and leaves the trunk at the
# station nearest to it.
set port_net [$block findNet clk]
set spine_roots {}
set root_x 0.0
set root_y 0.0
foreach iterm [$port_net getITerms] {
  if { [$iterm isInputSignal] } {
    lappend spine_roots $iterm
    lassign [$iterm getAvgXY] found x y
    set root_x [expr { $root_x + double($x) / $dbu }]
    set root_y [expr { $root_y + double($y) / $dbu }]
    $iterm disconnect
  }
}
set root_x [expr { $root_x / [llength $spine_roots] }]
set root_y [expr { $root_y / [llength $spine_roots] }]

set trunk_spacing 70.0
set trunk_length [expr { $centre_x - $port_x + abs($centre_y - $port_y) }]
set stations [expr { int(ceil($trunk_length / $trunk_spacing)) }]
set feed $port_net
set feeds {}
for { set index 0 } { $index < $stations } { incr index } {
  set distance [expr { 2.0 + $index * $trunk_length / $stations }]
  if { $distance <= $centre_x - $port_x } {
    set x [expr { $port_x + $distance }]
    set y [clear_of_macros $x $port_y $keepouts]
  } else {
    set x $centre_x
    set y [expr { $port_y + ($distance - $centre_x + $port_x) * ($centre_y > $port_y ? 1 : -1) }]
  }
  set feed [clock_buffer clock_trunk_$index $x $y $feed]
  lappend feeds [list [expr { abs($x - $root_x) + abs($y - $root_y) }] $feed]
}

set spine_feed [lindex [lsort -real -index 0 $feeds] 0 1]
set spine_net [clock_buffer spine_clock_root $root_x [clear_of_macros $root_x $root_y $keepouts] $spine_feed]
foreach iterm $spine_roots {
  $iterm connect $spine_net
}

set centre_net [clock_buffer slice_clock_centre $centre_x $centre_y $feed]
set column_nets [dict create]
foreach side {west east} {
  set x [expr { $side eq "west" ? $west_x : $east_x }]
  dict set column_nets $side [clock_buffer slice_clock_column_$side $x [clear_of_macros $x $middle_y $keepouts] $centre_net]
}
foreach entry $slice_pins {
  lassign $entry name x y
  set side [expr { $x < $centre_x ? "west" : "east" }]
  set net [clock_buffer slice_clock_pin_$name $x [clear_of_macros $x $y $keepouts] [dict get $column_nets $side]]
  [[$block findInst $name] findITerm clk] connect $net
}
global_connect
estimate_parasitics -placement
utl::info FLW 977 [format "trunk of %d stations to the centre tap at %.1f %.1f um" $stations $centre_x $centre_y]

# subtree balance
# The stock tree leaves gated subtrees up to 90 ps apart, far more than the
# 50 ps that port registers may stand from the mean, and the spine branch
# has moved the roots that the builder balanced from the port. Each clock
# gate whose registers come early gets a buffer in front of its clock pin, a
# round at a time, and then each leaf net that is still early, until every
# group's latest register is within half a buffer of the registers' 98th
# percentile. A group is judged by its latest register, so that no buffer
# pushes one past the target. A net that also feeds tree buffers or gates
# gets no buffer, since that delayed whole subtrees that were already late
# (registers at 624.8 ps in top run 3b). At the 90th percentile the late groups were too
# many to move (46 gates, whose extra load made the latest registers later). Arrivals here are late ones at the slow corner.
proc register_groups { gated } {
  set block [ord::get_db_block]
  set groups [dict create]
  if { $gated } {
    foreach inst [$block getInsts] {
      if { ![string match ICG* [[$inst getMaster] getName]] } {
        continue
      }
      set nets [list [[$inst findITerm GCLK] getNet]]
      for { set index 0 } { $index < [llength $nets] } { incr index } {
        if { [lindex $nets $index] eq "NULL" } {
          continue
        }
        foreach iterm [[lindex $nets $index] getITerms] {
          set load [$iterm getInst]
          if { ![$iterm isInputSignal] || $load eq $inst } {
            continue
          }
          set master [[$load getMaster] getName]
          if { [string match BUF* $master] } {
            lappend nets [[$load findITerm Y] getNet]
          } elseif { [string match SDF* $master] } {
            dict lappend groups [$inst getName]/CLK [$load getName]/CLK
          }
        }
      }
    }
    return $groups
  }
  foreach inst [$block getInsts] {
    if { [string match SDF* [[$inst getMaster] getName]] } {
      dict lappend groups [[[$inst findITerm CLK] getNet] getName] [$inst getName]/CLK
    }
  }
  return $groups
}

proc group_arrival { pins } {
  set total 0
  foreach pin $pins {
    set total [expr { $total + [late_arrival $pin] }]
  }
  return [expr { $total / [llength $pins] }]
}

proc group_latest { pins } {
  return [tcl::mathfunc::max {*}[lmap pin $pins { late_arrival $pin }]]
}

proc balance_groups { groups target step gated } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set early {}
  set inserted 0
  dict for {point pins} $groups {
    if { [group_latest $pins] < $target - $step / 2 } {
      lappend early $point
    }
  }
  foreach point $early {
    if { $gated } {
      lassign [[[$block findInst [file dirname $point]] findITerm CLK] getAvgXY] found x y
      set where [list -load_pins [list $point]]
    } else {
      set net [$block findNet $point]
      set feeds_tree 0
      foreach iterm [$net getITerms] {
        if { [$iterm isInputSignal] && [regexp {^(BUF|ICG)} [[[$iterm getInst] getMaster] getName]] } {
          set feeds_tree 1
        }
      }
      if { $feeds_tree } {
        continue
      }
      lassign [[$net getFirstOutput] getAvgXY] found x y
      set where [list -net $point]
    }
    insert_buffer {*}$where -buffer_cell $::env(CTS_BUF_LIST) -buffer_name clock_balance_$::balance_count \
      -net_name clock_balance_net_$::balance_count -location [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]]
    incr ::balance_count
    incr inserted
  }
  estimate_parasitics -placement
  return $inserted
}

proc percentile { values fraction } {
  return [lindex $values [expr { int($fraction * ([llength $values] - 1)) }]]
}

# late groups
# The stock tree can leave a few groups far after the rest (up to 49 ps past
# the target in top run 3b), which no delay in front of the early groups can
# mend. Each group whose
# registers come more than half a buffer after the target first moves its
# driver's clock input (the gate's CLK, or the leaf buffer's A) to the tap
# of the register tree that brings it to the target. Only taps earlier than
# the driver's own input qualify, so that none lies below it, and a micron
# of new wire counts as a fifth of a picosecond. A tap must lie behind the
# same clock gate as the input, or behind none if the input has none: in top
# runs 6 to 8 a leaf buffer below the header builder's stamp gate was moved
# to a free-running tap, and the equivalence check of top run 7 found its 11
# registers loading in every cycle.
proc gate_output_above { net } {
  for { set depth 0 } { $depth < 100 && $net ne "NULL" } { incr depth } {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      return ""
    }
    set inst [$driver getInst]
    if { [string match ICG* [[$inst getMaster] getName]] } {
      return $net
    }
    set input [$inst findITerm A]
    if { $input eq "NULL" } {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc tree_taps { root_net } {
  set taps {}
  set tree_nets [list $root_net]
  for { set index 0 } { $index < [llength $tree_nets] } { incr index } {
    foreach iterm [[lindex $tree_nets $index] getITerms] {
      set inst [$iterm getInst]
      if { ![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]] } {
        continue
      }
      lappend taps [list $iterm [late_arrival "[$inst getName]/[[$iterm getMTerm] getName]"]]
      set output [[$inst findITerm Y] getNet]
      if { $output ne "NULL" } {
        lappend tree_nets $output
      }
    }
  }
  return $taps
}

proc pull_late_groups { groups target step gated root_net } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set free_taps [tree_taps $root_net]
  set moved 0
  dict for {point pins} $groups {
    set excess [expr { [group_arrival $pins] - $target }]
    if { $excess <= $step / 2 } {
      continue
    }
    if { $gated } {
      set input [[$block findInst [file dirname $point]] findITerm CLK]
    } else {
      set driver [[[$block findNet $point] getFirstOutput] getInst]
      if { ![string match BUF* [[$driver getMaster] getName]] } {
        continue
      }
      set input [$driver findITerm A]
    }
    set gate_output [gate_output_above [$input getNet]]
    set taps [expr { $gate_output eq "" ? $free_taps : [tree_taps $gate_output] }]
    set input_name "[[$input getInst] getName]/[[$input getMTerm] getName]"
    set input_arrival [late_arrival $input_name]
    set wanted [expr { $input_arrival - $excess }]
    lassign [$input getAvgXY] found x y
    set best ""
    foreach entry $taps {
      lassign $entry iterm arrival
      if { $arrival >= $input_arrival - $step / 2 || [$iterm getInst] eq [$input getInst] } {
        continue
      }
      lassign [$iterm getAvgXY] found tap_x tap_y
      set distance [expr { (abs($tap_x - $x) + abs($tap_y - $y)) / double($dbu) }]
      set cost [expr { abs($arrival - $wanted) + 0.2 * $distance }]
      if { $distance <= 150 && ($best eq "" || $cost < $best_cost) } {
        set best [$iterm getNet]
        set best_cost $cost
      }
    }
    if { $best ne "" && $best ne [$input getNet] } {
      $input disconnect
      $input connect $best
      incr moved
    }
  }
  estimate_parasitics -placement
  return $moved
}

set ::balance_count 0
set balance_target [percentile [register_arrivals] 0.98]
set step 18.0
foreach gated {1 0} {
  for { set round 0 } { $round < 2 } { incr round } {
    set moved [pull_late_groups [register_groups $gated] $balance_target $step $gated $spine_net]
    set values [register_arrivals]
    utl::info FLW 988 [format "%d late %s moved to earlier taps, registers from %.1f to %.1f ps, target %.1f ps" $moved \
      [expr { $gated ? "clock gates" : "leaf nets" }] [lindex $values 0] [lindex $values end] $balance_target]
    if { $moved == 0 } {
      break
    }
  }
}
# Four rounds on leaf nets: with two, groups that began 40 ps or more early
# were left one buffer short, and the spread of 473 to 526 ps on the tree
# became 484 to 582 ps on global routes (top run 7).
foreach {gated rounds} {1 4 0 4} {
  for { set round 0 } { $round < $rounds } { incr round } {
    set inserted [balance_groups [register_groups $gated] $balance_target $step $gated]
    set values [register_arrivals]
    utl::info FLW 971 [format "%d buffers on %s, registers from %.1f to %.1f ps, target %.1f ps" $inserted \
      [expr { $gated ? "clock gates" : "leaf nets" }] [lindex $values 0] [lindex $values end] $balance_target]
    if { $inserted == 0 } {
      break
    }
  }
}

# spine branch against the slices
# The slices' registers sit at their pin's arrival plus the slice's own tree.
# Delay buffers go in front of whichever branch is early, until the middle of
# the spine registers' spread and the middle of the slice registers' spread
# are within half a buffer of each other. The slices are never delayed past
# 585 ps, 15 ps inside the insertion limit.
source $::env(TOP_FLOW_DIR)/slice_window.tcl
lassign [slice_tree_window SS] inside(min) inside(max) inside_source
utl::info FLW 982 [format "slice registers %.1f to %.1f ps after the slice clock pin (%s)" $inside(min) $inside(max) $inside_source]

proc slice_pin_arrivals { slice_pins } {
  return [lsort -real [lmap entry $slice_pins { late_arrival "[lindex $entry 0]/clk" }]]
}

proc branch_offset { slice_pins inside_min inside_max } {
  set pins [slice_pin_arrivals $slice_pins]
  set registers [register_arrivals]
  set slice_middle [expr { ([lindex $pins 0] + $inside_min + [lindex $pins end] + $inside_max) / 2 }]
  set spine_middle [expr { ([lindex $registers 0] + [lindex $registers end]) / 2 }]
  return [expr { $slice_middle - $spine_middle }]
}

set offset [branch_offset $slice_pins $inside(min) $inside(max)]
set early [expr { $offset > 0 ? "spine_clock_root" : "slice_clock_centre" }]
utl::info FLW 962 [format "slice registers %.1f ps from the spine registers at the slow corner, delay goes in front of %s" \
  $offset $early]
set increment 20.0
set step 0
set insertion_cap 585.0
set buffer_delay 18.0
while { abs($offset) > $increment / 2 && $step < 20 } {
  set latest [expr { [lindex [slice_pin_arrivals $slice_pins] end] + $inside(max) }]
  if { $early eq "slice_clock_centre" && $latest + $buffer_delay > $insertion_cap } {
    utl::warn FLW 986 [format "slice registers at %.1f ps, no further delay in front of the slices" $latest]
    break
  }
  lassign [[[$block findInst $early] findITerm A] getAvgXY] found x y
  insert_buffer -load_pins [list $early/A] -buffer_cell $::env(CTS_BUF_LIST) -buffer_name clock_delay_$step \
    -net_name clock_delay_net_$step -location [list [expr { double($x) / $dbu - 2 - $step }] [expr { double($y) / $dbu }]]
  estimate_parasitics -placement
  set next [branch_offset $slice_pins $inside(min) $inside(max)]
  set increment [expr { abs($next - $offset) }]
  set offset $next
  incr step
  if { ($offset > 0) != ($early eq "spine_clock_root") } {
    break
  }
}
utl::info FLW 963 [format "%d delay buffers in front of %s, offset %.1f ps" $step $early $offset]

# SRAM taps
# Each SRAM gets a buffer of its own above its clock pins, hung on the tap of
# the spine's register tree that brings the SRAM in SRAM_CLOCK_LEAD ahead of
# the registers' mean, which takes the SRAMs' 50 ps input hold off most of
# their paths. An SRAM is never clocked before the earliest spine register,
# so that the SRAMs widen no spread. A micron of new wire counts as a fifth of a picosecond. The
# buffer's delay is guessed first, then measured and the tap chosen again.
set buffer_master [[ord::get_db] findMaster $::env(CTS_BUF_LIST)]
set taps {}
set tree_nets [list $spine_net]
for { set index 0 } { $index < [llength $tree_nets] } { incr index } {
  foreach iterm [[lindex $tree_nets $index] getITerms] {
    set inst [$iterm getInst]
    if { ![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]] } {
      continue
    }
    set arrival [late_arrival "[$inst getName]/[[$iterm getMTerm] getName]"]
    lappend taps [list $iterm $arrival]
    foreach output [$inst getITerms] {
      if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
        lappend tree_nets [$output getNet]
      }
    }
  }
}
utl::info FLW 966 "[llength $taps] register tree taps timed"

proc best_tap { taps x y target } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set best ""
  foreach entry $taps {
    lassign $entry iterm arrival
    lassign [$iterm getAvgXY] found tap_x tap_y
    set distance [expr { (abs($tap_x - $x) + abs($tap_y - $y)) / double($dbu) }]
    if { $distance > 200 } {
      continue
    }
    set cost [expr { abs($arrival - $target) + 0.2 * $distance }]
    if { $best eq "" || $cost < $best_cost } {
      set best $iterm
      set best_cost $cost
    }
  }
  if { $best eq "" } {
    utl::error FLW 967 "no register tree tap within 200 um of [expr { $x / $dbu }] [expr { $y / $dbu }] um"
  }
  return $best
}

set sram_target [expr { max([register_mean] - $::env(SRAM_CLOCK_LEAD), [lindex [register_arrivals] 0]) }]
set srams {}
foreach entry $::macro_clock_pins {
  if { [lindex $entry 1] eq "rclk" } {
    lappend srams [lindex $entry 0]
  }
}
set sram_buffers {}
set index 0
foreach name $srams {
  set inst [$block findInst $name]
  lassign [[$inst findITerm rclk] getAvgXY] found pin_x pin_y
  set y [expr { [[$inst getBBox] yMax] + 4 * $dbu }]
  set buffer [odb::dbInst_create $block $buffer_master sram_clock_buffer_$index]
  place_new $buffer [expr { double($pin_x) / $dbu }] [expr { double($y) / $dbu }]
  set tap [best_tap $taps $pin_x $y [expr { $sram_target - 25 }]]
  [$buffer findITerm A] connect [$tap getNet]
  set net [clock_net sram_clock_$index]
  [$buffer findITerm Y] connect $net
  foreach pin {wclk rclk} {
    [$inst findITerm $pin] connect $net
  }
  dict set sram_buffers $name $buffer
  incr index
}
global_connect
estimate_parasitics -placement

for { set pass 0 } { $pass < 3 } { incr pass } {
  dict for {name buffer} $sram_buffers {
    set input [$buffer findITerm A]
    set delay [expr { [late_arrival $name/rclk] - [late_arrival [$buffer getName]/A] }]
    lassign [$input getAvgXY] found x y
    set tap [best_tap $taps $x $y [expr { $sram_target - $delay }]]
    if { [$tap getNet] ne [$input getNet] } {
      $input disconnect
      $input connect [$tap getNet]
    }
  }
  estimate_parasitics -placement
}

# figures at the slow corner
set registers [register_arrivals]
set mean [register_mean]
utl::info FLW 969 [format "spine registers %d, %.1f to %.1f ps, mean %.1f ps" [llength $registers] \
  [lindex $registers 0] [lindex $registers end] $mean]
dict for {name buffer} $sram_buffers {
  utl::info FLW 968 [format "%s clocked at %.1f ps, target %.1f ps" $name [late_arrival $name/rclk] $sram_target]
}
foreach entry $slice_pins {
  set arrival [late_arrival "[lindex $entry 0]/clk"]
  utl::info FLW 964 [format "%s/clk clocked at %.1f ps, its registers %.1f to %.1f ps" [lindex $entry 0] $arrival \
    [expr { $arrival + $inside(min) }] [expr { $arrival + $inside(max) }]]
}
set pins [slice_pin_arrivals $slice_pins]
set sinks [concat $registers [lmap name [dict keys $sram_buffers] { late_arrival $name/rclk }] \
  [expr { [lindex $pins 0] + $inside(min) }] [expr { [lindex $pins end] + $inside(max) }]]
utl::info FLW 965 [format "skew across levels %.1f ps, insertion %.1f ps, slice pins within %.1f ps" \
  [expr { [tcl::mathfunc::max {*}$sinks] - [tcl::mathfunc::min {*}$sinks] }] [tcl::mathfunc::max {*}$sinks] \
  [expr { [lindex $pins end] - [lindex $pins 0] }]]

# the HB delay cells for hold repair, which the platform's *xp* pattern bars
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]

# Setup and hold at both corners, then legalise. Every scan shift pair needs
# a hold buffer at FF, about 8,500 of them, which is more than the default
# share of new buffers allows (RSZ-0060).
estimate_parasitics -placement
repair_timing_helper -max_buffer_percent 50
detailed_placement
check_placement -verbose
