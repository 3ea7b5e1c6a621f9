read_db $::env(ECO_START_ODB)
set block [ord::get_db_block]
set db [ord::get_db]

# names as odb keeps them carry backslashes before brackets; lookups use the
# plain form, and registers are found without yosys's reset suffix
proc plain { name } {
  return [string map {\\ ""} $name]
}

proc register_name { name } {
  regsub {\$_[A-Z0-9_]+_$} [plain $name] "" name
  return $name
}

set instances [dict create]
set registers [dict create]
foreach inst [$block getInsts] {
  dict set instances [plain [$inst getName]] $inst
  if { [[$inst getMaster] findMTerm CLK] ne "NULL" && [[$inst getMaster] findMTerm QN] ne "NULL" } {
    dict set registers [register_name [$inst getName]] $inst
  }
}
set nets [dict create]
foreach net [$block getNets] {
  dict set nets [plain [$net getName]] $net
}

proc inst_center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# The copy of a net nearest to a point: the net itself or one that a chain of
# plain buffers drives from it, judged by its nearest load.
proc nearest_copy { net x y } {
  set best $net
  set best_distance inf
  set queue [list $net]
  set seen [dict create]
  while { [llength $queue] } {
    set queue [lassign $queue current]
    if { [dict exists $seen [$current getName]] } {
      continue
    }
    dict set seen [$current getName] 1
    foreach iterm [$current getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      lassign [inst_center $inst] load_x load_y
      set distance [expr { abs($load_x - $x) + abs($load_y - $y) }]
      if { $distance < $best_distance } {
        set best $current
        set best_distance $distance
      }
      if { [regexp {^(BUF|HB)} [[$inst getMaster] getName]] } {
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return $best
}

# patch from the patched synthesis
set file [open $::env(ECO_PATCH)]
set lines [split [read $file] \n]
close $file

set anchors [dict create {*}$::env(ECO_ANCHORS)]
set touched [dict create]
set created {}
set new_flops {}
set module ""

proc touch { net } {
  upvar touched touched
  if { [$net getSigType] ni {POWER GROUND} } {
    dict set touched [$net getName] $net
  }
}

# Fill cells give way only where new cells go, so that every other start cell
# keeps its place.
proc free_sites { x y } {
  upvar block block removed_fill removed_fill
  set half_width [expr { $::env(ECO_FILL_WINDOW_UM) * [$block getDbUnitsPerMicron] }]
  set half_height $half_width
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getType] ne "CORE_SPACER" } {
      continue
    }
    set box [$inst getBBox]
    if { [$box xMax] > $x - $half_width && [$box xMin] < $x + $half_width
         && [$box yMax] > $y - $half_height && [$box yMin] < $y + $half_height } {
      incr removed_fill
      odb::dbInst_destroy $inst
    }
  }
}
set removed_fill 0

global_route -start_incremental

# each module's lines: ports first, then cells and registers, then wiring
set sections [dict create]
foreach line $lines {
  if { $line eq "" } {
    continue
  }
  if { [lindex $line 0] eq "module" } {
    set module [lindex $line 1]
    dict set sections $module {}
    continue
  }
  dict lappend sections $module $line
}

# top nets on module ports, made where the patch adds them
set port_nets [dict create]
dict for {module body} $sections {
  foreach line $body {
    if { [lindex $line 0] ne "port" } {
      continue
    }
    lassign $line - port top_net
    if { ![dict exists $nets $top_net] } {
      set name [string map {[ _ ] ""} $top_net]
      set net [odb::dbNet_create $block $name]
      dict set nets $top_net $net
      utl::info FLW 980 "new top net $name"
    }
    dict set port_nets $module $port [dict get $nets $top_net]
  }
}

