# ============================================================================
# global_route.tcl   Top routing capacity and tile-edge diodes
# ============================================================================
# The tiles and SRAMs block Metal1 to Metal4, so every horizontal wire
# between the spine and the tile columns runs in the channels beside the
# spine, on Metal3 or Metal5. With half of Metal3 held back, as in the
# floorplan's settings, 355 gcells there still overflowed after 20 of the
# router's extra iterations. Metal3 keeps a smaller reserve at the top.
foreach {layer adjustment} {Metal2 0.65  Metal3 0.30  Metal4 0.15  Metal5 0.15} {
  set_global_routing_layer_adjustment $layer $adjustment
}

source $::env(BLOCK_DIR)/antenna.tcl
