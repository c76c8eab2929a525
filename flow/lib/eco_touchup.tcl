# Hold touch-up on an ECO round's routed result
# The round times the nets that it makes without wires. On lane-12 its clock buffer for a far register
# pin hung on the branch net above an SRAM bank's leaf buffer, and once routed that wire made the bank's
# clock 0.10 ns later: two data inputs that the round's hold repair had left at +0.08 ns read -0.011 ns
# at sign-off, as the round's own extraction did. This session starts from that extraction, so every net
# has its wire, and repairs hold alone where a corner is under eco_touchup_below.
# A new session, since detailed_route stops with DRT-1010 on wires that an extraction has reordered.
# Settings: eco_start, eco_spef, eco_sdc, eco_out, eco_result, eco_touchup_below, eco_hold_margin,
# eco_hold_setup_margin, eco_output_hold, eco_rc_script (sourced once the database is read, for the
# wire estimates of new nets), and those of eco_route.tcl.

source flow/lib/eco_timing.tcl

eco_load $eco_start $eco_sdc
if {[info exists eco_rc_script]} { source $eco_rc_script }
eco_annotate $eco_spef
if {!$eco_output_hold} {
  set_false_path -hold -to [all_outputs]
}
eco_figures before
set block [ord::get_db_block]

set worst_hold 1e9
foreach corner $::env(CORNERS) {
  set worst_hold [expr {min($worst_hold, [sta::worst_slack -min -scene $corner])}]
}
if {$worst_hold >= $eco_touchup_below} {
  puts [format "eco: hold %.3f ns at worst, no touch-up below %.3f ns" $worst_hold $eco_touchup_below]
} else {
  puts [format "eco: hold %.3f ns at worst, touch-up to a margin of %.3f ns" $worst_hold $eco_hold_margin]
  source flow/lib/eco_open.tcl
  set_dont_use sg13g2_buf_1
  repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_hold_setup_margin
  source flow/lib/eco_route.tcl
}
