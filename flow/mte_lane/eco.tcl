# Lane ECO

# Start from the routed lane, its parasitics and the flow's constraints
set eco_start $::env(WEXFORD_DATABASE)
set eco_spef $::env(WEXFORD_SPEF)
set eco_sdc $::env(WEXFORD_SDC)
set eco_out $::env(WEXFORD_ECO_OUT)
set eco_result $::env(RESULTS_DIR)/6_1_fill.odb

# Repair with margins over sign-off
# Sign-off reads the fast corner's hold on the SRAM inputs 20 ps worse than this session,
# which extracts one nominal RC for both corners.
set eco_hold_margin 0.05
set eco_slew_margin 20
set eco_cap_margin 20

# Buffer SRAM inputs and upsize x1 drivers from 70% and 85% of their limits
# Sign-off's slow corner reads 11% more wire capacitance than this session, and rerouted nets come
# out longer: from 80%, lane-6 left one SRAM input at 0.693 ns. The SRAM inputs allow 0.595 ns at the
# slow corner and the x1 cells 300 fF.
set eco_pin_slew 0.42
set eco_pin_buffer sg13g2_buf_4
set eco_drive_cap 0.255

# Repair setup as well, and keep setup margin while repairing hold
# Sign-off reads the SRAM address paths up to 0.37 ns later at the slow corner than this session's
# extraction: lane-7's hold repair put two delay cells on a bank's A_ADDR[0] and left it -0.319 ns.
set eco_setup_margin 0.4
set eco_hold_setup_margin 0.4

# Shrink the hold delay cells on setup-critical paths while 0.1 ns of hold slack stays
# On lane-7's routed database this took its worst setup from -0.740 to -0.045 ns before repair, and
# bank 0's A_ADDR[0] from -0.740 to +0.33 ns, with 0.40 ns of hold left there.
set eco_trim_hold_margin 0.1

# Leave output hold to the top
# Sign-off passes it by 0.1 ns at the fast corner, while this session reads some sack_* outputs
# under the margin. A delay cell there costs the loss loop 0.65 ns at the slow corner.
set eco_output_hold 0

# Bring clock pins under the 150 ps of the typical corner
set eco_clock_pin_slew 0.140
set eco_clock_buffer sg13g2_buf_8

source flow/lib/eco_round.tcl
