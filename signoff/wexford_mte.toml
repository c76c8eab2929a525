include = "signoff/wexford_mte.limits.toml"
design = "designs/wexford_mte.json"
# The top is large: allow each sign-off tool four times its usual time
patience = 4

[files]
synth = "build/wexford_mte/synth.v"
odb = "build/wexford_mte/eco.odb"
gds = "build/wexford_mte/eco.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "mte_lane"
lef = "build/mte_lane/signed_views/mte_lane.lef"
gds = "build/mte_lane/eco.gds"
lib = { slow = "build/mte_lane/signed_views/mte_lane_slow.lib", fast = "build/mte_lane/signed_views/mte_lane_fast.lib", typical = "build/mte_lane/signed_views/mte_lane_typ.lib" }

[[mode]]
name = "func"
sdc = ["flow/wexford_mte/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/wexford_mte/shift.sdc"]

# Directed runs for the six second-review cases, the status repeat interval (with every link, link 0
# alone and link 3 alone) and busy clear lost over three repeat intervals
[[extra_bench]]
top = "wexford_mte_review_tb"
files = ["tb/wexford_mte_clock.sv", "tb/wexford_mte_link.sv", "tb/wexford_mte_axis_source.sv",
         "tb/wexford_mte_axis_sink.sv", "tb/wexford_mte_scoreboard.sv", "tb/wexford_mte_ahb_master.sv",
         "tb/wexford_mte_review_tap.sv", "tb/wexford_mte_review_tb.sv"]
plusargs = ["+test=sr1", "+test=sr2", "+test=sr3", "+test=sr4", "+test=sr5", "+test=sr6", "+test=sr2_interval",
            "+test=sr2_interval_alone", "+test=sr2_interval_link3", "+test=sr2_lost", "+test=ac9"]

# Traffic with every root on test_clk, and GATE_IDLE changed in mid-traffic
[[extra_bench]]
top = "wexford_mte_clocking_tb"
files = ["tb/wexford_mte_clock.sv", "tb/wexford_mte_link.sv", "tb/wexford_mte_axis_source.sv",
         "tb/wexford_mte_axis_sink.sv", "tb/wexford_mte_scoreboard.sv", "tb/wexford_mte_ahb_master.sv",
         "tb/wexford_mte_clocking_tb.sv"]
plusargs = ["+test=test_mode", "+test=gate_idle"]

# Two ends back to back, each with its own resets and agents
[[extra_bench]]
top = "wexford_mte_pair_tb"
files = ["tb/wexford_mte_clock.sv", "tb/wexford_mte_link.sv", "tb/wexford_mte_ahb_master.sv",
         "tb/wexford_mte_stream.sv", "tb/wexford_mte_pair_tb.sv"]
plusargs = ["+test=peer_off", "+test=reset_alone", "+test=request_in_holdoff"]

# Each link's round-trip estimate against the update rule over the samples seen at the pins,
# with four fibres of different lengths
[[extra_bench]]
top = "wexford_mte_estimate_tb"
files = ["tb/wexford_mte_clock.sv", "tb/wexford_mte_link.sv", "tb/wexford_mte_axis_source.sv",
         "tb/wexford_mte_axis_sink.sv", "tb/wexford_mte_scoreboard.sv", "tb/wexford_mte_ahb_master.sv",
         "tb/wexford_mte_estimate_tb.sv"]
plusargs = ["+test=round_trip", "+test=round_trip_skew"]

# Resends under losses and back-pressure, and a resend's release meeting an acknowledgement of
# the same link sequence in the sequence table
[[extra_bench]]
top = "wexford_mte_hazard_tb"
files = ["tb/wexford_mte_clock.sv", "tb/wexford_mte_link.sv", "tb/wexford_mte_axis_source.sv",
         "tb/wexford_mte_axis_sink.sv", "tb/wexford_mte_scoreboard.sv", "tb/wexford_mte_ahb_master.sv",
         "tb/wexford_mte_hazard_tb.sv"]
plusargs = ["+test=burst_losses", "+test=readback_runs", "+test=resend_meets_ack"]

# Scan flops replace the registers on the synthesized database and the chains are stitched after
# placement, so scan_en is held low for the functional comparison
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan is added by the flow after synthesis"

# Inputs that the interface leaves unused
[[allow]]
what = "unread_input"
names = ["hburst", "hprot"]
reason = "the AHB burst and protection attributes are ignored (Wexford-MTE interface, Top-level ports)"

[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "only NONSEQ and SEQ start a transfer, and both have htrans[1] set (Wexford-MTE interface, Top-level ports)"

[[allow]]
what = "unread_input"
names = ["hwdata[16]", "hwdata[17]", "hwdata[18]", "hwdata[19]", "hwdata[20]", "hwdata[21]", "hwdata[22]", "hwdata[23]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "no writable register field lies above bit 15 (Wexford-MTE interface, AHB-Lite registers)"

[[allow]]
what = "unread_input"
names = ["s_axis_tkeep[0]"]
reason = "every beat carries at least one byte, with s_axis_tkeep contiguous from bit 0 (Wexford-MTE interface, AXI4-Stream, Ingress)"

# Crossings of the specification's Crossings table
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.core_cfg_ack", "u_ahb_regs.core_session_request", "u_ahb_regs.core_snap_ack",
        "u_ahb_regs.g_event_sync[*].u_event_sync.d", "u_ahb_regs.g_link_sync[*].u_rx_up_sync.d",
        "u_ahb_regs.g_link_sync[*].u_usable_sync.d", "u_ahb_regs.session_ack", "u_ahb_regs.snap_request",
        "u_ahb_regs.wake_request", "u_clock_control.gate_on", "u_lane*.rx_busy", "established"]
reason = "single-bit status, event toggles, the registered wake request and the AHB handshakes' request and acknowledge, each into a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["rx_rst_n*"]
to = ["u_clock_control.g_receive_sync[*].u_receive_sync.sync_stage1"]
reason = "each receive reset, seen on the always-on branch so that a change wakes the gated core"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.hreset_released"]
to = ["u_ahb_regs.u_hreset_sync.sync_stage1"]
reason = "hresetn as the core sees it, from the hclk register that it clears; the core clears the kept session only where it overlaps a core reset"

[[crossing]]
scheme = "synchroniser"
from = ["core_reset_stage"]
to = ["u_ahb_regs.u_core_running_sync.sync_stage1"]
reason = "the core's reset state, seen by the AHB side through a synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.cfg_request"]
to = ["u_ahb_regs.u_cfg_request_sync.sync_stage1"]
reason = "the configuration request of the AHB handshake"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.sync_stage1", "u_core_reset_sync.sync_stage2"]
reason = "the core reset, released through a reset synchronizer in core_clk"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.cfg_transfer", "u_ahb_regs.snap_word", "u_ahb_regs.core_snapshot", "u_ahb_regs.core_snapshot_session"]
reason = "configuration, the snapshot's word address and the snapshot, held while their request or acknowledge passes a synchronizer"

[[crossing]]
scheme = "other"
from = ["rx_rst_n*"]
to = ["u_lane*.rx_rst_n"]
reason = "each receive reset goes straight to its lane, whose own reset synchronizer in rx_clk takes it (listed in the lane's configuration)"

[[crossing]]
scheme = "other"
from = ["core_reset_stage"]
to = ["u_lane*.core_rst_n"]
reason = "one core_clk register gives the core reset to all four lanes; inside a lane its rx_clk part passes the lane's own reset synchronizer (listed in the lane's configuration)"
