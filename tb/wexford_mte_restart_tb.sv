// Wexford-MTE restart testbench with skewed links
`timescale 1ns/1ps

module wexford_mte_restart_tb;

  // Register map
  localparam logic [11:0] REG_ID      = 12'h000;
  localparam logic [11:0] REG_CTRL    = 12'h004;
  localparam logic [11:0] REG_STATUS  = 12'h008;
  localparam logic [11:0] REG_HOLDOFF = 12'h014;
  localparam logic [31:0] ID_VALUE    = 32'h4D544531;
  localparam logic [31:0] CTRL_RUN    = 32'h000000F1;

  // Restart frame types
  localparam logic [1:0] TYPE_REQUEST = 2'd2;
  localparam logic [1:0] TYPE_ANSWER  = 2'd3;

  // Protocol constants and run sizes
  localparam int  CORE_RESET_CORE_CYCLES = 16;
  localparam int  UNIT_CYCLES            = 1024;
  localparam int  HOLDOFF_UNITS          = 1;
  localparam int  HOLDOFF_FLOOR_UNITS    = 12;
  localparam int  AHB_WAIT_LIMIT         = 400;
  localparam real SYMBOL_NS              = 8.0;
  localparam int  HEADER_SYMBOLS         = 30;
  localparam int  DATA_FRAME_SYMBOLS     = 158;
  localparam int  SHORT_FIBER_SYMBOLS    = 250;
  localparam int  LONG_FIBER_SYMBOLS     = 4375;
  localparam int  LONG_LINK              = 1;
  localparam int  MAX_BEATS              = 40;
  localparam real FLOW_WINDOW_US         = 25.0;
  localparam int  FLOW_WINDOWS           = 2;
  localparam real DRAIN_LIMIT_US         = 150.0;
  localparam real MARGIN_US              = 10.0;
  localparam int  END_A                  = 0;
  localparam int  END_B                  = 1;

  // Run settings
  string  test_name;
  string  run_name;
  real    offset_us;
  real    bringup_reset_us;

  initial begin
    offset_us = 19.4;
    bringup_reset_us = 10.0;
    void'($value$plusargs("offset_us=%f", offset_us));
    void'($value$plusargs("bringup_reset_us=%f", bringup_reset_us));
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "offset";
    end
    if (test_name == "bringup_copy") begin
      run_name = $sformatf("bringup_copy, A reset %0.1f us after bring-up", bringup_reset_us);
    end else begin
      run_name = $sformatf("offset %0.1f us", offset_us);
    end
  end

  // Clocks, each end with its own core, bus and recovered clocks
  real    core_period_ns [2];
  longint core_period_fs [2];
  logic   core_clk [2];
  logic   hclk [2];
  logic   rx_clk [2][4];
  longint rx_period_fs [2][4];
  longint rx_phase_fs [2][4];

  initial begin
    core_period_ns[END_A] = 8.51;
    if ($value$plusargs("period_ns=%f", core_period_ns[END_A])) begin
      $display("bench: core_clk period %0.3f ns", core_period_ns[END_A]);
    end
    core_period_ns[END_B] = core_period_ns[END_A] * 1.00005;
    for (int side = 0; side < 2; side++) begin
      core_period_fs[side] = longint'(core_period_ns[side] * 1.0e6);
    end
    rx_period_fs[END_A] = '{64'd7999200, 64'd7999700, 64'd8000300, 64'd8000800};
    rx_period_fs[END_B] = '{64'd8000500, 64'd7999400, 64'd8000100, 64'd7999900};
    rx_phase_fs[END_A] = '{64'd1300000, 64'd3700000, 64'd5100000, 64'd6900000};
    rx_phase_fs[END_B] = '{64'd600000, 64'd2900000, 64'd4400000, 64'd7300000};
  end

  for (genvar side = 0; side < 2; side++) begin : g_clock
    wexford_mte_clock u_core_clock (.period_fs(core_period_fs[side]), .phase_fs(64'd1700000 * side), .run(1'b1),
                                    .clk(core_clk[side]));
    wexford_mte_clock u_hclk_clock (.period_fs(64'd20000000), .phase_fs(64'd2500000 + 64'd9000000 * side),
                                    .run(1'b1), .clk(hclk[side]));
    for (genvar link = 0; link < 4; link++) begin : g_rx
      wexford_mte_clock u_clock (.period_fs(rx_period_fs[side][link]), .phase_fs(rx_phase_fs[side][link]),
                                 .run(1'b1), .clk(rx_clk[side][link]));
    end
  end

  // Ports of both ends
  logic        core_rst_n [2];
  logic        hresetn [2];
  logic        rx_rst_n [2][4];
  logic [7:0]  rx_data [2][4];
  logic        rx_k [2][4];
  logic [15:0] tx_data [2][4];
  logic [1:0]  tx_k [2][4];
  logic        tx_valid [2][4];
  logic        tx_ready [2][4];
  logic [63:0] s_axis_tdata [2];
  logic [7:0]  s_axis_tkeep [2];
  logic        s_axis_tlast [2];
  logic        s_axis_tvalid [2];
  logic        s_axis_tready [2];
  logic [63:0] m_axis_tdata [2];
  logic [7:0]  m_axis_tkeep [2];
  logic        m_axis_tlast [2];
  logic        m_axis_tvalid [2];
  logic        m_axis_tready [2];
  logic        hsel [2];
  logic [11:0] haddr [2];
  logic [1:0]  htrans [2];
  logic        hwrite [2];
  logic [2:0]  hsize [2];
  logic [2:0]  hburst [2];
  logic [3:0]  hprot [2];
  logic [31:0] hwdata [2];
  logic        hreadyout [2];
  logic        hresp [2];
  logic [31:0] hrdata [2];
  logic        irq [2];
  logic [19:0] scan_out [2];

  for (genvar side = 0; side < 2; side++) begin : g_end
    wexford_mte u_block (
      .rx_clk0       (rx_clk[side][0]),
      .rx_rst_n0     (rx_rst_n[side][0]),
      .rx_data0      (rx_data[side][0]),
      .rx_k0         (rx_k[side][0]),
      .tx_data0      (tx_data[side][0]),
      .tx_k0         (tx_k[side][0]),
      .tx_valid0     (tx_valid[side][0]),
      .tx_ready0     (tx_ready[side][0]),
      .rx_clk1       (rx_clk[side][1]),
      .rx_rst_n1     (rx_rst_n[side][1]),
      .rx_data1      (rx_data[side][1]),
      .rx_k1         (rx_k[side][1]),
      .tx_data1      (tx_data[side][1]),
      .tx_k1         (tx_k[side][1]),
      .tx_valid1     (tx_valid[side][1]),
      .tx_ready1     (tx_ready[side][1]),
      .rx_clk2       (rx_clk[side][2]),
      .rx_rst_n2     (rx_rst_n[side][2]),
      .rx_data2      (rx_data[side][2]),
      .rx_k2         (rx_k[side][2]),
      .tx_data2      (tx_data[side][2]),
      .tx_k2         (tx_k[side][2]),
      .tx_valid2     (tx_valid[side][2]),
      .tx_ready2     (tx_ready[side][2]),
      .rx_clk3       (rx_clk[side][3]),
      .rx_rst_n3     (rx_rst_n[side][3]),
      .rx_data3      (rx_data[side][3]),
      .rx_k3         (rx_k[side][3]),
      .tx_data3      (tx_data[side][3]),
      .tx_k3         (tx_k[side][3]),
      .tx_valid3     (tx_valid[side][3]),
      .tx_ready3     (tx_ready[side][3]),
      .s_axis_tdata  (s_axis_tdata[side]),
      .s_axis_tkeep  (s_axis_tkeep[side]),
      .s_axis_tlast  (s_axis_tlast[side]),
      .s_axis_tvalid (s_axis_tvalid[side]),
      .s_axis_tready (s_axis_tready[side]),
      .m_axis_tdata  (m_axis_tdata[side]),
      .m_axis_tkeep  (m_axis_tkeep[side]),
      .m_axis_tlast  (m_axis_tlast[side]),
      .m_axis_tvalid (m_axis_tvalid[side]),
      .m_axis_tready (m_axis_tready[side]),
      .hclk          (hclk[side]),
      .hresetn       (hresetn[side]),
      .hsel          (hsel[side]),
      .haddr         (haddr[side]),
      .htrans        (htrans[side]),
      .hwrite        (hwrite[side]),
      .hsize         (hsize[side]),
      .hburst        (hburst[side]),
      .hprot         (hprot[side]),
      .hwdata        (hwdata[side]),
      .hready        (hreadyout[side]),
      .hreadyout     (hreadyout[side]),
      .hresp         (hresp[side]),
      .hrdata        (hrdata[side]),
      .irq           (irq[side]),
      .core_clk      (core_clk[side]),
      .core_rst_n    (core_rst_n[side]),
      .test_clk      (1'b0),
      .test_mode     (1'b0),
      .scan_en       (1'b0),
      .scan_in       (20'd0),
      .scan_out      (scan_out[side])
    );
  end

  // Links from lane i of one end to lane i of the other, each run by the
  // receiver's recovered clock
  int          link_delay [4];
  logic        link_unlock [2][4];
  logic [5:0]  request_session [2];
  logic [8:0]  capture_symbols [2][4][160];
  int          capture_length [2][4];
  int          capture_id [2][4];
  logic        sent_strobe [2][4];
  logic [1:0]  sent_type [2][4];
  logic [5:0]  sent_session [2][4];
  logic [15:0] sent_seq [2][4];
  logic [7:0]  sent_lseq [2][4];
  logic [191:0] sent_header [2][4];
  logic        sent_cut [2][4];
  int          frames_data [2][4];
  int          frames_other [2][4];
  int          frames_request [2][4];
  int          frames_answer [2][4];
  int          dropped_data [2][4];
  int          dropped_other [2][4];
  int          errors_injected [2][4];
  int          copies_sent [2][4];
  int          link_misses [2][4];

  for (genvar side = 0; side < 2; side++) begin : g_fiber
    for (genvar link = 0; link < 4; link++) begin : g_link
      wexford_mte_link u_link (
        .core_clk            (core_clk[side]),
        .core_rst_n          (core_rst_n[side]),
        .link_clk            (rx_clk[1 - side][link]),
        .tx_data             (tx_data[side][link]),
        .tx_k                (tx_k[side][link]),
        .tx_valid            (tx_valid[side][link]),
        .tx_ready            (tx_ready[side][link]),
        .rx_rst_n            (rx_rst_n[1 - side][link]),
        .rx_data             (rx_data[1 - side][link]),
        .rx_k                (rx_k[1 - side][link]),
        .link_index          (4 * side + link),
        .delay_symbols       (link_delay[link]),
        .unlock              (link_unlock[1 - side][link]),
        .release_at_frame    (1'b0),
        .release_lead        (0),
        .tx_halt             (1'b0),
        .loss_data_permille  (0),
        .loss_other_permille (0),
        .drop_data_request   (0),
        .drop_other_request  (0),
        .error_request       (0),
        .error_frame_kind    (0),
        .error_offset        (0),
        .error_mask          (9'd0),
        .error_replace       (1'b0),
        .copy_request        (0),
        .copy_source_offset  (0),
        .copy_source_mask    (9'd0),
        .capture_symbols     (capture_symbols[side][link]),
        .capture_length      (capture_length[side][link]),
        .capture_id          (capture_id[side][link]),
        .copy_enable         (1'b0),
        .copy_target_offset  (-1),
        .copy_target_mask    (9'd0),
        .foreign_symbols     (capture_symbols[side][link]),
        .foreign_length      (capture_length[side][link]),
        .foreign_id          (capture_id[side][link]),
        .foreign_requester   (request_session[1 - side]),
        .sent_strobe         (sent_strobe[side][link]),
        .sent_type           (sent_type[side][link]),
        .sent_session        (sent_session[side][link]),
        .sent_seq            (sent_seq[side][link]),
        .sent_lseq           (sent_lseq[side][link]),
        .sent_header         (sent_header[side][link]),
        .sent_cut            (sent_cut[side][link]),
        .frames_data         (frames_data[side][link]),
        .frames_other        (frames_other[side][link]),
        .frames_request      (frames_request[side][link]),
        .frames_answer       (frames_answer[side][link]),
        .dropped_data        (dropped_data[side][link]),
        .dropped_other       (dropped_other[side][link]),
        .errors_injected     (errors_injected[side][link]),
        .copies_sent         (copies_sent[side][link]),
        .protocol_misses     (link_misses[side][link])
      );
    end
  end

  // User traffic, stream 0 from A to B and stream 1 from B to A
  int     packet_request [2];
  longint loss_below [2];
  int     packets_taken [2];
  longint beats_taken [2];
  longint next_expected [2];
  longint beats_delivered [2];
  longint beats_lost [2];
  int     stream_misses [2];
  int     ahb_misses [2];

  for (genvar side = 0; side < 2; side++) begin : g_traffic
    wexford_mte_stream u_stream (
      .source_clk      (core_clk[side]),
      .source_rst_n    (core_rst_n[side]),
      .s_tdata         (s_axis_tdata[side]),
      .s_tkeep         (s_axis_tkeep[side]),
      .s_tlast         (s_axis_tlast[side]),
      .s_tvalid        (s_axis_tvalid[side]),
      .s_tready        (s_axis_tready[side]),
      .sink_clk        (core_clk[1 - side]),
      .m_tdata         (m_axis_tdata[1 - side]),
      .m_tkeep         (m_axis_tkeep[1 - side]),
      .m_tlast         (m_axis_tlast[1 - side]),
      .m_tvalid        (m_axis_tvalid[1 - side]),
      .m_tready        (m_axis_tready[1 - side]),
      .stream_id       (side),
      .packet_request  (packet_request[side]),
      .max_beats       (MAX_BEATS),
      .loss_below      (loss_below[side]),
      .packets_taken   (packets_taken[side]),
      .beats_taken     (beats_taken[side]),
      .next_expected   (next_expected[side]),
      .beats_delivered (beats_delivered[side]),
      .beats_lost      (beats_lost[side]),
      .misses          (stream_misses[side])
    );

    wexford_mte_ahb_master u_ahb (
      .hclk      (hclk[side]),
      .hresetn   (hresetn[side]),
      .hsel      (hsel[side]),
      .haddr     (haddr[side]),
      .htrans    (htrans[side]),
      .hwrite    (hwrite[side]),
      .hsize     (hsize[side]),
      .hburst    (hburst[side]),
      .hprot     (hprot[side]),
      .hwdata    (hwdata[side]),
      .hreadyout (hreadyout[side]),
      .hresp     (hresp[side]),
      .hrdata    (hrdata[side]),
      .misses    (ahb_misses[side])
    );
  end

  // Bench state
  int      bench_misses;
  logic    trace_frames;
  int      session [2];
  realtime release_ns [2];
  realtime request_ns [2][$];
  int      request_link [2][$];

  // Session handshake as seen on the fibers. An end takes the peer's
  // session when it sends an answer that is not a repeat, or when an answer
  // to its own request reaches it while it still waits for one.
  int      own_session [2];
  int      peer_taken [2];
  realtime peer_taken_ns [2];
  logic    waiting [2];
  logic    answered [2];
  logic    answer_taken [2];
  int      fresh_answers [2];

  initial begin
    bench_misses = 0;
    trace_frames = $test$plusargs("trace_frames");
    for (int side = 0; side < 2; side++) begin
      core_rst_n[side] = 1'b1;
      hresetn[side] = 1'b1;
      packet_request[side] = 0;
      loss_below[side] = 0;
      session[side] = 0;
      release_ns[side] = 0.0;
      request_session[side] = '0;
      own_session[side] = -1;
      peer_taken[side] = -1;
      peer_taken_ns[side] = -1.0;
      waiting[side] = 1'b0;
      answered[side] = 1'b0;
      answer_taken[side] = 1'b0;
      fresh_answers[side] = 0;
      for (int link = 0; link < 4; link++) begin
        link_unlock[side][link] = 1'b1;
      end
    end
    for (int link = 0; link < 4; link++) begin
      link_delay[link] = (link == LONG_LINK) ? LONG_FIBER_SYMBOLS : SHORT_FIBER_SYMBOLS;
    end
  end

  function automatic string end_name(input int side);
    return side ? "B" : "A";
  endfunction

  // Follow the frames that each end sends, where they enter the fiber
  for (genvar side = 0; side < 2; side++) begin : g_log
    for (genvar link = 0; link < 4; link++) begin : g_link
      always @(posedge rx_clk[1 - side][link]) begin
        if (sent_strobe[side][link] && trace_frames) begin
          $display("frame %0t end %s link %0d: type %0d session %0d seq %04h cum %04h cut %0d", $realtime,
                   end_name(side), link, sent_type[side][link], sent_session[side][link], sent_seq[side][link],
                   sent_header[side][link][47:32], sent_cut[side][link]);
        end
        if (sent_strobe[side][link] && !sent_cut[side][link]) begin
          note_frame(side, link, sent_type[side][link], int'(sent_session[side][link]),
                     int'(sent_header[side][link][37:32]));
        end
      end
    end
  end

  task automatic note_frame(input int side, input int link, input logic [1:0] kind, input int frame_session,
                            input int named_session);
    logic fresh;
    case (kind)
      TYPE_REQUEST: begin
        if (!waiting[side] || frame_session != int'(request_session[side])) begin
          waiting[side] = 1'b1;
          answered[side] = 1'b0;
          answer_taken[side] = 1'b0;
          $display("bench: %0t end %s requests session %0d, first on link %0d", $realtime, end_name(side),
                   frame_session, link);
        end
        request_session[side] = 6'(frame_session);
        request_ns[side].push_back($realtime);
        request_link[side].push_back(link);
      end

      // A repeat answer names the peer session that the end already has
      // and keeps its own session. Any other answer drops the end's
      // outstanding cells, so what its stream took so far may be lost.
      TYPE_ANSWER: begin
        fresh = (named_session != peer_taken[side]) || (frame_session != own_session[side]);
        if (fresh) begin
          fresh_answers[side]++;
          peer_taken[side] = named_session;
          peer_taken_ns[side] = $realtime;
          answered[side] = 1'b1;
          loss_below[side] = beats_taken[side];
          $display("bench: %0t end %s answers session %0d on link %0d with session %0d", $realtime, end_name(side),
                   named_session, link, frame_session);
        end
        fork
          begin
            #(link_delay[link] * SYMBOL_NS);
            take_answer(1 - side, link, frame_session, named_session);
          end
        join_none
      end
      default: ;
    endcase
    own_session[side] = frame_session;
  endtask

  // An answer reaches the requester, which takes only the first one while
  // it still waits
  task automatic take_answer(input int side, input int link, input int answer_session, input int named_session);
    if (waiting[side] && named_session == int'(request_session[side]) && !answered[side] && !answer_taken[side]) begin
      answer_taken[side] = 1'b1;
      peer_taken[side] = answer_session;
      peer_taken_ns[side] = $realtime;
      $display("bench: %0t end %s takes the answer on link %0d, peer session %0d", $realtime, end_name(side), link,
               answer_session);
    end
  endtask

  // Report a miss of the bench's own checks
  function automatic void miss(input string text);
    bench_misses++;
    if (bench_misses <= 40) begin
      $display("MISS %0t: %s", $realtime, text);
    end
  endfunction

  function automatic int total_misses();
    int total;
    total = bench_misses;
    for (int side = 0; side < 2; side++) begin
      total += stream_misses[side] + ahb_misses[side];
      for (int link = 0; link < 4; link++) begin
        total += link_misses[side][link];
      end
    end
    return total;
  endfunction

  // End the run with its verdict
  task automatic finish_run();
    int total;
    total = total_misses();
    for (int side = 0; side < 2; side++) begin
      $display("bench: stream %s to %s: %0d beats taken, %0d delivered, %0d lost at restarts", end_name(side),
               end_name(1 - side), beats_taken[side], beats_delivered[side], beats_lost[side]);
    end
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("bench: %0d misses", total);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Stop a run that hangs
  task automatic start_watchdog(input real limit_us);
    fork
      begin
        #(limit_us * 1000.0);
        miss($sformatf("watchdog: run still going after %0.0f us", limit_us));
        finish_run();
      end
    join_none
  endtask

  task automatic wait_us(input real microseconds);
    #(microseconds * 1000.0);
  endtask

  // Register access on one end, 1 ns after an edge of its hclk
  task automatic ahb_access(input int side, input logic write, input logic [11:0] address,
                            input logic [31:0] write_data, output logic [31:0] read_data);
    logic response;
    int   waits;
    @(posedge hclk[side]);
    #1;
    if (side == END_A) begin
      g_traffic[0].u_ahb.transfer(write, address, 3'd2, write_data, AHB_WAIT_LIMIT, read_data, response, waits);
    end else begin
      g_traffic[1].u_ahb.transfer(write, address, 3'd2, write_data, AHB_WAIT_LIMIT, read_data, response, waits);
    end
    if (waits < 0 || response) begin
      miss($sformatf("end %s: AHB %s of %03h: response %0d, %0d wait states", end_name(side),
                     write ? "write" : "read", address, response, waits));
    end
  endtask

  task automatic reg_read(input int side, input logic [11:0] address, output logic [31:0] value);
    ahb_access(side, 1'b0, address, 32'd0, value);
  endtask

  task automatic reg_write(input int side, input logic [11:0] address, input logic [31:0] value);
    logic [31:0] unused;
    ahb_access(side, 1'b1, address, value, unused);
  endtask

  // Hold-off after a core reset: HOLDOFF units, never fewer than 12
  function automatic real holdoff_ns(input int side);
    return real'((HOLDOFF_UNITS > HOLDOFF_FLOOR_UNITS) ? HOLDOFF_UNITS : HOLDOFF_FLOOR_UNITS) * UNIT_CYCLES *
           core_period_ns[side];
  endfunction

  function automatic real fiber_ns(input int link);
    return real'(link_delay[link]) * SYMBOL_NS;
  endfunction

  // Time from a core release until both ends are back in a session: the
  // hold-off, two request repeats, two round trips of a short link with
  // their restart frames, and a margin
  function automatic real restart_limit_us(input int side);
    return (holdoff_ns(side) + 2.0 * UNIT_CYCLES * core_period_ns[side] +
            4.0 * (SHORT_FIBER_SYMBOLS + HEADER_SYMBOLS) * SYMBOL_NS) / 1000.0 + MARGIN_US;
  endfunction

  // Time until user data flows again: a cell that takes the long link
  // holds back the cells behind it in the reorder buffer
  function automatic real flow_limit_us(input int side);
    return restart_limit_us(side) + (LONG_FIBER_SYMBOLS + DATA_FRAME_SYMBOLS) * SYMBOL_NS / 1000.0 + MARGIN_US;
  endfunction

  // Wait until both ends report a session with every link usable, or give up
  task automatic wait_both_established(input realtime from_ns, input real limit_us, input string what);
    logic [31:0] value;
    logic        done [2];
    done = '{1'b0, 1'b0};
    while (!(done[0] && done[1]) && $realtime < from_ns + limit_us * 1000.0) begin
      for (int side = 0; side < 2; side++) begin
        if (!done[side]) begin
          reg_read(side, REG_STATUS, value);
          if (value[2] && value[7:4] == 4'hF) begin
            done[side] = 1'b1;
            session[side] = int'(value[21:16]);
            $display("bench: %0t %s: end %s in session %0d, %0.2f us after the release", $realtime, what,
                     end_name(side), session[side], ($realtime - from_ns) / 1000.0);
          end
        end
      end
      wait_us(0.25);
    end
    for (int side = 0; side < 2; side++) begin
      if (!done[side]) begin
        reg_read(side, REG_STATUS, value);
        miss($sformatf("%s: end %s STATUS %08h %0.1f us after the release, limit %0.1f us", what, end_name(side),
                       value, ($realtime - from_ns) / 1000.0, limit_us));
      end
    end
  endtask

  // Hold one end in reset with its links locked and write its configuration
  task automatic configure(input int side);
    logic [31:0] value;
    core_rst_n[side] = 1'b0;
    hresetn[side] = 1'b0;
    repeat (CORE_RESET_CORE_CYCLES + 4) @(posedge core_clk[side]);
    @(posedge hclk[side]);
    #1;
    hresetn[side] = 1'b1;
    repeat (2) @(posedge hclk[side]);
    reg_read(side, REG_ID, value);
    if (value != ID_VALUE) begin
      miss($sformatf("end %s: ID reads %08h", end_name(side), value));
    end
    reg_write(side, REG_HOLDOFF, HOLDOFF_UNITS);
    reg_write(side, REG_CTRL, CTRL_RUN);
    for (int link = 0; link < 4; link++) begin
      link_unlock[side][link] = 1'b0;
    end
  endtask

  task automatic release_core(input int side);
    @(posedge core_clk[side]);
    #1;
    core_rst_n[side] = 1'b1;
    release_ns[side] = $realtime;
  endtask

  // Pulse one end's core reset at its minimum length. The end forgets its
  // peer, and what its stream took before the release may be lost.
  task automatic pulse_core_reset(input int side);
    @(posedge core_clk[side]);
    #1;
    loss_below[side] = beats_taken[side];
    core_rst_n[side] = 1'b0;
    peer_taken[side] = -1;
    waiting[side] = 1'b0;
    answered[side] = 1'b0;
    answer_taken[side] = 1'b0;
    $display("bench: %0t end %s core reset", $realtime, end_name(side));
    repeat (CORE_RESET_CORE_CYCLES) @(posedge core_clk[side]);
    #1;
    core_rst_n[side] = 1'b1;
    release_ns[side] = $realtime;
    loss_below[side] = beats_taken[side];
  endtask

  // Check that user data moves both ways in a window
  task automatic check_flow(input real window_us, input string what);
    longint delivered_before [2];
    for (int side = 0; side < 2; side++) begin
      delivered_before[side] = beats_delivered[side];
    end
    wait_us(window_us);
    for (int side = 0; side < 2; side++) begin
      $display("bench: %0t %s: %0d beats from %s to %s in %0.0f us", $realtime, what,
               beats_delivered[side] - delivered_before[side], end_name(side), end_name(1 - side), window_us);
      if (beats_delivered[side] == delivered_before[side]) begin
        miss($sformatf("%s: traffic stopped, no beat from %s reached %s in %0.0f us", what, end_name(side),
                       end_name(1 - side), window_us));
      end
    end
  endtask

  // Each end must take the session that the other end sends
  task automatic check_sessions(input string what);
    logic [31:0] value [2];
    logic        split;
    for (int side = 0; side < 2; side++) begin
      reg_read(side, REG_STATUS, value[side]);
    end
    split = 1'b0;
    for (int side = 0; side < 2; side++) begin
      if (int'(value[side][21:16]) != own_session[side]) begin
        miss($sformatf("%s: end %s reports session %0d in STATUS and sends session %0d", what, end_name(side),
                       value[side][21:16], own_session[side]));
      end
      if (peer_taken[1 - side] != own_session[side]) begin
        split = 1'b1;
      end
    end
    $display("bench: %0t %s: end A sends session %0d and took B's session %0d, end B sends session %0d and took A's session %0d",
             $realtime, what, own_session[END_A], peer_taken[END_A], own_session[END_B], peer_taken[END_B]);
    if (split) begin
      miss($sformatf("%s: sessions split, end A sends session %0d and keeps B's session %0d (taken at %0.2f us), end B sends session %0d and keeps A's session %0d (taken at %0.2f us)",
                     what, own_session[END_A], peer_taken[END_A], peer_taken_ns[END_A] / 1000.0, own_session[END_B],
                     peer_taken[END_B], peer_taken_ns[END_B] / 1000.0));
    end
  endtask

  // Wait until every request sent so far has reached the other end on every link
  task automatic wait_copies_arrived();
    realtime last_request_ns;
    last_request_ns = 0.0;
    for (int side = 0; side < 2; side++) begin
      if (request_ns[side].size() != 0 && request_ns[side][$] > last_request_ns) begin
        last_request_ns = request_ns[side][$];
      end
    end
    if ($realtime < last_request_ns + fiber_ns(LONG_LINK) + 2000.0) begin
      #(last_request_ns + fiber_ns(LONG_LINK) + 2000.0 - $realtime);
    end
    $display("bench: %0t every copy of the requests has arrived", $realtime);
  endtask

  // Let every stream finish its packet and drain
  task automatic drain(input real limit_us);
    realtime give_up;
    for (int side = 0; side < 2; side++) begin
      packet_request[side] = packets_taken[side] + 1;
    end
    give_up = $realtime + limit_us * 1000.0;
    while ((next_expected[0] != beats_taken[0] || next_expected[1] != beats_taken[1] ||
            packets_taken[0] < packet_request[0] || packets_taken[1] < packet_request[1]) && $realtime < give_up) begin
      wait_us(1.0);
    end
    for (int side = 0; side < 2; side++) begin
      $display("bench: %0t drain: %0d of %0d beats from %s reached %s, %0d lost at restarts", $realtime,
               next_expected[side], beats_taken[side], end_name(side), end_name(1 - side), beats_lost[side]);
      if (next_expected[side] != beats_taken[side]) begin
        miss($sformatf("beats %0d to %0d from %s never reached %s", next_expected[side], beats_taken[side] - 1,
                       end_name(side), end_name(1 - side)));
      end
    end
  endtask

  // Bring both ends up together and start traffic both ways
  task automatic bring_up();
    $display("bench: fibers %0.0f, %0.0f, %0.0f and %0.0f ns, HOLDOFF %0d at both ends", fiber_ns(0), fiber_ns(1),
             fiber_ns(2), fiber_ns(3), HOLDOFF_UNITS);
    fork
      configure(END_A);
      configure(END_B);
    join
    wait_us(0.2);
    fork
      release_core(END_A);
      release_core(END_B);
    join
    wait_both_established(release_ns[END_A], restart_limit_us(END_A), "bring-up");
    for (int side = 0; side < 2; side++) begin
      packet_request[side] = 1000000;
    end
  endtask

  // Wait for a beat that each end took after a release to reach the other end
  task automatic wait_flow(input realtime from_ns, input longint taken_at_release [2], input real limit_us,
                           input string what);
    realtime flow_ns [2];
    flow_ns = '{-1.0, -1.0};
    while ((flow_ns[0] < 0.0 || flow_ns[1] < 0.0) && $realtime < from_ns + limit_us * 1000.0) begin
      for (int side = 0; side < 2; side++) begin
        if (flow_ns[side] < 0.0 && next_expected[side] > taken_at_release[side]) begin
          flow_ns[side] = $realtime;
          $display("bench: %0t first beat that %s took after %s reached %s, %0.1f us after the release", $realtime,
                   end_name(side), what, end_name(1 - side), (flow_ns[side] - from_ns) / 1000.0);
        end
      end
      wait_us(0.5);
    end
    for (int side = 0; side < 2; side++) begin
      if (flow_ns[side] < 0.0) begin
        miss($sformatf("traffic stopped, no beat that %s took after %s reached %s within %0.1f us", end_name(side),
                       what, end_name(1 - side), limit_us));
      end
    end
  endtask

  // Check flow and sessions once every copy of every request has arrived,
  // then drain and report what never arrived
  task automatic check_settled(input string what, input string setting);
    int undelivered [2];

    wait_copies_arrived();
    for (int window = 0; window < FLOW_WINDOWS; window++) begin
      check_flow(FLOW_WINDOW_US, what);
    end
    check_sessions(what);
    for (int side = 0; side < 2; side++) begin
      $display("bench: end %s sent %0d answers that were not repeats", end_name(side), fresh_answers[side]);
    end

    drain(DRAIN_LIMIT_US);
    for (int side = 0; side < 2; side++) begin
      undelivered[side] = int'(beats_taken[side] - next_expected[side]);
    end
    $display("FIGURE restart_undelivered_beats %0d (A to B %0d, B to A %0d, %s)",
             undelivered[END_A] + undelivered[END_B], undelivered[END_A], undelivered[END_B], setting);
    $display("FIGURE restart_lost_beats %0d (A to B %0d, B to A %0d, lost at the restarts)",
             beats_lost[END_A] + beats_lost[END_B], beats_lost[END_A], beats_lost[END_B]);
  endtask

  // Runs
  initial begin
    $display("bench: run %s", run_name);
    #1;
    case (test_name)
      "offset":       run_restarts();
      "bringup_copy": run_bringup_copy();
      default:        miss($sformatf("no run named %s", test_name));
    endcase
    finish_run();
  end

  // Both ends at HOLDOFF 1 with link 1 33 us longer than the rest. A is
  // reset, then B at the offset after A's first request left, so that the
  // copies of A's requests on link 1 reach B after its release.
  task automatic run_restarts();
    realtime     first_request_ns;
    realtime     arrival_ns;
    longint      taken_at_release [2];
    int          late_copies;

    start_watchdog(1500.0);
    bring_up();

    // Let every copy of the bring-up requests arrive before A's reset, since a
    // reset within one round trip of a restart is a different case
    wait_copies_arrived();
    check_flow(FLOW_WINDOW_US, "after bring-up");

    // Reset A and wait for its first request
    request_ns[END_A].delete();
    request_link[END_A].delete();
    pulse_core_reset(END_A);
    while (request_ns[END_A].size() == 0 && $realtime < release_ns[END_A] + restart_limit_us(END_A) * 1000.0) begin
      @(posedge core_clk[END_A]);
    end
    if (request_ns[END_A].size() == 0) begin
      miss("end A sent no restart request after its core reset");
      return;
    end
    first_request_ns = request_ns[END_A][0];
    $display("bench: %0t end A's first request left %0.2f us after its release", $realtime,
             (first_request_ns - release_ns[END_A]) / 1000.0);

    // Reset B at the offset. The wait for the request ends on a later core
    // edge, so a small offset may have passed already.
    if (first_request_ns + offset_us * 1000.0 > $realtime) begin
      #(first_request_ns + offset_us * 1000.0 - $realtime);
    end
    pulse_core_reset(END_B);
    for (int side = 0; side < 2; side++) begin
      taken_at_release[side] = beats_taken[side];
    end
    $display("bench: %0t end B released %0.2f us after A's first request left", $realtime,
             (release_ns[END_B] - first_request_ns) / 1000.0);

    // Count the copies of A's requests that reach B after its release
    late_copies = 0;
    foreach (request_ns[END_A][index]) begin
      arrival_ns = request_ns[END_A][index] + fiber_ns(request_link[END_A][index]);
      if (request_ns[END_A][index] < release_ns[END_B] && arrival_ns > release_ns[END_B]) begin
        late_copies++;
      end
    end
    $display("bench: %0d copies of A's requests reach B after its release", late_copies);
    if (late_copies == 0) begin
      miss("no copy of A's requests reaches B after its release, so the run shows nothing");
    end

    // Wait for both sessions and for traffic both ways
    wait_both_established(release_ns[END_B], restart_limit_us(END_B), "both restarts");
    wait_flow(release_ns[END_B], taken_at_release, flow_limit_us(END_B), "B's release");

    check_settled("after both restarts", $sformatf("offset %0.1f us", offset_us));
  endtask

  // Both ends at HOLDOFF 1. A is reset soon after bring-up, while B's
  // bring-up requests on link 1 are still in flight, and they reach A after
  // HOLDOFF units from its release. Only the floor of the hold-off keeps A
  // from answering them as a new restart of B.
  task automatic run_bringup_copy();
    realtime established_ns;
    realtime unfloored_end_ns;
    realtime arrival_ns;
    longint  taken_at_release [2];
    int      late_copies;

    start_watchdog(1500.0);
    bring_up();
    established_ns = $realtime;

    // Reset A while B's requests are on link 1
    wait_us(bringup_reset_us);
    pulse_core_reset(END_A);
    for (int side = 0; side < 2; side++) begin
      taken_at_release[side] = beats_taken[side];
    end
    unfloored_end_ns = release_ns[END_A] + real'(HOLDOFF_UNITS * UNIT_CYCLES) * core_period_ns[END_A];
    $display("bench: %0t end A released %0.2f us after bring-up, HOLDOFF units end at %0t and the hold-off at %0t",
             $realtime, (release_ns[END_A] - established_ns) / 1000.0, unfloored_end_ns,
             release_ns[END_A] + holdoff_ns(END_A));

    // Count the copies of B's requests that reach A after HOLDOFF units
    late_copies = 0;
    foreach (request_ns[END_B][index]) begin
      arrival_ns = request_ns[END_B][index] + fiber_ns(request_link[END_B][index]);
      if (request_ns[END_B][index] < release_ns[END_A] && arrival_ns > unfloored_end_ns) begin
        late_copies++;
        $display("bench: B's request sent at %0t on link %0d reaches A at %0t, %0.2f us after A's release",
                 request_ns[END_B][index], request_link[END_B][index], arrival_ns,
                 (arrival_ns - release_ns[END_A]) / 1000.0);
      end
    end
    $display("bench: %0d copies of B's requests reach A after HOLDOFF units", late_copies);
    if (late_copies == 0) begin
      miss("no copy of B's requests reaches A after HOLDOFF units, so the run shows nothing");
    end

    // Wait for both sessions and for traffic both ways
    wait_both_established(release_ns[END_A], restart_limit_us(END_A), "restart of A");
    wait_flow(release_ns[END_A], taken_at_release, flow_limit_us(END_A), "A's release");

    check_settled("after the restart of A", $sformatf("A reset %0.1f us after bring-up", bringup_reset_us));
  endtask

endmodule
