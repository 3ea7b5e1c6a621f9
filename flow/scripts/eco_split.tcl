# Net splits shared by the ECO's setup and repair sessions.

proc pin_centre { pin } {
  set block [ord::get_db_block]
  set iterm [sta::sta_to_db_pin $pin]
  set box [[$iterm getInst] getBBox]
  set dbu [$block getDbUnitsPerMicron]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }] [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]]
}

# halves along the longer side until each group has at most the given loads
proc split_loads { loads limit } {
  if { [llength $loads] <= $limit } {
    return [list $loads]
  }
  set points {}
  foreach load $loads {
    lappend points [list $load {*}[pin_centre $load]]
  }
  set xs [lmap point $points { lindex $point 1 }]
  set ys [lmap point $points { lindex $point 2 }]
  set axis 1
  if { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] > [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] } {
    set axis 2
  }
  set sorted [lmap point [lsort -real -index $axis $points] { lindex $point 0 }]
  set half [expr { [llength $sorted] / 2 }]
  return [concat [split_loads [lrange $sorted 0 [expr { $half - 1 }]] $limit] \
    [split_loads [lrange $sorted $half end] $limit]]
}

# A BUFx4f at the centre of a group of loads, which it then drives. Given its
# driver's pin, a group of one load gets the buffer halfway between the two,
# since a buffer at the load itself leaves the whole wire ahead of it (top run
# 11: return queue outputs over the slew limit at a single gate). Returns the
# buffer's name and place.
proc buffer_group { group name_base { driver "" } } {
  set x 0.0
  set y 0.0
  foreach load $group {
    lassign [pin_centre $load] load_x load_y
    set x [expr { $x + $load_x / [llength $group] }]
    set y [expr { $y + $load_y / [llength $group] }]
  }
  if { $driver ne "" && [llength $group] == 1 } {
    set box [[sta::sta_to_db_pin $driver] getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set x [expr { ($x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu) / 2 }]
    set y [expr { ($y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu) / 2 }]
  }
  set buffer [insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -load_pins $group -location [list $x $y] \
    -buffer_name $name_base -net_name ${name_base}_net]
  return [list [get_full_name $buffer] $x $y]
}
