# Clock branch balancing at the top

source flow/wexford_mte/clock_pins.tcl

# Delay a branch by delay cells ahead of its leaf nets until the judged registers reach the target
# Each round puts one cell between each leaf net's driver and the branch's registers on it. A round
# that leaves the judged registers further from the target than before is taken out again: on top-24
# the always-on branch stood 0.335 ns early, one sg13g2_dlygate4sd3_1 took it to 0.475 ns late, and
# that cell, driving six registers over long wires, put u_clock_control's port registers 0.749 ns
# after the port registers' mean at sign-off.
proc delay_leaves {label registers judged target} {
  set step 0.0
  for {set round 0} {$round < 12} {incr round} {
    estimate_parasitics -placement
    set gap [expr {$target - [mean_arrival $judged]}]
    puts "balance: $label round $round, [format %.3f $gap] ns early"
    if {$gap < 0.1 || ($step > 0.0 && $gap < $step / 2)} {
      return
    }
    set groups {}
    foreach pin $registers {
      dict lappend groups [get_full_name [get_nets -of_objects $pin]] $pin
    }
    set before [mean_arrival $judged]
    set cells {}
    dict for {net pins} $groups {
      insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -net $net -load_pins $pins \
        -buffer_name balance_${label}_$round -net_name balance_${label}_net_$round
    }
    foreach inst [[ord::get_db_block] getInsts] {
      if {[string match balance_${label}_${round}* [$inst getName]]} { lappend cells [$inst getName] }
    }
    estimate_parasitics -placement
    set after [expr {$target - [mean_arrival $judged]}]
    if {abs($after) >= abs($gap)} {
      puts "balance: $label round $round, [format %.3f $after] ns early with [llength $cells] delay cells, taken out"
      # Guard the list, since remove_buffers without names strips every buffer, the tree's too.
      if {[llength $cells] > 0} {
        remove_buffers {*}$cells
      }
      estimate_parasitics -placement
      return
    }
    set step [expr {[mean_arrival $judged] - $before}]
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

# Delay the always-on branch until its port registers reach the mean arrival of every core_clk
# register, because s_axis_tvalid feeds it
# Sign-off's port budgets and its check of the port registers count from that mean. Balanced to the
# port registers' own mean (top-24), which stood 0.31 ns after it, u_clock_control's port registers
# were 0.749 ns after it at sign-off's slow corner, against 0.5 ns.
set register_mean [mean_arrival [concat $core_registers $always_on]]
set port_registers [port_register_pins [concat $core_registers $always_on]]
puts "balance: [llength $port_registers] core_clk port registers at [format %.3f [mean_arrival $port_registers]] ns\
  on average, every core_clk register at [format %.3f $register_mean] ns"
set always_on_ports {}
foreach pin $always_on {
  if {$pin in $port_registers} { lappend always_on_ports $pin }
}
if {![llength $always_on_ports]} { error "balance: no always-on port register" }
delay_leaves always_on $always_on $always_on_ports $register_mean

# Advance the always-on branch where the tree builder left it late
# The builder balances every branch against the lanes' latest register, and clock.tcl then takes
# three delay buffers out of the first delay chain of each top branch. The always-on branch's own
# chain lies below the shared chain from the root, so it kept its buffers: on top-17 the always-on
# registers stood 0.61 ns after the gated ones at the clock tree. The buffers come out of the chain
# between the always-on root buffer and the branch's registers.
set gap [expr {[mean_arrival $always_on_ports] - $register_mean}]
puts "balance: [llength $always_on_ports] always-on port registers [format %.3f $gap] ns after the mean"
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
