# register tree: the root net and every net below it through buffers
proc tree_taps { block } {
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
  return $taps
}

set block [ord::get_db_block]

# A register hung on a net that also drives tree buffers misses a stage of the
# tree: in slice run 5 the stock builder left one register of the compressor
# on the third level of its gate's tree, 18 ps before the next register and
# 97 ps from the latest. Each such clock pin moves to the nearest net below
# that drives no buffer.
proc tree_buffers { net } {
  set buffers {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]] } {
      lappend buffers $inst
    }
  }
  return $buffers
}

proc leaf_drivers { net } {
  set leaves {}
  set pending [tree_buffers $net]
  while { [llength $pending] > 0 } {
    set buffer [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set output [[$buffer findITerm Y] getNet]
    if { $output eq "NULL" } {
      continue
    }
    set below [tree_buffers $output]
    if { [llength $below] == 0 } {
      lappend leaves [$buffer findITerm Y]
    } else {
      lappend pending {*}$below
    }
  }
  return $leaves
}

set moved_registers 0
foreach net [$block getNets] {
  if { [$net getSigType] ne "CLOCK" || [llength [tree_buffers $net]] == 0 } {
    continue
  }
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if { ![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK" || [string match BUF* [$master getName]]
         || [string match ICG* [$master getName]] } {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set best ""
    foreach leaf [leaf_drivers $net] {
      lassign [$leaf getAvgXY] found leaf_x leaf_y
      set distance [expr { abs($leaf_x - $x) + abs($leaf_y - $y) }]
      if { $best eq "" || $distance < $best_distance } {
        set best $leaf
        set best_distance $distance
      }
    }
    if { $best eq "" } {
      utl::error FLW 949 "[[$iterm getInst] getName] has no leaf net below [$net getName]"
    }
    $iterm disconnect
    $iterm connect [$best getNet]
    utl::info FLW 948 "[[$iterm getInst] getName] moved from [$net getName] to [[$best getNet] getName]"
    incr moved_registers
  }
}
utl::info FLW 950 "$moved_registers registers moved off nets that drive tree buffers"

set taps [tree_taps $block]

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
proc best_tap { taps tap_arrival x y target { users {} } } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set best ""
  foreach iterm $taps {
    lassign [$iterm getAvgXY] found tap_x tap_y
    set distance [expr { double(abs($tap_x - $x) + abs($tap_y - $y)) / $dbu }]
    if { $distance > 120 } {
      continue
    }
    set shared [expr { [dict exists $users [$iterm getNet]] ? [dict get $users [$iterm getNet]] : 0 }]
    set cost [expr { abs([dict get $tap_arrival $iterm] - $target) * 1e12 + 0.5 * $distance + 10 * $shared }]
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

proc tap_arrivals { taps } {
  set tap_arrival {}
  foreach iterm $taps {
    set arrival [slow_arrival "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if { $arrival ne "" } {
      dict set tap_arrival $iterm $arrival
    }
  }
  return $tap_arrival
}

# Balance of the register tree (balance.tcl). This comes before the
# constraints, whose port budgets refer to a register near the mean.
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source $::env(SLICE_FLOW_DIR)/balance.tcl

# buffers that drive nothing after the moves
set removed 1
while { $removed > 0 } {
  set removed 0
  foreach inst [$block getInsts] {
    if { ![string match BUF* [[$inst getMaster] getName]] } {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if { $net ne "NULL" && [$net getSigType] eq "CLOCK" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0 } {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
    }
  }
}

# port budgets referred to the balanced tree
source $::env(SLICE_CONSTRAINTS)
estimate_parasitics -placement
set taps [tree_taps $block]

lassign [::clock_arrival::measure clk] name pins means
set target [expr { [dict get $means slow] - $::env(BANK_CLOCK_LEAD) * 1e-12 }]
set tap_arrival [tap_arrivals $taps]
set taps [dict keys $tap_arrival]
utl::info FLW 944 "[llength $taps] clock tree taps timed"

# Each bank gets a buffer of its own below the keep-out, because its two clock
# pins load 50 fF 30 um above it. The buffer hangs on the tap that brings the
# bank in BANK_CLOCK_LEAD ahead of the registers' mean, which takes the 50 ps
# hold of the bank inputs off most of their paths. The buffer's delay is
# guessed first, then measured and the tap chosen again, one bank at a time
# with the taps timed afresh. A tap that other banks use counts against
# itself, since in run 3b all but one bank piled onto one tap and came in 55
# to 73 ps after the target.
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
    set users {}
    dict for {other other_buffer} $buffers {
      if { $other ne $bank } {
        dict incr users [[$other_buffer findITerm A] getNet]
      }
    }
    set tap_arrival [tap_arrivals $taps]
    set delay [expr { [slow_arrival "[string map {\\ {}} $bank]/rclk"] - [slow_arrival [$buffer getName]/A] }]
    lassign [$input getAvgXY] found x y
    set tap [best_tap $taps $tap_arrival $x $y [expr { $target - $delay }] $users]
    if { [$tap getNet] ne [$input getNet] } {
      $input disconnect
      $input connect [$tap getNet]
      estimate_parasitics -placement
    }
  }
}

# The taps' arrivals are far apart, so a bank can come well before its target,
# and the earliest bank sets the slice's skew: in the first tree of slice run
# 9, bank 5 hung at 214.4 ps against a target of 227.6 ps, 43.1 ps before the
# register mean, and the skew came to 81.4 ps. A bank more than
# BANK_CLOCK_WINDOW before its target gets a tree buffer in front of its own,
# up to three.
set bank_delays 0
for { set round 0 } { $round < 3 } { incr round } {
  set raised 0
  dict for {bank buffer} $buffers {
    set arrival [slow_arrival "[string map {\\ {}} $bank]/rclk"]
    if { ($target - $arrival) * 1e12 <= $::env(BANK_CLOCK_WINDOW) } {
      continue
    }
    lassign [[$buffer findITerm A] getAvgXY] found x y
    # insert_buffer appends a number to the names that it is given
    set inserted [insert_buffer -load_pins [list [$buffer getName]/A] -buffer_cell $::env(CTS_BUF_LIST) \
      -buffer_name bank_clock_delay_$bank_delays -net_name bank_clock_delay_net_$bank_delays \
      -location [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu - 1 }]]]
    set delay_buffer [$block findInst [get_full_name $inserted]]
    if { $delay_buffer eq "NULL" } {
      utl::error FLW 936 "bank_clock_delay_$bank_delays was not inserted"
    }
    [[$delay_buffer findITerm Y] getNet] setSigType CLOCK
    incr bank_delays
    incr raised
  }
  estimate_parasitics -placement
  if { $raised == 0 } {
    break
  }
}
utl::info FLW 935 "$bank_delays delay buffers in front of bank clock buffers"
dict for {bank buffer} $buffers {
  set arrival [slow_arrival "[string map {\\ {}} $bank]/rclk"]
  utl::info FLW 942 [format "%s clocked at %.1f ps from %s, target %.1f ps" $bank [expr { $arrival * 1e12 }] \
    [[[$buffer findITerm A] getNet] getName] [expr { $target * 1e12 }]]
}

