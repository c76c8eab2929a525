// Lane four-state reset simulation

`timescale 1ns/1ps

module reset_sim_lane;

  import reset_sim_pkg::*;

  // Run settings
  string order;
  int check_cycles;
  real core_reset_ns;
  real rx_reset_ns;
  real core_release_ns;
  real rx_release_ns;
  bit in_reset_window;
  bit after_window;

  // Lane ports
  logic        rx_clk = 1'b0;
  logic        rx_rst_n;
  logic [7:0]  rx_data;
  logic        rx_k;
  logic [15:0] tx_data;
  logic [1:0]  tx_k;
  logic        tx_valid;
  logic        tx_ready;
  logic        core_clk = 1'b0;
  logic        core_rst_n;
  logic        test_clk;
  logic        test_mode;
  logic        scan_en;
  logic [3:0]  scan_in;
  logic [3:0]  scan_out;
  logic        send_valid;
  logic        send_ready;
  logic        send_first;
  logic [63:0] send_data;
  logic [15:0] send_seq;
  logic [5:0]  send_free;
  logic        txstart_valid;
  logic [15:0] txstart_seq;
  logic [7:0]  txstart_lseq;
  logic        txstart_data;
  logic        lost_valid;
  logic [7:0]  lost_lseq;
  logic [1:0]  lost_kind;
  logic        resend_valid;
  logic        resend_ready;
  logic        resend_first;
  logic [63:0] resend_data;
  logic [15:0] resend_seq;
  logic        recv_valid;
  logic [1:0]  recv_kind;
  logic [63:0] recv_data;
  logic [1:0]  recv_type;
  logic [5:0]  recv_session;
  logic [15:0] recv_seq;
  logic [7:0]  recv_mark_high;
  logic [7:0]  recv_mark_map;
  logic        recv_up;
  logic        sack_valid;
  logic [1:0]  sack_type;
  logic [5:0]  sack_session;
  logic [15:0] sack_seq;
  logic [7:0]  sack_lseq;
  logic [1:0]  sack_link;
  logic [7:0]  sack_high;
  logic [7:0]  sack_map;
  logic [15:0] sack_cum;
  logic [15:0] sack_start;
  logic [7:0]  sack_count;
  logic        sack_busy;
  logic [3:0]  sack_rx_up;
  logic [5:0]  sack_peer_session;
  logic        sack_mark_valid;
  logic [63:0] sack_missing;
  logic [5:0]  ack_session;
  logic [15:0] ack_cum;
  logic [15:0] ack_start;
  logic [7:0]  ack_count;
  logic [1:0]  ack_link;
  logic [7:0]  ack_high;
  logic [7:0]  ack_map;
  logic [3:0]  ack_rx_up;
  logic        ack_busy;
  logic        ack_due;
  logic [1:0]  ack_restart;
  logic [5:0]  ack_restart_session;
  logic        ack_taken;
  logic [15:0] est_rtt;
  logic [15:0] est_rttvar;
  logic [7:0]  est_loss;
  logic [15:0] est_rto;
  logic        est_valid;
  logic        cfg_enable;
  logic [15:0] cfg_rto_min;
  logic [2:0]  cfg_gain_shift;
  logic        stat_rx_frame;
  logic        stat_rx_crc_error;
  logic        stat_rx_abort;
  logic        stat_tx_frame;
  logic        stat_loss;
  logic        rx_busy;

  mte_lane u_lane (.*);

  // Drive the clocks, the receive clock at an odd phase
  always #(CORE_PERIOD_NS / 2.0) core_clk = ~core_clk;

  initial begin
    #3.1;
    forever #(RX_PERIOD_NS / 2.0) rx_clk = ~rx_clk;
  end

  // Hold every input at its idle value: IDLE symbols in, nothing offered, the top's reset configuration
  initial begin
    rx_data             = 8'hBC;
    rx_k                = 1'b1;
    tx_ready            = 1'b1;
    test_clk            = 1'b0;
    test_mode           = 1'b0;
    scan_en             = 1'b0;
    scan_in             = 4'd0;
    send_valid          = 1'b0;
    send_first          = 1'b0;
    send_data           = 64'd0;
    send_seq            = 16'd0;
    lost_valid          = 1'b0;
    lost_lseq           = 8'd0;
    lost_kind           = 2'd0;
    resend_ready        = 1'b1;
    ack_session         = 6'd1;
    sack_peer_session   = 6'd0;
    ack_cum             = 16'd0;
    ack_start           = 16'd0;
    ack_count           = 8'd0;
    ack_link            = 2'd0;
    ack_high            = 8'hFF;
    ack_map             = 8'hFF;
    ack_rx_up           = 4'hF;
    ack_busy            = 1'b0;
    ack_due             = 1'b0;
    ack_restart         = 2'd0;
    ack_restart_session = 6'd0;
    cfg_enable          = 1'b1;
    cfg_rto_min         = 16'h0040;
    cfg_gain_shift      = 3'd3;
    core_rst_n          = 1'b1;
    rx_rst_n            = 1'b1;
  end

  // Check every output; data buses only while their valid is high
  task automatic check_outputs(input string phase);
    check_control(phase, "tx_valid", tx_valid, 1);
    check_data(phase, "tx_data", tx_data, 16, tx_valid);
    check_data(phase, "tx_k", tx_k, 2, tx_valid);
    check_data(phase, "scan_out", scan_out, 4, test_mode);
    check_control(phase, "send_ready", send_ready, 1);
    check_control(phase, "send_free", send_free, 6);
    check_control(phase, "txstart_valid", txstart_valid, 1);
    check_data(phase, "txstart_seq", txstart_seq, 16, txstart_valid);
    check_data(phase, "txstart_lseq", txstart_lseq, 8, txstart_valid);
    check_data(phase, "txstart_data", txstart_data, 1, txstart_valid);
    check_control(phase, "resend_valid", resend_valid, 1);
    check_data(phase, "resend_first", resend_first, 1, resend_valid);
    check_data(phase, "resend_data", resend_data, 64, resend_valid);
    check_data(phase, "resend_seq", resend_seq, 16, resend_valid);
    check_control(phase, "recv_valid", recv_valid, 1);
    check_data(phase, "recv_kind", recv_kind, 2, recv_valid);
    check_data(phase, "recv_data", recv_data, 64, recv_valid);
    check_data(phase, "recv_type", recv_type, 2, recv_valid);
    check_data(phase, "recv_session", recv_session, 6, recv_valid);
    check_data(phase, "recv_seq", recv_seq, 16, recv_valid);
    check_control(phase, "recv_mark_high", recv_mark_high, 8);
    check_control(phase, "recv_mark_map", recv_mark_map, 8);
    check_control(phase, "recv_up", recv_up, 1);
    check_control(phase, "sack_valid", sack_valid, 1);
    check_data(phase, "sack_type", sack_type, 2, sack_valid);
    check_data(phase, "sack_session", sack_session, 6, sack_valid);
    check_data(phase, "sack_seq", sack_seq, 16, sack_valid);
    check_data(phase, "sack_lseq", sack_lseq, 8, sack_valid);
    check_data(phase, "sack_link", sack_link, 2, sack_valid);
    check_data(phase, "sack_high", sack_high, 8, sack_valid);
    check_data(phase, "sack_map", sack_map, 8, sack_valid);
    check_data(phase, "sack_cum", sack_cum, 16, sack_valid);
    check_data(phase, "sack_start", sack_start, 16, sack_valid);
    check_data(phase, "sack_count", sack_count, 8, sack_valid);
    check_data(phase, "sack_busy", sack_busy, 1, sack_valid);
    check_data(phase, "sack_rx_up", sack_rx_up, 4, sack_valid);
    check_control(phase, "sack_mark_valid", sack_mark_valid, 1);
    check_data(phase, "sack_missing", sack_missing, 64, sack_valid);
    check_control(phase, "ack_taken", ack_taken, 1);
    check_control(phase, "est_rtt", est_rtt, 16);
    check_control(phase, "est_rttvar", est_rttvar, 16);
    check_control(phase, "est_loss", est_loss, 8);
    check_control(phase, "est_rto", est_rto, 16);
    check_control(phase, "est_valid", est_valid, 1);
    check_control(phase, "stat_rx_frame", stat_rx_frame, 1);
    check_control(phase, "stat_rx_crc_error", stat_rx_crc_error, 1);
    check_control(phase, "stat_rx_abort", stat_rx_abort, 1);
    check_control(phase, "stat_tx_frame", stat_tx_frame, 1);
    check_control(phase, "stat_loss", stat_loss, 1);
    check_control(phase, "rx_busy", rx_busy, 1);
  endtask

  // Sample between core edges: in the last cycle of the core reset, then after every release
  always @(negedge core_clk) begin
    if (in_reset_window) check_outputs("in reset");
    if (after_window) check_outputs("after release");
  end

  initial begin
    $timeformat(-9, 2, " ns", 0);
    if (!$value$plusargs("order=%s", order)) order = "start";
    if (!$value$plusargs("check_cycles=%d", check_cycles)) check_cycles = 256;

    // Take each reset's minimum length from the specification
    core_reset_ns = longest(16 * CORE_PERIOD_NS, 8 * RX_PERIOD_NS, 0.0);
    rx_reset_ns   = longest(8 * RX_PERIOD_NS, 8 * CORE_PERIOD_NS, 0.0);
    $display("reset-sim: level mte_lane, order %s, core_clk %.3f ns, rx_clk %.3f ns", order, CORE_PERIOD_NS,
             RX_PERIOD_NS);
    $display("reset-sim: core_rst_n held %.2f ns, rx_rst_n held %.2f ns", core_reset_ns, rx_reset_ns);

    // Let the clocks run with every register unknown
    #40.0;
    check_outputs("before reset");
    $display("reset-sim: %t: asserting every reset", $realtime);

    // Assert both together and release each at its own length, or release both together
    if (order == "start") begin
      core_rst_n = 1'b0;
      rx_rst_n   = 1'b0;
      core_release_ns = $realtime + core_reset_ns;
      rx_release_ns   = $realtime + rx_reset_ns;
    end else begin
      core_rst_n = 1'b0;
      core_release_ns = $realtime + core_reset_ns;
      rx_release_ns   = core_release_ns;
      #(core_reset_ns - rx_reset_ns);
      rx_rst_n = 1'b0;
    end

    fork
      begin
        #(rx_release_ns - $realtime);
        rx_rst_n = 1'b1;
        $display("reset-sim: %t: rx_rst_n released", $realtime);
      end
      begin
        #(core_release_ns - $realtime - CORE_PERIOD_NS);
        in_reset_window = 1'b1;
        #(CORE_PERIOD_NS);
        in_reset_window = 1'b0;
        core_rst_n = 1'b1;
        $display("reset-sim: %t: core_rst_n released", $realtime);
      end
    join

    // Let the core leave reset, then check for the run's length
    repeat (4) @(posedge core_clk);
    $display("reset-sim: %t: checking every output for %0d core cycles", $realtime, check_cycles);
    after_window = 1'b1;
    repeat (check_cycles) @(posedge core_clk);
    after_window = 1'b0;
    $display("reset-sim: %t: done", $realtime);
    verdict("mte_lane");
    $finish;
  end

endmodule
