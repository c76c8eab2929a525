# Lane hold touch-up after the ECO round, on the round's routed result and its extraction

set eco_start $::env(WEXFORD_DATABASE)
set eco_spef $::env(WEXFORD_SPEF)
set eco_sdc $::env(WEXFORD_SDC)
set eco_out $::env(WEXFORD_ECO_OUT)
set eco_result $::env(RESULTS_DIR)/6_1_fill.odb
set eco_after_spef $eco_out/touchup.spef

source flow/lib/spef_corners.tcl

# Touch up where a corner's hold is under 0.02 ns, to a margin of 0.05 ns
# The round's extraction read lane-12's fast hold at -0.011 ns, as sign-off did; the margin is for the
# wires of the new delay cells, which this session times without them.
set eco_touchup_below 0.02
set eco_hold_margin 0.05
# As in the round: keep setup margin, leave output hold to the top, and repair antennas once with a
# margin on the ratio
set eco_hold_setup_margin 0.4
set eco_output_hold 0
set eco_antenna_margin 20

source flow/lib/eco_touchup.tcl
