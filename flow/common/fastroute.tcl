# ============================================================================
# fastroute.tcl   Global routing layers and capacity adjustments
# ============================================================================

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Crowding Metal2 slows detailed routing most, so it keeps the largest
# reserve. Without Metal5 signals, Metal3 is the top horizontal layer and
# keeps a light one.
set adjustments {Metal2 0.65  Metal3 0.50  Metal4 0.15  Metal5 0.15}
if {$::env(MAX_ROUTING_LAYER) eq "Metal4"} {
  set adjustments {Metal2 0.65  Metal3 0.15  Metal4 0.15}
}

foreach {layer adjustment} $adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
