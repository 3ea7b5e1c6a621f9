# The stitcher takes every scan_in bit as a chain of its own, but scan_in and
# scan_out from bit 8 up pass straight to the slices' chains. Those ports are
# renamed while the eight top chains are stitched, and named back after.
set block [ord::get_db_block]
set top_chains 8

set hidden {}
foreach bterm [$block getBTerms] {
  if { [regexp {^scan_(in|out)\[([0-9]+)\]$} [$bterm getName] -> way bit] && $bit >= $top_chains } {
    set name [$bterm getName]
    $bterm rename "slice_scan_${way}_$bit"
    lappend hidden $bterm $name
  }
}

source $::env(SHARED_FLOW_DIR)/scan_stitch.tcl

foreach {bterm name} $hidden {
  $bterm rename $name
}
