# Flat timing across the levels

source [file join [file dirname [info script]] own_design.tcl]

set mode $::env(OWN_MODE)
set corner $::env(OWN_CORNER)
set reports $::env(OWN_REPORTS)
file mkdir $reports
puts "flat_timing: mode $mode, corner $corner"
own_read_design
set level [expr {$::own_flat ? "wexford_mte with [llength $::own_lanes] lanes flat" : "mte_lane alone"}]
puts "flat_timing: $level"

# Setup and hold over every endpoint
foreach {check side} {setup max hold min} {
  set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  set failing [sta::endpoint_violation_count $side]
  puts [format "FIGURE %s_%s_%s: WNS %.3f ns, TNS %.3f ns, %d failing endpoints" $check $mode $corner $worst $total $failing]
  if {$worst < 0} {
    own_fail [format "%s slack %.3f ns in %s at %s on %d endpoints" $check $worst $mode $corner $failing]
  }
}

# Write the worst paths
set report $reports/flat_${mode}_${corner}.txt
puts "flat_timing: worst paths in $report"
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance input_pins} -digits 3 > $report
report_checks -path_delay min -group_path_count 10 -fields {slew capacitance input_pins} -digits 3 >> $report
report_checks -path_delay max -group_path_count 5 -format end -digits 3
report_checks -path_delay min -group_path_count 5 -format end -digits 3

# Time the loss loop of each lane against the period
if {$mode eq "func" && $::own_flat} {
  set period [get_property [get_clocks core_clk] period]
  set budget $period
  set loss_registers [get_cells -quiet {u_loss_detect.* u_seq_table.*}]
  if {![llength $loss_registers]} {
    own_fail "loss loop: no u_loss_detect or u_seq_table cells"
  }
  foreach lane $::own_lanes {
    set sack_pins [get_pins -quiet $lane/sack_*]
    set path [lindex [find_timing_paths -path_delay max -through $sack_pins -to $loss_registers] 0]
    if {$path eq ""} {
      own_fail "loss loop: no path from $lane/sack_* into the loss registers"
      continue
    }
    set slack [get_property $path slack]
    set used [expr {$period - $slack}]
    set points [get_property $path points]
    set launch [get_property [lindex $points 0] arrival]
    set inside $launch
    foreach point $points {
      if {[string match "$lane/*" [get_full_name [get_property $point pin]]]} {
        set inside [get_property $point arrival]
      }
    }
    set arrival [get_property [lindex $points end] arrival]
    set endpoint [get_full_name [get_property $path endpoint]]
    puts [format "FIGURE loss_loop_%s_%s: %.3f ns of %.2f (budget %.2f), slack %.3f ns, lane side %.3f ns, top side %.3f ns, to %s" \
      $lane $corner $used $period $budget $slack [expr {$inside - $launch}] [expr {$arrival - $inside}] $endpoint]
    if {$corner eq "slow" && $used > $budget} {
      own_fail [format "loss loop of %s takes %.3f ns against the budget of %.2f ns" $lane $used $budget]
    }
    report_checks -path_delay max -through $sack_pins -to $loss_registers -fields {slew capacitance input_pins} -digits 3 >> $report
  }
} elseif {$mode eq "func"} {
  puts "flat_timing: loss loop not timed, since the lane alone has no top; its sack_* side is held by the lane SDC's output delay"
}

own_finish "flat_timing $mode $corner"
