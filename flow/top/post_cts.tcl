# Port budgets are referred to the built tree. The register nearest the mean
# that the constraints pick stays the nearest, since the root delay below
# moves every register alike.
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

set port [$block findBTerm clk]
set port_box [$port getBBox]
set port_x [expr { double([$port_box xMax]) / $dbu }]
set port_y [expr { double([$port_box yMin] + [$port_box yMax]) / 2 / $dbu }]
set buffer_master [[ord::get_db] findMaster $::env(CTS_BUF_LIST)]

# subtree balance
# The stock tree leaves gated subtrees up to 90 ps apart, far more than the
# 30 ps that port registers may stand from the mean. Each clock gate whose
# registers come early gets a buffer in front of its clock pin, a round at a
# time, and then each leaf net that is still early, until every group is
# within half a buffer of the registers' 90th percentile. Arrivals here are
# late ones at the slow corner.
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

proc balance_groups { groups target step gated } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set early {}
  dict for {point pins} $groups {
    if { [group_arrival $pins] < $target - $step / 2 } {
      lappend early $point
    }
  }
  foreach point $early {
    if { $gated } {
      lassign [[[$block findInst [file dirname $point]] findITerm CLK] getAvgXY] found x y
      set where [list -load_pins [list $point]]
    } else {
      lassign [[[$block findNet $point] getFirstOutput] getAvgXY] found x y
      set where [list -net $point]
    }
    insert_buffer {*}$where -buffer_cell $::env(CTS_BUF_LIST) -buffer_name clock_balance_$::balance_count \
      -net_name clock_balance_net_$::balance_count -location [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]]
    incr ::balance_count
  }
  estimate_parasitics -placement
  return [llength $early]
}

proc percentile { values fraction } {
  return [lindex $values [expr { int($fraction * ([llength $values] - 1)) }]]
}

set ::balance_count 0
set balance_target [percentile [register_arrivals] 0.9]
set step 18.0
foreach {gated rounds} {1 4 0 2} {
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

# root delay
# The spine's registers sit 430 to 500 ps from the port, so that they meet
# the slices' registers, which the short trunk and the slices' own trees
# reach at about that time. Buffers go in between the port and the root of
# the stock tree until its mean is nearest REGISTER_CLOCK_TARGET.
set target $::env(REGISTER_CLOCK_TARGET)
set mean [register_mean]
utl::info FLW 962 [format "register tree mean %.1f ps at the slow corner, target %d ps" $mean $target]
set increment 20.0
set step 0
while { $mean < $target - $increment / 2 && $step < 40 } {
  insert_buffer -net clk -buffer_cell $::env(CTS_BUF_LIST) -buffer_name clock_delay_$step \
    -net_name clock_delay_net_$step -location [list [expr { $port_x + 2 + $step }] $port_y]
  estimate_parasitics -placement
  set next [register_mean]
  set increment [expr { $next - $mean }]
  set mean $next
  incr step
}
utl::info FLW 963 [format "%d delay buffers, register tree mean %.1f ps" $step $mean]

# slice trunk
# The trunk runs east from the port along the spine's centre line, with a
# station every 110 um, moved off the SRAM row. Stations closer together gave
# the slice pins 250 ps, most of it in the buffers. Each column of
# slices has a tap halfway between its two clock pins.
set trunk_spacing 110.0
set keepouts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] || [$master getName] eq "wcg_slice" } {
    continue
  }
  set box [$inst getBBox]
  if { [$box yMin] < $port_y * $dbu && [$box yMax] > $port_y * $dbu } {
    lappend keepouts [list [expr { double([$box xMin]) / $dbu - 3 }] [expr { double([$box xMax]) / $dbu + 3 }]]
  }
}
set keepouts [lsort -real -index 0 $keepouts]

set slice_pins {}
foreach entry $::macro_clock_pins {
  lassign $entry name pin net
  set inst [$block findInst $name]
  if { [[$inst getMaster] getName] eq "wcg_slice" } {
    lassign [[$inst findITerm $pin] getAvgXY] found x y
    lappend slice_pins [list $name [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]]
  }
}
set die_middle [expr { double([[$block getDieArea] xMax]) / 2 / $dbu }]
set columns [dict create west {} east {}]
foreach entry $slice_pins {
  dict lappend columns [expr { [lindex $entry 1] < $die_middle ? "west" : "east" }] $entry
}
set tap_x [dict create]
dict for {side entries} $columns {
  dict set tap_x $side [expr { ([lindex $entries 0 1] + [lindex $entries 1 1]) / 2 }]
}

set stations [list [expr { $port_x + 3 }]]
while { [dict get $tap_x east] - [lindex $stations end] > $trunk_spacing } {
  set x [expr { [lindex $stations end] + $trunk_spacing }]
  foreach keepout $keepouts {
    lassign $keepout west east
    if { $x > $west && $x < $east } {
      set x $east
    }
  }
  lappend stations $x
}

set feed [$block findNet clk]
set feeds {}
foreach x $stations {
  set index [llength $feeds]
  set station [odb::dbInst_create $block $buffer_master slice_clock_trunk_$index]
  place_new $station $x $port_y
  [$station findITerm A] connect $feed
  set feed [clock_net slice_trunk_$index]
  [$station findITerm Y] connect $feed
  lappend feeds [list $x $feed]
}

