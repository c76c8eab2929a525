# Lane abstract against the routed lane

set database $::env(HANDOFF_DATABASE)
set view $::env(HANDOFF_VIEW)
set tolerance $::env(HANDOFF_TOLERANCE)
puts "handoff_lane_check: $view against $database"
foreach path [concat $::env(HANDOFF_LIBS) [list $database $::env(HANDOFF_SPEF) $view]] {
  if {![file readable $path]} {
    puts "FAIL: missing input $path"
    exit 1
  }
}

# Time the lane as its views were written: slow corner, view constraints, ideal clock sources
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $database
read_sdc flow/mte_lane/view.sdc
set_propagated_clock [all_clocks]
read_spef $::env(HANDOFF_SPEF)
report_parasitic_annotation
set_clock_latency -source 0 [all_clocks]

# Take out the uncertainty, which the model leaves to its reader
set_clock_uncertainty -setup 0.0 [all_clocks]
set_clock_uncertainty -hold 0.0 [all_clocks]

# Read the view's text once
set file [open $view]
set liberty [read $file]
close $file

# The block of one pin in the view
proc pin_block {pin} {
  upvar #0 liberty liberty
  set start [string first "pin(\"$pin\")" $liberty]
  if {$start < 0} {
    return -code error "no pin $pin in the view"
  }
  set end [string first "\n    pin(" $liberty [expr {$start + 1}]]
  set bus [string first "\n    bus(" $liberty [expr {$start + 1}]]
  if {$bus > 0 && ($end < 0 || $bus < $end)} {
    set end $bus
  }
  return [string range $liberty $start $end]
}

# The timing group of a pin with a related pin and type
proc timing_group {pin related type} {
  set block [pin_block $pin]
  foreach group [lrange [split [string map [list "timing()" \x01] $block] \x01] 1 end] {
    if {[string match "*related_pin : \"$related\";*" $group] && [string match "*timing_type : $type;*" $group]} {
      return $group
    }
  }
  return -code error "no $type arc of $pin from $related in the view"
}

# Setup of an input, the worse of rise and fall
proc view_setup {pin clock} {
  set group [timing_group $pin $clock setup_rising]
  set values [regexp -all -inline {constraint\(scalar\) \{\s*values\("([^"]+)"\)} $group]
  if {![llength $values]} {
    return -code error "no setup values of $pin"
  }
  return [tcl::mathfunc::max {*}[lmap {match value} $values {set value}]]
}

# Clock to output at a load, the later of rise and fall
# The view gives an output pin the capacitance of the lane's own wire, which STA adds to the load.
proc view_clock_to_output {pin clock load} {
  if {![regexp {capacitance : ([0-9.]+);} [pin_block $pin] -> wire]} {
    return -code error "no capacitance of $pin"
  }
  set load [expr {$load + $wire}]
  set group [timing_group $pin $clock rising_edge]
  set worst {}
  foreach kind {cell_rise cell_fall} {
    set pattern [format {%s\(\S+\) \{\s*index_1\("([^"]+)"\);\s*values\("([^"]+)"\)} $kind]
    if {![regexp $pattern $group -> index values]} {
      return -code error "no $kind table of $pin"
    }
    set index [split [string map {" " ""} $index] ,]
    set values [split [string map {" " ""} $values] ,]
    for {set i 1} {$i < [llength $index] - 1 && [lindex $index $i] < $load} {incr i} {}
    set x0 [lindex $index [expr {$i - 1}]]
    set x1 [lindex $index $i]
    set y0 [lindex $values [expr {$i - 1}]]
    set y1 [lindex $values $i]
    lappend worst [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
  }
  return [tcl::mathfunc::max {*}$worst]
}

# The same figures from the routed lane
# An input's setup is the period less its worst slack and its input delay. An output's clock to
# output is the arrival at the port, since the clock source has no latency.
proc lane_setup {pin clock} {
  set path [lindex [find_timing_paths -path_delay max -from [get_ports $pin] -to [get_clocks $clock] -group_path_count 1] 0]
  if {$path eq ""} {
    return -code error "no setup path from $pin to $clock"
  }
  set start [get_property [lindex [get_property $path points] 0] arrival]
  set period [get_property [get_clocks $clock] period]
  return [expr {$period - [get_property $path slack] - $start}]
}
proc lane_clock_to_output {pin clock} {
  set path [lindex [find_timing_paths -path_delay max -from [get_clocks $clock] -to [get_ports $pin] -group_path_count 1] 0]
  if {$path eq ""} {
    return -code error "no path from $clock to $pin"
  }
  return [get_property [lindex [get_property $path points] end] arrival]
}

# Compare a handful of arcs on both clocks, outputs at the SDC's 10 fF load
set load 0.010
set arcs {
  setup rx_data[0] rx_clk
  setup rx_k rx_clk
  setup tx_ready core_clk
  setup send_valid core_clk
  setup lost_valid core_clk
  clock_to_output tx_valid core_clk
  clock_to_output tx_data[0] core_clk
  clock_to_output sack_valid core_clk
  clock_to_output recv_valid core_clk
  clock_to_output send_ready core_clk
}
set failures 0
puts [format "%-16s %-12s %-9s %9s %9s %9s  %s" arc pin clock view lane difference verdict]
foreach {kind pin clock} $arcs {
  if {[catch {
    if {$kind eq "setup"} {
      set from_view [view_setup $pin $clock]
      set from_lane [lane_setup $pin $clock]
    } else {
      set from_view [view_clock_to_output $pin $clock $load]
      set from_lane [lane_clock_to_output $pin $clock]
    }
  } message]} {
    puts "FAIL: $kind $pin: $message"
    incr failures
    continue
  }
  set difference [expr {$from_view - $from_lane}]
  set limit [expr {max($tolerance, 0.01 * abs($from_lane))}]
  set verdict [expr {abs($difference) <= $limit ? "ok" : "DIFFERS"}]
  puts [format "%-16s %-12s %-9s %9.3f %9.3f %9.3f  %s" $kind $pin $clock $from_view $from_lane $difference $verdict]
  if {$verdict ne "ok"} {
    puts "FAIL: $kind $pin differs by [format %.3f $difference] ns, over [format %.3f $limit] ns"
    incr failures
  }
}

if {$failures} {
  puts "handoff_lane_check: FAIL ($failures arcs)"
  exit 1
}
puts "handoff_lane_check: PASS (within [format %.3f $tolerance] ns or 1%)"
