# credit input register beside its pin
# The credit count also takes the pool from the register bank, so global
# placement put the register and its reset gate 234 um west of mesh_credit
# (top run 11), and the input missed setup at FF by 25 ps on global routes.
# The register, the gate and the port buffer move next to the pin here, and
# detailed placement makes them legal.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set credit_port [$block findBTerm mesh_credit]
set credit_box [lindex [[lindex [$credit_port getBPins] 0] getBoxes] 0]
set credit_x [expr { [$credit_box xMin] - round(3.0 * $dbu) }]
set credit_y [expr { ([$credit_box yMin] + [$credit_box yMax]) / 2 }]

set credit_flops {}
foreach inst [$block getInsts] {
  if { [string match {u_mesh_port/credit_q[$]*} [$inst getName]] } {
    lappend credit_flops $inst
  }
}
if { [llength $credit_flops] != 1 } {
  utl::error FLW 953 "expected 1 credit input register, found [llength $credit_flops]"
}
set credit_flop [lindex $credit_flops 0]

# the gate ahead of the register's D input, and the port buffer ahead of it
proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return ""
}
set port_net [$credit_port getNet]
set gate [net_driver [[$credit_flop findITerm D] getNet]]
set credit_cells [list $credit_flop $gate]
set reached 0
foreach input [$gate getITerms] {
  set net [$input getNet]
  if { ![$input isInputSignal] || $net eq "NULL" } {
    continue
  }
  if { $net eq $port_net } {
    set reached 1
  }
  set buffer [net_driver $net]
  if { $buffer ne "" && [string match BUF* [[$buffer getMaster] getName]] \
    && [[$buffer findITerm A] getNet] eq $port_net } {
    lappend credit_cells $buffer
    set reached 1
  }
}
if { !$reached } {
  utl::error FLW 954 "no path of a gate and a buffer found from mesh_credit to [$credit_flop getName]"
}
set offset 0
foreach inst [lreverse $credit_cells] {
  set width [[$inst getMaster] getWidth]
  set offset [expr { $offset + $width }]
  $inst setLocation [expr { $credit_x - $offset }] $credit_y
  utl::info FLW 955 [format "%s placed at %.2f %.2f um" [$inst getName] [expr { double($credit_x - $offset) / $dbu }] \
    [expr { double($credit_y) / $dbu }]]
}

source $::env(TOP_FLOW_DIR)/scan.tcl