dict for {side entries} $columns {
  set x [dict get $tap_x $side]
  set source [lindex $feeds 0 1]
  foreach entry $feeds {
    if { [lindex $entry 0] < $x } {
      set source [lindex $entry 1]
    }
  }
  set tap [odb::dbInst_create $block $buffer_master slice_clock_tap_$side]
  place_new $tap $x $port_y
  [$tap findITerm A] connect $source
  set net [clock_net slice_clock_$side]
  [$tap findITerm Y] connect $net
  foreach entry $entries {
    [[$block findInst [lindex $entry 0]] findITerm clk] connect $net
  }
}
global_connect
estimate_parasitics -placement

# The west column is reached first, so its tap gets buffers in front until
# both columns' pins are clocked within half a buffer of each other.
proc column_arrival { entries } {
  set latest 0
  foreach entry $entries {
    set latest [expr { max($latest, [late_arrival "[lindex $entry 0]/clk"]) }]
  }
  return $latest
}
set gap [expr { [column_arrival [dict get $columns east]] - [column_arrival [dict get $columns west]] }]
set increment 20.0
set step 0
while { abs($gap) > $increment / 2 && $step < 10 } {
  set early [expr { $gap > 0 ? "west" : "east" }]
  insert_buffer -load_pins [list slice_clock_tap_$early/A] -buffer_cell $::env(CTS_BUF_LIST) \
    -buffer_name slice_clock_balance_$step -net_name slice_clock_balance_net_$step \
    -location [list [expr { [dict get $tap_x $early] - 2 - $step }] $port_y]
  estimate_parasitics -placement
  set next [expr { [column_arrival [dict get $columns east]] - [column_arrival [dict get $columns west]] }]
  set increment [expr { abs($next - $gap) }]
  set gap $next
  incr step
}
# The slices' registers should meet the spine's, so buffers go in front of
# the trunk while the slice pins plus the middle of the slice's own tree, as
# its slow view gives it, stay half a buffer short of the register mean and
# the pins stay within SLICE_CLOCK_LIMIT.
set view [open $::env(SLICE_VIEWS)/wcg_slice_SS.lib]
set text [read $view]
close $view
set inside {}
foreach side {min max} {
  if { ![regexp "timing_type : ${side}_clock_tree_path;\\s*cell_rise\\(scalar\\)\\s*.\\s*values\\(\"(\[-0-9.\]+)\"\\)" \
    $text -> value] } {
    utl::error FLW 972 "no ${side}_clock_tree_path on the slice clock pin in its slow view"
  }
  lappend inside $value
}
set inside_middle [expr { [tcl::mathop::+ {*}$inside] / 2 }]
set register_mean [register_mean]
proc slice_pin_latest { columns } {
  return [expr { max([column_arrival [dict get $columns west]], [column_arrival [dict get $columns east]]) }]
}
set latest [slice_pin_latest $columns]
set increment 20.0
set step 0
while { $latest + $inside_middle < $register_mean - $increment / 2 && $latest + $increment <= $::env(SLICE_CLOCK_LIMIT) \
  && $step < 10 } {
  insert_buffer -load_pins [list slice_clock_trunk_0/A] -buffer_cell $::env(CTS_BUF_LIST) \
    -buffer_name slice_clock_delay_$step -net_name slice_clock_delay_net_$step -location [list [expr { $port_x + 2 }] $port_y]
  estimate_parasitics -placement
  set next [slice_pin_latest $columns]
  set increment [expr { $next - $latest }]
  set latest $next
  incr step
}
utl::info FLW 973 [format "%d trunk delay buffers, slice registers about %.1f ps against the register mean %.1f ps" \
  $step [expr { $latest + $inside_middle }] $register_mean]

foreach entry $slice_pins {
  set arrival [late_arrival "[lindex $entry 0]/clk"]
  utl::info FLW 964 [format "%s/clk clocked at %.1f ps, limit %d ps" [lindex $entry 0] $arrival $::env(SLICE_CLOCK_LIMIT)]
  if { $arrival > $::env(SLICE_CLOCK_LIMIT) } {
    utl::warn FLW 965 "[lindex $entry 0]/clk is clocked later than the limit"
  }
}

# SRAM taps
# Each SRAM gets a buffer of its own above its clock pins, hung on the tree
# tap that brings the SRAM in SRAM_CLOCK_LEAD ahead of the registers' mean,
# which takes the SRAMs' 50 ps input hold off most of their paths. A micron
# of new wire counts as a fifth of a picosecond. The buffer's delay is guessed
# first, then measured and the tap chosen again.
set taps {}
set tree_nets [list [$block findNet clk]]
for { set index 0 } { $index < [llength $tree_nets] } { incr index } {
  foreach iterm [[lindex $tree_nets $index] getITerms] {
    set inst [$iterm getInst]
    if { ![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]] } {
      continue
    }
    if { [string match slice_clock_* [$inst getName]] } {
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

set sram_target [expr { [register_mean] - $::env(SRAM_CLOCK_LEAD) }]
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
dict for {name buffer} $sram_buffers {
  set arrival [late_arrival $name/rclk]
  utl::info FLW 968 [format "%s clocked at %.1f ps, target %.1f ps" $name $arrival $sram_target]
}
utl::info FLW 969 [format "register tree mean %.1f ps at the slow corner" [register_mean]]

# the HB delay cells for hold repair, which the platform's *xp* pattern bars
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]

# Setup and hold at both corners, then legalise. Every scan shift pair needs
# a hold buffer at FF, about 8,500 of them, which is more than the default
# share of new buffers allows (RSZ-0060).
estimate_parasitics -placement
repair_timing_helper -max_buffer_percent 50
detailed_placement
check_placement -verbose
