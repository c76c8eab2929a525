# Top ECO

# Start from the routed top, its parasitics and the flow's constraints
set eco_start $::env(WEXFORD_DATABASE)
set eco_spef $::env(WEXFORD_SPEF)
set eco_sdc $::env(WEXFORD_SDC)
set eco_out $::env(WEXFORD_ECO_OUT)
set eco_result $::env(RESULTS_DIR)/6_1_fill.odb

# Read the parasitics at each corner with sign-off's capacitance unit
source flow/lib/spef_corners.tcl
source flow/wexford_mte/clock_pins.tcl

# Repair with the lane's margins over sign-off, in the same library
set eco_hold_margin 0.05
set eco_slew_margin 20
set eco_cap_margin 20
# Buffer only the lane inputs whose slew is over 80% of sign-off's 2.507 ns
# At 0.48 ns (the lane's figure) the ECO of top-16 put buffers at 669 lane inputs in the crowded rows
# along the lanes' north edges, and the 2,081 nets that it routed again took long detours.
set eco_pin_slew 2.0
set eco_pin_buffer sg13g2_buf_4
set eco_drive_cap 0.255

# Repair hold to the top's outputs too, since they leave the block
set eco_output_hold 1

# Repair setup as well
# The top leaves global routing with setup misses that the flow does not repair there, since its
# incremental repair could not legalize wire buffers over the lanes.
# 0.15 ns: the round's detailed routing routes every net again, and on top-19's second ECO (0.05 ns
# here) it took the clock-gating check from peer_session[5] to _84321_ from the repair's margin to
# -0.060 ns at sign-off, with every cell on the path and its side loads as they were in the first ECO.
set eco_setup_margin 0.15

# Let new buffers that land over a lane travel to the rows beside it, as in placement
set eco_placement_args {-max_displacement {2000 1500}}

# Route globally with the routing stage's layer adjustments, and pass its overflow on
# Without them, the first ECO's incremental global route had not ended after 40 minutes.
set eco_layer_adjustments {Metal2 0.30 Metal3 0.20 Metal4 0.20 Metal5 0.20 TopMetal1 0.10}
set eco_global_route_args {-allow_congestion}

# Route again the signal nets that the routing stage's detailed router left with violations
# top-18's router stopped with two Metal2 shorts to the supplies on two signal nets.
set eco_route_drc build/wexford_mte/orfs/reports/ihp-sg13g2/wexford_mte/base/5_route_drc.rpt
if {![file exists $eco_route_drc]} { error "eco: no router report $eco_route_drc" }
set file [open $eco_route_drc]
set eco_route_text [read $file]
close $file
set eco_violation_nets [lsort -unique [regexp -all -inline {net:[^ \t\n]+} $eco_route_text]]

# Signal nets shorted to a supply, with the marker's centre in um
set eco_supply_shorts {}
foreach {all net supply x0 y0 x1 y1} [regexp -all -inline \
  {violation type: Short\s+srcs: net:(\S+) net:(VDD|VSS)\s+bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\)} $eco_route_text] {
  dict set eco_supply_shorts $net [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}

# Move the load nearest each such short along its row, to the nearest free spot at least four sites
# away, so that its pin no longer lines up with the driver in the next row
# top-18's two shorts were each a driver and its load abutting across a row boundary at the same x,
# and routing those nets again in the first ECO left both shorts where they were.
proc eco_move_shorted_loads {} {
  set block [ord::get_db_block]
  set site 480
  dict for {name spot} $::eco_supply_shorts {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "eco: no net $name" }
    lassign $spot x y
    set best ""
    set best_distance 1e9
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] isBlock]} continue
      set box [[$iterm getInst] getBBox]
      set distance [expr {abs(([$box xMin] + [$box xMax]) / 2000.0 - $x) + abs(([$box yMin] + [$box yMax]) / 2000.0 - $y)}]
      if {$distance < $best_distance} { set best [$iterm getInst]; set best_distance $distance }
    }
    # Leave a short away from every load, such as a wire crossing a supply stripe, to the round's routing
    if {$best eq "" || $best_distance > 10.0} {
      puts "eco: no load of $name within 10 um of its short at $x $y, left to the round's routing"
      continue
    }
    set box [$best getBBox]
    set width [expr {[$box xMax] - [$box xMin]}]
    set neighbours {}
    foreach inst [$block getInsts] {
      if {$inst eq $best} continue
      set other [$inst getBBox]
      if {[$other yMax] <= [$box yMin] || [$other yMin] >= [$box yMax]} continue
      if {[$other xMax] < [$box xMin] - 60000 || [$other xMin] > [$box xMax] + 60000} continue
      lappend neighbours [list [$other xMin] [$other xMax]]
    }
    set core [$block getCoreArea]
    set moved 0
    for {set step 4} {$step <= 100 && !$moved} {incr step} {
      foreach sign {1 -1} {
        set left [expr {[$box xMin] + $sign * $step * $site}]
        set right [expr {$left + $width}]
        if {$left < [$core xMin] || $right > [$core xMax]} continue
        set free 1
        foreach interval $neighbours {
          if {[lindex $interval 0] < $right && [lindex $interval 1] > $left} { set free 0; break }
        }
        if {$free} {
          lassign [$best getLocation] old_x old_y
          $best setLocation [expr {$old_x + $left - [$box xMin]}] $old_y
          puts "eco: [$best getName] moved [expr {$sign * $step}] sites, off its short on $name"
          set moved 1
          break
        }
      }
    }
    if {!$moved} { error "eco: no free spot in the row of [$best getName]" }
  }
}

