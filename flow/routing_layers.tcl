# TopMetal2 carries the supply only
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1

# Metal2 holds most pin access and Metal3 the short hops; reserving more of both
# spreads long wires upward and shortens detailed routing
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-TopMetal1 0.15
