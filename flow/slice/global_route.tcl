# Capacity held back per layer. The compaction network and the rotator load
# the lower layers most, and a wider reserve there shortens detailed routing.
set_global_routing_layer_adjustment M2 0.40
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-M6 0.20
set_routing_layers -signal M2-M6 -clock M4-M6

# the HB delay cells for hold repair, as after the tree
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