# Move into the channel above the sequence table each cell whose every other cell lies in it
# The flow keeps cells that are not the reorder's out of the channel (channel.tcl), but hold repair can
# still put buffers between two of the channel's cells below the table: on top-24 two delay cells south
# of the table, between a bank write-data register and the bank, drew its net across the table, where the
# router left it through the table's Metal4 supply pins after the routing stage and after the ECO. The
# cells go to the nearest free places in the channel's rows.
proc eco_channel_box {} {
  set block [ord::get_db_block]
  set table [$block findInst u_seq_table.u_table.u_macro]
  if {$table eq "NULL"} { error "eco: no sequence table" }
  set table_box [$table getBBox]
  set bank ""
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || $inst eq $table} continue
    set box [$inst getBBox]
    if {[$box yMin] < [$table_box yMax] || [$box xMin] > [$table_box xMax] || [$box xMax] < [$table_box xMin]} continue
    if {$bank eq "" || [$box yMin] < [[$bank getBBox] yMin]} { set bank $inst }
  }
  if {$bank eq ""} { error "eco: no macro above the sequence table" }
  return [list [$table_box xMin] [$table_box yMax] [$table_box xMax] [[$bank getBBox] yMin] $bank]
}

proc eco_gather_channel_cells {} {
  set block [ord::get_db_block]
  lassign [eco_channel_box] x_min y_min x_max y_max bank
  set table_y_min [[[$block findInst u_seq_table.u_table.u_macro] getBBox] yMin]
  set inside {}
  set north {}
  set below {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    if {[$box xMin] >= $x_min && [$box xMax] <= $x_max && [$box yMin] >= $y_min && [$box yMax] <= $y_max} {
      dict set inside [$inst getName] 1
    } elseif {[$box yMin] >= $y_min} {
      dict set north [$inst getName] 1
    } elseif {![$master isBlock] && ![$master isFiller] && ![$inst isFixed] && [$box yMax] <= $table_y_min &&
              [$box xMax] > $x_min && [$box xMin] < $x_max} {
      dict set below [$inst getName] 1
    }
  }
  # Rows clear of both macros' halos (MACRO_PLACE_HALO, the flow's placement blockage around each)
  set halo [expr {round([lindex $::env(MACRO_PLACE_HALO) 1] * [$block getDbUnitsPerMicron])}]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $y_min + $halo && [$box yMax] <= $y_max - $halo} { lappend rows $row }
  }
  if {![llength $rows]} { error "eco: no row in the channel above the sequence table" }

  # Groups of up to eight connected cells below the table, such as a chain of delay cells, whose
  # other connections all lie in the channel, on the bank or elsewhere north of the table, and at least
  # one in the channel or on the bank; antenna diodes join the group of their net and do not count as
  # connections
  # top-25's placement buffer place34656 lay below the table between a buffer east of the table at the
  # channel's height and the bank's write-data input; its net crossed at the table's west end and
  # left 24 shorts to VDD after the routing stage and the first ECO.
  set moved 0
  set seen {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $below $name] || [dict exists $seen $name]} continue
    set group [list $inst]
    dict set seen $name 1
    set reaches_channel 0
    set ok 1
    for {set index 0} {$index < [llength $group] && $ok} {incr index} {
      set cell [lindex $group $index]
      foreach iterm [$cell getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        if {[llength [$net getBTerms]] > 0} { set ok 0; break }
        foreach other [$net getITerms] {
          set other_inst [$other getInst]
          set other_name [$other_inst getName]
          if {$other_inst eq $cell} continue
          if {$other_inst eq $bank || [dict exists $inside $other_name]} { set reaches_channel 1; continue }
          if {[dict exists $north $other_name]} continue
          if {![dict exists $below $other_name]} { set ok 0; break }
          if {[lsearch -exact $group $other_inst] < 0} {
            lappend group $other_inst
            dict set seen $other_name 1
            if {[llength $group] > 8} { set ok 0; break }
          }
        }
        if {!$ok} break
      }
    }
    if {!$ok || !$reaches_channel} continue

    # Place the group at the mean x of its cells' channel connections
    set sum_x 0
    set count 0
    foreach cell $group {
      foreach iterm [$cell getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        foreach other [$net getITerms] {
          set other_inst [$other getInst]
          if {$other_inst ne $bank && ![dict exists $inside [$other_inst getName]]} continue
          set pin_box [$other getBBox]
          set sum_x [expr {$sum_x + ([$pin_box xMin] + [$pin_box xMax]) / 2}]
          incr count
        }
      }
    }
    foreach cell $group {
      set target_x [expr {min(max($sum_x / $count, $x_min), $x_max - [[$cell getMaster] getWidth])}]
      set spot [eco_free_spot $rows $cell $target_x $x_min $x_max]
      if {$spot eq ""} { error "eco: no free place in the channel for [$cell getName]" }
      lassign $spot row x
      set old [$cell getBBox]
      set old_place [format "%.2f %.2f" [expr {[$old xMin] / 1000.0}] [expr {[$old yMin] / 1000.0}]]
      $cell setOrient [$row getOrient]
      $cell setLocation $x [[$row getBBox] yMin]
      dict set inside [$cell getName] 1
      incr moved
      puts "eco: [$cell getName] moved into the channel above the sequence table from $old_place um"
    }
  }
  puts "eco: $moved cells moved into the channel above the sequence table"
}

