# Lane ECO

# Start from the routed lane, its parasitics and the flow's constraints
set eco_start $::env(WEXFORD_DATABASE)
set eco_spef $::env(WEXFORD_SPEF)
set eco_sdc $::env(WEXFORD_SDC)
set eco_out $::env(WEXFORD_ECO_OUT)
set eco_result $::env(RESULTS_DIR)/6_1_fill.odb

# Read the parasitics at each corner with sign-off's capacitance unit, as the top's ECO does
# With one nominal SPEF for both corners, lane-9's ECO read a clock-gating check into _21063_ at
# +0.442 ns where sign-off read -0.109 ns.
source flow/lib/spef_corners.tcl

# Repair with margins over sign-off
# Sign-off reads the fast corner's hold on the SRAM inputs 20 ps worse than this session,
# which extracts one nominal RC for both corners.
# 0.08 ns: at 0.05 ns lane-9's ECO left a scan path 0.003 ns short of hold at the fast corner.
set eco_hold_margin 0.08
set eco_slew_margin 20
set eco_cap_margin 20

# Buffer SRAM inputs and upsize x1 drivers from 70% and 60% of their limits
# Sign-off's slow corner reads 11% more wire capacitance than this session, and rerouted nets come
# out longer: from 80%, lane-6 left one SRAM input at 0.693 ns. The SRAM inputs allow 0.595 ns at the
# slow corner and the x1 cells 300 fF.
set eco_pin_slew 0.42
set eco_pin_buffer sg13g2_buf_4
# Buffer a gate's output where its loads see over 2.0 ns in this session: on lane-9 an sg13g2_nand3_1,
# which has no larger size, drove four antenna diodes and a long wire at 2.59 ns of slew at sign-off.
# From 1.2 ns, 255 nets took a buffer and the incremental global route overflowed (GRT-0232).
set eco_driver_slew 2.0
# From 85% (0.255 pF), lane-9's first ECO left tx_data[12]'s register driving 307.6 fF at sign-off,
# and from 80% two sg13g2_buf_1 on write_first's path to bank 0's A_MEN drove 236 and 263 fF at
# 1.35 and 1.49 ns of slew, which left it 0.147 ns short of setup there.
set eco_drive_cap 0.18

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

# Repair antennas once with a margin of 20% on the ratio, as the top's routing stage does
set eco_antenna_margin 20

source flow/lib/eco_round.tcl
