# LAYER ADJUSTMENT
# M2 and M3 carry the pin access of every cell, so global routing keeps more
# of their tracks free for the detailed router. Set here rather than in
# FASTROUTE_TCL, because the floorplan stores that one and the placer reads it.
set_global_routing_layer_adjustment M2 0.55
set_global_routing_layer_adjustment M3 0.45
set_global_routing_layer_adjustment M4-M7 0.25
set_routing_layers -signal M2-M7 -clock M4-M7
