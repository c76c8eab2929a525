# Shift-mode hold at the top's output ports, for the ECO
# The flow times func only. In shift every port counts from test_clk's mean register arrival, which
# the delay chains of the top's tree put about 4 ns after a lane's test_clk pin, so a lane's scan
# output reaches its port too early: top-16 missed output hold in shift by up to 0.610 ns
# (scan_out[8]) and passed it in func. This session times the routed top in shift at each corner,
# with the parasitics that the ECO reads, and writes each output port's hold slack:
#   port slack_at_slow slack_at_fast

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source flow/lib/spef_corners.tcl

read_db $::env(WEXFORD_DATABASE)
set ::clock_tree_built 1
read_sdc flow/wexford_mte/shift.sdc
set_propagated_clock [all_clocks]
read_spef $::env(WEXFORD_SPEF)

set slacks {}
foreach corner $::env(CORNERS) {
  sta::redirect_string_begin
  report_checks -path_delay min -corner $corner -to [all_outputs] -format end -group_path_count 100000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint
  set text [sta::redirect_string_end]
  set found 0
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+) \(output\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((VIOLATED|MET)\)\s*$} $line -> port required arrival slack]} {
      dict set slacks $port $corner $slack
      incr found
    }
  }
  if {$found == 0} {
    puts $text
    error "shift_hold: no output port timed at corner $corner"
  }
  puts "shift_hold: $found output ports timed at corner $corner"
}

set out [open $::env(WEXFORD_SHIFT_HOLD) w]
dict for {port corners} $slacks {
  set line $port
  foreach corner $::env(CORNERS) {
    if {![dict exists $corners $corner]} { error "shift_hold: $port not timed at corner $corner" }
    lappend line [dict get $corners $corner]
  }
  puts $out $line
}
close $out
puts "shift_hold: wrote $::env(WEXFORD_SHIFT_HOLD)"
