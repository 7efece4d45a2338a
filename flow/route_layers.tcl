# Most pin access is on Metal2 and Metal3, so the router is given less of them than of the layers above.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
# The balanced tree's trunks are estimated on the upper layers, so they are routed there.
if {$::env(CLOCK_BALANCE) eq "1"} {
  set_routing_layers -clock Metal4-Metal5
}
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