dict for {module body} $sections {
  if { ![dict exists $anchors $module] } {
    utl::error FLW 981 "no anchor register given for $module"
  }
  set anchor [dict get $registers "$module/[dict get $anchors $module]"]
  lassign [inst_center $anchor] anchor_x anchor_y
  set clock_net [[$anchor findITerm CLK] getNet]
  set enable_net [[$anchor findITerm SE] getNet]

  # module outputs that the patch drives give their top net to the ECO net
  set eco_nets [dict create]
  set outputs {}
  foreach line $body {
    if { [lindex $line 0] eq "output" } {
      lassign $line - port ref
      set net [dict get $port_nets $module $port]
      if { ![string match net:* $ref] } {
        utl::error FLW 982 "$module output $port is driven by $ref, not by a new cell"
      }
      dict set eco_nets $ref $net
      lappend outputs $net
    }
  }

  # The old driver of a changed output lets go of it. Its cone stays in place
  # without loads, since the start's cells are neither moved nor removed.
  foreach net $outputs {
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        utl::info FLW 983 "[[$iterm getInst] getName] no longer drives [$net getName]"
        $iterm disconnect
      }
    }
    touch $net
  }

  # nets of a reference, made on first use
  proc ref_net { ref } {
    upvar block block module module eco_nets eco_nets registers registers nets nets port_nets port_nets \
      anchor_x anchor_x anchor_y anchor_y touched touched new_flops new_flops
    if { [dict exists $eco_nets $ref] } {
      return [dict get $eco_nets $ref]
    }
    switch -glob $ref {
      net:* {
        set net [odb::dbNet_create $block "$module/eco_net_[string range $ref 4 end]"]
      }
      q:* {
        set name "$module/[string range $ref 2 end]"
        if { [dict exists $registers $name] } {
          set net [[[dict get $registers $name] findITerm QN] getNet]
          if { $net eq "NULL" } {
            set net [odb::dbNet_create $block "[string map {[ _ ] ""} $name]_qn"]
            [[dict get $registers $name] findITerm QN] connect $net
          }
        } else {
          set net [odb::dbNet_create $block "[string map {[ _ ] ""} $name]_qn"]
        }
      }
      port:* {
        set port [string range $ref 5 end]
        set net [nearest_copy [dict get $port_nets $module $port] $anchor_x $anchor_y]
      }
      default {
        utl::error FLW 984 "$module: no net for $ref"
      }
    }
    dict set eco_nets $ref $net
    touch $net
    return $net
  }

  # new cells and registers, set down on the anchor register
  set cells [dict create]
  foreach line $body {
    switch [lindex $line 0] {
      cell {
        lassign $line - name master_name
        set master [$db findMaster $master_name]
        set inst [odb::dbInst_create $block $master "$module/eco_$name"]
        dict set cells $name $inst
      }
      flop {
        lassign $line - name master_name status full_name
        if { $status ne "new" } {
          continue
        }
        if { ![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_([A-Z]+)$} $master_name -> drive vt] } {
          utl::error FLW 985 "no scan twin for $master_name"
        }
        set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
        set inst [odb::dbInst_create $block $master "$module/[string map {[ \\[ ] \\]} $full_name]"]
        dict set registers "$module/$name" $inst
        [$inst findITerm CLK] connect $clock_net
        [$inst findITerm SE] connect $enable_net
        touch $clock_net
        touch $enable_net
        lappend new_flops [list $module $name $inst $anchor]
        dict set cells $name $inst
      }
    }
  }
  free_sites $anchor_x $anchor_y
  dict for {name inst} $cells {
    $inst setLocation [expr { $anchor_x - [[$inst getMaster] getWidth] / 2 }] [[$anchor getBBox] yMin]
    $inst setPlacementStatus PLACED
    $inst setOrient [$anchor getOrient]
    lappend created $inst
  }

  # wiring
  foreach line $body {
    switch [lindex $line 0] {
      conn -
      drive {
        lassign $line - name pin ref
        [[dict get $cells $name] findITerm $pin] connect [ref_net $ref]
      }
      dpin {
        lassign $line - name ref
        set register [dict get $registers "$module/$name"]
        set old [[$register findITerm D] getNet]
        if { $old ne "NULL" } {
          touch $old
          [$register findITerm D] disconnect
        }
        [$register findITerm D] connect [ref_net $ref]
      }
    }
  }
}

# a new register whose output the patch leaves unread still needs a net for
# its chain
foreach entry $new_flops {
  set inst [lindex $entry 2]
  if { [[$inst findITerm QN] getNet] eq "NULL" } {
    [$inst findITerm QN] connect [odb::dbNet_create $block "[string map {[ _ ] ""} [plain [$inst getName]]]_qn"]
  }
}

