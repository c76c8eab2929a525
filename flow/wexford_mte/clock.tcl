# Top clock tree follow-up

source flow/wexford_mte/clock_pins.tcl

# Time port budgets against the built tree
set ::clock_tree_built 1
read_sdc $::env(WEXFORD_SDC)

# Take 0.3 ns out of every top branch of the tree
# The tree builder balances the top's registers against the lanes' latest register, the view's
# 2.66 ns from the lane pin, where six registers sit behind one lane clock gate and the rest end by
# 2.12 ns. That put the top's registers 0.8 ns after most of the lane's and over the insertion limit
# (5.18 ns at the slow corner on top-14). Three of the builder's delay buffers come out of the first
# delay chain on each path that leads to no lane pin, which leaves 0.15 ns on the SACK paths from
# the lanes and moves 0.3 ns to the paths into them.
proc top_delay_buffer {inst lane_path} {
  set name [$inst getName]
  return [expr {[string match delaybuf_*_core_clk $name] && ![dict exists $lane_path $name]}]
}

# Find the cells on each lane's clock path
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
set lane_path {}
foreach lane {0 1 2 3} {
  set inst [$block findInst u_lane$lane]
  while {[set inst [upstream_inst $inst]] ne ""} {
    dict set lane_path [$inst getName] 1
  }
}

# Find the first delay chain on each top branch
set chains {}
foreach inst [$block getInsts] {
  if {![top_delay_buffer $inst $lane_path]} {
    continue
  }
  set nested 0
  set upstream [upstream_inst $inst]
  while {$upstream ne ""} {
    if {[top_delay_buffer $upstream $lane_path]} {
      set nested 1
      break
    }
    set upstream [upstream_inst $upstream]
  }
  if {$nested} {
    continue
  }
  set chain [list $inst]
  while {1} {
    set next {}
    foreach load [[[[lindex $chain end] findITerm X] getNet] getITerms] {
      if {![$load isOutputSignal]} {
        lappend next [$load getInst]
      }
    }
    if {[llength $next] != 1 || ![top_delay_buffer [lindex $next 0] $lane_path]} {
      break
    }
    lappend chain [lindex $next 0]
  }
  lappend chains $chain
}

# Remove the last three buffers of each chain
set early_cells {}
foreach chain $chains {
  foreach inst [lrange $chain end-2 end] {
    lappend early_cells [$inst getName]
  }
}
# Guard the list, since remove_buffers without names strips every buffer, the tree's too.
puts "clock: [llength $early_cells] delay buffers taken out of [llength $chains] top branches"
if {[llength $early_cells] > 0} {
  remove_buffers {*}$early_cells
}

# Test a spot against the macros and placement blockages
proc free_spot {x y obstacles} {
  foreach box $obstacles {
    lassign $box x_min y_min x_max y_max
    if {$x > $x_min && $x < $x_max && $y > $y_min && $y < $y_max} {
      return 0
    }
  }
  return 1
}

# Find the nearest free spot by Manhattan distance
proc nearest_free_spot {x y obstacles} {
  for {set reach 0} {$reach <= 1000} {incr reach 5} {
    for {set step 0} {$step <= $reach} {incr step 5} {
      set rest [expr {$reach - $step}]
      foreach {dx dy} [list $step $rest -$step $rest $step -$rest -$step -$rest] {
        if {[free_spot [expr {$x + $dx}] [expr {$y + $dy}] $obstacles]} {
          return [list [expr {$x + $dx}] [expr {$y + $dy}]]
        }
      }
    }
  }
  return [list $x $y]
}

# Collect the macros and placement blockages, 2 um wider
set obstacles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend obstacles [$inst getBBox]
  }
}
foreach blockage [$block getBlockages] {
  lappend obstacles [$blockage getBBox]
}
set obstacles [lmap box $obstacles {list [expr {[$box xMin] / double($microns) - 2.0}] \
  [expr {[$box yMin] / double($microns) - 2.0}] [expr {[$box xMax] / double($microns) + 2.0}] \
  [expr {[$box yMax] / double($microns) + 2.0}]}]

# Buffer each lane's core_clk pin on the band's edge above it
# The tree's leaf for a lane stood up to 0.8 mm from the pin, which gave the pin 0.47 ns of slew
# at the slow corner. The buffer stands on the band's north edge, and slides along it past any
# macro or blockage there.
foreach lane {0 1 2 3} {
  set pin [get_pins u_lane$lane/core_clk]
  set box [[$block findITerm u_lane$lane/core_clk] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $microns}]
  set y [expr {[$box yMax] / double($microns) + 4.0}]
  foreach obstacle $obstacles {
    lassign $obstacle x_min y_min x_max y_max
    if {$x > $x_min && $x < $x_max && $y > $y_min && $y < $y_max} {
      set y [expr {$y_max + 1.0}]
    }
  }
  for {set shift 0} {$shift < 1000} {incr shift 5} {
    if {[free_spot [expr {$x + $shift}] $y $obstacles]} {
      set x [expr {$x + $shift}]
      break
    }
    if {[free_spot [expr {$x - $shift}] $y $obstacles]} {
      set x [expr {$x - $shift}]
      break
    }
  }
  insert_buffer -buffer_cell sg13g2_buf_16 -net [get_nets -of_objects $pin] -load_pins $pin \
    -location [list $x $y] -buffer_name lane${lane}_clock -net_name lane${lane}_clock_net
  puts "clock: lane $lane pin buffer at [format %.1f $x] [format %.1f $y] um"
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

