# Where the routed database had no misses at this corner and mode, the session
# ends before loading it. Delay added by the earlier sessions can only help
# hold there, and the sessions after the route check it again.
set report [open $::env(ECO_TIMING_REPORT)]
foreach line [split [read $report] \n] {
  if { [lrange $line 0 2] eq [list before $::env(ECO_CORNER) $::env(ECO_MODE)] } {
    set before [lrange $line 3 end]
  }
}
close $report
set misses [dict get $before hold_misses]
# Slew, capacitance and fanout are repaired in func at every corner: the fast
# corner's Liberty sets lower slew limits than the slow one's (320 ps), and
# slice ECO 1 left 4 pins over them at FF after repairing at SS alone.
if { $::env(ECO_MODE) eq "func" } {
  incr misses [expr { [dict get $before slew_misses] + [dict get $before cap_misses] + [dict get $before fanout_misses] }]
}
if { $misses == 0 } {
  utl::info FLW 959 "no misses at $::env(ECO_CORNER) in $::env(ECO_MODE) on the routed database"
  exit
}

# The fast corners are timed with the slow one beside them, so that setup at
# SS is seen as each delay cell goes in. Their constraints differ from the slow
# ones only in hold figures.
set corners [list $::env(ECO_CORNER)]
if { $::env(ECO_CORNER) ne "SS" } {
  lappend corners SS
}
source $::env(SHARED_FLOW_DIR)/eco_load.tcl
source $::env(SHARED_FLOW_DIR)/eco_split.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
set hold_margin $::env(ECO_HOLD_MARGIN)
set setup_margin $::env(ECO_SETUP_MARGIN)
set block [ord::get_db_block]

# misses at this corner and mode
# The counts follow report_check_types, because without it the fanout count
# crashed (signal 11 in CheckFanouts).
# The pins over their slew limit are read back from the report, and the
# session stops where that list and the count disagree.
set electrical_misses 0
set slew_pins {}
set other_electrical 0
if { $mode eq "func" } {
  set electrical_report $::env(REPORTS_DIR)/eco_repair_${corner}_${mode}_electrical.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $electrical_report
  set slew_count [sta::max_slew_violation_count]
  set other_electrical [expr { [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count] }]
  set electrical_misses [expr { $slew_count + $other_electrical }]
  set file [open $electrical_report]
  set section ""
  foreach line [split [read $file] \n] {
    if { [regexp {^max (slew|capacitance|fanout)} $line -> section] } {
      continue
    }
    if { $section eq "slew" && [regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)$} $line -> pin] } {
      lappend slew_pins $pin
    }
  }
  close $file
  if { [llength $slew_pins] != $slew_count } {
    error "[llength $slew_pins] pins over their slew limit read from $electrical_report, against a count of $slew_count"
  }
}

# The endpoints are kept by name, since the edits free the path ends.
set endpoints {}
foreach path_end [find_timing_paths -scenes $corner -path_delay min -slack_max $hold_margin \
  -group_path_count 1000000 -endpoint_path_count 1] {
  lappend endpoints [get_full_name [get_property $path_end endpoint]]
}
if { [llength $endpoints] == 0 && $electrical_misses == 0 } {
  utl::info FLW 960 "nothing to repair at $corner in $mode"
  exit
}
utl::info FLW 961 "[llength $endpoints] hold and $electrical_misses electrical misses at $corner in $mode"

set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# room for new cells
# insert_buffer places through the detailed placer, which divides by zero
# until it has run once, so it runs here with every cell locked.
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]

# setup at SS in the other mode
set other_mode [dict get {func shift shift func} $mode]
set other_slack [dict create]
set file [open $::env(ECO_SETUP_SLACK)]
foreach line [split [read $file] \n] {
  lassign [split $line " "] line_mode endpoint slack
  if { $line_mode eq $other_mode } {
    dict set other_slack $endpoint $slack
  }
}
close $file
if { ![dict size $other_slack] } {
  error "no setup slack for $other_mode in $::env(ECO_SETUP_SLACK)"
}

proc endpoint_slack { pin delay scene } {
  set path_ends [find_timing_paths -to $pin -path_delay $delay -scenes $scene]
  if { ![llength $path_ends] } {
    return 1e9
  }
  return [get_property [lindex $path_ends 0] slack]
}

