# Output paths behind a shared hold cell, after the repair in the tree hook
# (post_cts.tcl), which sources this file.
#
# Hold repair puts a delay cell on a register's output net where that net
# drives both a port path and the scan input of the next flop in its chain,
# so the port path carries delay that only the scan path needs. After global
# route in slice run 9, ret_data[209], [118] and [128] missed setup at SS by
# 8.1, 4.9 and 1.9 ps behind such cells (HB4, about 80 ps at SS and 40 ps at
# FF), with 55.0 to 58.6 ps of hold to spare at FF. For each output that has
# less than HOLD_SPLIT_SETUP of setup at SS, the first load of its path
# after a hold cell that drives other loads too moves to the cell's input
# net, behind a smaller delay cell of its own where hold needs one (below).
# HOLD_SPLIT_SETUP stands well above the repair's own setup margin, since the
# global routes put these outputs up to 47 ps lower than the tree's placement
# estimates (ret_data[177]: 55.5 ps here, 8.1 ps on global routes, slice run
# 9c).

set block [ord::get_db_block]

proc point_pins { path_end } {
  set pins {}
  foreach point [get_property $path_end points] {
    lappend pins [list [get_full_name [get_property $point pin]] [get_property $point arrival]]
  }
  return $pins
}

# the hold cell with other loads on a port's slowest path, with the load
# after it and the cell's delay on the fastest path to the port
proc shared_hold_cell { port } {
  # A search frees the path ends of the one before, so each is read at once.
  set late [lindex [find_timing_paths -path_delay max -to $port -group_path_count 1 -endpoint_path_count 1] 0]
  set pins [point_pins $late]
  set setup [get_property $late slack]
  for { set index 0 } { $index + 1 < [llength $pins] } { incr index } {
    set pin [lindex $pins $index 0]
    if { ![regexp {^(hold[0-9]+)/Y$} $pin match cell] } {
      continue
    }
    set output [[[ord::get_db_block] findInst $cell] findITerm Y]
    set loads [lmap iterm [[$output getNet] getITerms] { if { [$iterm isInputSignal] } { set iterm } else { continue } }]
    if { [llength $loads] < 2 } {
      continue
    }
    set early [lindex [find_timing_paths -path_delay min -to $port -group_path_count 1 -endpoint_path_count 1] 0]
    set arrivals [dict create {*}[concat {*}[point_pins $early]]]
    set hold [get_property $early slack]
    if { ![dict exists $arrivals $cell/A] || ![dict exists $arrivals $cell/Y] } {
      continue
    }
    return [list $cell [lindex $pins [expr { $index + 1 }] 0] [expr { [dict get $arrivals $cell/Y] - [dict get $arrivals $cell/A] }] \
      $setup $hold]
  }
  return ""
}

set ports [lmap path_end [find_timing_paths -path_delay max -to [all_outputs] -slack_max $::env(HOLD_SPLIT_SETUP) \
    -group_path_count 10000 -endpoint_path_count 1] { get_full_name [get_property $path_end endpoint] }]
set moves {}
foreach port_name $ports {
  set port [get_ports $port_name]
  set found [shared_hold_cell $port]
  if { $found eq "" } {
    continue
  }
  lappend moves [list $port_name {*}$found]
}

proc port_slacks { port_name } {
  set setup [get_property [lindex [find_timing_paths -path_delay max -to [get_ports $port_name] -group_path_count 1 \
    -endpoint_path_count 1] 0] slack]
  set hold [get_property [lindex [find_timing_paths -path_delay min -to [get_ports $port_name] -group_path_count 1 \
    -endpoint_path_count 1] 0] slack]
  return [list $setup $hold]
}

# Placement estimates put these outputs' hold at FF well below the global
# routes': ret_data[84] had 22.8 ps behind its HB2 here in slice run 9d and
# 53.7 ps on global routes. So a delay cell goes on the moved load only where
# hold here is below HOLD_SLACK_MARGIN less HOLD_SPLIT_ESTIMATE_ERROR, and
# then the smallest that reaches it.
set hold_target [expr { $::env(HOLD_SLACK_MARGIN) - $::env(HOLD_SPLIT_ESTIMATE_ERROR) }]
set delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L}
set split {}
if { [llength $moves] > 0 && ![info exists ::hold_split_dry_run] } {
  foreach move $moves {
    lassign $move port cell load delay setup hold
    set input_net [[[$block findInst $cell] findITerm A] getNet]
    set iterm [sta::sta_to_db_pin [get_pins $load]]
    $iterm disconnect
    $iterm connect $input_net
    lappend split [list $port $load $cell $setup $hold]
  }
  estimate_parasitics -placement
  set index 0
  set added {}
  foreach entry $split {
    lassign $entry port load
    lassign [port_slacks $port] new_setup new_hold
    if { $new_hold >= $hold_target } {
      continue
    }
    lassign [[sta::sta_to_db_pin [get_pins $load]] getAvgXY] found x y
    # insert_buffer appends a number to the names that it is given
    set inserted [insert_buffer -load_pins [list $load] -buffer_cell [lindex $delay_cells 0] \
      -buffer_name port_hold_$index -net_name port_hold_net_$index \
      -location [list [expr { double($x) / [$block getDbUnitsPerMicron] }] [expr { double($y) / [$block getDbUnitsPerMicron] }]]]
    dict set added $port [get_full_name $inserted]
    incr index
  }
  estimate_parasitics -placement
  # a larger cell where hold at FF is still short of the target
  foreach size {1 2} {
    set resized 0
    dict for {port new_cell} $added {
      lassign [port_slacks $port] new_setup new_hold
      if { $new_hold < $hold_target } {
        replace_cell $new_cell [lindex $delay_cells $size]
        incr resized
      }
    }
    estimate_parasitics -placement
    if { $resized == 0 } {
      break
    }
  }
  foreach entry $split {
    lassign $entry port load cell setup hold
    lassign [port_slacks $port] new_setup new_hold
    set onto "its own net"
    if { [dict exists $added $port] } {
      set new_cell [dict get $added $port]
      set onto "$new_cell ([[[$block findInst $new_cell] getMaster] getName])"
    }
    utl::info FLW 930 [format "%s: off %s onto %s: setup %.1f to %.1f ps at SS, hold %.1f to %.1f ps at FF" \
      $port $cell $onto $setup $new_setup $hold $new_hold]
  }
}
utl::info FLW 928 "[llength $split] port loads taken off shared hold cells"
