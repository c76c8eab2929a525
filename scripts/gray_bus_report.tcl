# Gray pointer bus report

source [file join [file dirname [info script]] own_design.tcl]

set corner $::env(OWN_CORNER)
set spread_limit 1.0
set delay_limit 6.0
puts "gray_bus_report: corner $corner"
own_read_design

# Silence the warning that rx_clk and core_clk share no period
# Every path between them here is bounded by set_max_delay, and OpenSTA repeats the warning for
# each search.
suppress_msg 1010

# Index cells by the bit of their generate block
proc cells_by_bit {pattern} {
  set found [dict create]
  foreach cell [get_cells -quiet $pattern] {
    if {[regexp {_sync\[(\d+)\]\.} [get_full_name $cell] -> bit]} {
      dict lappend found $bit $cell
    }
  }
  return $found
}

# List the launching registers of one synchronizer input over its constrained paths
proc launch_registers {data_pin} {
  set starts {}
  foreach path [find_timing_paths -path_delay max -to $data_pin -group_path_count 20 -endpoint_path_count 20 -unique_paths_to_endpoint] {
    set start [get_full_name [get_cells -of_objects [get_property $path startpoint]]]
    if {$start ni $starts} {
      lappend starts $start
    }
  }
  return $starts
}

# Measure each pointer bus of each lane
# Synthesis names each pointer register after the synchronizer input that it drives (u_sync.d).
# The bits are therefore found from both sides apart, and a bit seen on one side alone is a fault.
set lanes [expr {$::own_flat ? $::own_lanes : [list ""]}]
set expected_lanes [expr {$::own_flat ? 4 : 1}]
if {[llength $lanes] != $expected_lanes} {
  own_fail "[llength $lanes] lane instances linked, expected $expected_lanes"
}
set table {}
set widths {}
foreach lane $lanes {
  set prefix [expr {$lane eq "" ? "" : "$lane/"}]
  foreach {pointer crossing} {write "rx_clk to core_clk" read "core_clk to rx_clk"} {
    set bus "${prefix}u_elastic_buffer.${pointer}_gray"
    set registers [cells_by_bit "${prefix}u_elastic_buffer.g_${pointer}_sync*.u_sync.d\$*"]
    set stages [cells_by_bit "${prefix}u_elastic_buffer.g_${pointer}_sync*.u_sync.sync_stage1*"]
    set bits [lsort -integer -unique [concat [dict keys $registers] [dict keys $stages]]]
    if {[llength $bits] < 2} {
      own_fail "$bus is missing: [dict size $registers] pointer registers and [dict size $stages] first stages found"
      continue
    }
    lappend widths [llength $bits]
    puts "gray_bus_report: $bus, $crossing, [llength $bits] bits"

    set latest {}
    set skews {}
    set worst_delay 0.0
    set complete 1
    foreach bit $bits {
      set register [expr {[dict exists $registers $bit] ? [dict get $registers $bit] : {}}]
      set stage [expr {[dict exists $stages $bit] ? [dict get $stages $bit] : {}}]
      if {[llength $register] != 1} {
        own_fail "$bus bit $bit: [llength $register] pointer registers, expected one"
        set complete 0
        continue
      }
      if {[llength $stage] != 1} {
        own_fail "$bus bit $bit is unread: [llength $stage] synchronizer first stages, expected one"
        set complete 0
        continue
      }

      # Check that the bit's only constrained path starts at its own register
      set data_pin [get_pins -of_objects $stage -filter "lib_pin_name == D"]
      set starts [launch_registers $data_pin]
      if {![llength $starts]} {
        own_fail "$bus bit $bit is unconstrained: no constrained path reaches [get_full_name $data_pin]"
        set complete 0
        continue
      }
      if {$starts ne [list [get_full_name $register]]} {
        own_fail "$bus bit $bit: [get_full_name $data_pin] is launched from {$starts}, expected [get_full_name $register] alone"
        set complete 0
        continue
      }
      set slack [get_property [lindex [find_timing_paths -path_delay max -to $data_pin] 0] slack]

      # Take the delay from the launching clock pin to the late data arrival
      set launch [get_property [get_pins -of_objects $register -filter "is_register_clock"] arrival_max_rise]
      set capture [get_property [get_pins -of_objects $stage -filter "is_register_clock"] arrival_max_rise]
      set late [expr {max([get_property $data_pin arrival_max_rise], [get_property $data_pin arrival_max_fall])}]
      set delay [expr {$late - $launch}]
      set worst_delay [expr {max($worst_delay, $delay)}]
      lappend latest $late
      lappend skews [expr {$late - $capture}]
      puts [format "  bit %d  %-70s launch %.3f ns, data %.3f ns, capture %.3f ns, delay %.3f ns, slack %.3f ns" \
        $bit [get_full_name $data_pin] $launch $late $capture $delay $slack]
    }
    if {!$complete} {
      lappend table [list $bus $corner [llength $bits] - - FAIL]
      continue
    }

    # Spread between the bits' late arrivals
    # Each arrival is taken against its own first stage's clock, so the skew between the first
    # stages counts too. Every bit is taken at the late derate, which keeps OCV on the clock path
    # that the bits share from being counted twice.
    set spread [expr {[tcl::mathfunc::max {*}$skews] - [tcl::mathfunc::min {*}$skews]}]
    set at_pins [expr {[tcl::mathfunc::max {*}$latest] - [tcl::mathfunc::min {*}$latest]}]
    puts [format "FIGURE gray_%s_%s: spread %.3f ns, delay %.3f ns (spread at the pins %.3f ns)" \
      $bus $corner $spread $worst_delay $at_pins]
    set verdict pass
    if {$spread > $spread_limit} {
      own_fail [format "%s spreads %.3f ns at %s, limit %.1f" $bus $spread $corner $spread_limit]
      set verdict FAIL
    }
    if {$worst_delay > $delay_limit} {
      own_fail [format "%s takes %.3f ns at %s, limit %.1f" $bus $worst_delay $corner $delay_limit]
      set verdict FAIL
    }
    lappend table [list $bus $corner [llength $bits] [format %.3f $spread] [format %.3f $worst_delay] $verdict]
  }
}

# Expect both buses of every lane, all of one width
if {[llength [lsort -unique $widths]] > 1} {
  own_fail "pointer buses differ in width: $widths"
}
if {[llength $table] != 2 * $expected_lanes} {
  own_fail "[llength $table] pointer buses measured, expected [expr {2 * $expected_lanes}]"
}

# Print the table
puts [format "%-36s %-6s %4s %10s %10s %7s" bus corner bits "spread ns" "delay ns" verdict]
foreach row $table {
  puts [format "%-36s %-6s %4s %10s %10s %7s" {*}$row]
}
puts [format "gray_bus_report: %d buses measured against %.1f ns of spread and %.1f ns of delay" \
  [llength $table] $spread_limit $delay_limit]

own_finish "gray_bus_report $corner"
