proc env_or { name default } {
  if { [info exists ::env($name)] && $::env($name) != "" } {
    return $::env($name)
  }
  return $default
}

proc fail { message } {
  puts "FAIL scan: $message"
  puts "FAIL scan wcg_top block"
  exit 1
}

set project [file dirname [file dirname [file normalize [info script]]]]
set flow_home [env_or FLOW_HOME /opt/orfs/flow]

# inputs
set top_odb [file join [pwd] [env_or SCAN_TOP_ODB $project/build/top/results/asap7/wcg_top/eco/6_final.odb]]
set slice_odb [file join [pwd] [env_or SCAN_SLICE_ODB $project/build/slice/results/asap7/wcg_slice/eco/6_final.odb]]
set table_file [file join [pwd] [env_or SCAN_TABLE $project/tests/cases/block_chains.txt]]
set work [file join [pwd] [env_or SCAN_WORK $project/build/checks/scan/block]]
foreach tool {openroad yosys iverilog vvp timeout} {
  if { [auto_execok $tool] == "" } {
    fail "$tool is not on PATH"
  }
}
foreach file [list $top_odb $slice_odb $table_file] {
  if { ![file exists $file] } {
    fail "$file is missing"
  }
}
puts "scan wcg_top block: top $top_odb ([clock format [file mtime $top_odb] -format {%Y-%m-%d %H:%M} -gmt 1])"
puts "scan wcg_top block: slice $slice_odb ([clock format [file mtime $slice_odb] -format {%Y-%m-%d %H:%M} -gmt 1])"
puts "scan wcg_top block: chain table $table_file"
foreach name {slice top cells.v cells.log chains.svh iverilog.log scan.vvp sim.log} {
  file delete -force $work/$name
}
file mkdir $work

# chain table
set owners {}
set lengths {}
set inverts {}
set handle [open $table_file]
set line_number 0
foreach line [split [read $handle] \n] {
  incr line_number
  if { [string trim $line] == "" || [string match "#*" $line] } {
    continue
  }
  if { ![regexp {^([0-9]+) +(top|u_slice[0-3]) +([0-9]+) +(yes|no)$} $line -> bit owner length invert] } {
    fail "$table_file line $line_number cannot be read: $line"
  }
  if { $bit != [llength $owners] } {
    fail "$table_file line $line_number gives bit $bit where bit [llength $owners] is due"
  }
  set expected_owner [expr { $bit < 8 ? "top" : "u_slice[expr { ($bit - 8) / 8 }]" }]
  if { $owner != $expected_owner } {
    fail "$table_file line $line_number puts bit $bit in $owner, but that bit belongs to $expected_owner"
  }
  lappend owners $owner
  lappend lengths $length
  lappend inverts [expr { $invert == "yes" }]
}
close $handle
set width [llength $owners]
if { $width != 40 } {
  fail "$table_file gives $width chains, not 40"
}

# netlists, each level in a session of its own
foreach {level design odb_file} [list slice wcg_slice $slice_odb top wcg_top $top_odb] {
  file mkdir $work/$level
  set status [catch {
    exec env SCAN_NETLIST_ODB=$odb_file SCAN_NETLIST_DESIGN=$design SCAN_NETLIST_WORK=$work/$level \
      timeout 600 openroad -no_init -threads 1 -exit $project/scripts/scan_netlist.tcl >& $work/$level/netlist.log
  }]
  if { $status != 0 || ![file exists $work/$level/netlist.v] } {
    set handle [open $work/$level/netlist.log]
    set reason [lsearch -inline -regexp [split [read $handle] \n] {^FAIL scan: }]
    close $handle
    if { $reason != "" } {
      fail [string range $reason 11 end]
    }
    fail "no netlist of $design from $odb_file (see $work/$level/netlist.log)"
  }
  set handle [open $work/$level/facts.txt]
  set facts($level) [split [string trim [read $handle]] \n]
  close $handle
}

