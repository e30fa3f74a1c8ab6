# ROUTING LAYERS
# Signals route on M2 to M7 and the clock on M4 to M7, with M1 for pin access only. M8 and M9 carry supply.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.10
