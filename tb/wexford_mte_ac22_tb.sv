// Wexford-MTE restart request against a dispatch
`timescale 1ns/1ps

module wexford_mte_ac22_tb;

  // Register map
  localparam logic [11:0] REG_ID      = 12'h000;
  localparam logic [11:0] REG_CTRL    = 12'h004;
  localparam logic [11:0] REG_STATUS  = 12'h008;
  localparam logic [11:0] REG_HOLDOFF = 12'h014;
  localparam logic [11:0] REG_RTO_MIN = 12'h018;
  localparam logic [31:0] ID_VALUE    = 32'h4D544531;
  localparam logic [31:0] CTRL_RUN    = 32'h000000F1;

  // Symbols and frame types
  localparam logic [8:0] SYMBOL_IDLE  = 9'h1BC;
  localparam logic [8:0] SYMBOL_SOF   = 9'h1FB;
  localparam logic [8:0] SYMBOL_EOF   = 9'h1FD;
  localparam logic [1:0] TYPE_DATA    = 2'd0;
  localparam logic [1:0] TYPE_REQUEST = 2'd2;
  localparam logic [1:0] TYPE_ANSWER  = 2'd3;

  // Protocol constants
  localparam int  CORE_RESET_CORE_CYCLES = 16;
  localparam int  UNIT_CYCLES            = 1024;
  localparam int  HOLDOFF_UNITS          = 1;
  localparam int  HOLDOFF_FLOOR_UNITS    = 12;
  localparam int  RTO_MIN_UNITS          = 64;
  localparam int  TIMESTAMP_CYCLES       = 16;
  localparam int  SCAN_CYCLES            = 512;
  localparam int  LANE_SLOTS             = 56;
  localparam int  CELL_WORDS             = 16;
  localparam real SYMBOL_NS              = 8.0;
  localparam int  HEADER_SYMBOLS         = 30;
  localparam int  DATA_FRAME_SYMBOLS     = 158;
  localparam int  FRAME_SLOT_SYMBOLS     = 160;
  localparam int  AHB_WAIT_LIMIT         = 400;

  // Run sizes
  localparam int  MAX_BEATS              = 40;
  localparam int  SHORT_FIBER_SYMBOLS    = 1000;
  localparam int  SKEW_FIBER_SYMBOLS     = 3500;
  localparam int  SKEW_LINK              = 1;
  localparam int  LEAD_CYCLES            = 350;
  localparam real RESUME_US              = 10.0;
  localparam real MARGIN_US              = 10.0;
  localparam int  UNKNOWN_OFFSET         = -1000000;
  localparam int  END_A                  = 0;
  localparam int  END_B                  = 1;

  // Run settings
  string test_name;
  int    trials;
  int    first_offset;
  logic  trace_frames;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "equal";
    end
    trials = 24;
    first_offset = 0;
    void'($value$plusargs("trials=%d", trials));
    void'($value$plusargs("first_offset=%d", first_offset));
    trace_frames = $test$plusargs("trace_frames");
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

  // Fibers from lane i of one end to lane i of the other. The fibers from A
  // end in a loss stage ahead of B's receivers.
  int           link_delay [4];
  logic         link_unlock [2][4];
  logic [5:0]   request_session [2];
  logic [7:0]   fiber_data [2][4];
  logic         fiber_k [2][4];
  logic [8:0]   capture_symbols [2][4][160];
  int           capture_length [2][4];
  int           capture_id [2][4];
  logic         sent_strobe [2][4];
  logic [1:0]   sent_type [2][4];
  logic [5:0]   sent_session [2][4];
  logic [15:0]  sent_seq [2][4];
  logic [7:0]   sent_lseq [2][4];
  logic [191:0] sent_header [2][4];
  logic         sent_cut [2][4];
  int           frames_data [2][4];
  int           frames_other [2][4];
  int           frames_request [2][4];
  int           frames_answer [2][4];
  int           dropped_data [2][4];
  int           dropped_other [2][4];
  int           errors_injected [2][4];
  int           copies_sent [2][4];
  int           link_misses [2][4];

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
        .rx_data             (fiber_data[1 - side][link]),
        .rx_k                (fiber_k[1 - side][link]),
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

  // User traffic, stream 0 from A to B; B sends none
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
  longint  cycle_a;
  longint  ingress_cycle [$];
  realtime release_ns [2];

  // Trial state
  logic    trial_armed;
  realtime request_entry_ns;
  realtime request_arrival_ns;
  realtime request_pin_ns;
  longint  request_pin_cycle;
  longint  request_pin_beats;
  int      request_pin_link;
  logic    answer_seen;
  realtime answer_ns;
  logic [15:0] answer_seq;
  logic [5:0]  answer_session;
  logic [5:0]  answer_named;
  logic    first_chosen [4];
  logic [15:0] first_seq [4];
  logic    first_lost [4];
  logic    target_lost [2];
  int      frames_lost;
  longint  cell_first_beat [int];
  longint  cell_last_beat [int];
  logic [15:0] peer_point;
  realtime peer_point_ns;
  logic    peer_point_known;

  initial begin
    bench_misses = 0;
    cycle_a = 0;
    trial_armed = 1'b0;
    answer_seen = 1'b0;
    request_entry_ns = -1.0;
    request_arrival_ns = -1.0;
    request_pin_ns = -1.0;
    frames_lost = 0;
    peer_point_known = 1'b0;
    peer_point = '0;
    peer_point_ns = 0.0;
    for (int side = 0; side < 2; side++) begin
      core_rst_n[side] = 1'b1;
      hresetn[side] = 1'b1;
      packet_request[side] = 0;
      loss_below[side] = 0;
      release_ns[side] = 0.0;
      request_session[side] = '0;
      for (int link = 0; link < 4; link++) begin
        link_unlock[side][link] = 1'b1;
      end
    end
    for (int link = 0; link < 4; link++) begin
      first_chosen[link] = 1'b0;
      first_lost[link] = 1'b0;
    end
    target_lost = '{1'b0, 1'b0};
  end

  function automatic string end_name(input int side);
    return side ? "B" : "A";
  endfunction

  // Report a miss of the bench's own checks
  function automatic void miss(input string text);
    bench_misses++;
    if (bench_misses <= 40) begin
      $display("MISS %0t: %s", $realtime, text);
    end
  endfunction

  // Count A's cycles and note the cycle of every ingress beat
  always @(posedge core_clk[END_A]) begin
    cycle_a++;
    if (s_axis_tvalid[END_A] && s_axis_tready[END_A]) begin
      ingress_cycle.push_back(cycle_a);
    end
  end

  // Follow the frames on A's transmit pins
  int          tx_position [4];
  realtime     tx_start_ns [4];
  logic [7:0]  tx_header [4][24];
  logic [31:0] tx_word_beat [4][16];

  initial begin
    for (int link = 0; link < 4; link++) begin
      tx_position[link] = 0;
      tx_start_ns[link] = 0.0;
    end
  end

  // Note the answer, and choose the first frames to lose
  task automatic note_header(input int link);
    logic [1:0]  kind;
    logic [15:0] seq;
    kind = tx_header[link][0][1:0];
    seq = {tx_header[link][2], tx_header[link][1]};
    if (!trial_armed) begin
      return;
    end
    if (trace_frames) begin
      $display("frame %0t end A link %0d: type %0d session %0d seq %04h cum %04h rx_up %0h busy %0d", $realtime, link,
               kind, tx_header[link][0][7:2], seq, {tx_header[link][5], tx_header[link][4]},
               tx_header[link][11][5:2], tx_header[link][11][6]);
    end

    // The first answer names D for this trial
    if (kind == TYPE_ANSWER && !answer_seen) begin
      answer_seen = 1'b1;
      answer_ns = tx_start_ns[link];
      answer_seq = seq;
      answer_session = tx_header[link][0][7:2];
      answer_named = tx_header[link][4][5:0];
      $display("bench: %0t end A answers B's session %0d on link %0d with session %0d and D %04h", $realtime,
               answer_named, link, answer_session, answer_seq);
    end

    // Lose the first data frame on each link after the request reaches A
    if (kind == TYPE_DATA && request_pin_ns >= 0.0 && tx_start_ns[link] > request_pin_ns && !first_chosen[link]) begin
      first_chosen[link] = 1'b1;
      first_seq[link] = seq;
    end
  endtask

  // Note the beats that a data cell carries, from the numbers in its words
  task automatic note_cell(input int link);
    logic [15:0] seq;
    logic [3:0]  code;
    longint      first_beat;
    longint      last_beat;
    seq = {tx_header[link][2], tx_header[link][1]};
    first_beat = -1;
    last_beat = -1;
    for (int word = 0; word < 16; word++) begin
      code = tx_header[link][16 + word / 2][4 * (word % 2) +: 4];
      if (code != 4'h0) begin
        if (first_beat < 0) begin
          first_beat = longint'(tx_word_beat[link][word]);
        end
        last_beat = longint'(tx_word_beat[link][word]);
      end
    end
    if (trial_armed && first_beat >= 0 && !cell_first_beat.exists(int'(seq))) begin
      cell_first_beat[int'(seq)] = first_beat;
      cell_last_beat[int'(seq)] = last_beat;
    end
  endtask

  // Take one symbol of a frame
  task automatic take_symbol(input int link, input logic [8:0] symbol);
    int position;
    int payload;
    if (symbol == SYMBOL_SOF) begin
      tx_position[link] = 1;
      tx_start_ns[link] = $realtime;
      return;
    end
    if (tx_position[link] == 0) begin
      return;
    end
    if (symbol[8]) begin
      tx_position[link] = 0;
      return;
    end
    position = tx_position[link];
    if (position <= 24) begin
      tx_header[link][position - 1] = symbol[7:0];
      if (position == 24) begin
        note_header(link);
      end
    end else if (tx_header[link][0][1:0] == TYPE_DATA) begin
      payload = position - 25;
      if (payload % 8 < 4) begin
        tx_word_beat[link][payload / 8][8 * (payload % 8) +: 8] = symbol[7:0];
      end
      if (payload == 127) begin
        note_cell(link);
      end
    end
    tx_position[link] = position + 1;
  endtask

  // Split each transmit beat into its two symbols
  always @(posedge core_clk[END_A]) begin
    for (int link = 0; link < 4; link++) begin
      if (tx_valid[END_A][link] && tx_ready[END_A][link]) begin
        take_symbol(link, {tx_k[END_A][link][0], tx_data[END_A][link][7:0]});
        take_symbol(link, {tx_k[END_A][link][1], tx_data[END_A][link][15:8]});
      end
    end
  end

  // Watch B's requests enter the fibers, and B's D in its headers
  for (genvar link = 0; link < 4; link++) begin : g_watch_b
    always @(posedge rx_clk[END_A][link]) begin
      if (sent_strobe[END_B][link] && trace_frames && trial_armed) begin
        $display("frame %0t end B link %0d: type %0d session %0d seq %04h cum %04h rx_up %0h busy %0d cut %0d",
                 $realtime, link, sent_type[END_B][link], sent_session[END_B][link], sent_seq[END_B][link],
                 sent_header[END_B][link][47:32], sent_header[END_B][link][93:90], sent_header[END_B][link][94],
                 sent_cut[END_B][link]);
      end
      if (sent_strobe[END_B][link] && !sent_cut[END_B][link]) begin
        if (sent_type[END_B][link] == TYPE_REQUEST) begin
          request_session[END_B] = sent_session[END_B][link];
          if (trial_armed && request_entry_ns < 0.0) begin
            request_entry_ns = $realtime;
          end
          if (trial_armed && (request_arrival_ns < 0.0 ||
                              $realtime + fiber_ns(link) + real'(HEADER_SYMBOLS) * SYMBOL_NS < request_arrival_ns)) begin
            request_arrival_ns = $realtime + fiber_ns(link) + real'(HEADER_SYMBOLS) * SYMBOL_NS;
          end
        end else if (!sent_type[END_B][link][1]) begin
          if (!peer_point_known || sent_header[END_B][link][47:32] != peer_point) begin
            peer_point = sent_header[END_B][link][47:32];
            peer_point_ns = $realtime;
            peer_point_known = 1'b1;
          end
        end
      end
      if (sent_strobe[END_A][link] && !sent_cut[END_A][link] && sent_type[END_A][link] == TYPE_REQUEST) begin
        request_session[END_A] = sent_session[END_A][link];
      end
    end
  end

  // Note when B's first request of a trial has fully reached A's pins
  for (genvar link = 0; link < 4; link++) begin : g_arrival
    int position;
    initial position = 0;
    always @(posedge rx_clk[END_A][link]) begin
      if (rx_k[END_A][link] && rx_data[END_A][link] == SYMBOL_SOF[7:0]) begin
        position = 1;
      end else if (position == 1) begin
        position = (rx_data[END_A][link][1:0] == TYPE_REQUEST && !rx_k[END_A][link]) ? 2 : 0;
      end else if (position >= 2) begin
        position++;
        if (position == HEADER_SYMBOLS) begin
          position = 0;
          if (trial_armed && request_pin_ns < 0.0 && rx_k[END_A][link] && rx_data[END_A][link] == SYMBOL_EOF[7:0]) begin
            request_pin_ns = $realtime;
            request_pin_cycle = cycle_a;
            request_pin_beats = beats_taken[END_A];
            request_pin_link = link;
          end
        end
      end
    end
  end

  // Loss stage ahead of B's receivers. Four symbols of delay let the stage
  // read a data frame's sequence before its SOF goes on.
  function automatic logic lose_frame(input int link, input logic [15:0] seq);
    logic lose;
    lose = 1'b0;
    if (!trial_armed) begin
      return 1'b0;
    end
    if (first_chosen[link] && !first_lost[link] && seq == first_seq[link]) begin
      first_lost[link] = 1'b1;
      lose = 1'b1;
    end
    if (answer_seen) begin
      for (int index = 0; index < 2; index++) begin
        if (seq == answer_seq - 16'(index) && (!target_lost[index] || lose)) begin
          target_lost[index] = 1'b1;
          lose = 1'b1;
        end
      end
    end
    return lose;
  endfunction

  for (genvar link = 0; link < 4; link++) begin : g_loss
    logic [8:0] delay_line [4];
    int         blank_symbols;
    logic [7:0] lossy_data;
    logic       lossy_k;

    initial begin
      blank_symbols = 0;
      for (int index = 0; index < 4; index++) begin
        delay_line[index] = SYMBOL_IDLE;
      end
      lossy_data = SYMBOL_IDLE[7:0];
      lossy_k = 1'b1;
    end

    always @(posedge rx_clk[END_B][link]) begin
      logic [8:0] head;
      head = delay_line[3];
      delay_line[3] = delay_line[2];
      delay_line[2] = delay_line[1];
      delay_line[1] = delay_line[0];
      delay_line[0] = {fiber_k[END_B][link], fiber_data[END_B][link]};
      if (head == SYMBOL_SOF && !delay_line[3][8] && delay_line[3][1:0] == TYPE_DATA &&
          lose_frame(link, {delay_line[1][7:0], delay_line[2][7:0]})) begin
        blank_symbols = DATA_FRAME_SYMBOLS;
        frames_lost++;
        $display("bench: %0t frame of cell %04h on link %0d lost", $realtime, {delay_line[1][7:0], delay_line[2][7:0]},
                 link);
      end
      if (blank_symbols > 0) begin
        blank_symbols--;
        head = SYMBOL_IDLE;
      end
      lossy_k <= head[8];
      lossy_data <= head[7:0];
    end

    assign rx_k[END_B][link] = lossy_k;
    assign rx_data[END_B][link] = lossy_data;
    assign rx_k[END_A][link] = fiber_k[END_A][link];
    assign rx_data[END_A][link] = fiber_data[END_A][link];
  end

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
    $display("bench: stream A to B: %0d beats taken, %0d delivered, %0d lost at restarts", beats_taken[END_A],
             beats_delivered[END_A], beats_lost[END_A]);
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

  function automatic real fiber_ns(input int link);
    return real'(link_delay[link]) * SYMBOL_NS;
  endfunction

  function automatic real longest_fiber_ns();
    real longest;
    longest = 0.0;
    for (int link = 0; link < 4; link++) begin
      if (fiber_ns(link) > longest) begin
        longest = fiber_ns(link);
      end
    end
    return longest;
  endfunction

  function automatic real shortest_fiber_ns();
    real shortest;
    shortest = fiber_ns(0);
    for (int link = 1; link < 4; link++) begin
      if (fiber_ns(link) < shortest) begin
        shortest = fiber_ns(link);
      end
    end
    return shortest;
  endfunction

  // Hold-off after a core reset: HOLDOFF units, never fewer than 12
  function automatic real holdoff_ns(input int side);
    return real'((HOLDOFF_UNITS > HOLDOFF_FLOOR_UNITS) ? HOLDOFF_UNITS : HOLDOFF_FLOOR_UNITS) * UNIT_CYCLES *
           core_period_ns[side];
  endfunction

  // Time from a core release to the first request: the hold-off, two
  // request repeats and a margin
  function automatic real request_limit_us(input int side);
    return (holdoff_ns(side) + 2.0 * UNIT_CYCLES * core_period_ns[side]) / 1000.0 + MARGIN_US;
  endfunction

  // Time from A's answer until a lost cell D has reached B again. The
  // answer crosses the fiber. Cell D waits behind a full lane, times out
  // after the longest est_rto and a scan pass, waits behind a full lane
  // again as a resend and crosses the fiber. est_rto is rtt + 4 rttvar or
  // RTO_MIN, and with every sample within one round trip both terms stay
  // below the longest round trip, so it is taken as five of them.
  function automatic real resume_limit_us();
    real frame_ns;
    real round_trip_ns;
    real rto_ns;
    frame_ns = real'(FRAME_SLOT_SYMBOLS) * SYMBOL_NS;
    round_trip_ns = 2.0 * longest_fiber_ns() + real'(DATA_FRAME_SYMBOLS + 2 * HEADER_SYMBOLS) * SYMBOL_NS;
    rto_ns = 5.0 * round_trip_ns;
    if (rto_ns < real'(RTO_MIN_UNITS * TIMESTAMP_CYCLES) * core_period_ns[END_A]) begin
      rto_ns = real'(RTO_MIN_UNITS * TIMESTAMP_CYCLES) * core_period_ns[END_A];
    end
    return (2.0 * longest_fiber_ns() + 2.0 * LANE_SLOTS * frame_ns + rto_ns +
            real'(SCAN_CYCLES) * core_period_ns[END_A]) / 1000.0 + MARGIN_US;
  endfunction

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
    reg_write(side, REG_RTO_MIN, RTO_MIN_UNITS);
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

  // Wait until both ends report a session with every link usable
  task automatic wait_both_established(input realtime from_ns, input real limit_us);
    logic [31:0] value;
    logic        done [2];
    done = '{1'b0, 1'b0};
    while (!(done[0] && done[1]) && $realtime < from_ns + limit_us * 1000.0) begin
      for (int side = 0; side < 2; side++) begin
        if (!done[side]) begin
          reg_read(side, REG_STATUS, value);
          if (value[2] && value[7:4] == 4'hF) begin
            done[side] = 1'b1;
            $display("bench: %0t end %s in session %0d, %0.2f us after the release", $realtime, end_name(side),
                     value[21:16], ($realtime - from_ns) / 1000.0);
          end
        end
      end
      wait_us(0.25);
    end
    for (int side = 0; side < 2; side++) begin
      if (!done[side]) begin
        reg_read(side, REG_STATUS, value);
        miss($sformatf("bring-up: end %s STATUS %08h after %0.1f us", end_name(side), value,
                       ($realtime - from_ns) / 1000.0));
      end
    end
  endtask

  // Pulse B's core reset at its minimum length
  task automatic pulse_core_reset_b();
    @(posedge core_clk[END_B]);
    #1;
    core_rst_n[END_B] = 1'b0;
    repeat (CORE_RESET_CORE_CYCLES) @(posedge core_clk[END_B]);
    #1;
    core_rst_n[END_B] = 1'b1;
    release_ns[END_B] = $realtime;
  endtask

  // Stop A's stream at a packet end and wait until B has every beat
  task automatic drain_a(input real limit_us, output logic drained);
    realtime give_up;
    packet_request[END_A] = packets_taken[END_A] + 1;
    give_up = $realtime + limit_us * 1000.0;
    while ((next_expected[END_A] != beats_taken[END_A] || packets_taken[END_A] < packet_request[END_A]) &&
           $realtime < give_up) begin
      wait_us(0.5);
    end
    drained = (next_expected[END_A] == beats_taken[END_A]);
  endtask

  // Bring both ends up together and start A's stream
  task automatic bring_up();
    for (int link = 0; link < 4; link++) begin
      link_delay[link] = (test_name == "skew" && link == SKEW_LINK) ? SKEW_FIBER_SYMBOLS : SHORT_FIBER_SYMBOLS;
    end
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
    wait_both_established(release_ns[END_A], request_limit_us(END_A) + 4.0 * longest_fiber_ns() / 1000.0);
    packet_request[END_A] = 1000000;
    wait_us(20.0);
  endtask

  // Trial results
  int      trials_done;
  int      delta [$];
  longint  undelivered;
  real     resume_max_us;

  // One trial. B is reset with A idle, and A's stream starts again lead +
  // offset cycles before B's first request has fully reached A's pins.
  task automatic run_trial(input int trial, input int offset, output logic stalled);
    logic    drained;
    realtime resume_ns;
    longint  resume_beats;
    realtime give_up;
    longint  first_beat_of_d;
    longint  last_dropped_beat;
    int      beat_index;
    longint  last_ingress;
    real     resume_us;
    int      cycles;

    stalled = 1'b0;

    // Let A's cells drain and be acknowledged
    drain_a(resume_limit_us(), drained);
    if (!drained) begin
      miss($sformatf("trial %0d: beats %0d to %0d from A never reached B before the reset", trial,
                     next_expected[END_A], beats_taken[END_A] - 1));
      stalled = 1'b1;
      return;
    end
    wait_us(2.0 * shortest_fiber_ns() / 1000.0 + 5.0);

    // Arm the trial and reset B
    cell_first_beat.delete();
    cell_last_beat.delete();
    request_entry_ns = -1.0;
    request_arrival_ns = -1.0;
    request_pin_ns = -1.0;
    answer_seen = 1'b0;
    for (int link = 0; link < 4; link++) begin
      first_chosen[link] = 1'b0;
      first_lost[link] = 1'b0;
    end
    target_lost = '{1'b0, 1'b0};
    loss_below[END_A] = beats_taken[END_A];
    trial_armed = 1'b1;
    pulse_core_reset_b();

    // Wait for B's first request to enter a fiber
    give_up = release_ns[END_B] + request_limit_us(END_B) * 1000.0;
    while (request_entry_ns < 0.0 && $realtime < give_up) begin
      wait_us(0.1);
    end
    if (request_entry_ns < 0.0) begin
      miss($sformatf("trial %0d: B sent no restart request within %0.1f us of its release", trial,
                     request_limit_us(END_B)));
      stalled = 1'b1;
      return;
    end

    // Start A's stream so that the request ends at A's pins lead + offset
    // cycles later. B sends its request on every link within a few cycles,
    // so the earliest arrival is known a microsecond after the first.
    wait_us(1.0);
    resume_ns = request_arrival_ns - real'(LEAD_CYCLES + offset) * core_period_ns[END_A];
    if (resume_ns > $realtime) begin
      #(resume_ns - $realtime);
    end
    @(posedge core_clk[END_A]);
    #1;
    packet_request[END_A] = 1000000;
    resume_beats = beats_taken[END_A];

    // Wait for the answer and for cell D at A's pins
    give_up = $realtime + (longest_fiber_ns() + 4.0 * real'(FRAME_SLOT_SYMBOLS) * SYMBOL_NS) + 20000.0;
    while (!(answer_seen && cell_first_beat.exists(int'(answer_seq))) && $realtime < give_up) begin
      wait_us(0.1);
    end
    if (!answer_seen) begin
      miss($sformatf("trial %0d: A sent no answer to B's request", trial));
      stalled = 1'b1;
      return;
    end
    if (answer_named != request_session[END_B]) begin
      miss($sformatf("trial %0d: A's answer names session %0d, B requests with %0d", trial, answer_named,
                     request_session[END_B]));
    end
    if (!cell_first_beat.exists(int'(answer_seq))) begin
      miss($sformatf("trial %0d: no frame of cell D %04h left A", trial, answer_seq));
      stalled = 1'b1;
      return;
    end
    first_beat_of_d = cell_first_beat[int'(answer_seq)];
    loss_below[END_A] = first_beat_of_d;
    if (request_pin_beats - resume_beats < 2 * CELL_WORDS) begin
      miss($sformatf("trial %0d: A took only %0d beats before B's request reached it, so no dispatch can meet it",
                     trial, request_pin_beats - resume_beats));
    end

    // Keep A's stream going a while, then wait for cell D at B's egress
    wait_us(RESUME_US);
    packet_request[END_A] = packets_taken[END_A] + 1;
    give_up = answer_ns + resume_limit_us() * 1000.0;
    while (next_expected[END_A] <= first_beat_of_d && $realtime < give_up) begin
      wait_us(0.5);
    end
    resume_us = ($realtime - answer_ns) / 1000.0;
    if (next_expected[END_A] <= first_beat_of_d) begin
      miss($sformatf("trial %0d: traffic toward B stopped, B's D stays at %04h since %0.1f us ago, beat %0d of cell D %04h not delivered %0.1f us after A's answer (limit %0.1f us)",
                     trial, peer_point, ($realtime - peer_point_ns) / 1000.0, first_beat_of_d, answer_seq, resume_us,
                     resume_limit_us()));
      stalled = 1'b1;
    end else if (resume_us > resume_max_us) begin
      resume_max_us = resume_us;
    end

    // Check that every beat that A took reaches B
    if (!stalled) begin
      drain_a(resume_limit_us(), drained);
      if (!drained) begin
        miss($sformatf("trial %0d: traffic toward B stopped, B's D stays at %04h, beats %0d to %0d never delivered",
                       trial, peer_point, next_expected[END_A], beats_taken[END_A] - 1));
        stalled = 1'b1;
      end
    end

    // Offset from the last dropped cell's last ingress beat to the request's
    // end at A's pins
    cycles = UNKNOWN_OFFSET;
    if (cell_last_beat.exists(int'(answer_seq - 16'd1))) begin
      last_dropped_beat = cell_last_beat[int'(answer_seq - 16'd1)];
      beat_index = int'(last_dropped_beat);
      last_ingress = ingress_cycle[beat_index];
      cycles = int'(request_pin_cycle - last_ingress);
    end
    delta.push_back(cycles);

    trial_armed = 1'b0;
    undelivered += beats_taken[END_A] - next_expected[END_A];

    $display("bench: %0t trial %0d offset %0d: request ends at A's pin on link %0d, D %04h, %0d cycles after the last ingress beat of cell %04h, cell D at B %0.1f us after the answer, %0d frames lost",
             $realtime, trial, offset, request_pin_link, answer_seq, cycles, answer_seq - 16'd1, resume_us,
             frames_lost);
  endtask

  // Sweep the request over single-cycle offsets against A's dispatches
  task automatic run_sweep();
    logic stalled;
    int   met;
    int   irregular;

    start_watchdog(200.0 + real'(trials) * (request_limit_us(END_B) + 3.0 * resume_limit_us() + 60.0));
    trials_done = 0;
    undelivered = 0;
    resume_max_us = 0.0;
    $display("bench: %0d trials, offsets %0d to %0d cycles beyond a lead of %0d, resume limit %0.1f us", trials,
             first_offset, first_offset + trials - 1, LEAD_CYCLES, resume_limit_us());
    bring_up();

    for (int trial = 0; trial < trials; trial++) begin
      run_trial(trial, first_offset + trial, stalled);
      trials_done++;
      if (stalled) begin
        break;
      end
    end

    // A cell enters the dropped range at the first offset whose request
    // meets its dispatch, so the offset from its ingress falls back there.
    // Between falls the offset must grow by exactly one cycle per trial.
    met = 0;
    irregular = 0;
    for (int index = 1; index < delta.size(); index++) begin
      if (delta[index] == UNKNOWN_OFFSET || delta[index - 1] == UNKNOWN_OFFSET) begin
        irregular++;
      end else if (delta[index] < delta[index - 1]) begin
        met++;
        $display("bench: trial %0d met a dispatch, %0d cycles after the last dropped cell's ingress against %0d before",
                 index, delta[index], delta[index - 1]);
      end else if (delta[index] != delta[index - 1] + 1) begin
        irregular++;
      end
    end
    $display("bench: %0d trials where the offset from the last dropped cell's ingress neither grew by one cycle nor fell back",
             irregular);
    $display("FIGURE ac22_trials %0d (%s)", trials_done, test_name);
    $display("FIGURE ac22_met_dispatch %0d (%s)", met, test_name);
    $display("FIGURE ac22_undelivered_beats %0d (%s)", undelivered, test_name);
    $display("FIGURE ac22_resume_us_max %0.1f (%s)", resume_max_us, test_name);
  endtask

  // Runs
  initial begin
    #1;
    $display("bench: run %s", test_name);
    case (test_name)
      "equal": run_sweep();
      "skew":  run_sweep();
      default: miss($sformatf("no run named %s", test_name));
    endcase
    finish_run();
  end

endmodule
