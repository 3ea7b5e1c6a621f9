# Balance of the slice's register tree, sourced by the tree hook before the
# constraints and the banks.
#
# The tree builder balances gated branches against free ones coarsely, and
# it gives the free-running register tree a chain of delay buffers at its
# root that overshoots. In slice run 8, after the hook's earlier balance of
# the clock gates alone, the registers spread from 232.6 to 317.9 ps on
# global routes: the 881 registers of the free-running tree came 20.9 ps
# after the mean on the tree, its latest leaf nets 38 ps after it, and
# gates came from -31.2 to +31.3 ps (runs/slice_run_8.rst). That balance
# skipped a gate whenever the cheapest tap, with 10 ps charged for each
# gate already on it, missed by more than the gate's offset, even where
# another tap would have brought it nearer.
#
# Here a unit is a clock gate or a leaf buffer of the free-running tree (one
# whose output net feeds registers and no buffer or gate), with the
# registers below it. A unit whose registers' mean stands further than
# GATE_CLOCK_WINDOW from the mean of all registers has its clock input (the
# gate's CLK or the buffer's A) moved to the tap of the free-running tree
# that brings it nearest the mean, among the taps that bring it nearer by
# 2 ps or more. A tap is a tree buffer's input, timed at its late arrival at
# SS. A micron of new wire counts as a quarter of a picosecond and each unit
# already on the tap's net as 4 ps, since each load slows the net for the
# rest. A leaf buffer takes only taps of the free-running tree, which is the
# tree it was on, so no register leaves or joins a clock gate. Units that are
# still more than a buffer early after the moves get a tree buffer in front
# of their clock input, and the moves run again. Arrivals are late ones at
# the slow corner, the larger of the two, in ps.

proc late_arrival { pin_name } {
  return [get_property [get_pins $pin_name] arrival_max_rise]
}

proc pin_name { iterm } {
  return [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc is_tree_cell { inst } {
  return [regexp {^(BUF|ICG)} [[$inst getMaster] getName]]
}

# register clock pins on a net, leaving out tree cells and the builder's
# dummy loads
proc net_sinks { net } {
  set sinks {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" && ![is_tree_cell $inst] } {
      lappend sinks [pin_name $iterm]
    }
  }
  return $sinks
}

# register clock pins below a clock gate, through the tree's buffers
proc gated_sinks { gate } {
  set sinks {}
  set pending [list [[$gate findITerm GCLK] getNet]]
  while { [llength $pending] > 0 } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if { $net eq "NULL" } {
      continue
    }
    lappend sinks {*}[net_sinks $net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]] } {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  return $sinks
}

# whether a clock net lies below a clock gate
proc behind_gate { net } {
  for { set depth 0 } { $depth < 100 && $net ne "NULL" } { incr depth } {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      return 0
    }
    set inst [$driver getInst]
    if { [string match ICG* [[$inst getMaster] getName]] } {
      return 1
    }
    set input [$inst findITerm A]
    if { $input eq "NULL" } {
      return 0
    }
    set net [$input getNet]
  }
  return 0
}

proc feeds_tree { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [is_tree_cell [$iterm getInst]] } {
      return 1
    }
  }
  return 0
}

# units as a list of {clock input, register clock pins}
proc balance_units { block } {
  set units {}
  foreach inst [$block getInsts] {
    if { [string match ICG* [[$inst getMaster] getName]] } {
      set sinks [gated_sinks $inst]
      if { [llength $sinks] > 0 } {
        lappend units [list [$inst findITerm CLK] $sinks]
      }
    }
  }
  foreach tap [tree_taps $block] {
    set output [[$tap getInst] findITerm Y]
    set net [$output getNet]
    if { $net eq "NULL" || [feeds_tree $net] } {
      continue
    }
    set sinks [net_sinks $net]
    if { [llength $sinks] > 0 } {
      lappend units [list $tap $sinks]
    }
  }
  return $units
}

# late arrivals of the registers' clock pins, leaving out the banks, which
# are off the tree until later
proc register_arrivals {} {
  set arrivals {}
  foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock"] {
    if { [string match fakeregfile* [get_property [get_cells -of_objects $pin] ref_name]] } {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if { abs($arrival) >= 1e6 } {
      utl::error FLW 937 "[get_full_name $pin] has no clock arrival"
    }
    lappend arrivals $arrival
  }
  return $arrivals
}

proc register_mean {} {
  set arrivals [register_arrivals]
  return [expr { [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] }]
}

