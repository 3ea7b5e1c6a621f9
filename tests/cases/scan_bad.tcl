# Swaps the scan inputs of flop 100 of chain 0 and flop 300 of chain 1, counted
# from 0. scan_in[0] then reaches scan_out[1] through 1,312 flops, and
# scan_in[1] reaches scan_out[0] through 1,712, so check_scan must fail both
# chains.
set handle [open $chain_file]
set names [dict create]
foreach line [split [read $handle] \n] {
  if { [regexp {^([0-9]+) (\S+)$} $line -> chain name] } {
    dict lappend names $chain $name
  }
}
close $handle

set first [[ord::get_db_block] findInst [lindex [dict get $names 0] 100]]
set second [[ord::get_db_block] findInst [lindex [dict get $names 1] 300]]
set first_si [$first findITerm SI]
set second_si [$second findITerm SI]
set first_net [$first_si getNet]
set second_net [$second_si getNet]
$first_si disconnect
$second_si disconnect
$first_si connect $second_net
$second_si connect $first_net
puts "swapped the scan inputs of [$first getName] and [$second getName]"
