# Top constraints for the flow

# Leave scan_en free, so that the shift paths between scan flops are timed and
# repaired for hold on the functional trees
set ::scan_free 1
source flow/wexford_mte/func.sdc

# Leave scan_en untimed, since it is static in functional mode and has 28 ns in shift
set_input_delay -clock core_clk 0.0 [get_ports scan_en]
set_false_path -from [get_ports scan_en]

# Repair hold as scan shift times the ports
# Shift mode counts every port from test_clk's mean register arrival, where func counts the bus
# inputs from hclk's and the lanes' rx_clk scan outputs from their rx_clk's. top-16 passed both in
# func and missed shift hold at sign-off: the bus inputs into the bus registers by up to 0.292 ns
# at the fast corner, and the lanes' rx_clk scan outputs by up to 0.610 ns at the slow corner
# (scan_out[8]). The flow's copy takes the bus inputs 0.55 ns early and those scan outputs
# 0.8 ns late for hold; only hold checks read these minimum delays. hresetn is left out: shift holds
# it at 1, and on top-22 the early arrival had the flow put a 0.91 ns delay cell on its path to
# hreadyout, which then missed setup by 0.795 ns.
set_input_delay {*}$hclk_outside -min -0.55 [get_ports {hsel haddr* htrans* hwrite hsize* hburst* hprot* hwdata* hready}]
foreach lane {0 1 2 3} {
  set first [expr {4 * $lane}]
  set_output_delay {*}[at_mean_arrival rx_clk$lane] -min -0.8 \
    [get_ports [list "scan_out\[$first\]" "scan_out\[[expr {$first + 1}]\]"]]
}