proc register_spread {} {
  set arrivals [lsort -real [register_arrivals]]
  return [list [lindex $arrivals 0] [lindex $arrivals end]]
}

proc unit_offset { sinks mean } {
  set total 0.0
  foreach sink $sinks {
    set total [expr { $total + [late_arrival $sink] }]
  }
  return [expr { $total / [llength $sinks] - $mean }]
}

# One pass of moves; returns the number of units moved. At most `limit`
# units move, the furthest first.
proc balance_pass { block window limit } {
  set dbu [$block getDbUnitsPerMicron]
  set taps [tree_taps $block]
  set tap_arrival {}
  foreach tap $taps {
    set arrival [late_arrival [pin_name $tap]]
    if { abs($arrival) < 1e6 } {
      dict set tap_arrival $tap $arrival
    }
  }
  set mean [register_mean]
  set units [balance_units $block]
  set users {}
  foreach unit $units {
    dict incr users [[lindex $unit 0] getNet]
  }
  # the furthest units choose first, and a net takes one new unit a pass
  set candidates {}
  foreach unit $units {
    lassign $unit input sinks
    set offset [unit_offset $sinks $mean]
    if { abs($offset) > $window } {
      lappend candidates [list $input $offset]
    }
  }
  set moves {}
  set taken {}
  foreach candidate [lsort -real -decreasing -index 1 [lmap entry $candidates { list [lindex $entry 0] [expr { abs([lindex $entry 1]) }] [lindex $entry 1] }]] {
    lassign $candidate input size offset
    set wanted [expr { [late_arrival [pin_name $input]] - $offset }]
    lassign [$input getAvgXY] found x y
    set best ""
    dict for {tap arrival} $tap_arrival {
      set net [$tap getNet]
      if { $net eq [$input getNet] || [$tap getInst] eq [$input getInst] || [dict exists $taken $net] } {
        continue
      }
      set miss [expr { abs($arrival - $wanted) }]
      if { $miss > abs($offset) - 2 } {
        continue
      }
      lassign [$tap getAvgXY] found tap_x tap_y
      set distance [expr { double(abs($tap_x - $x) + abs($tap_y - $y)) / $dbu }]
      if { $distance > 60 || [llength [$net getITerms]] > $::env(CLOCK_TAP_LOADS) } {
        continue
      }
      set shared [expr { [dict exists $users $net] ? [dict get $users $net] : 0 }]
      set cost [expr { $miss + 0.25 * $distance + 4 * $shared }]
      if { $best eq "" || $cost < $best_cost } {
        set best $net
        set best_cost $cost
      }
    }
    if { $best ne "" && [llength $moves] < $limit } {
      dict incr users [$input getNet] -1
      dict incr users $best
      dict set taken $best 1
      lappend moves [list $input $best]
    }
  }
  # moved together, so that timing is updated once a pass, and moved back
  # unless the registers' spread narrows by 0.5 ps or more
  lassign [register_spread] early late
  set moves [lmap move $moves { lassign $move input net; list $input $net [$input getNet] }]
  foreach move $moves {
    lassign $move input net
    $input disconnect
    $input connect $net
  }
  estimate_parasitics -placement
  lassign [register_spread] new_early new_late
  if { $new_late - $new_early > $late - $early - 0.5 } {
    foreach move $moves {
      lassign $move input net
      $input disconnect
      $input connect [lindex $move 2]
    }
    estimate_parasitics -placement
    return 0
  }
  return [llength $moves]
}

# A tree buffer in front of each unit that is more than a buffer early.
proc raise_early_units { block window } {
  set dbu [$block getDbUnitsPerMicron]
  set mean [register_mean]
  set raised 0
  foreach unit [balance_units $block] {
    lassign $unit input sinks
    if { [unit_offset $sinks $mean] >= -($window + $::env(CLOCK_BUFFER_DELAY)) } {
      continue
    }
    lassign [$input getAvgXY] found x y
    # insert_buffer appends a number to the names that it is given
    set inserted [insert_buffer -load_pins [list [pin_name $input]] -buffer_cell $::env(CTS_BUF_LIST) \
      -buffer_name clock_balance_$::clock_balance_count -net_name clock_balance_net_$::clock_balance_count \
      -location [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu + 1 }]]]
    set buffer [$block findInst [get_full_name $inserted]]
    if { $buffer eq "NULL" } {
      utl::error FLW 938 "clock_balance_$::clock_balance_count was not inserted"
    }
    [[$buffer findITerm Y] getNet] setSigType CLOCK
    incr ::clock_balance_count
    incr raised
  }
  estimate_parasitics -placement
  return $raised
}