# The free place in the given rows between x_min and x_max nearest to target_x (dbu) for inst, as
# {row x}, or ""
proc eco_free_spot {rows inst target_x x_min x_max} {
  set block [ord::get_db_block]
  set width [[$inst getMaster] getWidth]
  set best ""
  set best_distance ""
  foreach row $rows {
    set row_box [$row getBBox]
    set site [[$row getSite] getWidth]
    set occupied {}
    foreach other [$block getInsts] {
      if {$other eq $inst || [[$other getMaster] isFiller]} continue
      set box [$other getBBox]
      if {[$box yMax] <= [$row_box yMin] || [$box yMin] >= [$row_box yMax]} continue
      if {[$box xMax] <= [$row_box xMin] || [$box xMin] >= [$row_box xMax]} continue
      lappend occupied [list [$box xMin] [$box xMax]]
    }
    set start [expr {[$row_box xMin] + (($target_x - [$row_box xMin]) / $site) * $site}]
    for {set step 0} {$step < 2000} {incr step} {
      set found 0
      foreach sign {1 -1} {
        set left [expr {$start + $sign * $step * $site}]
        set right [expr {$left + $width}]
        if {$left < max([$row_box xMin], $x_min) || $right > min([$row_box xMax], $x_max)} continue
        set free 1
        foreach interval $occupied {
          if {[lindex $interval 0] < $right && [lindex $interval 1] > $left} { set free 0; break }
        }
        if {$free} {
          set distance [expr {abs($left - $target_x)}]
          if {$best eq "" || $distance < $best_distance} {
            set best [list $row $left]
            set best_distance $distance
          }
          set found 1
          break
        }
      }
      if {$found} break
    }
  }
  return $best
}

# Advance the always-on port registers where routing left them late
# Sign-off holds every core_clk register on a port path within 0.5 ns of the mean latency of all
# core_clk registers at the slow corner, each latency midway between its early and late arrival. The
# clock stage balances the always-on branch on estimated wires, and on top-24
# u_clock_control.repeat_count[29] stood 0.749 ns after that mean at sign-off, behind one always-on
# balance delay cell (0.65 ns) and five delay buffers of the builder below the always-on root.
# Measured here as sign-off measures, with the SDC's helpers, the delay cells and buffers nearest to
# the latest always-on port register come out until it is within 0.25 ns of the mean, while no
# always-on port register gets earlier than 0.35 ns before it.
set eco_always_on_late 0.3
set eco_always_on_target 0.25
set eco_always_on_early 0.35
set eco_always_on_corner slow
proc eco_clock_latency {pin} {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $times core_clk $::eco_always_on_corner]} { error "eco: no core_clk latency at [get_full_name $pin]" }
  return [sta::time_sta_ui [dict get $times core_clk $::eco_always_on_corner]]
}
proc eco_advance_always_on {} {
  set mean [mean_clock_arrival core_clk $::eco_always_on_corner]
  set always_on {}
  foreach pin [port_register_pins [register_clock_pins core_clk]] {
    if {[string match u_clock_control.* [get_full_name $pin]]} { lappend always_on $pin }
  }
  if {![llength $always_on]} { error "eco: no always-on port register" }

  # Record each register's latency and the removable cells above it, nearest first
  set latency {}
  set above {}
  set delay {}
  foreach pin $always_on {
    set name [get_full_name $pin]
    dict set latency $name [eco_clock_latency $pin]
    set cells {}
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    while {[set inst [upstream_inst $inst]] ne ""} {
      set cell [$inst getName]
      if {[string match core_root_always_on* $cell]} break
      if {[string match balance_always_on_* $cell] || [string match delaybuf_*_core_clk $cell]} {
        lappend cells $cell
        if {![dict exists $delay $cell]} {
          dict set delay $cell [expr {[eco_clock_latency [get_pins $cell/X]] - [eco_clock_latency [get_pins $cell/A]]}]
        }
      }
    }
    if {$inst eq ""} { error "eco: no always-on root above $name" }
    dict set above $name $cells
  }

  # Pick cells until the latest register is close enough
  set removed {}
  while 1 {
    set worst ""
    dict for {name time} $latency {
      if {$worst eq "" || $time > [dict get $latency $worst]} { set worst $name }
    }
    set late [expr {[dict get $latency $worst] - $mean}]
    if {![llength $removed]} {
      puts [format "eco: %d always-on port registers, latest %s %.3f ns after the core_clk mean (%.3f ns, %s)" \
        [llength $always_on] $worst $late $mean $::eco_always_on_corner]
      if {$late <= $::eco_always_on_late} return
    }
    if {$late <= $::eco_always_on_target} break
    set chosen ""
    foreach cell [dict get $above $worst] {
      if {$cell in $removed} continue
      set fits 1
      dict for {name cells} $above {
        if {$cell in $cells && [dict get $latency $name] - [dict get $delay $cell] < $mean - $::eco_always_on_early} {
          set fits 0
        }
      }
      if {$fits} { set chosen $cell; break }
    }
    if {$chosen eq ""} break
    lappend removed $chosen
    dict for {name cells} $above {
      if {$chosen in $cells} { dict set latency $name [expr {[dict get $latency $name] - [dict get $delay $chosen]}] }
    }
  }

  # Guard the list, since remove_buffers without names strips every buffer, the tree's too.
  if {[llength $removed] > 0} {
    remove_buffers {*}$removed
  }
  puts [format "eco: %d always-on clock cells taken out (%s), latest always-on port register about %.3f ns after the mean" \
    [llength $removed] [join $removed " "] $late]
}

