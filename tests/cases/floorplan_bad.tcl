# A copy of the placed slice with the second bank of the row turned from N to FN
# and dist_data[0] moved into the east half. check_floorplan must reject it.
read_db $::env(FLOORPLAN_GOOD_ODB)
set block [ord::get_db_block]

set banks {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "fakeregfile_64x64" } {
    lappend banks $inst
  }
}
set bank [lindex [lsort -command { apply {{a b} { expr { [[$a getBBox] xMin] - [[$b getBBox] xMin] }}} } $banks] 1]
set origin [$bank getLocation]
$bank setPlacementStatus PLACED
$bank setOrient MY
$bank setLocation {*}$origin
$bank setPlacementStatus FIRM

set die [$block getDieArea]
set pin [lindex [[$block findBTerm "dist_data\[0\]"] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set shift [expr { [$die xMax] - 2000 - [$box xMax] }]
set layer [$box getTechLayer]
set rect [list [expr { [$box xMin] + $shift }] [$box yMin] [expr { [$box xMax] + $shift }] [$box yMax]]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer {*}$rect

write_db $::env(FLOORPLAN_BAD_ODB)
