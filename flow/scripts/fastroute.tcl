# Global routing layers and adjustments

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Keep clock nets on the low-resistance layers that the estimates assume
if { [env_var_exists_and_non_empty CLOCK_WIRE_LAYERS] } {
  set_routing_layers -clock [lindex $::env(CLOCK_WIRE_LAYERS) 0]-[lindex $::env(CLOCK_WIRE_LAYERS) end]
}

# Reserve more of the low layers, where pin access crowds the detailed router
foreach {layer adjustment} $::env(ROUTING_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
