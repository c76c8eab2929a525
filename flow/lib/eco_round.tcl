# ECO round on a routed database

source flow/lib/eco_timing.tcl

# Pins, masters and places of a net's cells
proc eco_net_shape {net} {
  set shape {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend shape [$inst getName]/[[$iterm getMTerm] getName]:[[$inst getMaster] getName]:[$inst getOrigin]:[$inst getOrient]
  }
  return [lsort $shape]
}

# Time the routed database on its own parasitics
eco_load $eco_start $eco_sdc
eco_annotate $eco_spef
eco_figures before
set block [ord::get_db_block]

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

# Buffer register clock pins that a long clock wire leaves slow, one buffer for each net's pins
# The clock tree does not reach the SRAM capture registers that are locked at the SRAM pins, and their
# clock slew is mostly wire, so it is nearly the same at every corner.
# This comes ahead of the listing of slow pins below, so that the listing and the repairs after it
# time the registers behind their new clock buffers.
if {[info exists eco_clock_pin_slew]} {
  set clock_loads {}
  foreach pin [get_pins -hierarchical */CLK] {
    if {[get_property $pin slew_max] > $eco_clock_pin_slew} {
      dict lappend clock_loads [get_full_name [get_nets -of_objects $pin]] $pin
    }
  }
  set clock_buffers 0
  dict for {net pins} $clock_loads {
    set x 0.0
    set y 0.0
    foreach pin $pins {
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found pin_x pin_y
      set x [expr {$x + $pin_x / 1000.0 / [llength $pins]}]
      set y [expr {$y + $pin_y / 1000.0 / [llength $pins]}]
    }
    incr clock_buffers

    # Hang the buffer beside the net's driver where that is a buffer, so that the pins keep their depth
    # On lane-10 these pins lay across the SRAM stack from their leaf buffer, and a buffer in series
    # made them 0.44 ns later than the rest of the lane.
    set source [[sta::sta_to_db_pin [lindex $pins 0]] getNet]
    set driver ""
    foreach iterm [$source getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver ne "" && [string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      set source [[$driver findITerm A] getNet]
      foreach pin $pins {
        set iterm [sta::sta_to_db_pin $pin]
        $iterm disconnect
        $iterm connect $source
      }
    }
    set buffer [insert_buffer -buffer_cell $eco_clock_buffer -net [sta::find_net [$source getName]] -load_pins $pins \
      -location [list $x $y] -buffer_name eco_clock_buffer$clock_buffers -net_name eco_clock_net$clock_buffers]
    [[[sta::sta_to_db_inst $buffer] findITerm X] getNet] setSigType CLOCK
    puts "eco: clock buffer for [llength $pins] pins of $net"
  }
}

# Write the constraints for the later steps before any exception of this session
write_sdc -no_timestamp [file rootname $eco_result].sdc

# List the pins near their slew or capacitance limit
# The design-wide limits are set for the listing only, and put out of reach again after it.
set_max_transition $eco_pin_slew [current_design]
set_max_capacitance $eco_drive_cap [current_design]
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -violators
set electrical [sta::redirect_string_end]
set_max_transition 100.0 [current_design]
set_max_capacitance 100.0 [current_design]
set slew_pins {}
set cap_pins {}
set section ""
foreach line [split $electrical "\n"] {
  if {[regexp {^max (slew|capacitance)} $line -> section]} continue
  if {![regexp {^(\S+/\S+)\s.*\(VIOLATED\)} $line -> name]} continue
  if {$section eq "slew"} { lappend slew_pins $name } else { lappend cap_pins $name }
}

# Buffer each slow macro input next to its pin
# repair_design sees the nets that it would build without wires (EST-0027), so it leaves
# a long wire into a macro pin as it is.
set pin_buffers 0
foreach name [lsort -unique $slew_pins] {
  set pin [get_pins $name]
  set iterm [sta::sta_to_db_pin $pin]
  if {![[[$iterm getInst] getMaster] isBlock] || [$iterm getIoType] ne "INPUT"} continue
  lassign [$iterm getAvgXY] found x y
  incr pin_buffers
  insert_buffer -buffer_cell $eco_pin_buffer -load_pins $pin -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
    -buffer_name eco_pin_buffer$pin_buffers -net_name eco_pin_net$pin_buffers
  puts "eco: buffered $name"
}

# Buffer the driver of each net whose loads see a very slow edge, where asked
# repair_design sees the nets without their wires (EST-0027), so a gate that drives a long routed wire
# keeps it. The buffer stands beside the driver and takes all of its loads.
if {[info exists eco_driver_slew]} {
  set driver_buffers 0
  set buffered_nets {}
  foreach name [lsort -unique $slew_pins] {
    set pin [get_pins $name]
    if {[get_property $pin slew_max] < $eco_driver_slew || [llength [get_property $pin clocks]] > 0} continue
    set net [get_nets -of_objects $pin]
    if {[dict exists $buffered_nets [get_full_name $net]]} continue
    set driver [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
    if {$driver eq ""} continue
    set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    if {[[$inst getMaster] isBlock]} continue
    dict set buffered_nets [get_full_name $net] 1
    lassign [$inst getLocation] x y
    incr driver_buffers
    insert_buffer -buffer_cell $eco_pin_buffer -net $net -location [list [expr {$x / 1000.0 + 4.0}] [expr {$y / 1000.0}]] \
      -buffer_name eco_driver_buffer$driver_buffers -net_name eco_driver_net$driver_buffers
    puts [format "eco: buffered the driver of %s, %.3f ns at %s" [get_full_name $net] [get_property $pin slew_max] $name]
  }
}

# Double the drive of each heavily loaded x1 cell
foreach name [lsort -unique $cap_pins] {
  set cell [get_cells -of_objects [get_pins $name]]
  set master [[[sta::sta_to_db_inst $cell] getMaster] getName]
  if {![regexp {^(.*_)1$} $master -> family] || [get_lib_cells -quiet */${family}2] eq ""} continue
  replace_cell $cell ${family}2
  puts "eco: $master to ${family}2 at $name"
}

# Shrink hold delay cells on paths short of the setup margin, while their hold slack stays over a margin
# The clock-tree stage's hold repair sees estimated wires, and left delay cells worth 1.7 ns on a path
# that sign-off then read 0.32 ns short of setup (lane-7, an SRAM address pin); the repair below adds and
# resizes cells but never shrinks a delay cell. A pin's slack is the worst over the corners: setup at
# the slow one, hold at the fast one.
if {[info exists eco_trim_hold_margin] && [info exists eco_setup_margin]} {
  set delay_cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1}
  set trimmed 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set size [lsearch $delay_cells $master]
    if {$size < 0} continue
    set pin [get_pins [$inst getName]/X]
    set setup_before [get_property $pin slack_max]
    if {$setup_before >= $eco_setup_margin} continue
    set cell [get_cells [$inst getName]]
    set kept $master
    foreach smaller [lrange $delay_cells [expr {$size + 1}] end] {
      replace_cell $cell $smaller
      if {[get_property $pin slack_min] < $eco_trim_hold_margin} {
        replace_cell $cell $kept
        break
      }
      set kept $smaller
    }
    if {$kept eq $master} continue
    incr trimmed
    puts [format "eco: %s %s to %s, setup %.3f to %.3f ns, hold %.3f ns" [$inst getName] $master $kept \
      $setup_before [get_property $pin slack_max] [get_property $pin slack_min]]
  }
  puts "eco: $trimmed delay cells made smaller"
}

