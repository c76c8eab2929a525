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

# Take the clock pins of the registers that a data port reaches, or that reach an output port,
# through logic alone
# Sign-off holds these port registers within 0.5 ns of their mean (clocks, port_skew). The walk
# leaves out the clock, test and scan ports, which func holds constant, and stops at registers and
# macros.
proc port_register_pins {registers} {
  set block [ord::get_db_block]
  set skip {core_clk hclk test_clk test_mode scan_en rx_clk0 rx_clk1 rx_clk2 rx_clk3}
  set found {}
  set seen {}
  set queue {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getName] in $skip || [string match scan_in* [$bterm getName]]} continue
    if {[$bterm getNet] ne "NULL"} { lappend queue [list [$bterm getIoType] [$bterm getNet]] }
  }
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item direction net
    if {[dict exists $seen $direction,[$net getName]]} continue
    dict set seen $direction,[$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} continue
      if {!($direction eq "INPUT" && [$iterm isInputSignal]) && !($direction eq "OUTPUT" && [$iterm isOutputSignal])} {
        continue
      }
      if {[$master findMTerm CLK] ne "NULL"} {
        dict set found [$inst getName] 1
        continue
      }
      foreach other [$inst getITerms] {
        set other_net [$other getNet]
        if {$other_net eq "NULL" || [$other_net getSigType] ne "SIGNAL"} continue
        if {($direction eq "INPUT" && [$other isOutputSignal]) || ($direction eq "OUTPUT" && [$other isInputSignal])} {
          lappend queue [list $direction $other_net]
        }
      }
    }
  }
  set pins {}
  foreach pin $registers {
    if {[dict exists $found [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName]]} { lappend pins $pin }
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

# Delay the always-on branch to the mean arrival of the core_clk port registers, because
# s_axis_tvalid feeds it
# Balanced to the mean of every gated register (top-16), u_clock_control.ingress_seen stood 0.715 ns
# after the port registers' mean at sign-off's slow corner, against 0.5 ns.
set port_registers [port_register_pins [concat $core_registers $always_on]]
set port_mean [mean_arrival $port_registers]
puts "balance: [llength $port_registers] core_clk port registers at [format %.3f $port_mean] ns on average"
delay_leaves always_on $always_on $port_mean

# Advance the always-on branch where the tree builder left it late
# The builder balances every branch against the lanes' latest register, and clock.tcl then takes
# three delay buffers out of the first delay chain of each top branch. The always-on branch's own
# chain lies below the shared chain from the root, so it kept its buffers: on top-17 the always-on
# registers stood 0.61 ns after the gated ones at the clock tree. The buffers come out of the chain
# between the always-on root buffer and the branch's registers.
set always_on_ports {}
foreach pin $always_on {
  if {$pin in $port_registers} { lappend always_on_ports $pin }
}
if {![llength $always_on_ports]} { error "balance: no always-on port register" }
set gap [expr {[mean_arrival $always_on_ports] - $port_mean}]
puts "balance: [llength $always_on_ports] always-on port registers [format %.3f $gap] ns after the port registers"
if {$gap > 0.1} {
  set inst [sta::sta_to_db_inst [get_cells -of_objects [lindex $always_on_ports 0]]]
  set chain {}
  set root ""
  while {[set inst [upstream_inst $inst]] ne ""} {
    if {[string match core_root_always_on* [$inst getName]]} {
      set root [$inst getName]
      break
    }
    if {[string match delaybuf_*_core_clk [$inst getName]]} { lappend chain [$inst getName] }
  }
  if {$root eq ""} { error "balance: no always-on root buffer above [get_full_name [lindex $always_on 0]]" }
  if {[llength $chain] > 0} {
    set first [get_property [get_pins [lindex $chain end]/A] arrival_max_rise]
    set last [get_property [get_pins [lindex $chain 0]/X] arrival_max_rise]
    set step [expr {($last - $first) / [llength $chain]}]
    set count [expr {min([llength $chain], int(round($gap / $step)))}]
    set early_cells [lrange $chain 0 [expr {$count - 1}]]
    puts "balance: [llength $early_cells] of the always-on chain's [llength $chain] delay buffers\
      ([format %.3f $step] ns each) taken out"
    # Guard the list, since remove_buffers without names strips every buffer, the tree's too.
    if {[llength $early_cells] > 0} {
      remove_buffers {*}$early_cells
    }
    estimate_parasitics -placement
  }
}

# Delay the hclk tree to the same insertion, so that scan ports of every chain lie near one mean in shift
delay_root hclk u_hclk_mux.u_cell/X [register_clock_pins hclk] $core_mean

estimate_parasitics -placement
puts "balance: always-on registers at [format %.3f [mean_arrival $always_on]] ns, port registers at\
  [format %.3f [mean_arrival $port_registers]] ns, hclk registers at\
  [format %.3f [mean_arrival [register_clock_pins hclk]]] ns, gated core registers at [format %.3f $core_mean] ns"