# Each module's new registers go into the chain of its anchor register,
# straight after it. Every SDFH inverts, so the chain's inversion follows its
# new length.
set chain_edits {}
foreach entry $new_flops {
  lassign $entry module name inst anchor
  lappend by_anchor([$anchor getName]) $inst
}
foreach anchor_name [array names by_anchor] {
  set anchor [$block findInst $anchor_name]
  set head_net [[$anchor findITerm QN] getNet]
  set successor NULL
  foreach iterm [$head_net getITerms] {
    if { [$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI" } {
      set successor $iterm
    }
  }
  if { $successor eq "NULL" } {
    utl::error FLW 986 "anchor $anchor_name drives no scan input, so it ends its chain"
  }
  $successor disconnect
  set previous $head_net
  foreach inst $by_anchor($anchor_name) {
    [$inst findITerm SI] connect $previous
    touch $previous
    set previous [[$inst findITerm QN] getNet]
  }
  $successor connect $previous
  touch $previous
  lappend chain_edits [list [plain $anchor_name] [lmap inst $by_anchor($anchor_name) { $inst getName }]]
}

# Loads of a new cell's net that lie far from it, such as the mesh port's
# copy of the pool across the spine, are driven through repeaters.
set repeater [$db findMaster $::env(ECO_REPEATER)]
set spacing [expr { $::env(ECO_REPEATER_SPACING_UM) * [$block getDbUnitsPerMicron] }]
foreach net_name [dict keys $touched] {
  set net [dict get $touched $net_name]
  set driver NULL
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver $iterm
    }
  }
  if { $driver eq "NULL" || [lsearch -exact $created [$driver getInst]] < 0 } {
    continue
  }
  lassign [inst_center [$driver getInst]] x0 y0
  set far {}
  set far_x 0
  set far_y 0
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    lassign [inst_center [$iterm getInst]] x y
    if { abs($x - $x0) + abs($y - $y0) > $spacing } {
      lappend far $iterm
      incr far_x $x
      incr far_y $y
    }
  }
  if { ![llength $far] } {
    continue
  }
  set x1 [expr { $far_x / [llength $far] }]
  set y1 [expr { $far_y / [llength $far] }]
  set length [expr { abs($x1 - $x0) + abs($y1 - $y0) }]
  set count [expr { int($length / $spacing) }]
  foreach iterm $far {
    $iterm disconnect
  }
  set base [string map {[ _ ] ""} [plain $net_name]]
  set previous $net
  for { set step 1 } { $step <= $count } { incr step } {
    set fraction [expr { double($step) / ($count + 1) }]
    set inst [odb::dbInst_create $block $repeater "${base}_repeater_$step"]
    set x [expr { int($x0 + ($x1 - $x0) * $fraction) }]
    set y [expr { int($y0 + ($y1 - $y0) * $fraction) }]
    free_sites $x $y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend created $inst
    [$inst findITerm A] connect $previous
    set next [odb::dbNet_create $block "${base}_repeated_$step"]
    [$inst findITerm Y] connect $next
    touch $next
    set previous $next
  }
  foreach iterm $far {
    $iterm connect $previous
  }
  utl::info FLW 987 "[plain $net_name]: [llength $far] loads [format %.0f [expr { double($length) / [$block getDbUnitsPerMicron] }]] um away, $count repeaters"
}

# legalise the new cells only
set locked {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $created $inst] < 0 } {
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
global_connect

set file [open $::env(ECO_CHANGES) w]
foreach inst $created {
  lassign [inst_center $inst] x y
  puts $file "added [plain [$inst getName]] [[$inst getMaster] getName] [expr { double($x) / [$block getDbUnitsPerMicron] }] [expr { double($y) / [$block getDbUnitsPerMicron] }]"
}
foreach edit $chain_edits {
  puts $file "chain after [lindex $edit 0]: [lindex $edit 1]"
}
puts $file "fill removed $removed_fill"
close $file

# chain list of the ECO, the released one with the new registers in place
set chains_in [open $::env(ECO_CHAINS_IN)]
set chains_out [open $::env(RESULTS_DIR)/scan_chains.txt w]
while { [gets $chains_in line] >= 0 } {
  puts $chains_out $line
  lassign [split $line " "] chain name
  foreach edit $chain_edits {
    if { [plain $name] eq [lindex $edit 0] } {
      foreach added [lindex $edit 1] {
        puts $chains_out "$chain $added"
      }
    }
  }
}
close $chains_in
close $chains_out
utl::info FLW 988 "[llength $created] cells added, $removed_fill fill cells removed, [dict size $touched] nets to route"

# wires of the touched nets, then the router
dict for {name net} $touched {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
source [file dirname [info script]]/route.tcl
