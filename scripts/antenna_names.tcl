# Name the cells under the strict antenna check's markers
#
# Reads WEXFORD_DATABASE (the level's database), WEXFORD_GATES (the check's gates.txt: x, y in um,
# category, ratio and the layout cell whose coordinates the marker uses) and, at the top,
# WEXFORD_LANE_DATABASE for markers inside a lane. Prints each gate's cell and its input pins' nets.
# A marker that the deck found in the lane's own cell, whatever the lane's surroundings, stands in
# the lane's coordinates and holds for every lane.

proc cell_at {block x y} {
  set found {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
      lappend found $inst
    }
  }
  # A standard cell over a macro's outline is the nearer answer
  foreach inst $found {
    if {![[$inst getMaster] isBlock]} { return $inst }
  }
  return [lindex $found 0]
}

proc inputs_of {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    set ports [lmap bterm [$net getBTerms] {$bterm getName}]
    lappend nets "[[$iterm getMTerm] getName]=[$net getName][expr {[llength $ports] ? " (port [join $ports ,])" : ""}]"
  }
  return [join $nets " "]
}

set db [ord::get_db]
set top_db [odb::dbDatabase_create]
odb::read_db $top_db $::env(WEXFORD_DATABASE)
set block [[$top_db getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]
set lane_block ""
if {[info exists ::env(WEXFORD_LANE_DATABASE)]} {
  set lane_db [odb::dbDatabase_create]
  odb::read_db $lane_db $::env(WEXFORD_LANE_DATABASE)
  set lane_block [[$lane_db getChip] getBlock]
}

set handle [open $::env(WEXFORD_GATES)]
set count 0
while {[gets $handle line] >= 0} {
  if {![regexp {^(\S+) (\S+) (\S+) (\S+) (\S+)$} $line -> x y category ratio layout_cell]} {
    error "antenna names: cannot read '$line'"
  }
  incr count
  set px [expr {round($x * $dbu)}]
  set py [expr {round($y * $dbu)}]
  if {$layout_cell ne [$block getName]} {
    if {$layout_cell ne "mte_lane" || $lane_block eq ""} { error "antenna names: no database for cell $layout_cell" }
    set inner [cell_at $lane_block $px $py]
    set name [expr {$inner eq "" ? "no cell" : "[$inner getName] ([[$inner getMaster] getName]) [inputs_of $inner]"}]
    puts "antenna names: $ratio $category at $x $y in every lane: $name"
    continue
  }
  set inst [cell_at $block $px $py]
  if {$inst eq ""} {
    puts "antenna names: $x $y $category $ratio: no cell"
    continue
  }
  if {[[$inst getMaster] getName] eq "mte_lane" && $lane_block ne ""} {
    # Into the lane's own coordinates
    set transform [$inst getTransform]
    set point [odb::new_Point $px $py]
    $transform invert
    $transform apply $point
    set inner [cell_at $lane_block [$point getX] [$point getY]]
    set name [expr {$inner eq "" ? "no cell" : "[$inner getName] ([[$inner getMaster] getName]) [inputs_of $inner]"}]
    puts "antenna names: $ratio $category at $x $y: [$inst getName]/$name"
  } else {
    puts "antenna names: $ratio $category at $x $y: [$inst getName] ([[$inst getMaster] getName]) [inputs_of $inst]"
  }
}
close $handle
if {!$count} { puts "antenna names: no gate listed" }
