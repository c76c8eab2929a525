# Clock branch balancing at the top

# Average the late arrival over a set of clock pins
proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

# Take the clock pins of a clock's own registers, leaving out macros and clock gates
proc register_clock_pins {clock} {
  set pins {}
  foreach pin [get_pins -quiet [all_registers -clock $clock -clock_pins]] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match sg13g2_* $cell] && ![string match sg13g2_*lgcp* $cell]} {
      lappend pins $pin
    }
  }
  return $pins
}

# Delay a branch by delay cells ahead of its leaf nets until its registers reach the target
# Each round puts one cell between each leaf net's driver and the branch's registers on it.
proc delay_leaves {label registers target} {
  set step 0.0
  for {set round 0} {$round < 12} {incr round} {
    estimate_parasitics -placement
    set gap [expr {$target - [mean_arrival $registers]}]
    puts "balance: $label round $round, [format %.3f $gap] ns early"
    if {$gap < 0.1 || ($step > 0.0 && $gap < $step / 2)} {
      return
    }
    set groups {}
    foreach pin $registers {
      dict lappend groups [get_full_name [get_nets -of_objects $pin]] $pin
    }
    set before [mean_arrival $registers]
    dict for {net pins} $groups {
      insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -net $net -load_pins $pins \
        -buffer_name balance_${label}_$round -net_name balance_${label}_net_$round
    }
    estimate_parasitics -placement
    set step [expr {[mean_arrival $registers] - $before}]
  }
}

# Delay a whole tree by delay cells at its root until its registers reach the target
# The tree then hangs on an sg13g2_buf_4 behind the delay cells, since an sg13g2_dlygate4sd3_1 that
# drove the tree's first two buffers gave them 0.27 ns of slew at the slow corner.
proc delay_root {label root_pin registers target} {
  set loads [get_pins -of_objects [get_nets -of_objects [get_pins $root_pin]] -filter "direction == input"]
  set step 0.0
  for {set round 0} {$round < 12} {incr round} {
    estimate_parasitics -placement
    set gap [expr {$target - [mean_arrival $registers]}]
    puts "balance: $label round $round, [format %.3f $gap] ns early"
    if {$gap < 0.1 || ($step > 0.0 && $gap < $step / 2)} {
      break
    }
    set before [mean_arrival $registers]
    set net [get_full_name [get_nets -of_objects [get_pins $root_pin]]]
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -net $net \
      -buffer_name balance_${label}_$round -net_name balance_${label}_net_$round
    estimate_parasitics -placement
    set step [expr {[mean_arrival $registers] - $before}]
  }
  if {$round > 0} {
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $loads -buffer_name balance_${label}_drive \
      -net_name balance_${label}_drive_net
  }
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Find the gated core registers and the always-on ones ahead of the root gate
set core_registers {}
set always_on {}
foreach pin [register_clock_pins core_clk] {
  if {[string match u_clock_control.* [get_full_name $pin]]} {
    lappend always_on $pin
  } else {
    lappend core_registers $pin
  }
}
set core_mean [mean_arrival $core_registers]
puts "balance: [llength $core_registers] gated core_clk registers at [format %.3f $core_mean] ns on average"

# Delay the always-on branch to the gated tree's mean arrival, because s_axis_tvalid feeds it
delay_leaves always_on $always_on $core_mean

# Delay the hclk tree to the same insertion, so that scan ports of every chain lie near one mean in shift
delay_root hclk u_hclk_mux.u_cell/X [register_clock_pins hclk] $core_mean

estimate_parasitics -placement
puts "balance: always-on registers at [format %.3f [mean_arrival $always_on]] ns, hclk registers at\
  [format %.3f [mean_arrival [register_clock_pins hclk]]] ns, gated core registers at [format %.3f $core_mean] ns"
