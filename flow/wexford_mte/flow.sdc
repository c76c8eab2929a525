# Top constraints for the flow

# Leave scan_en free, so that the shift paths between scan flops are timed and
# repaired for hold on the functional trees
set ::scan_free 1
source flow/wexford_mte/func.sdc

# Leave scan_en untimed, since it is static in functional mode and has 28 ns in shift
set_input_delay -clock core_clk 0.0 [get_ports scan_en]
set_false_path -from [get_ports scan_en]

# Hold the loss loop to the plan's budget in the flow only
# The lane's view from its placed database gives sack_* at -1.04 ns after the clock, where the plan
# allows the lane 1.0 ns, so the paths into the top's loss registers get 2.04 ns less than a period.
set_max_delay 6.47 -through [get_pins {u_lane*/sack_valid u_lane*/sack_link* u_lane*/sack_high* u_lane*/sack_map*}] \
  -to [get_cells -hierarchical {u_loss_detect.*}]
