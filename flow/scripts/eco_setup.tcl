# Setup at SS in func on the routed database. Cells on the paths below the
# margin first move from LVT to SLVT, which keeps their footprint and wires,
# so the routed parasitics time each swap exactly. Where paths stay below the
# margin, they sit behind long nets of high fanout, whose far loads see most
# of the net's resistance. Each such net gets buffers at the centres of its
# far loads, which then hang on the new buffers' short nets.
set report [open $::env(ECO_TIMING_REPORT)]
foreach line [split [read $report] \n] {
  if { [lrange $line 0 2] eq [list before SS func] } {
    set before [lrange $line 3 end]
  }
}
close $report
if { [dict get $before setup_misses] == 0 } {
  utl::info FLW 971 "no setup misses at SS in func on the routed database"
  exit
}

set corners SS
source $::env(SHARED_FLOW_DIR)/eco_load.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set split_delay [sta::time_sta_ui [expr { $::env(ECO_SPLIT_WIRE_DELAY) * 1e-12 }]]
set margin [sta::time_sta_ui [expr { $::env(ECO_SETUP_MARGIN) * 1e-12 }]]
set room [sta::time_sta_ui [expr { $::env(ECO_SPLIT_ROOM) * 1e-12 }]]
set split_fanout $::env(ECO_SPLIT_FANOUT)

proc endpoints_below { margin } {
  set names {}
  foreach path_end [find_timing_paths -path_delay max -slack_max $margin -group_path_count 1000000 \
    -endpoint_path_count 1] {
    lappend names [get_full_name [get_property $path_end endpoint]]
  }
  return $names
}

proc endpoint_slack { pin } {
  return [get_property [lindex [find_timing_paths -to $pin -path_delay max] 0] slack]
}

# threshold swaps
# A swap stays when it gives its endpoint at least 0.5 ps and leaves the
# worst slack no lower. Registers and clock gates keep their cells.
set swaps [open $::env(ECO_CHANGES) a]
set swap_count 0
for { set pass 0 } { $pass < 4 } { incr pass } {
  set endpoints [endpoints_below $margin]
  if { ![llength $endpoints] } {
    break
  }
  set pass_count 0
  foreach name $endpoints {
    set pin [get_pins $name]
    set cells {}
    foreach point [get_property [lindex [find_timing_paths -to $pin -path_delay max] 0] points] {
      set point_pin [get_property $point pin]
      if { [get_property $point_pin direction] eq "output" } {
        set cell [get_cells -of_objects $point_pin]
        set master [get_property $cell ref_name]
        if { [string match *_ASAP7_75t_L $master] && ![regexp {DFF|SDF|ICG} $master] } {
          lappend cells $cell
        }
      }
    }
    foreach cell $cells {
      set master [get_property $cell ref_name]
      set faster [string replace $master end end SL]
      if { ![llength [get_lib_cells -quiet */$faster]] } {
        continue
      }
      set slack [endpoint_slack $pin]
      set worst [worst_slack -max]
      replace_cell $cell $faster
      set slack_now [endpoint_slack $pin]
      if { $slack_now > $slack + 0.5 && [worst_slack -max] >= min($worst, $slack_now) } {
        puts $swaps "swapped [get_full_name $cell] $faster SS func"
        incr pass_count
      } else {
        replace_cell $cell $master
      }
    }
  }
  incr swap_count $pass_count
  if { $pass_count == 0 } {
    break
  }
}
close $swaps
set endpoints [endpoints_below $margin]
utl::info FLW 977 "$swap_count cells moved to SLVT, [llength $endpoints] endpoints left below\
  $::env(ECO_SETUP_MARGIN) ps at SS in func"
report_worst_slack -max -digits 1
if { ![llength $endpoints] } {
  write_db $::env(ECO_EDIT_ODB)
  exit
}

# nets on the failing paths
# A wire stage is an output pin followed by an input pin of its net, and its
# delay is the arrival difference between them.
set nets [dict create]
set path_ends [find_timing_paths -path_delay max -slack_max $margin -group_path_count 1000000 -endpoint_path_count 1]
foreach path_end $path_ends {
  set driver ""
  set driver_arrival 0
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if { $driver ne "" && [get_property $pin direction] eq "input" } {
      set wire [expr { $arrival - $driver_arrival }]
      set net [get_nets -of_objects $pin]
      set name [get_full_name $net]
      set loads [llength [get_pins -of_objects $net -filter "direction == input"]]
      if { $wire >= $split_delay && $loads >= $split_fanout } {
        if { ![dict exists $nets $name] || [dict get $nets $name] < $wire } {
          dict set nets $name $wire
        }
      }
    }
    if { [get_property $pin direction] eq "output" } {
      set driver $pin
      set driver_arrival $arrival
    } else {
      set driver ""
    }
  }
}
utl::info FLW 972 "[llength $path_ends] endpoints below $::env(ECO_SETUP_MARGIN) ps of setup at SS in func, [dict size $nets]\
  nets with wire delay of at least $::env(ECO_SPLIT_WIRE_DELAY) ps and $split_fanout loads on their paths"
dict for {name wire} $nets {
  puts [format "  %s %.1f ps" $name [expr { [sta::time_ui_sta $wire] * 1e12 }]]
}
if { ![dict size $nets] } {
  utl::warn FLW 973 "no net on the failing paths can be split"
  exit
}

set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# room for new cells, as in the hold repair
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

source $::env(SHARED_FLOW_DIR)/eco_split.tcl

# far loads
# The slew at a load grows with the resistance between it and the driver, so
# the loads whose slew stands in the upper half of the net's range are taken
# as far. A far load moves when it is below ECO_SETUP_MARGIN, or when it has
# ECO_SPLIT_ROOM for the new buffer's delay. A load between the two stays on
# the driver's net, which the split makes lighter: in slice ECO 1 a load with
# 15.5 ps lost 15.6 ps behind its new buffer. The moving loads are split into
# groups of at most ECO_SPLIT_GROUP loads, each with a buffer at its centre.
set serial 0
foreach {name wire} [lsort -stride 2 -index 1 -real -decreasing $nets] {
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
    set slack [get_property $load slack_max]
    if { [get_property $load slew_max] > $threshold && ($slack < $margin || $slack >= $room) } {
      lappend far $load
    }
  }
  if { [llength $far] < 2 } {
    utl::warn FLW 974 "$name: [llength $far] of [llength $loads] loads are far, the net is left as it is"
    continue
  }
  foreach group [split_loads $far $::env(ECO_SPLIT_GROUP)] {
    lassign [buffer_group $group eco_setup_$serial] buffer x y
    incr serial
    utl::info FLW 975 [format "%s: %.1f ps of wire, %d of %d loads on %s at %.1f %.1f um" $name \
      [expr { [sta::time_ui_sta $wire] * 1e12 }] [llength $group] [llength $loads] $buffer $x $y]
  }
}

report_worst_slack -max -digits 1

# new cells
set changes [open $::env(ECO_CHANGES) a]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if { ![dict exists $masters $name] } {
    puts $changes "new $name $master SS func"
  } elseif { [dict get $masters $name] ne $master } {
    puts $changes "resized $name $master SS func"
  }
}
close $changes

write_db $::env(ECO_EDIT_ODB)
