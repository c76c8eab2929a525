# ECO round on a routed database

source flow/lib/eco_timing.tcl

# Time the routed database on its own parasitics
eco_load $eco_start $eco_sdc
eco_annotate $eco_spef
eco_figures before
set block [ord::get_db_block]

source flow/lib/eco_open.tcl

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

source flow/lib/eco_route.tcl
