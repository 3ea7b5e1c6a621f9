# the routed database routed again with no change, to show that the ECO's
# route leaves what it does not touch as it was
read_db $::env(ECO_START_ODB)
global_route -start_incremental
source [file dirname [info script]]/route.tcl
