# The platform gives M8 and M9 no resistance, which stops the final report's
# drop analysis (PSM-0021). These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Verilog keeps nets and instances in one name space, so a net named like an
# instance gives an illegal netlist and loses its SPEF nodes. Such nets get a
# suffix.
set block [ord::get_db_block]
foreach net [$block getNets] {
  if { [$block findInst [$net getName]] ne "NULL" } {
    $net rename "[$net getName]_net"
  }
}
