# Keep the ECO's new wires off the sequence table on Metal4, Metal5 and TopMetal1, as the routing stage does
# (route.tcl): the first ECO's global route had only the layer adjustments.
if {[info commands ::global_route_stock] eq ""} {
  rename ::global_route ::global_route_stock
  proc ::global_route {args} {
    if {"-end_incremental" in $args && ![info exists ::eco_violation_nets_routed]} {
      set ::eco_violation_nets_routed 1
      set block [ord::get_db_block]
      foreach name $::eco_violation_nets {
        set net [$block findNet [string range $name 4 end]]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        puts "eco: [$net getName] routed again, for the routing stage's violations on it"
      }
    }
    if {"-start_incremental" in $args} {
      set box [[[ord::get_db_block] findInst u_seq_table.u_table.u_macro] getBBox]
      set region [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0 + 16.0}] \
        [expr {[$box xMax] / 1000.0}] [expr {[$box yMax] / 1000.0}]]
      foreach layer {Metal4 Metal5 TopMetal1} {
        set_global_routing_region_adjustment $region -layer $layer -adjustment 1.0
      }
    }
    ::global_route_stock {*}$args
  }
}
