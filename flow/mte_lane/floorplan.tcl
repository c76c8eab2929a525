# Lane floorplan

source flow/lib/floorplan.tcl

lassign [core_box] core_left core_bottom core_right core_top
set core_width [expr {$core_right - $core_left}]
set core_middle [expr {($core_left + $core_right) / 2}]

# Stack the retransmit SRAMs back to back in the northern half
# The lower bank faces the framer to the south, the upper bank faces the port row to the north.
set banks [find_masters RM_IHPSG13_1P_512x64*]
if {[llength $banks] != 2} { error "floorplan: expected two 512x64 SRAMs, found [llength $banks]" }
lassign $banks lower upper
set sram_width [expr {[[$lower getMaster] getWidth] / 1000.0}]
set sram_height [expr {[[$lower getMaster] getHeight] / 1000.0}]
set port_band 60.0
set sram_left [expr {$core_middle - $sram_width / 2}]
set upper_bottom [expr {$core_top - $port_band - $sram_height}]
set lower_bottom [expr {$upper_bottom - $sram_height}]
place_sram $upper $sram_left $upper_bottom MX
place_sram $lower $sram_left $lower_bottom R0

# Keep cells out of the SRAMs' halos, narrow along the pin edges
block_around [list $lower $upper] 8.0 4.0

# Put the SerDes pins in the middle of the south edge, rx_clk at the centre
set serdes_half 120.0
pin_region bottom [expr {$core_middle - $serdes_half}] [expr {$core_middle + $serdes_half}] \
  {rx_rst_n rx_data* rx_clk rx_k tx_data* tx_k* tx_valid tx_ready}

# Put the top's ports along the north edge: the loss loop, cells and received words at the east end,
# which faces the die's centre for lanes 0 and 1 and, mirrored, for lanes 2 and 3
set west_end [expr {$core_left + 0.40 * $core_width}]
set east_start [expr {$core_left + 0.48 * $core_width}]
pin_region top [expr {$core_left + 10.0}] $west_end {cfg_* est_* stat_* ack_* lost_* txstart_*}
pin_region top $west_end $east_start {core_clk test_clk test_mode scan_en scan_in* scan_out* core_rst_n rx_busy}
pin_region top $east_start [expr {$core_right - 10.0}] {send_* resend_* recv_* sack_*}
