# Floorplan helpers

# Core box in microns
proc core_box {} {
  set box [[ord::get_db_block] getCoreArea]
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / 1000.0} }]
}

# Instances whose master matches a pattern, in order of their names
proc find_masters {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} { lappend found [list [$inst getName] $inst] }
  }
  return [lmap item [lsort -dictionary -index 0 $found] { lindex $item 1 }]
}

# Place an SRAM on the site grid and fix it
proc place_sram {inst x y orientation} {
  lassign [core_box] left bottom
  set x [expr {$left + round(($x - $left) / 0.48) * 0.48}]
  set y [expr {$bottom + round(($y - $bottom) / 3.78) * 3.78}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  puts "floorplan: [$inst getName] at ($x, $y) $orientation"
}

# Block placement around macros: side halo, and a narrower one along the pin edges
proc block_around {insts side pin_edge} {
  set block [ord::get_db_block]
  foreach inst $insts {
    set box [$inst getBBox]
    set halo_x [expr {int($side * 1000)}]
    set halo_y [expr {int($pin_edge * 1000)}]
    odb::dbBlockage_create $block [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
      [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]
  }
}

# Keep a group of ports to a stretch of one edge, in the order given
proc pin_region {edge from to patterns} {
  set names {}
  foreach pattern $patterns {
    set matched [lmap port [get_ports $pattern] { get_full_name $port }]
    lappend names {*}[lsort -dictionary $matched]
  }
  if {![llength $names]} { error "floorplan: no ports match $patterns" }
  set_io_pin_constraint -region $edge:[format %.2f $from]-[format %.2f $to] -pin_names $names
}