# Find clock gates that drive loads over 100 um away or with slow edges
# At 300 um between buffers, an sg13g2_slgcp_1 drove the whole first segment of its tree and gave
# that tree's root buffer up to 1.0 ns of slew at the slow corner. Buffering the gates before the
# tree is built stops the tree builder from balancing their trees against the lanes. A gate 70 to
# 100 um from its tree's root buffer still gave that buffer 0.18 to 0.20 ns at the slow corner. The
# root gate is left out, since it drives its own buffer from before the tree was built.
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
  if {[get_full_name $gate] eq "u_clock_control.u_root_gate.u_cell"} {
    continue
  }
  set net [get_nets -of_objects [get_pins -of_objects $gate -filter "direction == output"]]
  set origin [[sta::sta_to_db_inst $gate] getLocation]
  set reach 0
  set slew 0.0
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set location [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation]
    set distance [expr {abs([lindex $location 0] - [lindex $origin 0]) \
      + abs([lindex $location 1] - [lindex $origin 1])}]
    set reach [expr {max($reach, $distance)}]
    set slew [expr {max($slew, [get_property $pin slew_max_rise])}]
  }
  if {$reach > 100 * $microns || $slew > 0.13} {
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
      -buffer_name clock_gate_delay -net_name clock_gate_delay_net
    incr delay_cells
  }
}
puts "clock: [llength $far_gates] clock gates buffered, $delay_cells buffers ahead of them"

# Repeat long clock nets halfway to their far loads
# The builder's last H-tree levels, the trees under clock gates and the always-on root drove up to
# 1.6 mm of wire from one sg13g2_buf_16, 0.42 ns of slew at the slow corner on top-14, and the wire's
# resistance sets that slew, not the driver. A repeater halfway to each far group of loads halves
# the wire for about the delay that the wire took, so the tree's balance holds. Lane pins are left
# out, since their buffers already stand as near them as cells may.
proc repeat_clock_nets {limit near obstacles} {
  set block [ord::get_db_block]
  set microns [$block getDbUnitsPerMicron]
  set repeaters 0
  foreach cell [get_cells -filter "ref_name == sg13g2_buf_16"] {
    set driver [get_pins -of_objects $cell -filter "direction == output"]
    if {[llength [get_property $driver clocks]] == 0} {
      continue
    }
    set net [get_nets -of_objects $driver]
    set slow 0
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      if {[get_property $pin slew_max_rise] > $limit || [get_property $pin slew_max_fall] > $limit} {
        set slow 1
      }
    }
    if {!$slow} {
      continue
    }

    # Group the far loads by their direction from the driver
    lassign [[sta::sta_to_db_inst $cell] getLocation] x0 y0
    set groups {}
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      set load [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      if {[string match u_lane* [$load getName]]} {
        continue
      }
      lassign [$load getLocation] x y
      set dx [expr {double($x - $x0) / $microns}]
      set dy [expr {double($y - $y0) / $microns}]
      if {abs($dx) + abs($dy) < $near} {
        continue
      }
      if {abs($dx) >= abs($dy)} {
        set side [expr {$dx > 0 ? "east" : "west"}]
      } else {
        set side [expr {$dy > 0 ? "north" : "south"}]
      }
      dict lappend groups $side [list $pin $dx $dy]
    }

    # Place each group's repeater halfway to its centre
    dict for {side loads} $groups {
      set sum_x 0.0
      set sum_y 0.0
      set pins {}
      foreach load $loads {
        lassign $load pin dx dy
        set sum_x [expr {$sum_x + $dx}]
        set sum_y [expr {$sum_y + $dy}]
        lappend pins $pin
      }
      set x [expr {$x0 / double($microns) + $sum_x / [llength $loads] / 2}]
      set y [expr {$y0 / double($microns) + $sum_y / [llength $loads] / 2}]
      # Name the new net apart from its buffer
      # insert_buffer numbers buffers and nets from one counter, so a net named like the buffers took
      # the name of a later buffer, and its SPEF nodes were read as that buffer's pins (top-15: 183
      # clock nets partly annotated, STA-1652).
      insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $pins -location [nearest_free_spot $x $y $obstacles] \
        -buffer_name clock_repeater -net_name clock_repeater_net
      incr repeaters
    }
  }
  return $repeaters
}

# Repeat until no load of a long net sees over 0.13 ns at the slow corner
# The limit is 0.15 ns; the margin is for the wire that routing adds.
for {set pass 0} {$pass < 3} {incr pass} {
  estimate_parasitics -placement
  set repeaters [repeat_clock_nets 0.13 60.0 $obstacles]
  puts "clock: pass $pass, $repeaters repeaters"
  if {$repeaters == 0} {
    break
  }
}

# Balance the always-on and hclk branches to the gated tree
source flow/wexford_mte/balance.tcl

# Repair setup and hold once the placement's rebuffer chains are gone
source flow/lib/rebuffer_chains.tcl
estimate_parasitics -placement
repair_timing_helper
source flow/wexford_mte/channel.tcl
detailed_placement
check_placement -verbose
