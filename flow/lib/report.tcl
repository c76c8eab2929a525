# Timing and area report of a stage

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(WEXFORD_STAGE).odb $::env(WEXFORD_STAGE).sdc
estimate_parasitics -placement
set out $::env(WEXFORD_REPORT)
set details [file rootname $out]_paths.txt

# Slack per clock at the slow corner
report_checks -path_delay max -format end -group_path_count 100000 -slack_max 0.0 -scenes slow > $out.violations
set totals {}
set group ""
set report [open $out.violations]
while {[gets $report line] >= 0} {
  if {[regexp {group (\S+)} $line -> group]} { dict set totals $group {0.0 0 0.0} ; continue }
  if {$group ne "" && [regexp {(-[\d.]+) \(VIOLATED\)} $line -> slack]} {
    lassign [dict get $totals $group] tns count worst
    dict set totals $group [list [expr {$tns + $slack}] [incr count] [expr {min($worst, $slack)}]]
  }
}
close $report

set file [open $out w]
puts $file "stage $::env(WEXFORD_STAGE) of $::env(DESIGN_NAME)"
puts $file [format "%-20s %10s %10s %10s" group wns_ns tns_ns failing]
dict for {group values} $totals {
  lassign $values tns count worst
  puts $file [format "%-20s %10.3f %10.3f %10d" $group $worst $tns $count]
}
puts $file "worst setup slack [format %.3f [sta::worst_slack -max]] ns, hold [format %.3f [sta::worst_slack -min]] ns"

# Area and counts
set block [ord::get_db_block]
set cells 0
set flops 0
set gates 0
set buffers 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK"} continue
  incr cells
  set name [$master getName]
  if {[string match sg13g2_*df* $name]} { incr flops }
  if {[string match sg13g2_*lgcp* $name]} { incr gates }
  if {[string match sg13g2_buf* $name] || [string match sg13g2_inv* $name]} { incr buffers }
  set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / 1e6}]
set macro_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] / 1e6}]
  }
}
puts $file "cells $cells (flops $flops, clock gates $gates, buffers and inverters $buffers), cell area [format %.0f $area] um2"
puts $file "core [format %.0f $core_area] um2, macros [format %.0f $macro_area] um2, utilization [format %.1f [expr {100 * ($area + $macro_area) / $core_area}]]%"
close $file

# Worst paths of each clock: start and end of the first 30, then three in full
set starts [file rootname $out]_starts.txt
report_checks -path_delay max -group_path_count 30 -scenes slow > $starts.full
set text [read [set file [open $starts.full]]]
close $file
set summary [open $starts w]
foreach path [lrange [split [regsub -all {Startpoint: } $text "\x01"] "\x01"] 1 end] {
  regexp {^(\S+)} $path -> start
  regexp {Endpoint: (\S+)} $path -> end
  regexp {Path Group: (\S+)} $path -> group
  regexp {(-?[\d.]+)\s+slack} $path -> slack
  puts $summary [format "%-14s %8s  %s -> %s" $group $slack $start $end]
}
close $summary
file delete $starts.full
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {fanout cap slew} -scenes slow > $details
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -scenes fast >> $details
puts [exec cat $out]