# Drive the far loads of each always-on balance delay cell through an sg13g2_buf_8 at their centre
# balance.tcl puts delay cells on the always-on branch by arrival, not by place. On top-24 two of them
# (sg13g2_dlygate4sd3_1) each drove six of u_clock_control's registers spread over 600 um, whose
# clock slew was 585 ps at the typical corner against 150 ps, and which arrived 0.748 ns after the
# mean of the port registers against 0.5 ns.
set eco_balance_spread 100.0
proc eco_buffer_balance_nets {} {
  set block [ord::get_db_block]
  set microns [$block getDbUnitsPerMicron]
  set count 0
  foreach net [$block getNets] {
    if {![string match balance_* [$net getName]]} continue
    set pins {}
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [$iterm getAvgXY] found x y
      if {!$found} { set box [[$iterm getInst] getBBox]; set x [$box xMin]; set y [$box yMin] }
      lappend xs $x
      lappend ys $y
      lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
    if {[llength $pins] < 2} continue
    set spread [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $microns}]
    if {$spread <= $::eco_balance_spread} continue
    set x [expr {([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2.0 / $microns}]
    set y [expr {([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2.0 / $microns}]
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins -location [list $x $y] \
      -buffer_name eco_balance_buffer -net_name eco_balance_net
    puts [format "eco: %s's %d loads over %.0f um driven by an sg13g2_buf_8 at %.1f %.1f um" [$net getName] [llength $pins] $spread $x $y]
    incr count
  }
  puts "eco: $count balance nets buffered"
}

# Drive each lane input that arrives slowly and close to its limit from an sg13g2_buf_8
# The lane's view holds each input's setup as one figure, whatever the slew at the pin, and without
# the OCV of the lane's own paths. Flat timing of top-18 after its ECO missed recovery by 0.420 ns
# from core_reset_stage into the lanes' sack registers, where the view passed +0.406 ns at the pin:
# an sg13g2_buf_1 drove 0.185 pF of wire to lane 1's core_rst_n with a slew of 1.16 ns, which
# slowed the lane's input buffer by about 0.35 ns. The trial ECO that mended that left u_spray's
# send_seq[11] into lane 0 at -0.207 ns flat and +0.522 ns with the view, behind a buf_1 with a
# slew of 1.15 ns.
set eco_lane_input_slew 0.5
set eco_lane_input_slack 1.5
proc eco_drive_lane_inputs {} {
  set block [ord::get_db_block]
  set strong [[ord::get_db] findMaster sg13g2_buf_8]
  set count 0
  foreach lane [$block getInsts] {
    if {[[$lane getMaster] getName] ne "mte_lane"} continue
    foreach iterm [$lane getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      set pin [get_pins [$lane getName]/[[$iterm getMTerm] getName]]
      set slew [get_property $pin slew_max]
      set slack [get_property $pin slack_max]
      if {![string is double -strict $slew] || ![string is double -strict $slack]} continue
      if {$slew < $::eco_lane_input_slew || $slack > $::eco_lane_input_slack} continue
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} { error "eco: [get_full_name $pin] has no driver" }
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {![regexp {^sg13g2_buf_(\d+)$} $master -> size] || $size >= 8} {
        puts [format "eco: %s, slew %.3f ns, slack %.3f ns, driven by %s, left as it is" [get_full_name $pin] $slew $slack $master]
        continue
      }
      $inst swapMaster $strong
      incr count
      puts [format "eco: %s driven by sg13g2_buf_8 in place of %s %s, slew %.3f to %.3f ns, slack %.3f to %.3f ns" \
        [get_full_name $pin] $master [$inst getName] $slew [get_property $pin slew_max] $slack [get_property $pin slack_max]]
    }
  }
  puts "eco: $count lane input drivers made sg13g2_buf_8"
}

source flow/wexford_mte/eco_table_route.tcl

# Give the detailed router the routing stage's ten passes
# On top-16 the router routed every net again after the ECO (52,105 violations at its first pass,
# 4,748 after five); top-18's whole detailed route took 30 minutes.
set eco_route_iterations 10

# Repair antennas in rounds, with a margin of 20% on the ratio as in the routing stage
# The routing stage repairs them on its global route only, since a round after detailed routing
# routed the whole top again on top-15; top-18's global route left none, and its detailed route
# 153 nets over the ratio at sign-off (worst 411).
# Two rounds left 6 nets at sign-off on top-18 (worst ratio 280.7), from 153. From the third round,
# gates still over the ratio are buffered (below), and diodes take only what cannot be.
set eco_antenna_rounds 5
set eco_antenna_round 0

# From the third round on, put a buffer ahead of each gate that is still over the ratio
# The lanes' pins are on Metal2 at their north edges, under the band that holds no cells, so a net
# from a lane runs at least 146 um of Metal2 to its first gate. After top-18's ECO, five hold delay
# cells (sg13g2_dlygate4sd3_1, gate area 0.1092 um2) ended such runs at ratios of 265 to 284; the
# router joined the diodes of every round to the net on Metal3, off the gate's Metal2 island, so
# two further rounds of diodes left all five, and a synchronizer's input at a ratio of 405 outlasted
# three. A buffer whose input gate is large enough for the ratio with the round's 20% margin takes
# the gate's place on the net, beside it, and the gate then hangs on the buffer's short output net.
# Only a gate with 0.3 ns of setup slack or more is buffered, since the buffer adds about 0.1 ns at
# the slow corner.
set eco_antenna_buffer_round 3
set eco_antenna_buffer_slack 0.3
set eco_antenna_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}

# Each standard cell's input gate area in um2, from the library's LEF
proc eco_gate_areas {} {
  set areas {}
  foreach lef $::env(SC_LEF) {
    set file [open $lef]
    set master ""
    set pin ""
    foreach line [split [read $file] "\n"] {
      if {[regexp {^MACRO\s+(\S+)} $line -> master]} continue
      if {[regexp {^\s+PIN\s+(\S+)} $line -> pin]} continue
      if {[regexp {^\s+ANTENNAGATEAREA\s+([0-9.]+)} $line -> area]} {
        dict set areas $master/$pin $area
      }
    }
    close $file
  }
  if {![dict size $areas]} { error "eco: no ANTENNAGATEAREA in $::env(SC_LEF)" }
  return $areas
}

# Violating pins of a check_antennas report, as a dict of instance/pin to the worst ratio over its limit
# The report gives the database's names, in which brackets inside a name are escaped.
proc eco_antenna_violations {report} {
  set file [open $report]
  set violations {}
  set pin ""
  set ratio ""
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*Pin:\s+(\S+)\s+\((\S+)\)} $line -> pin master]} continue
    if {[regexp {ratio:\s+([0-9.]+)\s*$} $line -> ratio]} continue
    if {[regexp {\(VIOLATED\)} $line]} {
      if {$pin eq "" || $ratio eq ""} { error "eco: VIOLATED line without a pin and ratio in $report: $line" }
      if {![dict exists $violations $pin] || [dict get $violations $pin] < $ratio} {
        dict set violations $pin $ratio
      }
    }
  }
  close $file
  return $violations
}

