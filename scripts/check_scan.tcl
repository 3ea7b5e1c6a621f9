proc fail { message } {
  puts "FAIL scan: $message"
  exit 1
}

proc env_or { name default } {
  if { [info exists ::env($name)] && $::env($name) != "" } {
    return $::env($name)
  }
  return $default
}

set project [file dirname [file dirname [file normalize [info script]]]]
set flow_home [env_or FLOW_HOME /opt/orfs/flow]

# level and inputs
set level [env_or SCAN_LEVEL slice]
switch $level {
  slice { set design wcg_slice }
  top { set design wcg_top }
  default { fail "SCAN_LEVEL is $level, not slice or top" }
}

# The latest stage that is not older than the chain list is taken, so that a
# database left over from an earlier run is not read against new chains.
# The ECO's database, where there is one newer than the routed one, is the
# final one.
set results $project/build/$level/results/asap7/$design/base
set odb_file $results/3_place.odb
set stages [list $results/6_final.odb $results/5_route.odb $results/4_cts.odb]
set eco_odb [file dirname $results]/eco/6_final.odb
if { [file exists $eco_odb] && [file exists $results/6_final.odb] && [file mtime $eco_odb] >= [file mtime $results/6_final.odb] } {
  set stages [linsert $stages 0 $eco_odb]
}
foreach path $stages {
  if { [file exists $path] && [file exists $results/scan_chains.txt]
       && [file mtime $path] >= [file mtime $results/scan_chains.txt] } {
    set odb_file $path
    break
  }
}
set odb_file [env_or SCAN_ODB $odb_file]
if { ![file exists $odb_file] } {
  fail "no database at $odb_file"
}
set chain_file [env_or SCAN_CHAINS $results/scan_chains.txt]
if { ![file exists $chain_file] } {
  fail "no chain list at $chain_file"
}
set work [env_or SCAN_WORK $project/build/checks/scan/$level]
file delete -force $work
file mkdir $work
foreach tool {yosys iverilog vvp timeout} {
  if { [auto_execok $tool] == "" } {
    fail "$tool is not on PATH"
  }
}
puts "scan $design: [file normalize $odb_file]"
puts "scan $design: [file normalize $chain_file]"

read_db $odb_file
set block [ord::get_db_block]
if { [$block getName] != $design } {
  fail "$odb_file holds [$block getName], not $design"
}
if { [info exists ::env(SCAN_EDIT)] && $::env(SCAN_EDIT) != "" } {
  puts "scan $design: database edited by $::env(SCAN_EDIT)"
  source $::env(SCAN_EDIT)
}

# chain list
set listed [dict create]
set handle [open $chain_file]
set line_number 0
foreach line [split [read $handle] \n] {
  incr line_number
  if { [string trim $line] == "" } {
    continue
  }
  if { ![regexp {^([0-9]+) (\S+)$} $line -> chain name] } {
    fail "$chain_file line $line_number cannot be read: $line"
  }
  dict lappend listed $chain $name
}
close $handle

set width 0
while { [$block findBTerm "scan_in\[$width\]"] != "NULL" } {
  incr width
}
if { $width == 0 } {
  fail "$design has no scan_in port"
}

# Walks the buffers and inverters behind a net to the next scan input (a flop's
# SI, a block's scan_in pin or a scan_out port) and returns each as
# {kind object inverters buffers}. Functional loads end the walk.
proc scan_loads { net } {
  set found {}
  set pending [list [list $net 0 0]]
  set seen [dict create]
  while { [llength $pending] > 0 } {
    lassign [lindex $pending 0] net inverters buffers
    set pending [lrange $pending 1 end]
    if { [dict exists $seen [$net getId]] } {
      continue
    }
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "OUTPUT" && [string match "scan_out\\\[*" [$bterm getName]] } {
        lappend found [list port $bterm $inverters $buffers]
      }
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if { [string match SDFH* $master] && $pin == "SI" } {
        lappend found [list flop $inst $inverters $buffers]
      } elseif { [[$inst getMaster] isBlock] && [string match "scan_in*" $pin] } {
        lappend found [list block $iterm $inverters $buffers]
      } elseif { [regexp {^(BUF|HB|INV|CKINV)[^_]*_ASAP7} $master -> kind] } {
        set inverting [string match *INV $kind]
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
            lappend pending [list [$output getNet] [expr { $inverters + $inverting }] [expr { $buffers + !$inverting }]]
          }
        }
      }
    }
  }
  return $found
}

