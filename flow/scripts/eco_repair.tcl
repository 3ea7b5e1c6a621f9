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
if { $::env(ECO_CORNER) eq "SS" && $::env(ECO_MODE) eq "func" } {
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
source $::env(PLATFORM_DIR)/setRC.tcl
set hold_margin $::env(ECO_HOLD_MARGIN)
set setup_margin $::env(ECO_SETUP_MARGIN)
set block [ord::get_db_block]

# misses at this corner and mode
# The counts follow report_check_types, because without it the fanout count
# crashed (signal 11 in CheckFanouts).
set electrical_misses 0
if { $corner eq "SS" && $mode eq "func" } {
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  set electrical_misses [expr { [sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
    + [sta::max_fanout_violation_count] }]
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

# slew, capacitance and fanout
if { $electrical_misses > 0 } {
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