proc eco_buffer_antenna_gates {} {
  set block [ord::get_db_block]
  set report $::eco_out/antenna_round$::eco_antenna_round.rpt
  check_antennas -report_file $report
  set violations [eco_antenna_violations $report]
  set areas [eco_gate_areas]
  set chosen {}
  dict for {name ratio} $violations {
    set at [string last / $name]
    set inst_name [string range $name 0 [expr {$at - 1}]]
    set pin_name [string range $name [expr {$at + 1}] end]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} { error "eco: no instance $inst_name in the antenna report" }
    set name [string map {\\ {}} $name]
    set net [[$inst findITerm $pin_name] getNet]
    if {[$net getSigType] ne "SIGNAL"} {
      puts "eco: $name (ratio $ratio) is on a [$net getSigType] net, left to the diodes"
      continue
    }
    set master [[$inst getMaster] getName]
    if {![dict exists $areas $master/$pin_name]} { error "eco: no gate area for $master/$pin_name" }
    set slack [get_property [get_pins $name] slack_max]
    if {$slack < $::eco_antenna_buffer_slack} {
      puts "eco: $name (ratio $ratio) has $slack ns of setup slack, left to the diodes"
      continue
    }
    set needed [expr {$ratio * [dict get $areas $master/$pin_name] / 160.0}]
    set cell ""
    foreach candidate $::eco_antenna_buffers {
      if {[dict get $areas $candidate/A] >= $needed} { set cell $candidate; break }
    }
    if {$cell eq ""} {
      puts "eco: $name (ratio $ratio) needs a gate of $needed um2, more than any buffer's, left to the diodes"
      continue
    }
    lappend chosen $name $cell [$net getName] [lmap value [$inst getLocation] { expr {$value / 1000.0} }] $ratio
  }
  if {![llength $chosen]} { return 0 }

  global_route -start_incremental
  set count 0
  set nets {}
  set new {}
  foreach {name cell net_name location ratio} $chosen {
    incr count
    set buffer [insert_buffer -buffer_cell $cell -load_pins [get_pins $name] -location $location \
      -buffer_name eco_antenna_buffer$count -net_name eco_antenna_net$count]
    lappend new [sta::sta_to_db_inst $buffer]
    lappend nets $net_name
    puts "eco: $cell ahead of $name on $net_name (ratio $ratio), setup [get_property [get_pins $name] slack_max] ns"
  }

  # Legalize only the new buffers
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || $inst in $new} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement {*}$::eco_placement_args
  foreach inst $locked { $inst setPlacementStatus PLACED }
  check_placement -verbose

  # Route the lanes' nets and the buffers' output nets again
  foreach inst $new {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
  }
  global_route -end_incremental {*}$::eco_global_route_args
  puts "eco: $count buffers ahead of gates over the antenna ratio"
  return $count
}

if {[info commands ::repair_antennas_stock] eq ""} {
  rename ::repair_antennas ::repair_antennas_stock
  proc ::repair_antennas {args} {
    incr ::eco_antenna_round
    if {$::eco_antenna_round >= $::eco_antenna_buffer_round && [eco_buffer_antenna_gates]} {
      return
    }
    if {"-ratio_margin" ni $args} {
      lappend args -ratio_margin 20
    }
    ::repair_antennas_stock {*}$args
  }
}

