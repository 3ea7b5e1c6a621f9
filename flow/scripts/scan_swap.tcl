# Every DFFHQN flop becomes the SDFH flop of the same drive and threshold
# voltage. The masters differ in pin count, so swapMaster refuses them and each
# flop is rebuilt under its own name. SI stays open until the chains are
# stitched after global placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
  if { ![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> drive vt] } {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if { $scan_master == "NULL" } {
    utl::error FLW 901 "no scan flop for [[$inst getMaster] getName]"
  }

  set name [$inst getName]
  set connections {}
  foreach pin {CLK D QN} {
    lappend connections $pin [[$inst findITerm $pin] getNet]
  }
  $inst rename "${name}__plain"
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  odb::dbInst_destroy $inst

  foreach {pin net} $connections {
    if { $net != "NULL" } {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}

set remaining 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [string match DFF* $master] || [string match DH* $master] || [string match DL* $master] } {
    utl::warn FLW 902 "flop or latch without a scan twin: [$inst getName] ($master)"
    incr remaining
  }
}
if { $remaining > 0 } {
  utl::error FLW 903 "scan swap left $remaining flops or latches outside the chains"
}
utl::info FLW 904 "scan swap: $swapped flops now SDFH"
