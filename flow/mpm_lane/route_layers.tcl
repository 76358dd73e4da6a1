# ROUTING LAYERS
set_routing_layers -signal M2-M6 -clock M4-M6

# GLOBAL ROUTE CAPACITY
# The share of each layer that the global router leaves to the detailed router falls with height. M2 and M3 carry
# the cells' pin access and M4 the SRAM pins, while M5 and M6 take only vias from below. Over the SRAMs they are the
# only layers left, and the platform's flat quarter there made the router detour nets that the detailed router fits.
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.2
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M6 0.1
