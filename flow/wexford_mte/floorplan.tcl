# Top floorplan

source flow/lib/floorplan.tcl

set block [ord::get_db_block]
lassign [core_box] core_left core_bottom core_right core_top
set core_middle [expr {($core_left + $core_right) / 2}]

# Place the four lanes in a row along the south edge, facing their SerDes
# Lanes 2 and 3 are mirrored, so that every lane's loss-loop and cell ports lie toward the centre.
set lanes [find_masters mte_lane]
if {[llength $lanes] != 4} { error "floorplan: expected four lanes, found [llength $lanes]" }
set lane_width [expr {[[[lindex $lanes 0] getMaster] getWidth] / 1000.0}]
set lane_height [expr {[[[lindex $lanes 0] getMaster] getHeight] / 1000.0}]
set channel 30.0
set port_rows 15.12
set row_width [expr {4 * $lane_width + 3 * $channel}]
set lane_left [expr {$core_middle - $row_width / 2}]
set lane_bottom [expr {$core_bottom + $port_rows}]
foreach lane $lanes orientation {R0 R0 MY MY} {
  place_sram $lane $lane_left $lane_bottom $orientation
  set lane_left [expr {$lane_left + $lane_width + $channel}]
}
set lane_top [expr {$lane_bottom + $lane_height}]

# Keep cells out of the channels between lanes, which are for routing only
set left [expr {$core_middle - $row_width / 2}]
for {set gap 0} {$gap < 3} {incr gap} {
  set gap_left [expr {$left + ($gap + 1) * $lane_width + $gap * $channel}]
  odb::dbBlockage_create $block [expr {int($gap_left * 1000)}] [expr {int($lane_bottom * 1000)}] \
    [expr {int(($gap_left + $channel) * 1000)}] [expr {int($lane_top * 1000)}]
}
block_around $lanes 2.0 2.0

# Put the four reorder SRAMs along the north edge, two each side of the central gap, pins south
set reorder [find_masters RM_IHPSG13_1P_512x64*]
if {[llength $reorder] != 4} { error "floorplan: expected four 512x64 SRAMs, found [llength $reorder]" }
set sram_width [expr {[[[lindex $reorder 0] getMaster] getWidth] / 1000.0}]
set sram_height [expr {[[[lindex $reorder 0] getMaster] getHeight] / 1000.0}]
set sram_gap 60.0
set sram_bottom [expr {$core_top - $sram_height}]
set west [expr {$core_left + 20.0}]
set east [expr {$core_right - 20.0 - 2 * $sram_width - $sram_gap}]
foreach sram $reorder x [list $west [expr {$west + $sram_width + $sram_gap}] $east [expr {$east + $sram_width + $sram_gap}]] {
  place_sram $sram $x $sram_bottom R0
}
block_around $reorder 8.0 4.0

# Put the sequence table at the west end under the reorder row, pins south, with a channel for the row's pins
# North of the band (top-13a), logic above and below the table wired across it, and 228 of the router's
# 289 violations lay inside its outline. Under the reorder row no logic sits north of it.
set table [find_masters RM_IHPSG13_2P_256x32*]
if {[llength $table] != 1} { error "floorplan: expected one 256x32 SRAM, found [llength $table]" }
set table_height [expr {[[[lindex $table 0] getMaster] getHeight] / 1000.0}]
set table_channel 60.0
place_sram [lindex $table 0] $west [expr {$sram_bottom - $table_channel - $table_height}] R0
block_around $table 8.0 4.0
set band 150.0

# Keep cells out of the band over the lanes, so that its wires to and across the lanes keep tracks
# At top-10 the band's Metal3 and Metal5 demand stood at or over their capacity from x 0.5 to 3.5 mm.
# Until top-17 the band was a blockage with a maximum density of 30%. The global placer filled it to
# that density, but the detailed placer treats every blockage that is not soft as full: it moved
# those cells out of the band onto the rows just north of it, which stood 90 to 110% full from
# y 1.53 to 1.58 mm (placed top-17). top-16's 287 router violations, 73 DRC markers and 27 LVS
# shorts all lay in those rows. A full blockage lets the global placer spread those cells itself.
create_blockage -region [list $core_left [expr {$lane_top + 2.0}] $core_right [expr {$lane_top + $band - 4.0}]]

# Put the SerDes pins of each lane on the south edge below its own SerDes pins
set left [expr {$core_middle - $row_width / 2}]
foreach lane {0 1 2 3} {
  set centre [expr {$left + $lane * ($lane_width + $channel) + $lane_width / 2}]
  pin_region bottom [expr {$centre - 150.0}] [expr {$centre + 150.0}] \
    [list rx_rst_n$lane rx_data$lane* rx_clk$lane rx_k$lane tx_data$lane* tx_k$lane* tx_valid$lane tx_ready$lane]
}

# Put AXI4-Stream, AHB, clock and test pins in the central gap of the north edge
set gap_left [expr {$west + 2 * $sram_width + $sram_gap + 10.0}]
set gap_right [expr {$east - 10.0}]
set gap_middle [expr {($gap_left + $gap_right) / 2}]
pin_region top $gap_left [expr {$gap_middle - 40.0}] {s_axis_* h* irq}
pin_region top [expr {$gap_middle - 40.0}] [expr {$gap_middle + 40.0}] {core_clk core_rst_n test_clk test_mode scan_en scan_in* scan_out*}
pin_region top [expr {$gap_middle + 40.0}] $gap_right {m_axis_*}
