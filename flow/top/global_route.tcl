# Capacity held back per layer. The distribution and return buses crowd the
# spine's lower layers, and a wider reserve there shortens detailed routing.
set_global_routing_layer_adjustment M2 0.35
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-M7 0.20
set_routing_layers -signal M2-M7 -clock M4-M7

# the HB delay cells for hold repair, as after the tree
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