# hold, one endpoint at a time
# repair_timing -hold sees setup only at the corners of its session, and at
# FF it broke setup at SS by 53 ps. Here each endpoint gets the smallest
# cell that gives its hold, in a chain of at most three, and a cell
# stays only while setup at SS keeps ECO_SETUP_MARGIN in both modes. The
# other mode's setup is taken to lose what this one loses.
set delay_cells {BUFx2_ASAP7_75t_L HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set count 0
set serial 0
set fixed 0
set unfixed 0
set slack_file [open $::env(ECO_SETUP_SLACK) a]
foreach name $endpoints {
  set port [get_ports -quiet $name]
  set pin $port
  if { ![llength $port] } {
    set pin [get_pins $name]
  }
  set hold [endpoint_slack $pin min $corner]
  set setup_start [endpoint_slack $pin max SS]
  set setup $setup_start
  set other 1e9
  if { [dict exists $other_slack $name] } {
    set other [dict get $other_slack $name]
  }

  set room 1
  for { set link 0 } { $room && $hold < $hold_margin && $link < 3 } { incr link } {
    set buffer ""
    set kept ""
    foreach cell $delay_cells {
      if { $kept ne "" } {
        replace_cell $buffer $cell
      } else {
        # insert_buffer appends a number to the name it is given, so the new
        # cell is found as the driver of the endpoint's net.
        set name_base eco_hold_${corner}_${mode}_$serial
        incr serial
        if { [llength $port] } {
          insert_buffer -buffer_cell $cell -net [get_nets [[[$block findBTerm $name] getNet] getName]] \
            -buffer_name $name_base -net_name ${name_base}_net
          set net [get_nets [[[$block findBTerm $name] getNet] getName]]
        } else {
          insert_buffer -buffer_cell $cell -load_pins [list $pin] -buffer_name $name_base -net_name ${name_base}_net
          set net [get_nets -of_objects $pin]
        }
        set buffer [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
        if { [llength $buffer] != 1 || [get_property $buffer ref_name] ne $cell } {
          error "no $cell drives $name after insert_buffer"
        }
      }
      set hold_now [endpoint_slack $pin min $corner]
      set setup_now [endpoint_slack $pin max SS]
      if { $setup_now < $setup_margin || $other - ($setup_start - $setup_now) < $setup_margin } {
        set room 0
        if { $kept ne "" } {
          replace_cell $buffer $kept
        } else {
          set buffer_name [get_full_name $buffer]
          remove_buffers $buffer
          if { [llength [get_cells -quiet $buffer_name]] } {
            error "delay cell $buffer_name could not be taken out again"
          }
        }
        break
      }
      set kept $cell
      set hold $hold_now
      set setup $setup_now
      if { $hold >= $hold_margin } {
        break
      }
    }
    if { $kept ne "" } {
      incr count
    }
  }

  if { $setup < $setup_start } {
    puts $slack_file [format "%s %s %.1f" $mode $name $setup]
    if { [dict exists $other_slack $name] } {
      puts $slack_file [format "%s %s %.1f" $other_mode $name [expr { $other - ($setup_start - $setup) }]]
    }
  }
  if { $hold < $hold_margin } {
    utl::warn FLW 962 [format "%s keeps %.1f ps of hold slack at %s in %s, setup at SS has %.1f ps" $name $hold \
      $corner $mode $setup]
    incr unfixed
  } else {
    incr fixed
  }
}
close $slack_file
utl::info FLW 963 "$count delay cells, $fixed endpoints mended, $unfixed left without room at SS"

# slew, at this corner and, where it is loaded beside it, at SS
# repair_design times new and changed nets by placement estimates and the
# rest by the routed parasitics, and on slice ECO 1's 4 pins at FF it changed
# nothing. A slew that is over its limit on a routed net comes from the wire's
# resistance, so the net is split as in the setup session: the loads whose
# slew stands in the upper half of the net's range, the pins over the limit
# among them, move in groups of at most ECO_SPLIT_GROUP behind a buffer at
# each group's centre.
set slew_nets [dict create]
foreach name $slew_pins {
  set pin [get_pins $name]
  dict set slew_nets [get_full_name [get_nets -of_objects $pin]] 1
}
set serial 0
foreach name [dict keys $slew_nets] {
  set net [get_nets $name]
  set driver [get_pins -of_objects $net -filter "direction == output"]
  set loads [get_pins -of_objects $net -filter "direction == input"]
  set driver_slew [get_property $driver slew_max]
  set worst_slew $driver_slew
  foreach load $loads {
    set worst_slew [expr { max($worst_slew, [get_property $load slew_max]) }]
  }
  set threshold [expr { ($driver_slew + $worst_slew) / 2.0 }]
  set far {}
  foreach load $loads {
    if { [get_property $load slew_max] > $threshold || [lsearch -exact $slew_pins [get_full_name $load]] >= 0 } {
      lappend far $load
    }
  }
  foreach group [split_loads $far $::env(ECO_SPLIT_GROUP)] {
    lassign [buffer_group $group eco_slew_${corner}_$serial $driver] buffer x y
    incr serial
    utl::info FLW 977 [format "%s: slew up to %.1f ps, %d of %d loads on %s at %.1f %.1f um" $name \
      [expr { [sta::time_ui_sta $worst_slew] * 1e12 }] [llength $group] [llength $loads] $buffer $x $y]
  }
}
utl::info FLW 978 "[llength $slew_pins] pins over their slew limit on [dict size $slew_nets] nets, $serial buffers"

# capacitance and fanout
if { $other_electrical > 0 } {
  repair_design -slew_margin 0 -cap_margin 0 -verbose
}

# new and resized cells
set changes [open $::env(ECO_CHANGES) a]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if { ![dict exists $masters $name] } {
    puts $changes "new $name $master $corner $mode"
  } elseif { [dict get $masters $name] ne $master } {
    puts $changes "resized $name $master $corner $mode"
  }
}
close $changes

write_db $::env(ECO_EDIT_ODB)
