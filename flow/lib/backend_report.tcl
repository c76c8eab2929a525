# Figures of a stage after placement

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(WEXFORD_STAGE).odb $::env(WEXFORD_STAGE).sdc
set_propagated_clock [all_clocks]

# Take parasitics as the stage has them
set parasitics $::env(WEXFORD_PARASITICS)
puts "report: parasitics from $parasitics"
switch -glob -- $parasitics {
  placement { estimate_parasitics -placement }
  global_routing { estimate_parasitics -global_routing }
  extraction {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(WEXFORD_REPORT).spef
    read_spef $::env(WEXFORD_REPORT).spef
    file delete $::env(WEXFORD_REPORT).spef
  }
  *.spef { read_spef $parasitics }
  default { error "unknown parasitics $parasitics" }
}

set out [open $::env(WEXFORD_REPORT) w]
puts $out "stage $::env(WEXFORD_STAGE) of $::env(DESIGN_NAME), parasitics $parasitics"

# Slack at each corner
puts $out [format "%-8s %12s %12s %12s %12s" corner setup_wns setup_tns hold_wns hold_tns]
foreach corner {slow fast} {
  puts $out [format "%-8s %12.3f %12.3f %12.3f %12.3f" $corner \
    [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
    [sta::worst_slack -min -scene $corner] [sta::total_negative_slack -min -scene $corner]]
}

# Failing endpoints by clock group at the slow corner
sta::redirect_string_begin
report_checks -path_delay max -format end -group_path_count 100000 -slack_max 0.0 -scenes slow
set text [sta::redirect_string_end]
set counts {}
set group ""
foreach line [split $text "\n"] {
  if {[regexp {group (\S+)} $line -> group]} { dict set counts $group 0 ; continue }
  if {$group ne "" && [regexp {VIOLATED} $line]} { dict incr counts $group }
}
dict for {group count} $counts {
  puts $out "setup failing at slow in $group: $count endpoints"
}

# Clock trees: register latency at rising edges and the timer's skew
foreach corner {slow fast} {
  sta::redirect_string_begin
  report_clock_latency -scenes $corner
  set text [sta::redirect_string_end]
  set clock ""
  set latency {}
  foreach line [split $text "\n"] {
    if {[regexp {^Clock (\S+)} $line -> clock]} continue
    if {$clock ne "" && ![dict exists $latency $clock] && [regexp {^\s*([\d.]+)\s+([\d.]+) latency} $line -> low high]} {
      dict set latency $clock [list $low $high]
    }
  }
  sta::redirect_string_begin
  report_clock_skew -setup -scenes $corner
  set text [sta::redirect_string_end]
  set clock ""
  set skew {}
  foreach line [split $text "\n"] {
    if {[regexp {^Clock (\S+)} $line -> clock]} continue
    if {[regexp {^\s*(-?[\d.]+) setup skew} $line -> value]} { dict set skew $clock $value }
  }
  dict for {clock values} $latency {
    lassign $values low high
    set timer_skew [expr {[dict exists $skew $clock] ? [dict get $skew $clock] : "none"}]
    puts $out [format "clock %-9s at %-4s: register latency %.2f to %.2f ns, spread %.2f ns, setup skew %s ns" \
      $clock $corner $low $high [expr {$high - $low}] $timer_skew]
  }
}

# Electrical limits
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -max_fanout -violators
set text [sta::redirect_string_end]
puts $out "electrical violators: [llength [regexp -all -inline {\(VIOLATED\)} $text]]"

# Cells and area
set block [ord::get_db_block]
set cells 0
set fill 0
set diodes 0
set clock_buffers 0
set area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set cell_area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $cell_area}]
    continue
  }
  if {[string match sg13g2_fill* $name] || [string match sg13g2_decap* $name]} {
    incr fill
    continue
  }
  if {[string match sg13g2_antenna* $name]} { incr diodes }
  if {[string match clkbuf* [$inst getName]] || [string match clkload* [$inst getName]]} { incr clock_buffers }
  incr cells
  set area [expr {$area + $cell_area}]
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / 1e6}]
puts $out "cells $cells (clock tree $clock_buffers, antenna diodes $diodes), fill $fill, cell area [format %.0f $area] um2"
puts $out "utilization [format %.1f [expr {100 * ($area + $macro_area) / $core_area}]]%"
close $out
puts [exec cat $::env(WEXFORD_REPORT)]
