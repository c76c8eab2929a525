# Top clock tree follow-up

# Time port budgets against the built tree
set ::clock_tree_built 1
read_sdc $::env(WEXFORD_SDC)

# Buffer each lane's core_clk pin beside it
# The tree's leaf for a lane stood up to 0.8 mm from the pin, which gave the pin 0.47 ns of slew
# at the slow corner.
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
foreach lane {0 1 2 3} {
  set pin [get_pins u_lane$lane/core_clk]
  set box [[$block findITerm u_lane$lane/core_clk] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $microns}]
  set y [expr {[$box yMax] / double($microns) + 4.0}]
  insert_buffer -buffer_cell sg13g2_buf_16 -net [get_nets -of_objects $pin] -load_pins $pin \
    -location [list $x $y] -buffer_name lane${lane}_clock -net_name lane${lane}_clock
}

# Split clock buffers that drive more than eight loads
# At 300 um between buffers the tree builder gave the small trees under 17 clock gates a root that
# drove 16 leaf buffers, against the library's fanout limit of 8.
foreach buffer [get_cells clkbuf*] {
  set net [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]
  set loads {}
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set location [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation]
    lappend loads [list [lindex $location 0] $pin]
  }
  if {[llength $loads] <= 8} {
    continue
  }
  set loads [lsort -integer -index 0 $loads]
  for {set first 0} {$first < [llength $loads]} {incr first 8} {
    set group {}
    foreach load [lrange $loads $first [expr {$first + 7}]] {
      lappend group [lindex $load 1]
    }
    insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $group \
      -buffer_name [get_full_name $buffer]_split -net_name [get_full_name $net]_split
  }
}

# Find clock gates that drive loads over 100 um away
# At 300 um between buffers, an sg13g2_slgcp_1 drove the whole first segment of its tree and gave
# that tree's root buffer up to 1.0 ns of slew at the slow corner. Buffering the gates before the
# tree is built stops the tree builder from balancing their trees against the lanes.
proc gate_tree_arrival {net} {
  set total 0.0
  set count 0
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    if {[string match sg13g2_buf_* [get_property $cell ref_name]]} {
      set pin [get_pins -of_objects $cell -filter "direction == output"]
    }
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$total / $count}]
}
estimate_parasitics -placement
set far_gates {}
foreach gate [get_cells -filter "ref_name =~ sg13g2_*lgcp_*" *] {
  set net [get_nets -of_objects [get_pins -of_objects $gate -filter "direction == output"]]
  set origin [[sta::sta_to_db_inst $gate] getLocation]
  set reach 0
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set location [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation]
    set distance [expr {abs([lindex $location 0] - [lindex $origin 0]) \
      + abs([lindex $location 1] - [lindex $origin 1])}]
    set reach [expr {max($reach, $distance)}]
  }
  if {$reach > 100 * $microns} {
    lappend far_gates [list $gate $net [gate_tree_arrival $net]]
  }
}

# Buffer those gates beside them
foreach entry $far_gates {
  lassign $entry gate net arrival
  set origin [[sta::sta_to_db_inst $gate] getLocation]
  set x [expr {[lindex $origin 0] / double($microns) + 8.0}]
  set y [expr {[lindex $origin 1] / double($microns)}]
  insert_buffer -buffer_cell sg13g2_buf_16 -net $net -location [list $x $y] \
    -buffer_name clock_gate_buffer -net_name clock_gate_output
}

# Delay each buffered gate's clock back to the arrival that the tree builder balanced
# The buffer speeds the gate's tree by up to 0.5 ns, so sg13g2_buf_16 cells of about 0.11 ns
# each go ahead of the gate's clock pin.
estimate_parasitics -placement
set delay_cells 0
foreach entry $far_gates {
  lassign $entry gate net arrival
  set clock_pin [get_pins -of_objects $gate -filter "direction == input && name == CLK"]
  set stages [expr {round(($arrival - [gate_tree_arrival $net]) / 0.11)}]
  for {set stage 0} {$stage < $stages} {incr stage} {
    insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $clock_pin \
      -buffer_name clock_gate_delay -net_name clock_gate_delay
    incr delay_cells
  }
}
puts "clock: [llength $far_gates] clock gates buffered, $delay_cells buffers ahead of them"

# Balance the always-on and hclk branches to the gated tree
source flow/wexford_mte/balance.tcl

# Repair setup and hold once the placement's rebuffer chains are gone
source flow/lib/rebuffer_chains.tcl
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
