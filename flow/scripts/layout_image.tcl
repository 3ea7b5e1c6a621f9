# Writes the die, the banks, the bank keep-out, the ports and every placed cell
# (labelled by its RTL unit) for layout_image.py to draw.
read_db $::env(LAYOUT_ODB)
set block [ord::get_db_block]
set out [open $::env(LAYOUT_SHAPES) w]

proc box_text { box } {
  return "[$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

puts $out "die [box_text [$block getDieArea]]"
foreach blockage [$block getBlockages] {
  puts $out "keepout [box_text [$blockage getBBox]]"
}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] == "SIGNAL" } {
    puts $out "port [box_text [$bterm getBBox]]"
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    puts $out "bank [box_text [$inst getBBox]]"
  } elseif { [$master getType] == "CORE" && [$inst isPlaced] } {
    set parts [split [string map {\\ {}} [$inst getName]] /]
    set unit [expr { [llength $parts] > 1 ? [lindex $parts 0] : "wcg_slice" }]
    puts $out "cell:$unit [box_text [$inst getBBox]]"
  }
}
close $out
