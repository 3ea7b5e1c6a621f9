# A copy of the top netlist without u_slice3, which flat timing must refuse.
set handle [open $::env(FLAT_BAD_SOURCE)]
set text [read $handle]
close $handle
set count [regsub {\n\s*wcg_slice\s+u_slice3\s*\(.*?\);\n} $text "\n" text]
if { $count != 1 } {
  puts "no u_slice3 instance in $::env(FLAT_BAD_SOURCE)"
  exit 1
}
file mkdir [file dirname $::env(FLAT_BAD_NETLIST)]
set handle [open $::env(FLAT_BAD_NETLIST) w]
puts -nonewline $handle $text
close $handle