# Time the routed top in shift, in a session of its own, for the output ports' hold there
# The flow times func only, and a lane's scan outputs reach their ports too early in shift (see
# shift_hold.tcl).
# A margin of 0.03 ns: the top's transmit outputs stand at +0.05 to +0.10 ns of shift hold (top-18),
# and one delay cell (0.6 ns at slow) would take that from their func setup.
set eco_shift_margin 0.03
set eco_shift_hold $eco_out/shift_hold.txt
set ::env(WEXFORD_SHIFT_HOLD) $eco_shift_hold
exec $::env(OPENROAD_EXE) -no_init -no_splash -exit -threads $::env(NUM_CORES) flow/wexford_mte/shift_hold.tcl \
  >& $eco_out/shift_hold.log
set eco_shift_slacks {}
set file [open $eco_shift_hold]
foreach line [split [string trim [read $file]] "\n"] {
  if {[llength $line] != [llength $::env(CORNERS)] + 1} { error "eco: unparsed line in $eco_shift_hold: $line" }
  dict set eco_shift_slacks [lindex $line 0] [lrange $line 1 end]
}
close $file
if {![dict size $eco_shift_slacks]} { error "eco: no output port in $eco_shift_hold" }

# Each corner's worst func hold slack at an output port
proc eco_port_hold_slacks {port} {
  set slacks {}
  foreach corner $::env(CORNERS) {
    sta::redirect_string_begin
    report_checks -path_delay min -corner $corner -to [get_ports $port] -format end
    set text [sta::redirect_string_end]
    if {![regexp -line {^\S+ \(output\)\s+\S+\s+\S+\s+(-?[0-9.]+) \((VIOLATED|MET)\)} $text -> slack]} {
      error "eco: no hold check at $port at corner $corner"
    }
    lappend slacks $slack
  }
  return $slacks
}

# Delay each output port that misses shift hold, by delay cells beside the port's driver
# Each cell's delay at each corner is read as the gain in func hold slack at the port.
proc eco_delay_shift_ports {} {
  set block [ord::get_db_block]
  set cells 0
  dict for {port shift} $::eco_shift_slacks {
    set need {}
    set short 0
    foreach slack $shift {
      lappend need [expr {$::eco_shift_margin - $slack}]
      if {$slack < $::eco_shift_margin} { set short 1 }
    }
    if {!$short} continue
    set start [eco_port_hold_slacks $port]
    set bterm [$block findBTerm $port]
    set driver [[$bterm getNet] getFirstOutput]
    if {$driver eq "NULL"} { error "eco: $port has no driver" }
    set location [lmap value [[$driver getInst] getLocation] { expr {$value / 1000.0} }]
    for {set count 1} {$count <= 10} {incr count} {
      incr cells
      insert_buffer -net [get_nets [[$bterm getNet] getName]] -buffer_cell sg13g2_dlygate4sd3_1 \
        -location $location -buffer_name eco_shift_delay$cells -net_name eco_shift_net$cells
      set done 1
      foreach before $start after [eco_port_hold_slacks $port] wanted $need {
        if {$after - $before < $wanted} { set done 0 }
      }
      if {$done} break
    }
    if {!$done} { error "eco: ten delay cells did not give $port the [join $need /] ns that shift hold needs" }
    puts "eco: $port, shift hold [join $shift /] ns, $count delay cells, func hold [join $start /] to\
      [join [eco_port_hold_slacks $port] /] ns"
  }
}

