set script [file normalize [info script]]
set project [file dirname [file dirname $script]]
set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(PORT_CORNER)
set mode $::env(PORT_MODE)
set sdc $project/constraints/wcg_slice.sdc
if { [info exists ::env(PORT_SDC)] } {
  set sdc [file normalize $::env(PORT_SDC)]
}
set failures 0
suppress_msg 1212

proc fail { message } {
  global failures
  puts "FAIL $message"
  incr failures
}

# the slice alone, from its sign-off netlist and parasitics
set netlist $::env(PORT_NETLIST)
set spef $::env(PORT_SPEF)
foreach path [list $netlist $spef $sdc] {
  if { ![file readable $path] } {
    fail "$corner $mode missing file $path"
    exit 1
  }
}
foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    foreach path [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*] {
      read_liberty $path
    }
  }
}
foreach path [glob $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_*.lib*] {
  read_liberty $path
}
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
read_verilog $netlist
link_design wcg_slice
read_spef $spef

set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) $corner
set ::env(SIGNOFF_ROLE) [dict get {SS slow TT typical FF fast} $corner]
set ::clock_tree_built 1
source $sdc
set_propagated_clock [all_clocks]
read_spef $spef

# worst slack of each port group, setup and hold, inside the slice
set groups {
  dist in {dist_valid dist_flush dist_line* dist_half dist_dest* dist_mask* dist_data*}
  cfg in {cfg_age_tick cfg_age_limit* cfg_fill_limit*}
  rst_n in {rst_n}
  ret_credit in {ret_credit}
  dist_credit out {dist_credit}
  ret out {ret_valid ret_head ret_tail ret_data*}
}
if { $mode eq "shift" } {
  lappend groups scan_in in {scan_in*} scan_out out {scan_out*}
}
foreach {group direction names} $groups {
  set ports [get_ports -quiet $names]
  if { [llength $ports] == 0 } {
    fail "$corner $mode $group matches no port"
    continue
  }
  set line [format "%s %-5s %-3s %-11s" $corner $mode $direction $group]
  foreach side {max min} {
    if { $direction eq "in" } {
      set ends [find_timing_paths -from $ports -path_delay $side -group_path_count 1]
    } else {
      set ends [find_timing_paths -to $ports -path_delay $side -group_path_count 1]
    }
    if { [llength $ends] == 0 } {
      fail "$corner $mode $group has no timed $side path"
      continue
    }
    set slack [get_property [lindex $ends 0] slack]
    append line [format " %s %8.1f" [dict get {max setup min hold} $side] $slack]
  }
  puts $line
}
exit [expr { $failures > 0 }]