proc flop_output { inst } {
  return [[$inst findITerm QN] getNet]
}

# chain trace
set problems 0
proc problem { message } {
  global problems
  puts "FAIL scan: $message"
  incr problems
}

set lengths {}
set inverting {}
for { set bit 0 } { $bit < $width } { incr bit } {
  set port_net [[$block findBTerm "scan_in\[$bit\]"] getNet]
  if { [dict exists $listed $bit] } {
    set expected [dict get $listed $bit]
    set order {}
    set inverters 0
    set buffers 0
    set net $port_net
    set ended 0
    while { 1 } {
      if { $net == "NULL" } {
        problem "chain $bit is open after [llength $order] flops"
        break
      }
      if { [llength $order] > [llength $expected] } {
        problem "chain $bit: more than [llength $expected] flops before scan_out"
        break
      }
      set loads [scan_loads $net]
      if { [llength $loads] != 1 } {
        problem "chain $bit: [llength $loads] scan loads after [llength $order] flops"
        break
      }
      lassign [lindex $loads 0] kind object step_inverters step_buffers
      incr inverters $step_inverters
      incr buffers $step_buffers
      if { $kind == "port" } {
        if { [$object getName] != "scan_out\[$bit\]" } {
          problem "chain $bit ends at [$object getName]"
        }
        set ended 1
        break
      }
      if { $kind != "flop" } {
        problem "chain $bit reaches [[$object getInst] getName]/[[$object getMTerm] getName]"
        break
      }
      lappend order [$object getName]
      set net [flop_output $object]
    }
    puts [format "chain %d: listed %d flops, traced %d flops, %d buffers and %d inverters" $bit \
      [llength $expected] [llength $order] $buffers $inverters]
    if { $ended && $order != $expected } {
      problem "chain $bit: the netlist order differs from the chain list"
    }
    lappend lengths [llength $expected]
    lappend inverting [expr { ([llength $expected] + $inverters) % 2 }]
  } else {
    # a chain of a block, from scan_in to the block and back to scan_out
    set loads [scan_loads $port_net]
    set index [expr { ($bit - 8) % 8 }]
    set target "u_slice[expr { ($bit - 8) / 8 }]"
    if { $bit < 8 || [llength $loads] != 1 || [lindex $loads 0 0] != "block" } {
      problem "scan_in\[$bit\] is in no chain list and reaches no block"
      lappend lengths 0
      lappend inverting 0
      continue
    }
    lassign [lindex $loads 0] kind iterm inverters
    set inst [$iterm getInst]
    set reached "[$inst getName]/[[$iterm getMTerm] getName]"
    if { $reached != "$target/scan_in\[$index\]" } {
      problem "scan_in\[$bit\] reaches $reached, not $target/scan_in\[$index\]"
    }
    set out_net [[$inst findITerm "scan_out\[$index\]"] getNet]
    set loads {}
    if { $out_net != "NULL" } {
      set loads [scan_loads $out_net]
    }
    if { [llength $loads] != 1 || [lindex $loads 0 0] != "port" || [[lindex $loads 0 1] getName] != "scan_out\[$bit\]" } {
      problem "$target/scan_out\[$index\] does not reach scan_out\[$bit\]"
    } else {
      incr inverters [lindex $loads 0 2]
    }
    puts [format "chain %d: through %s chain %d, %d inverters in %s" $bit $target $index $inverters $design]
    lappend lengths 1
    lappend inverting [expr { $inverters % 2 }]
  }
}