# Delay the AXI4-Stream and SerDes ready inputs at the registers that would miss hold with the inputs
# 0.45 ns early
# Flat timing counts shift from test_clk's mean arrival over the lanes' port registers as well,
# 0.40 ns earlier at the fast corner than sign-off's mean, and after top-18's second ECO it missed
# shift hold from the AXI4-Stream inputs into u_segmenter's input registers by up to 0.122 ns at the
# fast corner (39 endpoints) and 0.014 ns at the slow one, where sign-off passes. Taking these inputs
# 0.45 ns early for the whole repair (trial ECO of 08d71ca) closed them flat, but the repair also
# delayed s_axis_tvalid's path into the s_axis_tready register, whose setup it took to -0.199 ns.
# Here the inputs are taken early only to find the endpoints, and each endpoint with at least
# 0.9 ns of setup slack gets delay cells at its own pin, so that no other path from the port slows.
# After top-24's ECO, flat timing missed shift hold the same way from tx_ready0 to tx_ready2 into the
# lanes' stat_tx_frame registers by up to 0.030 ns (fast). A lane pin's cells go beside the pin.
set eco_stream_early 0.45
set eco_stream_setup 0.9
proc eco_pin_hold_slack {pin corner} {
  sta::redirect_string_begin
  report_checks -path_delay min -corner $corner -to $pin -format end
  set text [sta::redirect_string_end]
  if {![regexp -line {^\S+(?: \(\S+\))?\s+\S+\s+\S+\s+(-?[0-9.]+) \((?:VIOLATED|MET)\)\s*$} $text -> slack]} {
    error "eco: no hold check at [get_full_name $pin] at corner $corner"
  }
  return $slack
}
proc eco_delay_stream_inputs {} {
  set ports [get_ports -filter "direction == input" {s_axis_* m_axis_* tx_ready*}]
  if {[llength $ports] < 6} { error "eco: no AXI4-Stream or SerDes ready input ports" }
  set_input_delay {*}$::core_outside -min [expr {-$::eco_stream_early}] $ports
  set endpoints {}
  foreach corner $::env(CORNERS) {
    sta::redirect_string_begin
    report_checks -path_delay min -corner $corner -from $ports -format end -slack_max $::eco_hold_margin \
      -group_path_count 10000 -endpoint_path_count 1
    set text [sta::redirect_string_end]
    foreach {all name} [regexp -all -inline -line {^(\S+/\S+)(?: \(\S+\))?\s+\S+\s+\S+\s+-?[0-9.]+ \((?:VIOLATED|MET)\)\s*$} $text] {
      if {$name ni $endpoints} { lappend endpoints $name }
    }
  }
  set cells 0
  set delayed 0
  foreach name $endpoints {
    set pin [get_pins $name]
    set start [lmap corner $::env(CORNERS) { eco_pin_hold_slack $pin $corner }]
    set setup [get_property $pin slack_max]
    set count 0
    while 1 {
      set short 0
      foreach corner $::env(CORNERS) {
        if {[eco_pin_hold_slack $pin $corner] < $::eco_hold_margin} { set short 1 }
      }
      if {!$short || $count == 3} break
      if {[get_property $pin slack_max] < $::eco_stream_setup} {
        puts [format "eco: %s, setup %.3f ns, no room for a delay cell" $name [get_property $pin slack_max]]
        break
      }
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      set location [lmap value [$inst getLocation] { expr {$value / 1000.0} }]
      if {[[$inst getMaster] isBlock]} {
        set box [[sta::sta_to_db_pin $pin] getBBox]
        set location [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
      }
      incr cells
      insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $pin -location $location \
        -buffer_name eco_stream_delay$cells -net_name eco_stream_net$cells
      incr count
    }
    if {$count} { incr delayed }
    puts [format "eco: %s, hold with the inputs early %s to %s ns, %d delay cells, setup %.3f to %.3f ns" $name \
      [join $start /] [join [lmap corner $::env(CORNERS) { eco_pin_hold_slack $pin $corner }] /] $count $setup \
      [get_property $pin slack_max]]
  }
  set_input_delay {*}$::core_outside -min 0.0 $ports
  puts "eco: [llength $endpoints] endpoints of the AXI4-Stream and SerDes ready inputs short of hold with the inputs early,\
    $delayed delayed by $cells cells"
}

# Repair the loss loop's registers to a further 0.30 ns of setup, in this session only
# Flat timing of the routed top (make flat-timing) counts the loop from each lane's sack register
# worse than the lane's timing view does: after top-18's ECO the loop of lane 2 had +0.068 ns with
# the view and -0.006 ns flat, lane 0 +0.094 and -0.001 ns. On lane-9, whose sack registers stand
# later in the lane's tree, top-19's ECO left the loop registers at +0.201 ns or more with the view
# and lane 0's loop at -0.005 ns flat, 0.206 ns or more apart, with 0.15 ns here. A larger setup
# uncertainty on the clock pins of mte_loss_detect's and mte_seq_table's registers makes the
# setup repair give their paths that room; it is taken off again before hold repair, and the
# constraints written for the later steps and for sign-off are those read at the start.
# The lanes' inputs get 0.5 ns more, since the same flat timing read u_spray's send_seq[11] into lane 0
# 0.73 ns worse than the lane's view (see eco_drive_lane_inputs).
set eco_loss_loop_extra 0.30
set eco_lane_input_extra 0.5
proc eco_loss_loop_margin {action} {
  set pins [get_pins -of_objects [get_cells {u_loss_detect.* u_seq_table.*}] -filter "is_clock==1"]
  if {![llength $pins]} { error "eco: no clock pin in u_loss_detect or u_seq_table" }
  set lane_pins [get_pins {u_lane*/core_clk}]
  if {[llength $lane_pins] != 4} { error "eco: [llength $lane_pins] lane core_clk pins" }
  if {$action eq "set"} {
    if {![regexp {set_clock_uncertainty -setup ([0-9.]+) \[get_clocks core_clk\]} \
      [exec cat flow/wexford_mte/func.sdc] -> uncertainty]} {
      error "eco: no setup uncertainty of core_clk in func.sdc"
    }
    set_clock_uncertainty -setup [expr {$uncertainty + $::eco_loss_loop_extra}] $pins
    set_clock_uncertainty -setup [expr {$uncertainty + $::eco_lane_input_extra}] $lane_pins
    puts "eco: setup uncertainty [expr {$uncertainty + $::eco_loss_loop_extra}] ns at [llength $pins] loss loop registers,\
      [expr {$uncertainty + $::eco_lane_input_extra}] ns at the lanes' core_clk pins"
  } else {
    unset_clock_uncertainty -setup $pins
    unset_clock_uncertainty -setup $lane_pins
  }
  set slacks {}
  foreach pin [get_pins -of_objects [get_cells {u_loss_detect.* u_seq_table.*}] -filter "direction==input"] {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack]} { lappend slacks $slack }
  }
  if {![llength $slacks]} { error "eco: no setup slack at the loss loop registers" }
  set worst [lindex [lsort -real $slacks] 0]
  puts "eco: loss loop registers' worst setup slack $worst ns, with the extra uncertainty $action"
}