# Delay chains. The builder's delay buffers (delaybuf_*) stand in chains,
# each buffer's output feeding only the next. A chain whose registers'
# mean comes more than half a buffer after the mean of all registers loses
# one buffer from its head for each CLOCK_BUFFER_DELAY of that excess.
proc tree_sinks_below { net } {
  set sinks {}
  set pending [list $net]
  while { [llength $pending] > 0 } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if { $net eq "NULL" } {
      continue
    }
    lappend sinks {*}[net_sinks $net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { ![$iterm isInputSignal] } {
        continue
      }
      if { [string match BUF* [[$inst getMaster] getName]] } {
        lappend pending [[$inst findITerm Y] getNet]
      } elseif { [string match ICG* [[$inst getMaster] getName]] } {
        lappend pending [[$inst findITerm GCLK] getNet]
      }
    }
  }
  return $sinks
}

proc chain_next { inst } {
  set net [[$inst findITerm Y] getNet]
  set loads [lmap iterm [$net getITerms] { if { [$iterm isInputSignal] } { set iterm } else { continue } }]
  if { [llength $loads] != 1 } {
    return ""
  }
  set next [[lindex $loads 0] getInst]
  return [expr { [string match delaybuf_* [$next getName]] ? $next : "" }]
}

proc trim_delay_chains { block } {
  set delay_buffers [lmap inst [$block getInsts] { if { [string match delaybuf_* [$inst getName]] } { set inst } else { continue } }]
  set followers {}
  foreach inst $delay_buffers {
    set next [chain_next $inst]
    if { $next ne "" } {
      dict set followers $next 1
    }
  }
  set mean [register_mean]
  set removed 0
  foreach head $delay_buffers {
    if { [dict exists $followers $head] } {
      continue
    }
    set chain [list $head]
    while { [set next [chain_next [lindex $chain end]]] ne "" } {
      lappend chain $next
    }
    set sinks [tree_sinks_below [[[lindex $chain end] findITerm Y] getNet]]
    if { [llength $sinks] == 0 } {
      continue
    }
    set excess [unit_offset $sinks $mean]
    set count [expr { min([llength $chain], int(round($excess / $::env(CLOCK_BUFFER_DELAY)))) }]
    set head_name [$head getName]
    for { set index 0 } { $index < $count } { incr index } {
      set inst [lindex $chain $index]
      set input_net [[$inst findITerm A] getNet]
      set output_net [[$inst findITerm Y] getNet]
      foreach iterm [$output_net getITerms] {
        if { [$iterm isInputSignal] } {
          $iterm disconnect
          $iterm connect $input_net
        }
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output_net
      incr removed
    }
    if { $count > 0 } {
      utl::info FLW 939 [format "%d of %d delay buffers taken from the chain at %s, %d registers %.1f ps after the mean" \
        $count [llength $chain] $head_name [llength $sinks] $excess]
    }
  }
  estimate_parasitics -placement
  return $removed
}

set ::clock_balance_count 0
proc balance_report { label } {
  set arrivals {}
  foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock"] {
    if { ![string match fakeregfile* [get_property [get_cells -of_objects $pin] ref_name]] } {
      lappend arrivals [list [get_property $pin arrival_max_rise] [get_full_name $pin]]
    }
  }
  set arrivals [lsort -real -index 0 $arrivals]
  utl::info FLW 945 [format "clock balance %s: registers from %.1f ps (%s) to %.1f ps (%s), mean %.1f ps" \
    $label {*}[lindex $arrivals 0] {*}[lindex $arrivals end] [register_mean]]
}

balance_report "before"
trim_delay_chains $block
balance_report "after the delay chains"
foreach round {0 1} {
  set limit 16
  for { set pass 0 } { $pass < 12 && $limit > 0 } { incr pass } {
    set moved [balance_pass $block $::env(GATE_CLOCK_WINDOW) $limit]
    balance_report "round $round pass $pass, $moved units moved"
    if { $moved == 0 } {
      set limit [expr { $limit / 2 }]
    }
  }
  if { $round == 0 } {
    set raised [raise_early_units $block $::env(GATE_CLOCK_WINDOW)]
    balance_report "$raised early units given a buffer"
    if { $raised == 0 } {
      break
    }
  }
}
