# Top global routing setup

source flow/lib/route_capacity.tcl

# Keep back as much of each layer as the detailed router needs
# With 0.15 on Metal2 and 0.05 above, global routing left 293 of overflow at top-8, but detailed
# routing still stood at 39,595 violations after three passes: the global route had counted on
# tracks that the router could not use. These figures are the ones that global routing must meet
# without overflow before detailed routing starts.
set_global_routing_layer_adjustment Metal2 0.30
set_global_routing_layer_adjustment Metal3 0.20
set_global_routing_layer_adjustment Metal4 0.20
set_global_routing_layer_adjustment Metal5 0.20
set_global_routing_layer_adjustment TopMetal1 0.10

# Keep signal wires off the sequence table on Metal4, Metal5 and TopMetal1, clear of its pin row
# The router crossed the table between its upright Metal4 supply pins and the Metal5 straps over it:
# 228 of top-13a's 289 violations after ten passes lay inside the table's outline. On top-14's clock
# tree, global routing overflowed by 236 beside the table without this and 257 with it, and by 1,144
# with TopMetal1 closed too. With TopMetal1 open, the nets between the channel above the table and
# the rows below it crossed on TopMetal1 and came down through the pin row: top-22 kept one
# TopMetal1 short there, and top-23 left 369 violations after ten passes, 364 of them over the table
# or within 85 um below it (most on the bank's nets), with no overflow and under 1% of TopMetal1
# used. With all three closed, those nets run round the table's east end.
set table [[ord::get_db_block] findInst u_seq_table.u_table.u_macro]
set table_box [$table getBBox]
set table_region [list [expr {[$table_box xMin] / 1000.0}] [expr {[$table_box yMin] / 1000.0 + 16.0}] \
  [expr {[$table_box xMax] / 1000.0}] [expr {[$table_box yMax] / 1000.0}]]
foreach layer {Metal4 Metal5 TopMetal1} {
  set_global_routing_region_adjustment $table_region -layer $layer -adjustment 1.0
}

# Block the same area on the same layers for the detailed router too
# On top-20 the detailed router left the guides there: clock leaves crossed the table on Metal4
# between its supply pins and shorted to them at 34 um inside its outline. An obstruction is kept in
# the database, so the ECO's routes also stay off it; it overlaps only fixed supply shapes, which the
# router does not check against it.
set tech [ord::get_db_tech]
foreach layer {Metal4 Metal5 TopMetal1} {
  odb::dbObstruction_create [ord::get_db_block] [$tech findLayer $layer] [$table_box xMin] \
    [expr {[$table_box yMin] + 16000}] [$table_box xMax] [$table_box yMax]
}

# Route the clock nets at normal spacing
# With the tree's double-spacing rule, global routing ran round after round of 30 extra iterations
# on 800 of overflow above the middle lanes, dropping the rule from one clock net a round.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "CLOCK" && [$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

# Hand any overflow that remains to the detailed router, which reports it, rather than stop here
# The overflow stood at about 1,000 from the tenth extra iteration to the thirtieth.
set ::env(GLOBAL_ROUTE_ARGS) "-congestion_iterations 10 -congestion_report_iter_step 5 -verbose -allow_congestion"

# Let the stage's later incremental routes pass that overflow on too, since they take no such option
# from the flow and stop with GRT-0116
if {[info commands ::global_route_stock] eq ""} {
  rename ::global_route ::global_route_stock
  proc ::global_route {args} {
    if {"-end_incremental" in $args && "-allow_congestion" ni $args} {
      lappend args -allow_congestion
    }
    ::global_route_stock {*}$args
  }
}

# Repair antennas on the global route
# With the table under the reorder row there is no overflow, and the stage's antenna rounds took 570
# violations to none in minutes (top-15). In the congested band of top-11f they had not ended
# within 20 minutes, and the router's own antenna round after detailed routing routes the whole top
# again.
set ::env(SKIP_ANTENNA_REPAIR) 0

# Repair antennas with a margin of 20% on the ratio
# Repaired to none on the global route, top-15 still had 126 nets over the ratio once routed in
# detail, most of them less than 10% over (211.6 against 200 on ack_restart[6]).
if {[info commands ::repair_antennas_stock] eq ""} {
  rename ::repair_antennas ::repair_antennas_stock
  proc ::repair_antennas {args} {
    if {"-ratio_margin" ni $args} {
      lappend args -ratio_margin 20
    }
    ::repair_antennas_stock {*}$args
  }
}

# Route globally again where antenna repair left the stage without global routes
# On top-16 the stage's last estimate stopped with EST-0005 after repair_antennas had inserted
# jumpers on three nets and left three violations.
if {[info commands ::estimate_parasitics_stock] eq ""} {
  rename ::estimate_parasitics ::estimate_parasitics_stock
  proc ::estimate_parasitics {args} {
    if {"-global_routing" in $args && ![grt::have_routes]} {
      puts "route: no global routes after antenna repair, routing again"
      global_route {*}$::env(GLOBAL_ROUTE_ARGS) -congestion_report_file $::env(REPORTS_DIR)/congestion_after_antennas.rpt
    }
    ::estimate_parasitics_stock {*}$args
  }
}

# Let the stage's repair legalize its buffers as far from a lane as placement does
# The resizer drops wire buffers over the lanes, and the stage's detailed placement, which moves a
# cell at most 240 um, could not legalize them (DPL-0036 on 25 cells).
if {[info commands ::detailed_placement_stock] eq ""} {
  rename ::detailed_placement ::detailed_placement_stock
  proc ::detailed_placement {args} {
    if {"-max_displacement" ni $args} {
      lappend args -max_displacement {2000 1500}
    }
    ::detailed_placement_stock {*}$args
  }
}

# Buffer test_mode and test_clk next to their ports
# Placement's port buffering leaves out inputs under case analysis, and func holds both. top-16's
# test_mode port drove 12 loads across the die unbuffered, with 5.19 ns of slew against sign-off's
# 2.507 ns at the clock muxes' select pins and at the lanes' test_mode pins.
set block [ord::get_db_block]
foreach {port cell type} {test_mode sg13g2_buf_16 SIGNAL test_clk sg13g2_buf_16 CLOCK} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} { error "route: no $port port" }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set buffer [insert_buffer -net [get_nets [[$bterm getNet] getName]] -buffer_cell $cell \
    -buffer_name ${port}_port_buffer -net_name ${port}_buffered \
    -location [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0 - 10.0}]]]
  set net [[[sta::sta_to_db_inst $buffer] findITerm X] getNet]
  $net setSigType $type
  puts "route: $port buffered at its port, [expr {[llength [$net getITerms]] - 1}] loads"
}

# Put a diode beside each gate that a top input drives, beside each input of a lane or an SRAM, and
# beside each gate that a lane output drives (diodes.tcl)
source flow/lib/diodes.tcl
set block [ord::get_db_block]
set added [guard_diodes_add $block]
global_connect
detailed_placement -max_displacement {2000 1500}
guard_diodes_report $block $added
check_placement
