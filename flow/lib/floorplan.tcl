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


# Lock an SRAM's read-data capture flops in the two rows beyond its pin-edge halo, each under its pin
proc place_capture {sram halo} {
  set box [$sram getBBox]
  set pins_down [expr {[$sram getOrient] in {R0 MY}}]
  set halo [expr {int($halo * 1000)}]
  set placed 0
  foreach iterm [$sram getITerms] {
    if {![regexp {^A_DOUT\[(\d+)\]$} [[$iterm getMTerm] getName] -> bit]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    lassign [$iterm getAvgXY] found pin_x
    foreach load [$net getITerms] {
      set flop [$load getInst]
      if {$flop eq $sram || ![string match *df* [[$flop getMaster] getName]]} continue
      set x [expr {$pin_x - [[$flop getMaster] getWidth] / 2}]
      if {$pins_down} {
        place_on_row $flop $x [expr {[$box yMin] - $halo}] below [expr {$bit % 2}]
      } else {
        place_on_row $flop $x [expr {[$box yMax] + $halo}] above [expr {$bit % 2}]
      }
      incr placed
    }
  }
  puts "floorplan: $placed capture flops of [$sram getName] locked along its pin edge"
}

# Lock a cell in the nth row wholly above or below a line, on the site nearest x
proc place_on_row {inst x line side skip} {
  set width [[$inst getMaster] getWidth]
  set candidates {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {$x < [$box xMin] || $x + $width > [$box xMax]} continue
    if {$side eq "above" && [$box yMin] >= $line} { lappend candidates [list [$box yMin] $row] }
    if {$side eq "below" && [$box yMax] <= $line} { lappend candidates [list [expr {-[$box yMin]}] $row] }
  }
  set row [lindex [lsort -integer -index 0 $candidates] $skip 1]
  if {$row eq ""} { error "floorplan: no row for [$inst getName]" }
  set box [$row getBBox]
  set site [[$row getSite] getWidth]
  $inst setOrient [$row getOrient]
  $inst setLocation [expr {[$box xMin] + round(double($x - [$box xMin]) / $site) * $site}] [$box yMin]
  $inst setPlacementStatus LOCKED
}
