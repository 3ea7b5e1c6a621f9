set script [file normalize [info script]]
set project [file dirname [file dirname $script]]
set work $project/build/flat
if { [info exists ::env(FLAT_WORK)] } {
  set work [file join [pwd] $::env(FLAT_WORK)]
}
set flow_home /opt/orfs/flow
if { [info exists ::env(FLOW_HOME)] } {
  set flow_home $::env(FLOW_HOME)
}
set platform $flow_home/platforms/asap7
set slices {u_slice0 u_slice1 u_slice2 u_slice3}
set bank_cells {fakeregfile_64x64 fakeregfile_128x64}

# specification limits in ps
set insertion_limit 600
set slice_insertion_limit 350
set skew_limit 100
set slice_skew_limit 80

proc fail { message } {
  global failures
  puts "FAIL $message"
  incr failures
}

proc pass { message } {
  puts "PASS $message"
}

proc timed { values } {
  return [lmap value $values { expr { [string is double -strict $value] && abs($value) < 1e6 ? $value : [continue] } }]
}

proc ps { value } {
  return [format %.1f $value]
}

# Each corner and mode is timed in a session of its own, because the
# constraints refer the port delays to a register chosen at the built tree,
# and such a delay can't be replaced in one session.
if { [info exists ::env(FLAT_CORNER)] } {
  set corner $::env(FLAT_CORNER)
  set mode $::env(FLAT_MODE)
  set figures [dict create corner $corner mode $mode]
  set failures 0
  suppress_msg 1212

  proc finish { } {
    global figures failures
    set handle [open $::env(FLAT_FIGURES) w]
    puts $handle [dict set figures failures $failures]
    close $handle
    exit [expr { $failures > 0 }]
  }

  # The clock gates' falling arc from CLK to GCLK has a condition. With SE
  # held at 1 in shift, that condition disables the default arc and OpenSTA
  # passes no rising edge, so the gated registers go unclocked. A run-time
  # copy of the Liberty drops the condition.
  proc mended { path } {
    global work
    if { ![string match *_SEQ_* [file tail $path]] } {
      return $path
    }
    set handle [open $path]
    set text [read $handle]
    close $handle
    set count [regsub -all {(timing_type : combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
    if { $count == 0 } {
      return $path
    }
    file mkdir $work/liberty
    set copy $work/liberty/[file tail $path]
    set handle [open $copy.[pid] w]
    puts -nonewline $handle $text
    close $handle
    file rename -force $copy.[pid] $copy
    return $copy
  }

  # Liberty of every Vt in the netlists, with the RVT buffers as well, so
  # the port drivers are the ones that sign-off reads.
  set vts {RVT 0}
  foreach netlist [list $::env(FLAT_SLICE_NETLIST) $::env(FLAT_TOP_NETLIST)] {
    set handle [open $netlist]
    foreach suffix [lsort -unique [regexp -all -inline {_ASAP7_75t_(?:SL|L|R)\M} [read $handle]]] {
      dict set vts [dict get {_ASAP7_75t_SL SLVT _ASAP7_75t_L LVT _ASAP7_75t_R RVT} $suffix] 1
    }
    close $handle
  }
  foreach vt [dict keys $vts] {
    set groups {AO INVBUF OA SEQ SIMPLE}
    if { ![dict get $vts $vt] } {
      set groups INVBUF
    }
    foreach group $groups {
      foreach path [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*] {
        read_liberty [mended $path]
      }
    }
  }
  foreach cell $bank_cells {
    read_liberty $platform/lib/NLDM/$cell.lib
  }
  dict set figures vts [dict keys [dict filter $vts value 1]]

  # netlists, linked flat
  if { [info commands ::ord::get_db] ne "" } {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt [dict keys $vts] {
      read_lef $platform/lef/asap7sc7p5t_28_[dict get {LVT L RVT R SLVT SL} $vt]_1x_220121a.lef
    }
    foreach cell $bank_cells {
      read_lef $platform/lef/$cell.lef
    }
  }
  foreach netlist [list $::env(FLAT_SLICE_NETLIST) $::env(FLAT_TOP_NETLIST)] {
    if { [catch { read_verilog $netlist } message] } {
      fail "$corner $mode netlist $netlist is unreadable: $message"
      finish
    }
  }
  if { [catch { link_design wcg_top } message] } {
    fail "$corner $mode wcg_top does not link: $message"
    finish
  }
  set linked {}
  foreach slice $slices {
    set cell [get_cells -quiet $slice]
    if { [llength $cell] == 0 } {
      fail "$corner $mode $slice is missing from the top netlist"
    } elseif { [get_property $cell ref_name] ne "wcg_slice" || ![get_property $cell is_hierarchical] } {
      fail "$corner $mode $slice is not linked to the slice netlist"
    } else {
      lappend linked $slice
    }
  }
  set extra [get_cells -quiet -filter "ref_name == wcg_slice"]
  if { [llength $extra] != [llength $slices] } {
    fail "$corner $mode the top netlist has [llength $extra] slice instances, expected [llength $slices]"
  }
  if { $failures > 0 } {
    finish
  }
  set unlinked 0
  foreach cell [get_cells -hierarchical -filter "is_hierarchical == false"] {
    if { [get_property $cell liberty_cell] eq "" } {
      incr unlinked
    }
  }
  if { $unlinked > 0 } {
    fail "$corner $mode $unlinked leaf instances have no Liberty cell"
    finish
  }
  pass "$corner $mode netlists linked flat with [join $linked {, }]"

  # Parasitics. A name in a SPEF that the netlist lacks is only a warning in
  # the reader, so warnings are counted too.
  proc read_parasitics { spef args } {
    global corner mode
    if { ![file readable $spef] } {
      fail "$corner $mode SPEF $spef is not readable"
      return
    }
    sta::redirect_string_begin
    set status [catch { read_spef {*}$args $spef } message]
    set text [sta::redirect_string_end]
    set missing [regexp -all -line {^Warning \d+: .* not found\.$} $text]
    if { $status } {
      fail "$corner $mode SPEF $spef: $message"
    } elseif { $missing > 0 } {
      set first [lindex [regexp -all -inline -line {^Warning \d+: .* not found\.$} $text] 0]
      fail "$corner $mode SPEF $spef [join $args]: $missing names not in the netlist, first: $first"
    }
  }
  read_parasitics $::env(FLAT_TOP_SPEF)
  foreach slice $slices {
    read_parasitics $::env(FLAT_SLICE_SPEF) -path $slice
  }
  if { $failures > 0 } {
    finish
  }

  # constraints, with the variables that sign-off sets
  set ::env(SIGNOFF_MODE) $mode
  set ::env(SIGNOFF_CORNER) $corner
  set ::env(SIGNOFF_ROLE) [dict get {SS slow TT typical FF fast} $corner]
  set ::clock_tree_built 1
  if { [catch { source $project/constraints/wcg_top.sdc } message] } {
    fail "$corner $mode constraints/wcg_top.sdc: $message"
    finish
  }
  set_propagated_clock [all_clocks]

  # The output loads are set after the first read, so the parasitics are read
  # again. Reading the top alone again would cut its nets at the slice pins.
  read_parasitics $::env(FLAT_TOP_SPEF)
  foreach slice $slices {
    read_parasitics $::env(FLAT_SLICE_SPEF) -path $slice
  }

  # loaded nets without parasitics
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  if { ![regexp {Found (\d+) unannotated drivers\.} $text -> listed] } {
    fail "$corner $mode parasitic annotation report not parsed"
    finish
  }
  set unannotated {}
  set section ""
  foreach line [split $text \n] {
    if { [regexp {^Found \d+ (unannotated|partially unannotated) drivers\.} $line -> section] } {
      continue
    }
    set name [string trim $line]
    if { $name eq "" || $section eq "" } {
      continue
    }
    set pin [get_pins -quiet $name]
    if { [llength $pin] } {
      set net [get_nets -quiet -of_objects $pin]
    } elseif { [llength [get_ports -quiet $name]] } {
      set net [get_nets -quiet $name]
    } else {
      fail "$corner $mode annotation report names $name, which is neither pin nor port"
      continue
    }
    if { [llength $net] == 0 || $net eq "NULL" } {
      continue
    }
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if { [llength $loads] > 0 } {
      lappend unannotated "$name ($section)"
    }
  }
  dict set figures unannotated [llength $unannotated]
  if { [llength $unannotated] > 0 } {
    fail "$corner $mode [llength $unannotated] loaded nets unannotated, first: [lindex $unannotated 0]"
    finish
  }
  pass "$corner $mode every loaded net annotated ($listed drivers without a net or load left out)"

  # setup and hold
  foreach {check side} {setup max hold min} {
    dict set figures $check wns [sta::time_sta_ui [sta::worst_slack_cmd $side]]
    dict set figures $check tns [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
    dict set figures $check failing [sta::endpoint_violation_count $side]
    report_checks -path_delay $side -group_path_count 10 -fields {cap slew fanout} -digits 1 \
      > $work/${corner}_${mode}_$check.rpt
  }

  # Slice ports against the budget. The mean is taken over each instance's
  # own registers, banks left out, as at the slice's sign-off. The boundary
  # net is timed whole, so its wire inside the slice counts on the top side.
  # The slice's own checks hold the clock uncertainty, so the top's time at
  # an output is counted without it. The constraints as read give its value.
  write_sdc -no_timestamp $work/${corner}_$mode.sdc
  set handle [open $work/${corner}_$mode.sdc]
  set text [read $handle]
  close $handle
  foreach check {setup hold} {
    set pattern "set_clock_uncertainty -$check (\\S+) (clk|\\\[get_clocks \\{?clk\\}?\\\])\n"
    if { ![regexp $pattern $text -> uncertainty($check)] } {
      fail "$corner $mode no $check uncertainty on clk in the constraints as read"
      finish
    }
  }
  set period [get_property [get_clocks clk] period]
  # the functional budgets as the slice constraint set gives them
  set budget_sdc $project/constraints/wcg_slice.sdc
  if { [info exists ::env(FLAT_SLICE_SDC)] } {
    set budget_sdc $::env(FLAT_SLICE_SDC)
  }
  if { ![file readable $budget_sdc] } {
    fail "$corner $mode slice constraints $budget_sdc are not readable"
    finish
  }
  set handle [open $budget_sdc]
  set budget_text [read $handle]
  close $handle
  foreach direction {input output} {
    foreach {name pattern} [list budget {\d+(?:\.\d+)?} hold_budget {-?\d+(?:\.\d+)?}] {
      set ${direction}_$name ""
      regexp -line "^set ${direction}_$name ($pattern)\\s*$" $budget_text -> ${direction}_$name
      if { [set ${direction}_$name] eq "" } {
        fail "$corner $mode no $direction [string map {_ { }} $name] in $budget_sdc"
        finish
      }
    }
    if { $mode eq "shift" } {
      set fraction ""
      regexp -line "^\\s+set ${direction}_budget \\\[expr \\{(\[0-9.\]+) \\* \\\$clk_period\\}\\\]\\s*$" $budget_text -> fraction
      if { $fraction eq "" } {
        fail "$corner $mode no shift $direction budget in $budget_sdc"
        finish
      }
      set ${direction}_budget [expr { $fraction * $period }]
    }
  }
  dict set figures budgets [list $input_budget $input_hold_budget $output_budget $output_hold_budget]
  set sums [dict create]
  dict for {clock pins} [::clock_arrival::latencies $bank_cells] {
    dict for {pin corners} $pins {
      set slice [lindex [split [sta::get_full_name $pin] /] 0]
      if { $slice in $slices } {
        dict lappend sums $slice [sta::time_sta_ui [lindex [dict values $corners] 0]]
      }
    }
  }
  set groups {dist_credit out ret_credit in ret_ out dist_ in cfg_ in slice_id in rst_n in}
  if { $mode eq "shift" } {
    lappend groups scan_out out scan_in in scan_en in
  }
  foreach slice $slices {
    if { ![dict exists $sums $slice] } {
      fail "$corner $mode $slice has no clocked registers"
      continue
    }
    set arrivals [dict get $sums $slice]
    set mean [expr { [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] }]
    dict set figures budget $slice mean $mean
    dict set figures budget $slice registers [llength $arrivals]
    foreach port [get_pins $slice/*] {
      set port_name [lindex [split [get_full_name $port] /] end]
      if { $port_name eq "clk" || ($mode eq "func" && [string match scan_* $port_name]) } {
        continue
      }
      set group ""
      foreach {prefix direction} $groups {
        if { [string match $prefix* $port_name] } {
          set group [string trimright $prefix _]
          break
        }
      }
      if { $group eq "" } {
        fail "$corner $mode $slice/$port_name belongs to no port group"
        continue
      }
      set inner [get_nets -quiet $slice/$port_name]
      if { [llength $inner] == 0 } {
        continue
      }
      if { $direction eq "in" } {
        set sinks [get_pins -quiet -of_objects $inner -filter "direction == input"]
      } else {
        set sinks [get_pins -quiet -of_objects $inner -filter "direction == output"]
      }
      if { [llength $sinks] && [sta::pin_sim_logic_value [lindex $sinks 0]] in {0 1} } {
        dict set figures budget $slice $group constant 1
        continue
      }
      foreach sink $sinks {
        set late {}
        set early {}
        foreach edge {rise fall} {
          set arrival_max [get_property $sink arrival_max_$edge]
          set arrival_min [get_property $sink arrival_min_$edge]
          if { $direction eq "in" } {
            lappend late $arrival_max
            lappend early $arrival_min
          } else {
            set slack_max [get_property $sink slack_max_$edge]
            set slack_min [get_property $sink slack_min_$edge]
            if { [llength [timed [list $arrival_max $slack_max]]] == 2 } {
              lappend late [expr { $period + $mean - $uncertainty(setup) - ($arrival_max + $slack_max) }]
            }
            if { [llength [timed [list $arrival_min $slack_min]]] == 2 } {
              lappend early [expr { $arrival_min - $slack_min }]
            }
          }
        }
        set late [timed $late]
        set early [timed $early]
        if { [llength $late] == 0 } {
          continue
        }
        set used [expr { [tcl::mathfunc::max {*}$late] - ($direction eq "in" ? $mean : 0) }]
        set budget [expr { $direction eq "in" ? $input_budget : $output_budget }]
        set key [list budget $slice $group]
        if { ![dict exists $figures {*}$key used] || $used > [dict get $figures {*}$key used] } {
          dict set figures {*}$key used $used
          dict set figures {*}$key slack [expr { $budget - $used }]
          dict set figures {*}$key budget $budget
          dict set figures {*}$key pin [get_full_name $port]
        }
        if { [llength $early] } {
          # input: earliest arrival after the mean, against the budget's
          # minimum; output: the top's hold need at the pin, which the slice
          # covers up to the mean less the budget's minimum
          # the scan ports keep a minimum of 0 in the slice constraints
          set minimum [expr { $direction eq "in" ? $input_hold_budget : $output_hold_budget }]
          if { [string match scan_* $group] } {
            set minimum 0
          }
          if { $direction eq "in" } {
            set hold_slack [expr { [tcl::mathfunc::min {*}$early] - $mean - $minimum }]
          } else {
            set hold_slack [expr { $mean + $uncertainty(hold) - $minimum - [tcl::mathfunc::max {*}$early] }]
          }
          if { ![dict exists $figures {*}$key hold_slack] || $hold_slack < [dict get $figures {*}$key hold_slack] } {
            dict set figures {*}$key hold_slack $hold_slack
          }
        }
      }
    }
  }

  # clock insertion to every flop and SRAM clock pin
  set sinks [dict create]
  set unclocked {}
  foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock"] {
    set name [get_full_name $pin]
    set level [lindex [split $name /] 0]
    if { $level ni $slices } {
      set level top
    }
    set kind [expr { [get_property [get_cells -of_objects $pin] ref_name] in $bank_cells ? "sram" : "flop" }]
    set arrivals [timed [list [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]]
    if { [llength $arrivals] != 2 } {
      lappend unclocked $name
      continue
    }
    dict lappend sinks $level [list $kind {*}$arrivals]
  }
  dict set figures unclocked [llength $unclocked]
  if { [llength $unclocked] > 0 } {
    fail "$corner $mode [llength $unclocked] register clock pins have no clock arrival, first: [lindex $unclocked 0]"
  }
  foreach level [concat top $slices] {
    if { ![dict exists $sinks $level] } {
      fail "$corner $mode no clock sinks in $level"
      continue
    }
    set early {}
    set late {}
    set counts {flop 0 sram 0}
    foreach sink [dict get $sinks $level] {
      lassign $sink kind pin_early pin_late
      dict incr counts $kind
      lappend early $pin_early
      lappend late $pin_late
    }
    dict set figures clock $level [dict create flops [dict get $counts flop] srams [dict get $counts sram] \
      early [tcl::mathfunc::min {*}$early] first [tcl::mathfunc::min {*}$late] late [tcl::mathfunc::max {*}$late]]
    if { $level ne "top" } {
      set entry [lindex [get_pins -quiet -of_objects [get_nets -quiet $level/clk] -filter "direction == input"] 0]
      if { [llength $entry] == 0 } {
        fail "$corner $mode no clock load inside $level"
        continue
      }
      dict set figures clock $level entry [get_property $entry arrival_max_rise]
      dict set figures clock $level entry_pin [get_full_name $entry]
    }
  }
  finish
}

# Driver: inputs of each level, the sessions, and the summary. Sign-off's
# netlist and parasitics are taken when they are at least as new as the
# flow's final database, else the flow's, extracted here when the flow has
# written no SPEF.
set failures 0
set corners {SS TT FF}
if { [info exists ::env(FLAT_CORNERS)] } {
  set corners $::env(FLAT_CORNERS)
}
set modes {func shift}
if { [info exists ::env(FLAT_MODES)] } {
  set modes $::env(FLAT_MODES)
}
set stage ""
if { [info exists ::env(FLAT_STAGE)] } {
  set stage $::env(FLAT_STAGE)
}
file mkdir $work
set tool [info nameofexecutable]
set sources {}

proc extract { level odb output } {
  global project flow_home work
  if { [file exists $output.spef] && [file exists $output.v] && [file mtime $output.spef] >= [file mtime $odb] } {
    return 1
  }
  set log $work/extract_$level.log
  set status [catch { exec env FLAT_ODB=$odb FLAT_OUTPUT=$output FLOW_HOME=$flow_home \
    openroad -no_init -threads 2 -exit $project/scripts/flat_extract.tcl > $log 2>@1 } message]
  if { $status || ![file exists $output.spef] } {
    fail "$level: extraction from $odb failed, see $log"
    return 0
  }
  return 1
}

foreach level {wcg_slice wcg_top} {
  set short [string range $level 4 end]
  set results $project/build/$short/results/asap7/$level/base
  set signoff $project/build/signoff/$level
  foreach {name folder} [list RESULTS results SIGNOFF signoff] {
    set override FLAT_[string toupper $short]_$name
    if { [info exists ::env($override)] && $::env($override) ne "" } {
      set $folder [file join [pwd] $::env($override)]
    }
  }
  set override_netlist FLAT_[string toupper $short]_NETLIST
  set override_spef FLAT_[string toupper $short]_SPEF
  if { [info exists ::env($override_netlist)] && [info exists ::env($override_spef)] } {
    set netlist ""
    set origin ""
  } elseif { $stage ne "" } {
    set odb $results/$stage.odb
    if { ![file exists $odb] } {
      fail "$level: no database $odb"
      continue
    }
    if { ![extract $level $odb $work/$stage/$level] } {
      continue
    }
    set netlist $work/$stage/$level.v
    foreach corner $corners {
      dict set sources $level spef $corner $work/$stage/$level.spef
    }
    set origin "$stage database, parasitics estimated"
  } elseif { [file exists $signoff/layout/final.v]
             && (![file exists $results/6_final.odb] || [file mtime $signoff/layout/final.v] >= [file mtime $results/6_final.odb]) } {
    set netlist $signoff/layout/final.v
    foreach corner $corners {
      dict set sources $level spef $corner $signoff/parasitics/$corner.spef
    }
    set origin "sign-off run"
  } elseif { [file exists $results/6_final.v] } {
    set netlist $results/6_final.v
    set spef $results/6_final.spef
    set origin "flow's final results"
    if { ![file exists $spef] } {
      if { ![extract $level $results/6_final.odb $work/extracted/$level] } {
        continue
      }
      set spef $work/extracted/$level.spef
      set origin "flow's final netlist, parasitics extracted from 6_final.odb"
    }
    foreach corner $corners {
      dict set sources $level spef $corner $spef
    }
  } else {
    fail "$level: no final netlist (neither $signoff/layout/final.v nor $results/6_final.v)"
    continue
  }
  if { [info exists ::env($override_netlist)] } {
    set netlist [file normalize $::env($override_netlist)]
    set origin [string trimleft "$origin, netlist given" ", "]
  }
  if { [info exists ::env($override_spef)] } {
    foreach corner $corners {
      dict set sources $level spef $corner [file normalize $::env($override_spef)]
    }
    set origin [string trimleft "$origin, parasitics given" ", "]
  }
  dict set sources $level netlist $netlist
  foreach path [concat $netlist [dict values [dict get $sources $level spef]]] {
    if { ![file readable $path] } {
      fail "$level: missing file $path"
    }
  }
  puts "$level: $origin"
  puts "  netlist $netlist"
  foreach corner $corners {
    puts "  $corner parasitics [dict get $sources $level spef $corner]"
  }
}
if { $failures > 0 } {
  puts "flat_timing: FAIL, $failures inputs missing"
  exit 1
}

# sessions
set results [dict create]
foreach corner $corners {
  foreach mode $modes {
    set name ${corner}_$mode
    set log $work/$name.log
    set started [clock seconds]
    # FLAT_REUSE=1 summarizes the last run's figures again
    set reused [expr { [info exists ::env(FLAT_REUSE)] && $::env(FLAT_REUSE) && [file exists $work/$name.figures] }]
    if { !$reused } {
      file delete -force $work/$name.figures
      catch { exec env FLAT_CORNER=$corner FLAT_MODE=$mode FLAT_WORK=$work FLAT_FIGURES=$work/$name.figures \
        FLAT_SLICE_NETLIST=[dict get $sources wcg_slice netlist] FLAT_TOP_NETLIST=[dict get $sources wcg_top netlist] \
        FLAT_SLICE_SPEF=[dict get $sources wcg_slice spef $corner] FLAT_TOP_SPEF=[dict get $sources wcg_top spef $corner] \
        $tool -no_init -threads 2 -exit $script > $log 2>@1 }
    }
    set handle [open $log]
    set lines [split [read $handle] \n]
    close $handle
    foreach line $lines {
      if { [regexp {^(PASS|FAIL) } $line] } {
        puts $line
        if { [string match FAIL* $line] } {
          incr failures
        }
      }
    }
    if { ![file exists $work/$name.figures] } {
      fail "$corner $mode session ended without figures after [expr { [clock seconds] - $started }] s, see $log"
      continue
    }
    set handle [open $work/$name.figures]
    set session [read $handle]
    close $handle
    if { [catch { dict size $session }] || ![dict exists $session failures] } {
      fail "$corner $mode figures not parsed, see $log"
      continue
    }
    if { [dict get $session failures] > 0 } {
      continue
    }
    if { ![dict exists $session setup] || ![dict exists $session clock] } {
      fail "$corner $mode session stopped before timing, see $log"
      continue
    }
    dict set results $corner $mode $session
    if { $reused } {
      puts "$corner $mode figures of [clock format [file mtime $work/$name.figures] -format {%Y-%m-%d %H:%M}] reused"
    } else {
      puts "$corner $mode timed in [expr { [clock seconds] - $started }] s"
    }
  }
}
if { [dict size $results] == 0 } {
  puts "flat_timing: FAIL, no session timed"
  exit 1
}

# setup and hold
puts ""
puts [format "%-6s %-4s %-6s %10s %12s %8s" mode corner check "WNS (ps)" "TNS (ps)" failing]
foreach mode $modes {
  foreach corner $corners {
    if { ![dict exists $results $corner $mode] } {
      continue
    }
    foreach check {setup hold} {
      set entry [dict get $results $corner $mode $check]
      puts [format "%-6s %-4s %-6s %10.1f %12.1f %8d" $mode $corner $check \
        [dict get $entry wns] [dict get $entry tns] [dict get $entry failing]]
    }
  }
}
foreach mode $modes {
  foreach corner $corners {
    if { ![dict exists $results $corner $mode] } {
      continue
    }
    foreach check {setup hold} {
      set entry [dict get $results $corner $mode $check]
      set line "$check $mode $corner WNS [ps [dict get $entry wns]] ps, TNS [ps [dict get $entry tns]] ps"
      if { [dict get $entry wns] >= 0 } {
        pass $line
      } else {
        fail "$line, [dict get $entry failing] endpoints"
      }
    }
  }
}

# Slice budgets: the top's time at each port group, against the mean clock
# arrival at the instance's registers, with the worst corner of each side.
foreach mode $modes {
  set table {}
  foreach slice $slices {
    set groups {}
    foreach corner $corners {
      if { [dict exists $results $corner $mode budget $slice] } {
        dict for {group entry} [dict get $results $corner $mode budget $slice] {
          if { $group ni {mean registers} && $group ni $groups } {
            lappend groups $group
          }
        }
      }
    }
    foreach group $groups {
      set used ""
      set slack ""
      set hold ""
      set worst_corner ""
      set hold_corner ""
      set state ""
      foreach corner $corners {
        if { ![dict exists $results $corner $mode budget $slice $group] } {
          continue
        }
        set entry [dict get $results $corner $mode budget $slice $group]
        if { ![dict exists $entry used] } {
          if { [dict exists $entry constant] } {
            set state constant
          }
          continue
        }
        if { $slack eq "" || [dict get $entry slack] < $slack } {
          set used [dict get $entry used]
          set slack [dict get $entry slack]
          set budget [dict get $entry budget]
          set worst_corner $corner
        }
        if { [dict exists $entry hold_slack] && ($hold eq "" || [dict get $entry hold_slack] < $hold) } {
          set hold [dict get $entry hold_slack]
          set hold_corner $corner
        }
      }
      lappend table [list $slice $group $used $slack $worst_corner $hold $hold_corner $state]
    }
  }
  if { [llength $table] == 0 } {
    continue
  }
  puts ""
  puts "slice port budget, $mode: top side's time from the instance's mean register clock"
  puts [format "%-9s %-11s %9s %10s %6s %10s %6s" instance group "used (ps)" "slack (ps)" corner "hold (ps)" corner]
  foreach row $table {
    lassign $row slice group used slack worst_corner hold hold_corner state
    if { $state ne "" && $used eq "" } {
      puts [format "%-9s %-11s %9s %10s %6s %10s %6s" $slice $group $state - - - -]
    } else {
      puts [format "%-9s %-11s %9.1f %10.1f %6s %10s %6s" $slice $group $used $slack $worst_corner \
        [expr { $hold eq "" ? "-" : [ps $hold] }] [expr { $hold eq "" ? "-" : $hold_corner }]]
    }
  }
  foreach row $table {
    lassign $row slice group used slack worst_corner hold hold_corner state
    set line "budget $mode $slice $group"
    if { $used eq "" } {
      if { $state eq "constant" } {
        pass "$line: constant (tie cell or case analysis)"
      } else {
        fail "$line: no timed path"
      }
    } elseif { $slack >= 0 && ($hold eq "" || $hold >= 0) } {
      pass "$line: [ps $used] ps used, [ps $slack] ps left, hold [expr { $hold eq "" ? "unchecked" : "[ps $hold] ps" }]"
    } else {
      fail "$line: [ps $used] ps used, [ps $slack] ps left, hold [expr { $hold eq "" ? "unchecked" : "[ps $hold] ps" }]"
    }
  }
}

# Clock insertion and skew. Insertion and skew are taken from late arrivals,
# as in the levels' own clock reports. The spread from the earliest early
# arrival, which adds the 5% derates on both ends, is printed beside them.
set mode [lindex $modes 0]
foreach corner $corners {
  if { ![dict exists $results $corner $mode clock] } {
    continue
  }
  set clock [dict get $results $corner $mode clock]
  puts ""
  puts "clock insertion from clk, $corner"
  puts [format "%-9s %6s %9s %10s %10s %12s %10s %14s" level flops "sram pins" "first (ps)" "late (ps)" "inside (ps)" "skew (ps)" "derated (ps)"]
  set earliest ""
  set first ""
  set latest ""
  foreach level [concat top $slices] {
    set entry [dict get $clock $level]
    if { ![dict exists $entry first] } {
      fail "$corner $mode $level has no late arrival spread in its figures"
      continue
    }
    set inside "-"
    if { [dict exists $entry entry] } {
      set inside [ps [expr { [dict get $entry late] - [dict get $entry entry] }]]
    }
    puts [format "%-9s %6d %9d %10.1f %10.1f %12s %10.1f %14.1f" $level [dict get $entry flops] [dict get $entry srams] \
      [dict get $entry first] [dict get $entry late] $inside \
      [expr { [dict get $entry late] - [dict get $entry first] }] [expr { [dict get $entry late] - [dict get $entry early] }]]
    set earliest [expr { $earliest eq "" ? [dict get $entry early] : min($earliest, [dict get $entry early]) }]
    set first [expr { $first eq "" ? [dict get $entry first] : min($first, [dict get $entry first]) }]
    set latest [expr { $latest eq "" ? [dict get $entry late] : max($latest, [dict get $entry late]) }]
  }
  if { $latest eq "" } {
    continue
  }
  foreach slice $slices {
    set entry [dict get $clock $slice]
    if { ![dict exists $entry first] } {
      continue
    }
    set inside [expr { [dict get $entry late] - [dict get $entry entry] }]
    set skew [expr { [dict get $entry late] - [dict get $entry first] }]
    set line "clock $corner $slice: [ps $inside] ps from [dict get $entry entry_pin] (limit $slice_insertion_limit), skew [ps $skew] ps (limit $slice_skew_limit), [ps [expr { [dict get $entry late] - [dict get $entry early] }]] ps with derates"
    if { $inside <= $slice_insertion_limit && $skew <= $slice_skew_limit } {
      pass $line
    } else {
      fail $line
    }
  }
  set line "clock $corner insertion [ps $latest] ps (limit $insertion_limit)"
  if { $latest <= $insertion_limit } {
    pass $line
  } else {
    fail $line
  }
  set line "clock $corner skew across levels [ps [expr { $latest - $first }]] ps (limit $skew_limit), [ps [expr { $latest - $earliest }]] ps with derates"
  if { $latest - $first <= $skew_limit } {
    pass $line
  } else {
    fail $line
  }
}

foreach corner $corners {
  foreach mode $modes {
    if { ![dict exists $results $corner $mode] } {
      fail "$corner $mode was not timed"
    }
  }
}
if { $stage ne "" } {
  fail "parasitics are estimates from $stage, not extracted"
}
if { $failures > 0 } {
  puts "flat_timing: FAIL, $failures items"
  exit 1
}
puts "flat_timing: PASS"