# The top's netlist must place the slice at all four instances, and both
# port widths must be those of the table, because Icarus only warns when a
# port connection is narrower or wider than the port.
set slices {}
foreach fact $facts(top) {
  if { [regexp {^block (\S+) wcg_slice$} $fact -> name] } {
    lappend slices $name
  }
}
set slices [lsort $slices]
if { $slices != {u_slice0 u_slice1 u_slice2 u_slice3} } {
  fail "the top's netlist holds wcg_slice at {$slices}, not at u_slice0 to u_slice3"
}
if { [lsearch -exact $facts(top) "scan_width $width"] < 0 } {
  fail "the top's scan ports are not $width bits wide ([lsearch -inline $facts(top) scan_width*])"
}
if { [lsearch -exact $facts(slice) "scan_width 8"] < 0 } {
  fail "the slice's scan ports are not 8 bits wide ([lsearch -inline $facts(slice) scan_width*])"
}

# Cell models come from the Liberty of each threshold voltage in use, except
# the RVT sequential cells and the clock gate, which Yosys leaves out of its
# models. Those come from the platform's RVT Verilog, onto which the LVT clock
# gate is mapped.
set vt_suffixes {}
foreach fact [concat $facts(top) $facts(slice)] {
  if { [regexp {^master \S+_ASAP7_75t_([A-Z]+)$} $fact -> suffix] } {
    lappend vt_suffixes $suffix
  }
}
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
puts $handle "`define SCAN_DESIGN wcg_top"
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
  puts $handle "    $bit: return [lindex $inverts $bit];"
}
puts $handle "    default: return 0;"
puts $handle "  endcase"
puts $handle "endfunction"
close $handle

# simulation
set sources [list $project/scripts/scan_shift_tb.sv $work/top/netlist.v $work/slice/netlist.v $work/cells.v $rvt_cells \
  $project/tests/cases/clock_gate_cells.v {*}[glob $project/rtl/models/*.v]]
set start [clock seconds]
if { [catch { exec timeout 600 iverilog -g2012 -I $work -s scan_shift_tb -o $work/scan.vvp {*}$sources >& $work/iverilog.log }] } {
  fail "iverilog failed (see $work/iverilog.log)"
}
puts "scan wcg_top block: compilation took [expr { [clock seconds] - $start }] s"
set start [clock seconds]
set status [catch { exec timeout 900 vvp -n $work/scan.vvp >& $work/sim.log } message]
puts "scan wcg_top block: simulation took [expr { [clock seconds] - $start }] s"
if { $status != 0 } {
  fail "simulation stopped ($message, see $work/sim.log)"
}
set handle [open $work/sim.log]
set sim_log [read $handle]
close $handle

# Each chain's length is where its first known bit comes out, since every
# flop starts unknown. Its inversion is read from the 96 compared bits, which
# are either all right or all wrong when the chain has the table's length.
set failures 0
for { set bit 0 } { $bit < $width } { incr bit } {
  set owner [lindex $owners $bit]
  set pattern [format {^chain %d: length ([0-9]+), +(inverting|not inverting), first known output after edge (-?[0-9]+), ([0-9]+) of ([0-9]+) bits wrong, (ok|FAIL)$} $bit]
  if { ![regexp -line $pattern $sim_log -> length expected_inversion measured wrong compared verdict] } {
    puts "chain $bit $owner: no result in $work/sim.log, FAIL"
    incr failures
    continue
  }
  set inversion "inversion not measured"
  if { $measured == $length && $compared > 0 } {
    if { $wrong == 0 } {
      set inversion $expected_inversion
    } elseif { $wrong == $compared } {
      set inversion [expr { $expected_inversion == "inverting" ? "not inverting" : "inverting" }]
    }
  }
  if { $verdict != "ok" || $measured != $length || $inversion != $expected_inversion } {
    set verdict FAIL
    incr failures
  }
  if { $measured < 0 } {
    set measured "no known output"
  }
  puts "chain $bit $owner: length $measured, expected $length, $inversion, expected $expected_inversion, $verdict"
}
if { ![regexp -line {^scan shift: (PASS|FAIL)$} $sim_log -> sim_verdict] } {
  puts "FAIL scan: the simulation did not reach its end (see $work/sim.log)"
  incr failures
} elseif { $sim_verdict != "PASS" && $failures == 0 } {
  puts "FAIL scan: the testbench failed with every chain as expected"
  incr failures
}

if { $failures > 0 } {
  puts "FAIL scan wcg_top block"
  exit 1
}
puts "PASS scan wcg_top block"
exit 0
