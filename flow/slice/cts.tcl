# The platform estimates clock wires at 51 ohm/um. The tree is routed on M4 to
# M6, so it is built and timed with the resistance of M5.
set_wire_rc -clock -layer M5

# The tree builder would give the banks a macro tree of their own, clocked far
# from the flops. Their clock pins are taken off the clock here and hung on the
# register tree once it is built.
set ::bank_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getName] ne "fakeregfile_64x64" } {
    continue
  }
  foreach name {wclk rclk} {
    set iterm [$inst findITerm $name]
    set net [$iterm getNet]
    if { $net eq "NULL" } {
      utl::error FLW 940 "[$inst getName]/$name has no clock"
    }
    lappend ::bank_clock_pins [list [$inst getName] $name [$net getName]]
    $iterm disconnect
  }
}
utl::info FLW 941 "[llength $::bank_clock_pins] bank clock pins taken off the clock"
