read_db $::env(ECO_EDIT_ODB)
set block [ord::get_db_block]

# new and resized cells from the repair sessions
# The lines are split on spaces, not read as lists, because odb keeps the
# backslashes of escaped names (g_bank\[1\]) and findInst needs them. A
# threshold swap keeps the cell's footprint and wires, so it needs no route.
set changed [dict create]
set file [open $::env(ECO_CHANGES)]
foreach line [split [read $file] \n] {
  if { $line ne "" && [lindex [split $line " "] 0] ne "swapped" } {
    set name [lindex [split $line " "] 1]
    set inst [$block findInst $name]
    if { $inst eq "NULL" } {
      error "changed cell $name is not in $::env(ECO_EDIT_ODB)"
    }
    dict set changed [$inst getName] $inst
  }
}
close $file

if { ![dict size $changed] } {
  utl::info FLW 964 "no cell was added or resized, so the database goes on without a route"
  write_db $::env(RESULTS_DIR)/6_1_fill.odb
  exit
}

remove_fillers
global_route -start_incremental

# The edits were made in earlier sessions, so each changed cell is moved by
# one unit and back, which marks its nets for the incremental route. Setting
# it down where it stands does nothing, since odb skips a move to the same
# place.
dict for {name inst} $changed {
  set x [[$inst getBBox] xMin]
  set y [[$inst getBBox] yMin]
  $inst setLocation [expr { $x + 1 }] $y
  $inst setLocation $x $y
}

# legalise the changed cells only
set locked {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed [$inst getName]] } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# wires of the touched nets
set touched [dict create]
dict for {name inst} $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] ni {POWER GROUND} } {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 967 "[dict size $changed] cells changed, [dict size $touched] nets to route again"

global_route -end_incremental -verbose

# The incremental route leaves some nets made in the earlier sessions without
# guides, and detailed routing skips a net without guides. Such a net is made
# again inside a second incremental route, which routes nets made in its own
# session.
proc unguided_nets { touched } {
  set nets {}
  dict for {name net} $touched {
    if { [$net getTermCount] > 1 && ![llength [$net getGuides]] } {
      lappend nets $name
    }
  }
  return $nets
}
set unguided [unguided_nets $touched]
utl::info FLW 970 "[llength $unguided] of the nets to route again have no guides in the database"
if { [llength $unguided] } {
  global_route -start_incremental
  foreach name $unguided {
    set net [dict get $touched $name]
    set iterms [$net getITerms]
    set bterms [$net getBTerms]
    set type [$net getSigType]
    foreach iterm $iterms {
      $iterm disconnect
    }
    foreach bterm $bterms {
      $bterm disconnect
    }
    odb::dbNet_destroy $net
    set net [odb::dbNet_create $block $name]
    $net setSigType $type
    foreach iterm $iterms {
      $iterm connect $net
    }
    foreach bterm $bterms {
      $bterm connect $net
    }
    dict set touched $name $net
  }
  global_route -end_incremental -verbose
  set unguided [unguided_nets $touched]
  if { [llength $unguided] } {
    error "[llength $unguided] nets have no guides after the second incremental route: [join $unguided]"
  }
  utl::info FLW 976 "the nets without guides were made again and routed"
}

# The router reads the routed wires of a net with a non-default rule without
# their taper marks, so the default-rule vias at its pins count against the
# rule's double spacing (ECO route 1). Nets that keep their wires therefore
# lose the rule while the router runs and get it back after, which changes no
# shape since the rule's widths are the default ones. Nets routed again keep
# it.
set rules [dict create]
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if { $rule ne "NULL" && [$net getWire] ne "NULL" } {
    dict set rules [$net getName] [list $net $rule]
    $net setNonDefaultRule NULL
  }
}
utl::info FLW 990 "[dict size $rules] routed nets leave their non-default rule for the route"

# detailed route
# A pin left without an access point (DRT-1231) stops the router, on nets
# that were not touched. Those nets lose their wires too and the route runs
# again.
set drc_report $::env(ECO_DRC_REPORT)
for { set attempt 1 } { $attempt <= 3 } { incr attempt } {
  file delete $drc_report
  utl::teeStringBegin
  set failed [catch { detailed_route -output_drc $drc_report -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
    -verbose 1 } message]
  set log [utl::teeStringEnd]
  if { !$failed } {
    break
  }
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $log]
  if { ![string match *DRT-1231* $message] || ![llength $pins] || $attempt == 3 } {
    error $message
  }
  foreach {match pin} $pins {
    set iterm [$block findITerm $pin]
    if { $iterm ne "NULL" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getWire] ne "NULL" } {
      set net [$iterm getNet]
      odb::dbWire_destroy [$net getWire]
      if { [dict exists $rules [$net getName]] } {
        $net setNonDefaultRule [lindex [dict get $rules [$net getName]] 1]
        dict unset rules [$net getName]
      }
    }
  }
  utl::warn FLW 968 "detailed route stopped at [expr { [llength $pins] / 2 }] pins without access, routing again"
}
dict for {name entry} $rules {
  lassign $entry net rule
  $net setNonDefaultRule $rule
}
source $::env(SHARED_FLOW_DIR)/eco_route_check.tcl
dict for {name net} $touched {
  if { [$net getTermCount] > 1 && [$net getWire] eq "NULL" } {
    error "net $name has no wire after detailed route"
  }
}

# fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(RESULTS_DIR)/6_1_fill.odb
