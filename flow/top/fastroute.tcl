# M6 and M7 carry no pins: over the banks their only obstacles are the supply straps, which the router
# already sees, so they keep more of their tracks than the lower layers
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.1
set_routing_layers -signal M2-M7 -clock M4-M7
