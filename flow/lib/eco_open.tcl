# Record a routed database's nets and cells, and open it for an incremental ECO

# Pins, masters and places of a net's cells
proc eco_net_shape {net} {
  set shape {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend shape [$inst getName]/[[$iterm getMTerm] getName]:[[$inst getMaster] getName]:[$inst getOrigin]:[$inst getOrient]
  }
  return [lsort $shape]
}

# Record each signal net's cells and each cell's master
set net_shapes {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set net_shapes [$net getName] [eco_net_shape $net]
}
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Open the rows and the incremental global route
if {![info exists eco_global_route_args]} { set eco_global_route_args {} }
if {[info exists eco_layer_adjustments]} {
  dict for {layer adjustment} $eco_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}
remove_fillers
global_route -start_incremental {*}$eco_global_route_args