# The platform's *xp* pattern bars the HB delay cells as well. With BUFx2
# alone (about 12 ps at FF), hold repair left over 10,000 endpoints open by
# up to 49 ps, most with a single buffer on them.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]

# Port delay
# The slice budget lets the top's data reach a slice input 80 ps before the
# slice's mean register clock and take an output 100 ps after it, so each
# functional port path needs about 100 ps at FF before its hold is met. Two
# delay cells (about 60 ps at FF, 110 ps at SS) go on every such path here,
# and hold repair adds the rest. Left to repair alone, run 3b stalled at
# -61 ps on a settings input after 5,000 buffers.
set ::delay_master HB4xp67_ASAP7_75t_L
set ::port_delays 0
proc port_delay { where x y } {
  insert_buffer {*}$where -buffer_cell $::delay_master -buffer_name port_delay_$::port_delays \
    -net_name port_delay_net_$::port_delays -location [list $x $y]
  incr ::port_delays
}

foreach port [get_ports {dist_* cfg_* slice_id* rst_n ret_credit}] {
  set net [[$block findBTerm [get_full_name $port]] getNet]
  set loads [lmap iterm [$net getITerms] { if { [$iterm isInputSignal] } { set iterm } else { continue } }]
  if { [llength $loads] == 0 } {
    continue
  }
  set first [lindex $loads 0]
  if { [llength $loads] == 1 && [string match BUF* [[[$first getInst] getMaster] getName]] } {
    set net [[[$first getInst] findITerm Y] getNet]
    set loads [lmap iterm [$net getITerms] { if { [$iterm isInputSignal] } { set iterm } else { continue } }]
  }
  lassign [[lindex $loads 0] getAvgXY] found x y
  for { set cell 0 } { $cell < 2 } { incr cell } {
    port_delay [list -net [$net getName]] [expr { double($x) / $dbu }] [expr { double($y) / $dbu + 1 }]
  }
}

