# ROUTING LAYERS AND GLOBAL-ROUTE CAPACITY
# Read by the global-route stage and by the shift-mode hold session that follows it, so that both route alike.
# Metal2 takes the least of its capacity and Metal4 and Metal5 the most, which keeps detailed routing off crowded
# Metal2 pins. At 0.65 and 0.5 on Metal2 and Metal3 the pin field on the south edge overflowed by 117 gcells. A
# small remaining overflow there is left to the detailed router, and the log gives it.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.55
set_global_routing_layer_adjustment Metal3 0.4
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
