# Second half of an ECO round: diodes, legalization, routing of the changed nets, fill, and timing as routed
# Sourced after the round's edits, with masters and net_shapes recorded by eco_open.tcl before them

# Put diodes beside the gates that the repair added where diodes.tcl asks for them
source flow/lib/diodes.tcl

# Each gate that the repair added on an input port's net, or on a net that a lane output drives,
# gets a diode of its own
# On lane-11 the ECO's hold delay cells on input ports found the input buffer's diode within reach
# of the net and got none; with the top's wire on the port, top-26 read them up to 349.5.
set guard_diodes {}
set eco_diode_count 0
set eco_diode_name 0
set diode_master [[ord::get_db] findMaster $::guard_diode_master]
foreach inst [$block getInsts] {
  if {[dict exists $masters [$inst getName]] || [guard_diode_is_diode $inst] || [[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL"} continue
    set exposed 0
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { set exposed 1 }
    }
    foreach driver [$net getITerms] {
      set master [[$driver getInst] getMaster]
      if {[$driver isOutputSignal] && [$master isBlock] && ![guard_diode_is_sram $master]} { set exposed 1 }
    }
    if {!$exposed} continue
    lassign [guard_diode_cell_spot $inst] x y
    # A later round's names go on from the last one in the database
    while {[$block findInst eco_guard_diode_$eco_diode_name] ne "NULL"} { incr eco_diode_name }
    set cell [odb::dbInst_create $block $diode_master eco_guard_diode_$eco_diode_name]
    incr eco_diode_count
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $net
    lappend guard_diodes [list $cell $x $y]
  }
}
puts "diodes: $eco_diode_count beside new gates on exposed nets"

# Elsewhere a net that has a diode keeps it, wherever legalization took it
# With a reach of 60 um, top-26's ECO counted the routing stage's diodes beside the lanes' pins,
# legalized up to 177 um away, as missing, added 855 more and its routing stopped on congested
# guides (DRT-0352). A macro pin on a net that the ECO made, such as a buffered SRAM input, still
# gets one.
set ::guard_diode_reach 100000.0
set guard_diodes [concat $guard_diodes [guard_diodes_add $block]]
set ::guard_diode_reach 20.0

# Release locked cells that the repair resized, so that detailed placement can move them
# The lane's SRAM capture registers are locked beside the SRAM pins, and a wider one overlapped its
# neighbour when it stayed locked.
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "LOCKED" || [[$inst getMaster] isBlock]} continue
  if {[dict exists $masters [$inst getName]] && [dict get $masters [$inst getName]] ne [[$inst getMaster] getName]} {
    $inst setPlacementStatus PLACED
    puts "eco: released [$inst getName] to place it again"
  }
}

# Legalize only new and resized cells, and the tie cells that a wider cell may cover
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} continue
  if {[string match sg13g2_tie* [[$inst getMaster] getName]]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
if {![info exists eco_placement_args]} { set eco_placement_args {} }
detailed_placement {*}$eco_placement_args
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose
guard_diodes_report $block $guard_diodes
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $masters [$inst getName]]} { incr added }
}
puts "eco: $added cells added"

# Unroute every net whose cells changed, moved or were added
set rerouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {[dict exists $net_shapes $name] && [dict get $net_shapes $name] eq [eco_net_shape $net]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  incr rerouted
}
puts "eco: $rerouted nets to route again"
global_route -end_incremental {*}$eco_global_route_args

# Route the changed nets and repair antennas on them
if {![info exists eco_route_iterations]} { set eco_route_iterations 64 }
set route_args [list -output_drc $eco_out/route_drc.rpt -droute_end_iter $eco_route_iterations -verbose 1]
detailed_route {*}$route_args
# Where asked, a first round of antenna repair with a ratio margin, which check_antennas alone
# does not start: the kit's deck read a gate of lane-11's routed lane at 200.0, which OpenROAD
# read under the limit.
if {[info exists eco_antenna_margin]} {
  if {[repair_antennas -ratio_margin $eco_antenna_margin]} {
    detailed_route {*}$route_args
  }
}
if {![info exists eco_antenna_rounds]} { set eco_antenna_rounds 3 }
set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < $eco_antenna_rounds} {
  repair_antennas
  detailed_route {*}$route_args
  incr antenna_rounds
}
if {![design_is_routed]} { error "eco: nets are left unrouted" }

# Fill the rows again and connect the new cells' supplies
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
write_db $eco_result
puts "eco: wrote $eco_result"

# Time the result as routed
if {![info exists eco_after_spef]} { set eco_after_spef $eco_out/after.spef }
eco_extract $eco_after_spef
eco_annotate $eco_after_spef
eco_figures after