# Delay the clock of each register that still misses setup after the repair, where the paths from
# its output keep the room
# top-18's ECO left one endpoint 0.104 ns short at sign-off, u_reorder.bank_rdata[5]: the reorder
# SRAM's read (6.86 ns at the slow corner) and a long wire to the register, with the SRAM and the
# register clocked within 0.1 ns of each other. Each sg13g2_buf_2 ahead of the register's clock pin
# moves about 0.1 ns of the cycle from the paths out of the register to the path into it; the hold
# repair that follows sees the later clock.
proc eco_skew_registers {} {
  set margin $::eco_setup_margin
  sta::redirect_string_begin
  report_checks -path_delay max -format end -slack_max $margin -group_path_count 100 -endpoint_path_count 1
  set text [sta::redirect_string_end]
  set skewed 0
  foreach {all pin slack} [regexp -all -inline -line {^(\S+/D)(?: \(\S+\))?\s+\S+\s+\S+\s+(-?[0-9.]+) \((?:VIOLATED|MET)\)} $text] {
    set cell [get_cells -of_objects [get_pins $pin]]
    set name [get_full_name $cell]
    set clock_pin [get_pins -quiet $name/CLK]
    set output [get_pins -quiet $name/Q]
    if {$clock_pin eq "" || $output eq ""} continue
    for {set count 1} {$count <= 4} {incr count} {
      set before_out [get_property $output slack_max]
      if {[get_property [get_pins $pin] slack_max] >= $margin || $before_out < 2 * $margin + 0.1} break
      set buffer [insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $clock_pin \
        -buffer_name eco_skew_buffer$skewed -net_name eco_skew_net$skewed]
      [[[sta::sta_to_db_inst $buffer] findITerm X] getNet] setSigType CLOCK
      incr skewed
      puts [format "eco: %s clock delayed, setup at D %.3f ns, at Q %.3f to %.3f ns" $name \
        [get_property [get_pins $pin] slack_max] $before_out [get_property $output slack_max]]
    }
  }
  puts "eco: $skewed clock buffers for useful skew"
}
if {[info commands ::repair_timing_stock] eq ""} {
  rename ::repair_timing ::repair_timing_stock
  proc ::repair_timing {args} {
    if {"-setup" in $args} {
      eco_loss_loop_margin set
    }
    set result [::repair_timing_stock {*}$args]
    if {"-setup" in $args} {
      eco_loss_loop_margin unset
      eco_skew_registers
    }
    return $result
  }
}

# Steps of the top's own, run inside the round's first repair_design
# The round is shared with the lane; this wrapper adds what only the top needs. The ports that
# the ECO of top-16 buffered (test_clk) and repaired for shift hold (the bus inputs) are now
# buffered in the routing stage and constrained in the flow's SDC.
if {[info commands ::repair_design_stock] eq ""} {
  rename ::repair_design ::repair_design_stock
  proc ::repair_design {args} {
    # Estimate the wires of new nets as sign-off extracts them (see set_rc.tcl); routed nets keep
    # their parasitics from the SPEF.
    source flow/wexford_mte/set_rc.tcl

    eco_delay_shift_ports
    eco_delay_stream_inputs

    # Take scan_in[19] 0.55 ns early for hold, as the flow's SDC takes the bus inputs: it feeds the
    # hclk chain, which shift counts from test_clk's mean, and top-18 missed shift hold there by up
    # to 0.140 ns at the fast corner.
    if {![info exists ::hclk_outside]} { error "eco: func.sdc's hclk reference (hclk_outside) is not set" }
    set_input_delay {*}$::hclk_outside -min -0.55 [get_ports {scan_in[19]}]

    # Take the scan inputs of the top's core_clk chains 0.55 ns early for hold
    # Flat timing of top-18 after its ECO counts shift from test_clk's mean arrival over the lanes'
    # port registers as well, 0.40 ns earlier at the fast corner than sign-off's mean, and missed
    # shift hold from scan_in[17] by 0.254 ns (slow), where sign-off passes; after top-24's ECO,
    # which took only scan_in[17] early, it missed it from scan_in[18] by 0.064 ns (fast). These
    # inputs reach scan flops alone. The AXI4-Stream and SerDes ready inputs are delayed at their
    # registers instead (eco_delay_stream_inputs).
    if {![info exists ::core_outside]} { error "eco: func.sdc's core_clk reference (core_outside) is not set" }
    if {![info exists ::core_scan_inputs] || [llength $::core_scan_inputs] < 2} {
      error "eco: func.sdc's core_clk scan inputs (core_scan_inputs) are not set"
    }
    set_input_delay {*}$::core_outside -min -0.55 $::core_scan_inputs

    # Give the SerDes transmit outputs 0.45 ns of hold beyond the budget
    # The SerDes view clocks tx_clk at the late arrival of the register that the budgets count
    # from, 0.473 ns after its early arrival at the slow corner and 0.214 ns at the fast one on
    # top-18, so transmit hold with the view was -0.336 ns slow and -0.166 ns fast where the
    # budget passed (make serdes-timing).
    set_output_delay {*}$::core_outside -min -0.45 [get_ports {tx_data* tx_k* tx_valid*}]

    eco_drive_lane_inputs
    eco_move_shorted_loads
    eco_gather_channel_cells
    eco_advance_always_on
    eco_buffer_balance_nets

    ::repair_design_stock {*}$args
  }
}
source flow/lib/eco_round.tcl
