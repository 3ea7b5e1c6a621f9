# Chains are stitched by location after global placement. The scan flops are
# split into equal strips from west to east, one strip a chain, and each chain
# grows from both of its ports towards the nearest free flop, so that both
# ends stay short. ASAP7 SDFH has only QN, so every chain inverts at each stage.
set block [ord::get_db_block]

proc port_location { block name } {
  set bterm [$block findBTerm $name]
  if { $bterm == "NULL" } {
    utl::error FLW 910 "scan port $name is missing"
  }
  set box [$bterm getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc output_net { block inst } {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block "[$inst getName]__qn"]
    $iterm connect $net
  }
  return $net
}

# the buffer that the flow put in front of an output port, or NULL
proc port_buffer { net } {
  if { $net == "NULL" } {
    return "NULL"
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]] } {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

# a new output buffer at the port, placed inside the core for legalization
proc new_port_buffer { block bterm chain } {
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  set inst [odb::dbInst_create $block $master "scan_out_buffer_$chain"]
  lassign [port_location $block [$bterm getName]] x y
  set core [$block getCoreArea]
  set x [expr { max([$core xMin], min($x, [$core xMax] - [$master getWidth])) }]
  set y [expr { max([$core yMin], min($y, [$core yMax] - [$master getHeight])) }]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# nearest free flop to a point; removes it from the free list
proc take_nearest { free_name x y } {
  upvar 1 $free_name free
  set best -1
  set best_distance 0
  set index 0
  foreach entry $free {
    lassign $entry inst fx fy
    set distance [expr { abs($fx - $x) + abs($fy - $y) }]
    if { $best < 0 || $distance < $best_distance } {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  set entry [lindex $free $best]
  set free [lreplace $free $best $best]
  return $entry
}

# scan flops and chain count
set flops {}
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    set box [$inst getBBox]
    lappend flops [list $inst [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
  }
}
set chain_count 0
while { [$block findBTerm "scan_in\[$chain_count\]"] != "NULL" } {
  incr chain_count
}
if { $chain_count == 0 || [llength $flops] < $chain_count } {
  utl::error FLW 911 "cannot stitch [llength $flops] scan flops into $chain_count chains"
}

set flops [lsort -integer -index 1 $flops]
set flop_count [llength $flops]
set chain_file [open $::env(RESULTS_DIR)/scan_chains.txt w]

for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set first [expr { $chain * $flop_count / $chain_count }]
  set last [expr { ($chain + 1) * $flop_count / $chain_count - 1 }]
  set free [lrange $flops $first $last]

  # grow from both ports in turn
  lassign [port_location $block "scan_in\[$chain\]"] head_x head_y
  lassign [port_location $block "scan_out\[$chain\]"] tail_x tail_y
  set head {}
  set tail {}
  while { [llength $free] > 0 } {
    set entry [take_nearest free $head_x $head_y]
    lappend head [lindex $entry 0]
    lassign [lrange $entry 1 2] head_x head_y
    if { [llength $free] == 0 } {
      break
    }
    set entry [take_nearest free $tail_x $tail_y]
    set tail [linsert $tail 0 [lindex $entry 0]]
    lassign [lrange $entry 1 2] tail_x tail_y
  }
  set order [concat $head $tail]

  # scan_in to the first SI
  set in_bterm [$block findBTerm "scan_in\[$chain\]"]
  set previous_net [$in_bterm getNet]
  if { $previous_net == "NULL" } {
    set previous_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $in_bterm connect $previous_net
  }
  foreach inst $order {
    set si [$inst findITerm SI]
    if { [$si getNet] != "NULL" } {
      $si disconnect
    }
    $si connect $previous_net
    if { [[$inst findITerm SE] getNet] == "NULL" } {
      utl::error FLW 912 "[$inst getName] SE is open"
    }
    set previous_net [output_net $block $inst]
    puts $chain_file "$chain [$inst getName]"
  }

  # last QN to scan_out through a port buffer, as every other output has. The
  # RTL ties the port low, so the tie cell goes when it drives nothing else.
  set out_bterm [$block findBTerm "scan_out\[$chain\]"]
  set port_net [$out_bterm getNet]
  set port_buffer [port_buffer $port_net]
  if { $port_buffer == "NULL" } {
    set port_buffer [new_port_buffer $block $out_bterm $chain]
    set tie_net $port_net
    $out_bterm disconnect
    if { $tie_net == "NULL" } {
      set port_net [odb::dbNet_create $block "scan_out\[$chain\]"]
    } else {
      set port_net [odb::dbNet_create $block "scan_out_port_$chain"]
    }
    $out_bterm connect $port_net
    [$port_buffer findITerm Y] connect $port_net
  } else {
    set tie_net [[$port_buffer findITerm A] getNet]
    [$port_buffer findITerm A] disconnect
  }
  [$port_buffer findITerm A] connect $previous_net
  if { $tie_net != "NULL" && [llength [$tie_net getBTerms]] == 0 } {
    set loads 0
    set ties {}
    foreach iterm [$tie_net getITerms] {
      if { [$iterm isInputSignal] } {
        incr loads
      } else {
        lappend ties [$iterm getInst]
      }
    }
    if { $loads == 0 } {
      foreach tie $ties {
        odb::dbInst_destroy $tie
      }
      odb::dbNet_destroy $tie_net
    }
  }
  utl::info FLW 913 "scan chain $chain: [llength $order] flops"
}
close $chain_file
