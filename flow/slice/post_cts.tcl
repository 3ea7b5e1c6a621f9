# port budgets referred to the built tree
set ::clock_tree_built 1
source $::env(SLICE_CONSTRAINTS)
estimate_parasitics -placement

# register tree: the root net and every net below it through buffers
set block [ord::get_db_block]
set tree_nets [list [$block findNet clk]]
set taps {}
for { set index 0 } { $index < [llength $tree_nets] } { incr index } {
  foreach iterm [[lindex $tree_nets $index] getITerms] {
    set inst [$iterm getInst]
    if { ![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]] } {
      continue
    }
    lappend taps $iterm
    foreach output [$inst getITerms] {
      if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
        lappend tree_nets [$output getNet]
      }
    }
  }
}

proc slow_arrival { pin_name } {
  sta::worst_slack_cmd max
  set arrivals [::clock_arrival::at_vertex [lindex [[get_pins $pin_name] vertices] 0] rise]
  if { ![dict exists $arrivals clk slow] } {
    return ""
  }
  return [dict get $arrivals clk slow]
}

# The tap that brings a point nearest a target arrival, where each micron of
# new wire counts as half a picosecond.
proc best_tap { taps tap_arrival x y target } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set best ""
  foreach iterm $taps {
    lassign [$iterm getAvgXY] found tap_x tap_y
    set distance [expr { double(abs($tap_x - $x) + abs($tap_y - $y)) / $dbu }]
    if { $distance > 120 } {
      continue
    }
    set cost [expr { abs([dict get $tap_arrival $iterm] - $target) * 1e12 + 0.5 * $distance }]
    if { $best eq "" || $cost < $best_cost } {
      set best $iterm
      set best_cost $cost
    }
  }
  if { $best eq "" } {
    utl::error FLW 943 "no clock tap near [expr { $x / $dbu }] [expr { $y / $dbu }] um"
  }
  return $best
}

lassign [::clock_arrival::measure clk] name pins means
set target [expr { [dict get $means slow] - $::env(BANK_CLOCK_LEAD) * 1e-12 }]
set tap_arrival {}
foreach iterm $taps {
  set arrival [slow_arrival "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  if { $arrival ne "" } {
    dict set tap_arrival $iterm $arrival
  }
}
set taps [dict keys $tap_arrival]
utl::info FLW 944 "[llength $taps] clock tree taps timed"

# Each bank gets a buffer of its own below the keep-out, because its two clock
# pins load 50 fF 30 um above it. The buffer hangs on the tap that brings the
# bank in BANK_CLOCK_LEAD ahead of the registers' mean, which takes the 50 ps
# hold of the bank inputs off most of their paths. The buffer's delay is
# guessed first, then measured and the tap chosen again.
set dbu [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster $::env(CTS_BUF_LIST)]
set banks [lsort -unique [lmap entry $::bank_clock_pins { lindex $entry 0 }]]
set buffers {}
foreach bank $banks {
  set inst [$block findInst $bank]
  set index [lsearch -exact $banks $bank]
  lassign [[$inst findITerm wclk] getAvgXY] found pin_x pin_y
  set buffer_y [expr { [[$inst getBBox] yMin] - 4 * $dbu }]
  set tap [best_tap $taps $tap_arrival $pin_x $buffer_y [expr { $target - 75e-12 }]]

  set buffer [odb::dbInst_create $block $buffer_master bank_clkbuf_$index]
  $buffer setLocation $pin_x $buffer_y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block bank_clk_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [$tap getNet]
  [$buffer findITerm Y] connect $net
  foreach pin {wclk rclk} {
    [$inst findITerm $pin] connect $net
  }
  dict set buffers $bank $buffer
}
global_connect
estimate_parasitics -placement

for { set pass 0 } { $pass < 3 } { incr pass } {
  dict for {bank buffer} $buffers {
    set input [$buffer findITerm A]
    set delay [expr { [slow_arrival "[string map {\\ {}} $bank]/rclk"] - [slow_arrival [$buffer getName]/A] }]
    lassign [$input getAvgXY] found x y
    set tap [best_tap $taps $tap_arrival $x $y [expr { $target - $delay }]]
    if { [$tap getNet] ne [$input getNet] } {
      $input disconnect
      $input connect [$tap getNet]
    }
  }
  estimate_parasitics -placement
}
dict for {bank buffer} $buffers {
  set arrival [slow_arrival "[string map {\\ {}} $bank]/rclk"]
  utl::info FLW 942 [format "%s clocked at %.1f ps from %s, target %.1f ps" $bank [expr { $arrival * 1e12 }] \
    [[[$buffer findITerm A] getNet] getName] [expr { $target * 1e12 }]]
}

# Setup and hold at both corners, then legalise. Scan chains join flops on
# different branches of the tree, so hold takes several thousand buffers, more
# than the default cap of a fifth of the instances.
repair_timing_helper -max_buffer_percent 40
detailed_placement
check_placement -verbose
