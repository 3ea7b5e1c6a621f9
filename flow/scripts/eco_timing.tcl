set stage $::env(ECO_STAGE)
if { $stage eq "edit" && [file size $::env(ECO_CHANGES)] == 0 } {
  utl::info FLW 969 "no cell was changed, so setup at $::env(ECO_CORNER) in $::env(ECO_MODE) stands as before"
  exit
}

set corners [list $::env(ECO_CORNER)]
source $::env(SHARED_FLOW_DIR)/eco_load.tcl
set hold_margin $::env(ECO_HOLD_MARGIN)

# The counts follow report_check_types, because without it the fanout count
# crashed (signal 11 in CheckFanouts).
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $::env(REPORTS_DIR)/eco_${stage}_${corner}_${mode}_electrical.rpt
set electrical [list slew_misses [sta::max_slew_violation_count] cap_misses [sta::max_capacitance_violation_count] \
  fanout_misses [sta::max_fanout_violation_count]]

# worst slack and misses
set figures [list $stage $corner $mode]
# The misses are kept by name and slack, since a later search frees the path
# ends that an earlier one returned (signal 11 on reading them).
foreach {check delay limit} [list setup max 0 hold min $hold_margin] {
  set misses($check) {}
  foreach path_end [find_timing_paths -path_delay $delay -slack_max $limit -group_path_count 1000000 \
    -endpoint_path_count 1] {
    lappend misses($check) [list [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack]]
  }
  set worst ""
  foreach path_end [find_timing_paths -path_delay $delay] {
    set slack [get_property $path_end slack]
    if { $worst eq "" || $slack < $worst } {
      set worst $slack
    }
  }
  lappend figures ${check}_wns_ps [format %.1f $worst] ${check}_misses [llength $misses($check)]
  set figure($check) $worst
}
lappend figures {*}$electrical

set report [open $::env(ECO_TIMING_REPORT) a]
puts $report [join $figures]
close $report
puts [join $figures]

report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 \
  > $::env(REPORTS_DIR)/eco_${stage}_${corner}_${mode}_setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {fanout cap slew} -digits 1 \
  > $::env(REPORTS_DIR)/eco_${stage}_${corner}_${mode}_hold.rpt

# setup slack of every endpoint at the slow corner
# The repair sessions time one mode at a time, so they read the other mode's
# slack from here before they put delay in front of an endpoint.
if { $stage eq "before" && $corner eq "SS" } {
  set file [open $::env(ECO_SETUP_SLACK) a]
  foreach path_end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
    puts $file [format "%s %s %.1f" $mode [get_full_name [get_property $path_end endpoint]] \
      [get_property $path_end slack]]
  }
  close $file
}

# setup at the slow corner after the edit
# The edit may not leave setup worse than it found it, and never below zero
# where it was met.
if { $stage eq "edit" && $corner eq "SS" } {
  set report [open $::env(ECO_TIMING_REPORT)]
  set before ""
  foreach line [split [read $report] \n] {
    if { [lrange $line 0 2] eq [list before $corner $mode] } {
      set before [dict get [lrange $line 3 end] setup_wns_ps]
    }
  }
  close $report
  if { $before eq "" } {
    error "no setup figure before the edit for $corner $mode in $::env(ECO_TIMING_REPORT)"
  }
  if { $figure(setup) < 0 && $figure(setup) < $before } {
    error [format "the edit breaks setup at %s in %s: %.1f ps, %.1f ps before" $corner $mode $figure(setup) $before]
  }
}

# misses left on the routed result
if { $stage eq "after" } {
  set file [open $::env(ECO_MISSES) a]
  foreach check {setup hold} {
    foreach miss $misses($check) {
      puts $file [format "%s %s %s %s %.1f" $corner $mode $check {*}$miss]
    }
  }
  if { $corner eq "SS" } {
    foreach {check count} $electrical {
      if { $count > 0 } {
        puts $file "$corner $mode $check $count eco_after_${corner}_${mode}_electrical.rpt"
      }
    }
  }
  close $file
}
