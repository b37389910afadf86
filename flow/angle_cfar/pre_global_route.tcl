# Before global routing

source $::env(TOP_FLOW_DIR)/engine_antennas.tcl

# Route with the global routing adjustments
foreach {layer adjustment} $::env(GLOBAL_ROUTE_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
