# Top hold touch-up after the ECO round, on the round's routed result and its extraction
# The round moves cells into the channel above the sequence table after timing them on their old
# wires: on top-27 it took place34720 from below the table to bank 0's A_DIN[0], and the shorter wire
# left that pin at -0.098 ns of fast hold on the round's extraction, where the round had repaired
# hold to +0.05 ns.

set eco_start $::env(WEXFORD_DATABASE)
set eco_spef $::env(WEXFORD_SPEF)
set eco_sdc $::env(WEXFORD_SDC)
set eco_out $::env(WEXFORD_ECO_OUT)
set eco_result $::env(RESULTS_DIR)/6_1_fill.odb
set eco_after_spef $eco_out/touchup.spef

source flow/lib/spef_corners.tcl
# Estimate the new nets' wires as sign-off extracts them, as the round does
set eco_rc_script flow/wexford_mte/set_rc.tcl

# Touch up where a corner's hold is under 0.02 ns, to the round's margin, outputs included
set eco_touchup_below 0.02
set eco_hold_margin 0.05
set eco_hold_setup_margin 0.0
set eco_output_hold 1

# Place, route and repair antennas as the round does, with the stock antenna repair
set eco_placement_args {-max_displacement {2000 1500}}
set eco_layer_adjustments {Metal2 0.30 Metal3 0.20 Metal4 0.20 Metal5 0.20 TopMetal1 0.10}
set eco_global_route_args {-allow_congestion}
set eco_route_iterations 10
set eco_antenna_margin 20
# The round's router violations are left as they are: routed again, they came back the same
set eco_violation_nets {}
source flow/wexford_mte/eco_table_route.tcl

source flow/lib/eco_touchup.tcl
