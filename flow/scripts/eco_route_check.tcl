set drc_report $::env(ECO_DRC_REPORT)
if { ![file exists $drc_report] } {
  error "detailed route wrote no report to $drc_report"
}

set violations 0
set file [open $drc_report]
foreach line [split [read $file] \n] {
  if { [string match "violation type: *" $line] } {
    incr violations
  } elseif { [string trim $line] ne "" && ![regexp {^\s+(srcs:|bbox =|comment:)} $line] } {
    close $file
    error "unparsed line in $drc_report: $line"
  }
}
close $file

if { $violations > 0 } {
  error "detailed route ends with $violations violations, listed in $drc_report"
}
utl::info FLW 966 "detailed route ends with no violations"