# Keep x1 buffers out of the repair
# A net that the repair creates has no wire yet, so an x1 buffer looks strong enough: in lane-7 one
# drove eight reset pins through 0.15 pF of wire at 0.95 ns of slew once routed.
set_dont_use sg13g2_buf_1

# Repair what is left, then hold
# Nets that the repair creates have no SPEF, so margins stand in for their wires.
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
if {!$eco_output_hold} {
  set_false_path -hold -to [all_outputs]
}
if {[info exists eco_setup_margin]} {
  repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap
}
if {![info exists eco_hold_setup_margin]} { set eco_hold_setup_margin 0.0 }
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_hold_setup_margin

# Put diodes beside the gates that the repair added where diodes.tcl asks for them
source flow/lib/diodes.tcl

# Each gate that the repair added on an input port's net, or on a net that a lane output drives,
# gets a diode of its own
# On lane-11 the ECO's hold delay cells on input ports found the input buffer's diode within reach
# of the net and got none; with the top's wire on the port, top-26 read them up to 349.5.
set guard_diodes {}
set eco_diode_count 0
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
    set cell [odb::dbInst_create $block $diode_master eco_guard_diode_$eco_diode_count]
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
eco_extract $eco_out/after.spef
eco_annotate $eco_out/after.spef
eco_figures after
