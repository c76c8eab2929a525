# Top ECO

# Start from the routed top, its parasitics and the flow's constraints
set eco_start $::env(WEXFORD_DATABASE)
set eco_spef $::env(WEXFORD_SPEF)
set eco_sdc $::env(WEXFORD_SDC)
set eco_out $::env(WEXFORD_ECO_OUT)
set eco_result $::env(RESULTS_DIR)/6_1_fill.odb

# Repair with the lane's margins over sign-off, in the same library
set eco_hold_margin 0.05
set eco_slew_margin 20
set eco_cap_margin 20
set eco_pin_slew 0.48
set eco_pin_buffer sg13g2_buf_4
set eco_drive_cap 0.255

# Repair hold to the top's outputs too, since they leave the block
set eco_output_hold 1

# Repair setup as well
# The top leaves global routing with setup misses that the flow does not repair there, since its
# incremental repair could not legalize wire buffers over the lanes.
set eco_setup_margin 0.05

# Let new buffers that land over a lane travel to the rows beside it, as in placement
set eco_placement_args {-max_displacement {2000 1500}}

# Route globally with the routing stage's layer adjustments, and pass its overflow on
# Without them, the first ECO's incremental global route had not ended after 40 minutes.
set eco_layer_adjustments {Metal2 0.30 Metal3 0.20 Metal4 0.20 Metal5 0.20 TopMetal1 0.10}
set eco_global_route_args {-allow_congestion}

# Give the detailed router the routing stage's ten passes, and leave antenna repair out
# At the top the router routes every net again after this ECO (52,105 violations at its first pass,
# 4,748 after five), so each router run costs a full detailed route of about 2.5 hours.
set eco_route_iterations 10
set eco_antenna_rounds 0

# Steps of the top's own, run inside the round's first repair_design and its hold repair
# The round is shared with the lane; these wrappers add what only the top needs.
if {[info commands ::repair_design_stock] eq ""} {
  rename ::repair_design ::repair_design_stock
  proc ::repair_design {args} {
    # Estimate the wires of new nets as sign-off extracts them (see set_rc.tcl); routed nets keep
    # their parasitics from the SPEF.
    source flow/wexford_mte/set_rc.tcl

    # Buffer the test_clk input next to its port
    # top-15's test_clk port drove 1.3 pF of wire to its ten loads, with no port buffer (sign-off's
    # electrical check fails that).
    set block [ord::get_db_block]
    if {[$block findInst eco_test_clk_buffer] eq "NULL"} {
      set bterm [$block findBTerm test_clk]
      if {$bterm eq "NULL"} { error "eco: no test_clk port" }
      set box [[lindex [$bterm getBPins] 0] getBBox]
      set buffer [insert_buffer -net [get_nets [[$bterm getNet] getName]] -buffer_cell sg13g2_buf_16 \
        -buffer_name eco_test_clk_buffer -net_name eco_test_clk_net \
        -location [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]]]
      set clock_net [[[sta::sta_to_db_inst $buffer] findITerm X] getNet]
      $clock_net setSigType CLOCK
      set loads [llength [$clock_net getITerms]]
      puts "eco: test_clk buffered at its port, [expr {$loads - 1}] loads"
    }
    ::repair_design_stock {*}$args
  }
}
if {[info commands ::repair_timing_stock] eq ""} {
  rename ::repair_timing ::repair_timing_stock
  proc ::repair_timing {args} {
    if {"-hold" ni $args} {
      return [::repair_timing_stock {*}$args]
    }
    # Repair the bus inputs for hold as scan shift times them
    # Shift mode counts every input from test_clk's mean register arrival, which lies before hclk's
    # (func.sdc's reference for the bus inputs) at the fast corner: top-15 missed shift hold by up to
    # 0.308 ns on hwdata, haddr and hsize into the bus registers, which pass in func. The repair
    # takes the bus inputs 0.55 ns earlier for hold, and the func constraint comes back after it.
    if {![info exists ::hclk_outside]} { error "eco: func.sdc's hclk reference (hclk_outside) is not set" }
    set bus_inputs [get_ports {hresetn hsel haddr* htrans* hwrite hsize* hburst* hprot* hwdata* hready}]
    set_input_delay {*}$::hclk_outside -min -0.55 $bus_inputs
    puts "eco: bus inputs taken 0.55 ns early for the hold repair"
    set result [::repair_timing_stock {*}$args]
    set_input_delay {*}$::hclk_outside -min 0.0 $bus_inputs
    return $result
  }
}

source flow/lib/eco_round.tcl
