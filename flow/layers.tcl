# global-route layer adjustments, for the first global route and for the
# incremental one of the ECO stage
# Pin access crowds Metal2, so it keeps the largest share free, which more
# than halves detailed routing against a flat derate. Metal3 and Metal5
# carry the horizontal wires out of the channel between the two history
# memories, whose pins face each other there. That channel overflowed with
# 0.5 and 0.15 on them (95 gcells) and with 0.4 and 0 (3 gcells), and
# routed with 0.3 and 0.
proc flow_routing_layers { } {
  set_global_routing_layer_adjustment Metal2 0.65
  set_global_routing_layer_adjustment Metal3 0.30
  set_global_routing_layer_adjustment Metal4 0.15
  set_global_routing_layer_adjustment Metal5 0.0
  set_global_routing_layer_adjustment TopMetal1 0.15
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}
