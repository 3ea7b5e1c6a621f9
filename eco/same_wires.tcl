# Components, supply wiring and signal wiring of two databases, compared as
# DEF. A taper mark is left out, since it only names the rule of a segment
# whose shape the default rule gives anyway.
foreach {side path} [list start $::env(NULL_START) end $::env(NULL_END)] {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set block [[$db getChip] getBlock]
  odb::write_def $block $::env(NULL_WORK)/$side.def
  odb::dbDatabase_destroy $db
}

proc section_lines { path } {
  set file [open $path]
  set lines {}
  set inside 0
  while { [gets $file line] >= 0 } {
    if { [regexp {^(COMPONENTS|SPECIALNETS|NETS) } $line] } {
      set inside 1
    }
    if { $inside } {
      lappend lines [string map {" TAPER" ""} $line]
    }
    if { [regexp {^END (COMPONENTS|SPECIALNETS|NETS)} $line] } {
      set inside 0
    }
  }
  close $file
  return $lines
}

set start [section_lines $::env(NULL_WORK)/start.def]
set end [section_lines $::env(NULL_WORK)/end.def]
set differ 0
foreach a $start b $end {
  if { $a ne $b } {
    if { $differ < 10 } {
      puts "start: $a"
      puts "end:   $b"
    }
    incr differ
  }
}
puts "compared [llength $start] lines of components and wiring, $differ differ"
if { $differ > 0 || [llength $start] == 0 } {
  puts "FAIL null ECO: the wiring changed"
  exit 1
}
puts "PASS null ECO: components and wiring unchanged"