# netlist without the physical cells
set physical {}
set vt_suffixes {}
foreach master [lsort -unique [lmap inst [$block getInsts] { [$inst getMaster] getName }]] {
  set signal_pins 0
  foreach mterm [[[ord::get_db] findMaster $master] getMTerms] {
    if { [$mterm getSigType] == "SIGNAL" } {
      incr signal_pins
    }
  }
  if { $signal_pins == 0 } {
    lappend physical $master
  } elseif { [regexp {_ASAP7_75t_([A-Z]+)$} $master -> suffix] } {
    lappend vt_suffixes $suffix
  }
}
# Some clock buffers share their name with the net they drive, which Verilog
# does not allow, so those cells are renamed in this session only.
foreach inst [$block getInsts] {
  if { [$block findNet [$inst getName]] != "NULL" } {
    $inst rename "[$inst getName]_cell"
  }
}
write_verilog -remove_cells $physical $work/netlist.v

# Cell models come from the Liberty of each threshold voltage in use, except
# the RVT sequential cells and the clock gate, which Yosys leaves out of its
# models. Those come from the platform's RVT Verilog, onto which the LVT clock
# gate is mapped.
set lib_dir $flow_home/platforms/asap7/lib/NLDM
set libs {}
foreach suffix [lsort -unique $vt_suffixes] {
  set vt [dict get {R RVT L LVT SL SLVT} $suffix]
  lappend libs $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  if { $vt != "RVT" } {
    lappend libs $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  }
}
set rvt_cells $flow_home/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
foreach file [concat $libs $rvt_cells] {
  if { ![file exists $file] } {
    fail "$file is missing"
  }
}
set commands "read_liberty -ignore_miss_func [join $libs]; write_verilog -noattr $work/cells.v"
if { [catch { exec env TMPDIR=/tmp yosys -q -l $work/cells.log -p $commands >& /dev/null }] } {
  fail "yosys could not write the cell models (see $work/cells.log)"
}

# chain table for the testbench
set handle [open $work/chains.svh w]
puts $handle "`define SCAN_DESIGN $design"
puts $handle "localparam int WIDTH = $width;"
puts $handle "localparam int SEED = 1;"
puts $handle "function automatic int chain_length(input int chain);"
puts $handle "  case (chain)"
for { set bit 0 } { $bit < $width } { incr bit } {
  puts $handle "    $bit: return [lindex $lengths $bit];"
}
puts $handle "    default: return 0;"
puts $handle "  endcase"
puts $handle "endfunction"
puts $handle "function automatic bit chain_inverts(input int chain);"
puts $handle "  case (chain)"
for { set bit 0 } { $bit < $width } { incr bit } {
  puts $handle "    $bit: return [lindex $inverting $bit];"
}
puts $handle "    default: return 0;"
puts $handle "  endcase"
puts $handle "endfunction"
close $handle

# simulation
set sim_seconds 600
set sources [list $project/scripts/scan_shift_tb.sv $work/netlist.v $work/cells.v $rvt_cells \
  $project/tests/cases/clock_gate_cells.v {*}[glob $project/rtl/models/*.v]]
if { $level == "top" } {
  lappend sources $project/tests/cases/slice_scan_model.v
}
if { [catch { exec iverilog -g2012 -I $work -s scan_shift_tb -o $work/scan.vvp {*}$sources >& $work/iverilog.log }] } {
  fail "iverilog failed (see $work/iverilog.log)"
}
set start [clock seconds]
set status [catch { exec timeout $sim_seconds vvp -n $work/scan.vvp >& $work/sim.log } message]
puts "scan $design: simulation took [expr { [clock seconds] - $start }] s"
set handle [open $work/sim.log]
set sim_log [read $handle]
close $handle
foreach line [split $sim_log \n] {
  if { [string match "chain *" $line] || [string match "scan shift:*" $line] } {
    puts $line
  }
}
if { $status != 0 } {
  problem "simulation stopped ($message, see $work/sim.log)"
} elseif { ![regexp -line {^scan shift: (PASS|FAIL)$} $sim_log -> verdict] } {
  problem "simulation did not reach its end (see $work/sim.log)"
} elseif { $verdict != "PASS" } {
  problem "shifted patterns did not come out as the chains predict"
}

if { $problems > 0 } {
  puts "FAIL scan $design: $problems problems"
  exit 1
}
puts "PASS scan $design: $width chains"
exit 0