foreach port [get_ports {dist_credit ret_*} -filter "direction == output"] {
  set driver [[[[$block findBTerm [get_full_name $port]] getNet] getFirstOutput] getInst]
  if { ![string match BUF* [[$driver getMaster] getName]] } {
    utl::error FLW 947 "[get_full_name $port] has no output buffer"
  }
  set pin "[$driver getName]/A"
  lassign [[$driver findITerm A] getAvgXY] found x y
  for { set cell 0 } { $cell < 2 } { incr cell } {
    port_delay [list -load_pins [list $pin]] [expr { double($x) / $dbu }] [expr { double($y) / $dbu + 1 }]
  }
}
utl::info FLW 946 "$::port_delays port delay cells"
estimate_parasitics -placement

# Useful skew. The balance takes from the free-running tree's registers the
# late clock that some long paths into them had used: in slice run 9's
# second tree, u_evict_select/request_near_q missed setup by 15.1 ps on
# global routes once the tree's delay chain had lost a buffer, and the paths
# that it starts had 427.7 ps to spare. Each register whose D input has less
# than USEFUL_SKEW_SLACK ps of setup at SS gets a tree buffer of its own in
# front of its clock pin, up to two, as long as every path that it starts
# keeps that slack plus a buffer's delay and its clock stays before the
# latest register's. A register behind a clock gate is left alone, since its
# clock pin shares the gate's leaf nets. Scan paths into it get their hold
# from the repair below.
set useful_skew {}
set latest [expr { [lindex [lsort -real [register_arrivals]] end] }]
foreach round {0 1} {
  set delayed 0
  # the candidates first, since each buffer changes the timing graph
  set candidates {}
  foreach path_end [find_timing_paths -path_delay max -slack_max $::env(USEFUL_SKEW_SLACK) -group_path_count 1000 \
      -endpoint_path_count 1] {
    set pin [get_property $path_end endpoint]
    if { [regexp {/D$} [get_full_name $pin]] } {
      lappend candidates [list [get_cells -of_objects $pin] [get_property $path_end slack]]
    }
  }
  foreach candidate $candidates {
    lassign $candidate register slack
    set name [get_full_name $register]
    set clock_iterm [[sta::sta_to_db_inst $register] findITerm CLK]
    if { [behind_gate [$clock_iterm getNet]] } {
      continue
    }
    set launch [find_timing_paths -path_delay max -from [get_pins $name/CLK] -group_path_count 1 -endpoint_path_count 1]
    if { [llength $launch] > 0
         && [get_property [lindex $launch 0] slack] < $::env(USEFUL_SKEW_SLACK) + $::env(CLOCK_BUFFER_DELAY) } {
      continue
    }
    if { [late_arrival $name/CLK] + $::env(CLOCK_BUFFER_DELAY) > $latest } {
      continue
    }
    lassign [$clock_iterm getAvgXY] found x y
    set inserted [insert_buffer -load_pins [list $name/CLK] -buffer_cell $::env(CTS_BUF_LIST) \
      -buffer_name useful_skew_[llength $useful_skew] -net_name useful_skew_net_[llength $useful_skew] \
      -location [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu + 1 }]]]
    set buffer [$block findInst [get_full_name $inserted]]
    if { $buffer eq "NULL" } {
      utl::error FLW 934 "no useful skew buffer for $name"
    }
    [[$buffer findITerm Y] getNet] setSigType CLOCK
    lappend useful_skew $name
    incr delayed
    utl::info FLW 933 [format "%s: setup %.1f ps, a clock buffer in front of it" $name $slack]
  }
  estimate_parasitics -placement
  if { $delayed == 0 } {
    break
  }
}
utl::info FLW 932 "[llength $useful_skew] useful skew buffers"

# Setup and hold at both corners, then legalise. Scan chains join flops on
# different branches of the tree, so hold takes several thousand buffers, more
# than the default cap of a fifth of the instances.
repair_timing_helper -max_buffer_percent 40
source $::env(SLICE_FLOW_DIR)/hold_split.tcl
detailed_placement
check_placement -verbose
