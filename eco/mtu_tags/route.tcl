# Incremental placement and route of an ECO's new cells, for eco.tcl and hold.tcl

source $::env(FLOW_DIR)/eco_wires.tcl

proc prepare_route {} {
  set_routing_layers \
    -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  remove_fillers
}
