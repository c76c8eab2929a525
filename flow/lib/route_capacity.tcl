# Global routing capacity

# Keep Metal2 and Metal3 less crowded, which shortens detailed routing. Set here rather than
# at the floorplan, because the placer would read them too and inflate every cell.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
if {$::env(MAX_ROUTING_LAYER) eq "TopMetal1"} {
  set_global_routing_layer_adjustment TopMetal1 0.15
}
