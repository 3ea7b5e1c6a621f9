set odb_file $::env(SCAN_NETLIST_ODB)
set design $::env(SCAN_NETLIST_DESIGN)
set work $::env(SCAN_NETLIST_WORK)

if { ![file exists $odb_file] } {
  puts "FAIL scan: no database at $odb_file"
  exit 1
}
read_db $odb_file
set block [ord::get_db_block]
if { [$block getName] != $design } {
  puts "FAIL scan: $odb_file holds [$block getName], not $design"
  exit 1
}

# masters, scan width and blocks for the caller
set physical {}
set facts [open $work/facts.txt w]
foreach master [lsort -unique [lmap inst [$block getInsts] { [$inst getMaster] getName }]] {
  set signal_pins 0
  foreach mterm [[[ord::get_db] findMaster $master] getMTerms] {
    if { [$mterm getSigType] == "SIGNAL" } {
      incr signal_pins
    }
  }
  if { $signal_pins == 0 } {
    lappend physical $master
  } else {
    puts $facts "master $master"
  }
}
set width 0
while { [$block findBTerm "scan_in\[$width\]"] != "NULL" } {
  incr width
}
puts $facts "scan_width $width"
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    puts $facts "block [$inst getName] [[$inst getMaster] getName]"
  }
}
close $facts

# Some clock buffers share their name with the net they drive, which Verilog
# does not allow, so those cells are renamed in this session only.
foreach inst [$block getInsts] {
  if { [$block findNet [$inst getName]] != "NULL" } {
    $inst rename "[$inst getName]_cell"
  }
}
write_verilog -remove_cells $physical $work/netlist.v
exit 0
