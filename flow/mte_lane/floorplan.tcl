# Lane floorplan

source flow/lib/floorplan.tcl

lassign [core_box] core_left core_bottom core_right core_top
set core_middle [expr {($core_left + $core_right) / 2}]

# Stack the retransmit SRAMs back to back, centred and low in the lane
# Nearly all logic talks to the north-edge ports, so the stack sits just above a south
# band and that logic fills the whole width north of it. Only the lower bank's nets and
# the SerDes and receive nets pass the stack, through the two side channels.
set banks [find_masters RM_IHPSG13_1P_512x64*]
if {[llength $banks] != 2} { error "floorplan: expected two 512x64 SRAMs, found [llength $banks]" }
lassign $banks lower upper
set sram_width [expr {[[$lower getMaster] getWidth] / 1000.0}]
set sram_left [expr {$core_middle - $sram_width / 2}]
set south_band 190.0
place_sram $lower $sram_left [expr {$core_bottom + $south_band}] R0

# Leave a whole row between the two banks, whose NWells reach their facing edges
# Asking for 1.89 um left 1.44 um after rounding to the rows, against the 1.8 um that the kit's
# NW.b1 rule wants between NWells of different nets.
set upper_bottom [expr {[[$lower getBBox] yMax] / 1000.0 + 3.78}]
place_sram $upper $sram_left $upper_bottom MX

# Keep cells out of the SRAMs' halos, narrow along the pin edges
set side_halo 8.0
set pin_halo 4.0
block_around [list $lower $upper] $side_halo $pin_halo

# Keep both side channels free of cells
# The channels are the only way past the stack, and cells there took the tracks that
# the lower bank's nets need.
set block [ord::get_db_block]
set stack_bottom [expr {[[$lower getBBox] yMin] - int($pin_halo * 1000)}]
set stack_top [expr {[[$upper getBBox] yMax] + int($pin_halo * 1000)}]
odb::dbBlockage_create $block [expr {int($core_left * 1000)}] $stack_bottom \
  [expr {[[$upper getBBox] xMin] - int($side_halo * 1000)}] $stack_top
odb::dbBlockage_create $block [expr {[[$upper getBBox] xMax] + int($side_halo * 1000)}] $stack_bottom \
  [expr {int($core_right * 1000)}] $stack_top

# Lock the read-data capture registers along each pin edge
place_capture $lower $pin_halo
place_capture $upper $pin_halo

# Put the SerDes pins in the middle of the south edge, rx_clk at the centre
set serdes_half 120.0
pin_region bottom [expr {$core_middle - $serdes_half}] [expr {$core_middle + $serdes_half}] \
  {rx_rst_n rx_data* rx_clk rx_k tx_data* tx_k* tx_valid tx_ready}

# Put the top's ports along the north edge: cells and received words at the east end, which faces
# the die's centre for lanes 0 and 1 and, mirrored, for lanes 2 and 3
set core_width [expr {$core_right - $core_left}]
set west_end [expr {$core_left + 0.40 * $core_width}]
set east_start [expr {$core_left + 0.48 * $core_width}]
set sack_start [expr {$core_left + 0.80 * $core_width}]
pin_region top [expr {$core_left + 10.0}] $west_end {cfg_* est_* stat_* ack_* lost_* txstart_*}
pin_region top $west_end $east_start {core_clk test_clk test_mode scan_en scan_in* scan_out* core_rst_n rx_busy}
pin_region top $east_start $sack_start {send_* resend_* recv_*}

# Put the loss loop's ports at the inner corner, nearest the top's loss detection
pin_region top $sack_start [expr {$core_right - 10.0}] {sack_*}
