// Wexford-MTE testbench with two ends back to back
`timescale 1ns/1ps

module wexford_mte_pair_tb;

  // Register map
  localparam logic [11:0] REG_ID      = 12'h000;
  localparam logic [11:0] REG_CTRL    = 12'h004;
  localparam logic [11:0] REG_STATUS  = 12'h008;
  localparam logic [11:0] REG_HOLDOFF = 12'h014;
  localparam logic [11:0] REG_LINK_EST = 12'h040;
  localparam logic [11:0] REG_RESENDS  = 12'h088;
  localparam logic [11:0] REG_TIMEOUTS = 12'h08C;
  localparam logic [11:0] REG_DROPS    = 12'h090;
  localparam logic [31:0] ID_VALUE    = 32'h4D544531;
  localparam logic [31:0] CTRL_RUN    = 32'h000000F1;

  // Protocol constants and run sizes
  localparam int  CORE_RESET_CORE_CYCLES = 16;
  localparam int  REQUEST_REPEAT_CYCLES  = 1024;
  localparam int  HOLDOFF_UNITS          = 2;
  localparam int  AHB_WAIT_LIMIT         = 400;
  localparam real SYMBOL_NS              = 8.0;
  localparam real FIBER_NS               = 1000.0;
  localparam int  MAX_BEATS              = 40;
  localparam real ROUND_TRIP_MARGIN_NS   = 5000.0;
  localparam int  END_A                  = 0;
  localparam int  END_B                  = 1;

  // Frames that an end must not send: none while it is held in reset, and
  // neither cells nor restart frames inside its hold-off
  localparam int  QUIET_NONE    = 0;
  localparam int  QUIET_ALL     = 1;
  localparam int  QUIET_HOLDOFF = 2;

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

  // End A
  wexford_mte dut (
    .rx_clk0       (rx_clk[END_A][0]),
    .rx_rst_n0     (rx_rst_n[END_A][0]),
    .rx_data0      (rx_data[END_A][0]),
    .rx_k0         (rx_k[END_A][0]),
    .tx_data0      (tx_data[END_A][0]),
    .tx_k0         (tx_k[END_A][0]),
    .tx_valid0     (tx_valid[END_A][0]),
    .tx_ready0     (tx_ready[END_A][0]),
    .rx_clk1       (rx_clk[END_A][1]),
    .rx_rst_n1     (rx_rst_n[END_A][1]),
    .rx_data1      (rx_data[END_A][1]),
    .rx_k1         (rx_k[END_A][1]),
    .tx_data1      (tx_data[END_A][1]),
    .tx_k1         (tx_k[END_A][1]),
    .tx_valid1     (tx_valid[END_A][1]),
    .tx_ready1     (tx_ready[END_A][1]),
    .rx_clk2       (rx_clk[END_A][2]),
    .rx_rst_n2     (rx_rst_n[END_A][2]),
    .rx_data2      (rx_data[END_A][2]),
    .rx_k2         (rx_k[END_A][2]),
    .tx_data2      (tx_data[END_A][2]),
    .tx_k2         (tx_k[END_A][2]),
    .tx_valid2     (tx_valid[END_A][2]),
    .tx_ready2     (tx_ready[END_A][2]),
    .rx_clk3       (rx_clk[END_A][3]),
    .rx_rst_n3     (rx_rst_n[END_A][3]),
    .rx_data3      (rx_data[END_A][3]),
    .rx_k3         (rx_k[END_A][3]),
    .tx_data3      (tx_data[END_A][3]),
    .tx_k3         (tx_k[END_A][3]),
    .tx_valid3     (tx_valid[END_A][3]),
    .tx_ready3     (tx_ready[END_A][3]),
    .s_axis_tdata  (s_axis_tdata[END_A]),
    .s_axis_tkeep  (s_axis_tkeep[END_A]),
    .s_axis_tlast  (s_axis_tlast[END_A]),
    .s_axis_tvalid (s_axis_tvalid[END_A]),
    .s_axis_tready (s_axis_tready[END_A]),
    .m_axis_tdata  (m_axis_tdata[END_A]),
    .m_axis_tkeep  (m_axis_tkeep[END_A]),
    .m_axis_tlast  (m_axis_tlast[END_A]),
    .m_axis_tvalid (m_axis_tvalid[END_A]),
    .m_axis_tready (m_axis_tready[END_A]),
    .hclk          (hclk[END_A]),
    .hresetn       (hresetn[END_A]),
    .hsel          (hsel[END_A]),
    .haddr         (haddr[END_A]),
    .htrans        (htrans[END_A]),
    .hwrite        (hwrite[END_A]),
    .hsize         (hsize[END_A]),
    .hburst        (hburst[END_A]),
    .hprot         (hprot[END_A]),
    .hwdata        (hwdata[END_A]),
    .hready        (hreadyout[END_A]),
    .hreadyout     (hreadyout[END_A]),
    .hresp         (hresp[END_A]),
    .hrdata        (hrdata[END_A]),
    .irq           (irq[END_A]),
    .core_clk      (core_clk[END_A]),
    .core_rst_n    (core_rst_n[END_A]),
    .test_clk      (1'b0),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (20'd0),
    .scan_out      (scan_out[END_A])
  );

  // End B
  wexford_mte peer (
    .rx_clk0       (rx_clk[END_B][0]),
    .rx_rst_n0     (rx_rst_n[END_B][0]),
    .rx_data0      (rx_data[END_B][0]),
    .rx_k0         (rx_k[END_B][0]),
    .tx_data0      (tx_data[END_B][0]),
    .tx_k0         (tx_k[END_B][0]),
    .tx_valid0     (tx_valid[END_B][0]),
    .tx_ready0     (tx_ready[END_B][0]),
    .rx_clk1       (rx_clk[END_B][1]),
    .rx_rst_n1     (rx_rst_n[END_B][1]),
    .rx_data1      (rx_data[END_B][1]),
    .rx_k1         (rx_k[END_B][1]),
    .tx_data1      (tx_data[END_B][1]),
    .tx_k1         (tx_k[END_B][1]),
    .tx_valid1     (tx_valid[END_B][1]),
    .tx_ready1     (tx_ready[END_B][1]),
    .rx_clk2       (rx_clk[END_B][2]),
    .rx_rst_n2     (rx_rst_n[END_B][2]),
    .rx_data2      (rx_data[END_B][2]),
    .rx_k2         (rx_k[END_B][2]),
    .tx_data2      (tx_data[END_B][2]),
    .tx_k2         (tx_k[END_B][2]),
    .tx_valid2     (tx_valid[END_B][2]),
    .tx_ready2     (tx_ready[END_B][2]),
    .rx_clk3       (rx_clk[END_B][3]),
    .rx_rst_n3     (rx_rst_n[END_B][3]),
    .rx_data3      (rx_data[END_B][3]),
    .rx_k3         (rx_k[END_B][3]),
    .tx_data3      (tx_data[END_B][3]),
    .tx_k3         (tx_k[END_B][3]),
    .tx_valid3     (tx_valid[END_B][3]),
    .tx_ready3     (tx_ready[END_B][3]),
    .s_axis_tdata  (s_axis_tdata[END_B]),
    .s_axis_tkeep  (s_axis_tkeep[END_B]),
    .s_axis_tlast  (s_axis_tlast[END_B]),
    .s_axis_tvalid (s_axis_tvalid[END_B]),
    .s_axis_tready (s_axis_tready[END_B]),
    .m_axis_tdata  (m_axis_tdata[END_B]),
    .m_axis_tkeep  (m_axis_tkeep[END_B]),
    .m_axis_tlast  (m_axis_tlast[END_B]),
    .m_axis_tvalid (m_axis_tvalid[END_B]),
    .m_axis_tready (m_axis_tready[END_B]),
    .hclk          (hclk[END_B]),
    .hresetn       (hresetn[END_B]),
    .hsel          (hsel[END_B]),
    .haddr         (haddr[END_B]),
    .htrans        (htrans[END_B]),
    .hwrite        (hwrite[END_B]),
    .hsize         (hsize[END_B]),
    .hburst        (hburst[END_B]),
    .hprot         (hprot[END_B]),
    .hwdata        (hwdata[END_B]),
    .hready        (hreadyout[END_B]),
    .hreadyout     (hreadyout[END_B]),
    .hresp         (hresp[END_B]),
    .hrdata        (hrdata[END_B]),
    .irq           (irq[END_B]),
    .core_clk      (core_clk[END_B]),
    .core_rst_n    (core_rst_n[END_B]),
    .test_clk      (1'b0),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (20'd0),
    .scan_out      (scan_out[END_B])
  );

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
  int          frames_data [2][4];
  int          frames_other [2][4];
  int          frames_request [2][4];
  int          frames_answer [2][4];
  int          dropped_data [2][4];
  int          dropped_other [2][4];
  int          errors_injected [2][4];
  int          copies_sent [2][4];
  int          link_misses [2][4];

  for (genvar side = 0; side < 2; side++) begin : g_end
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
  string   test_name;
  int      bench_misses;
  int      session [2];
  realtime release_ns [2];
  realtime established_ns [2];
  int      requests_sent [2];
  int      answers_sent [2];
  int      data_sent [2];
  realtime first_answer_ns [2];
  realtime request_ns [2][$];
  realtime link0_request_ns [2][$];
  int      quiet_kind [2];
  int      frames_in_quiet [2];
  logic    trace_frames;

  initial begin
    bench_misses = 0;
    trace_frames = $test$plusargs("trace_frames");
    for (int side = 0; side < 2; side++) begin
      core_rst_n[side] = 1'b1;
      hresetn[side] = 1'b1;
      packet_request[side] = 0;
      loss_below[side] = 0;
      session[side] = 0;
      request_session[side] = '0;
      release_ns[side] = 0.0;
      established_ns[side] = -1.0;
      requests_sent[side] = 0;
      answers_sent[side] = 0;
      data_sent[side] = 0;
      first_answer_ns[side] = -1.0;
      quiet_kind[side] = QUIET_NONE;
      frames_in_quiet[side] = 0;
      for (int link = 0; link < 4; link++) begin
        link_unlock[side][link] = 1'b1;
      end
    end
    for (int link = 0; link < 4; link++) begin
      link_delay[link] = int'(FIBER_NS / SYMBOL_NS) + 8 * link;
    end
  end

  // Log the frames that each end sends, where they enter the fiber
  for (genvar side = 0; side < 2; side++) begin : g_log
    for (genvar link = 0; link < 4; link++) begin : g_link
      always @(posedge rx_clk[1 - side][link]) begin
        if (sent_strobe[side][link] && trace_frames) begin
          $display("frame %0t end %s link %0d: type %0d session %0d seq %04h lseq %02h cum %04h sack %04h+%0d busy %0d ts %04h echo %0d:%04h",
                   $realtime, end_name(side), link, sent_type[side][link], sent_session[side][link],
                   sent_seq[side][link], sent_lseq[side][link], sent_header[side][link][47:32],
                   sent_header[side][link][63:48], sent_header[side][link][71:64], sent_header[side][link][94],
                   sent_header[side][link][111:96], sent_header[side][link][95], sent_header[side][link][127:112]);
        end
        if (sent_strobe[side][link]) begin
          if (quiet_kind[side] == QUIET_ALL || (quiet_kind[side] == QUIET_HOLDOFF && sent_type[side][link] != 2'd1)) begin
            frames_in_quiet[side]++;
            $display("bench: %0t end %s sent a frame of type %0d on link %0d while it must be quiet", $realtime,
                     side ? "B" : "A", sent_type[side][link], link);
          end
          case (sent_type[side][link])
            2'd0: data_sent[side]++;
            2'd2: begin
              requests_sent[side]++;
              request_session[side] = sent_session[side][link];
              request_ns[side].push_back($realtime);
              if (link == 0) begin
                link0_request_ns[side].push_back($realtime);
              end
            end
            2'd3: begin
              answers_sent[side]++;
              if (first_answer_ns[side] < 0.0) begin
                first_answer_ns[side] = $realtime;
              end
              $display("bench: %0t end %s answers on link %0d with session %0d for session %0d", $realtime,
                       side ? "B" : "A", link, sent_session[side][link], sent_header[side][link][37:32]);
            end
            default: ;
          endcase
        end
      end
    end
  end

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

  function automatic string end_name(input int side);
    return side ? "B" : "A";
  endfunction

  // End the run with its verdict
  task automatic finish_run();
    int total;
    total = total_misses();
    for (int side = 0; side < 2; side++) begin
      $display("bench: stream %s to %s: %0d beats taken, %0d delivered, %0d lost", end_name(side),
               end_name(1 - side), beats_taken[side], beats_delivered[side], beats_lost[side]);
      $display("bench: end %s sent %0d data frames, %0d restart requests and %0d answers", end_name(side),
               data_sent[side], requests_sent[side], answers_sent[side]);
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

  // Wait until both ends report the session, or give up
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
            established_ns[side] = $realtime;
            session[side] = int'(value[21:16]);
            $display("bench: %0t end %s in session %0d, %0.2f us after the release, links usable %04b", $realtime,
                     end_name(side), session[side], ($realtime - from_ns) / 1000.0, value[7:4]);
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
    $display("bench: %0t end %s out of core reset", $realtime, end_name(side));
  endtask

  // Pulse one end's core reset at its minimum length
  task automatic pulse_core_reset(input int side);
    @(posedge core_clk[side]);
    #1;
    core_rst_n[side] = 1'b0;
    $display("bench: %0t end %s core reset", $realtime, end_name(side));
    repeat (CORE_RESET_CORE_CYCLES) @(posedge core_clk[side]);
    #1;
    core_rst_n[side] = 1'b1;
    release_ns[side] = $realtime;
  endtask

  // Hold-off that each end keeps: HOLDOFF units, never fewer than 12
  function automatic real holdoff_ns(input int side);
    return real'((HOLDOFF_UNITS > 12) ? HOLDOFF_UNITS : 12) * 1024.0 * core_period_ns[side];
  endfunction

  // Time from a core release until both ends must be back: the hold-off, a
  // request repeat, two round trips and the frames queued ahead
  function automatic real restart_limit_us(input int side);
    return (holdoff_ns(side) + 2.0 * REQUEST_REPEAT_CYCLES * core_period_ns[side] + 4.0 * (FIBER_NS + 24.0 *
            SYMBOL_NS) + 10000.0) / 1000.0;
  endfunction

  function automatic int next_session(input int value);
    return value % 63 + 1;
  endfunction

  // Check that user data moves both ways, then let every stream drain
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
        miss($sformatf("%s: no beat from %s reached %s in %0.0f us", what, end_name(side), end_name(1 - side),
                       window_us));
      end
    end
  endtask

  // Print one end's resend, timeout and drop counters and its round trips
  task automatic report_counters(input int side);
    logic [31:0] resends;
    logic [31:0] timeouts;
    logic [31:0] drops;
    logic [31:0] estimate [4];
    reg_read(side, REG_RESENDS, resends);
    reg_read(side, REG_TIMEOUTS, timeouts);
    reg_read(side, REG_DROPS, drops);
    for (int link = 0; link < 4; link++) begin
      reg_read(side, REG_LINK_EST + 12'(16 * link), estimate[link]);
    end
    $display("bench: end %s: RESENDS %0d, TIMEOUTS %0d, DROPS %0d, round trips %0d %0d %0d %0d units", end_name(side),
             resends, timeouts, drops, estimate[0][15:0], estimate[1][15:0], estimate[2][15:0], estimate[3][15:0]);
  endtask

  // Compare each link's round-trip estimate with its fiber, as after idle
  task automatic check_round_trips(input int side, input string what);
    logic [31:0] estimate;
    real         round_trip_ns;
    real         fiber_ns;
    for (int link = 0; link < 4; link++) begin
      reg_read(side, REG_LINK_EST + 12'(16 * link), estimate);
      round_trip_ns = real'(estimate[15:0]) * 16.0 * core_period_ns[side];
      fiber_ns = 2.0 * link_delay[link] * SYMBOL_NS;
      if (round_trip_ns > fiber_ns + ROUND_TRIP_MARGIN_NS) begin
        miss($sformatf("%s: end %s link %0d round trip estimate %0.0f ns, fiber round trip %0.0f ns", what,
                       end_name(side), link, round_trip_ns, fiber_ns));
      end
    end
  endtask

  task automatic drain(input real limit_us, input string what);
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
      $display("bench: %0t %s: %0d of %0d beats from %s reached %s, %0d lost", $realtime, what, next_expected[side],
               beats_taken[side], end_name(side), end_name(1 - side), beats_lost[side]);
      if (next_expected[side] != beats_taken[side]) begin
        miss($sformatf("%s: beats %0d to %0d from %s never reached %s", what, next_expected[side],
                       beats_taken[side] - 1, end_name(side), end_name(1 - side)));
      end
      report_counters(side);
      check_round_trips(side, what);
    end
  endtask

  // Check the repeats of one end's requests on link 0
  task automatic check_request_repeats(input int side, input int wanted);
    real interval;
    $display("bench: end %s sent %0d requests on link 0", end_name(side), link0_request_ns[side].size());
    if (link0_request_ns[side].size() < wanted) begin
      miss($sformatf("end %s sent %0d requests on link 0, expected %0d at least", end_name(side),
                     link0_request_ns[side].size(), wanted));
    end
    for (int index = 1; index < link0_request_ns[side].size(); index++) begin
      interval = (link0_request_ns[side][index] - link0_request_ns[side][index - 1]) / core_period_ns[side];
      if (interval < REQUEST_REPEAT_CYCLES - 32 || interval > REQUEST_REPEAT_CYCLES + 64) begin
        miss($sformatf("end %s repeated its request after %0.0f cycles, expected %0d", end_name(side), interval,
                       REQUEST_REPEAT_CYCLES));
      end
    end
  endtask

  // Runs
  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "peer_off";
    end
    $display("bench: run %s", test_name);
    #1;
    case (test_name)
      "peer_off":           run_peer_off();
      "reset_alone":        run_reset_alone();
      "request_in_holdoff": run_request_in_holdoff();
      default: miss($sformatf("no run named %s", test_name));
    endcase
    finish_run();
  end

  // Bring both ends up together and start traffic both ways
  task automatic bring_up_both();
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
      if (session[side] != 1) begin
        miss($sformatf("end %s in session %0d after hresetn, expected 1", end_name(side), session[side]));
      end
      packet_request[side] = 1000000;
    end
    check_flow(20.0, "after bring-up");
  endtask

  // A starts while B is held in reset: A repeats its request until B is up,
  // and nothing that A takes may be lost
  task automatic run_peer_off();
    logic [31:0] value;

    start_watchdog(1000.0);
    core_rst_n[END_B] = 1'b0;
    hresetn[END_B] = 1'b0;
    configure(END_A);
    for (int link = 0; link < 4; link++) begin
      link_unlock[END_B][link] = 1'b0;
    end
    packet_request[END_A] = 1000000;
    packet_request[END_B] = 1000000;
    wait_us(0.2);
    release_core(END_A);

    // A requests on every link and sends no cell while B is off
    quiet_kind[END_B] = QUIET_ALL;
    wait_us(holdoff_ns(END_A) / 1000.0 + 4.5 * REQUEST_REPEAT_CYCLES * core_period_ns[END_A] / 1000.0);
    reg_read(END_A, REG_STATUS, value);
    $display("bench: %0t end A STATUS %08h with B held in reset, %0d requests, %0d data frames", $realtime, value,
             requests_sent[END_A], data_sent[END_A]);
    if (value[2]) begin
      miss($sformatf("end A reports a session with B held in reset: STATUS %08h", value));
    end
    if (data_sent[END_A] != 0) begin
      miss($sformatf("end A sent %0d data frames with no session", data_sent[END_A]));
    end
    if (requests_sent[END_A] < 4 * 4) begin
      miss($sformatf("end A sent %0d restart requests in four repeat times on four links", requests_sent[END_A]));
    end
    check_request_repeats(END_A, 4);
    if (request_ns[END_A].size() != 0 && request_ns[END_A][0] - release_ns[END_A] < holdoff_ns(END_A)) begin
      miss("end A sent a restart request inside its hold-off");
    end

    // Bring B up
    configure(END_B);
    quiet_kind[END_B] = QUIET_NONE;
    if (frames_in_quiet[END_B] != 0) begin
      miss($sformatf("end B sent %0d frames while held in reset", frames_in_quiet[END_B]));
    end
    wait_us(0.2);
    release_core(END_B);
    wait_both_established(release_ns[END_B], restart_limit_us(END_B), "B out of reset");
    for (int side = 0; side < 2; side++) begin
      if (session[side] != 1) begin
        miss($sformatf("end %s in session %0d after hresetn, expected 1", end_name(side), session[side]));
      end
    end
    check_flow(30.0, "after B came up");
    drain(200.0, "peer off");
    for (int side = 0; side < 2; side++) begin
      if (beats_lost[side] != 0) begin
        miss($sformatf("%0d beats from %s lost with no reset after they were taken", beats_lost[side],
                       end_name(side)));
      end
    end
  endtask

  // A reset alone while both directions carry traffic. A loses what it took
  // before the reset, and B loses the cells that it had outstanding when it
  // answered A's request. Everything else arrives once and in order.
  task automatic run_reset_alone();
    int          session_before [2];
    logic [31:0] value;

    start_watchdog(1000.0);
    bring_up_both();
    session_before = session;

    loss_below[END_A] = beats_taken[END_A];
    first_answer_ns[END_B] = -1.0;
    pulse_core_reset(END_A);
    loss_below[END_A] = beats_taken[END_A];
    quiet_kind[END_A] = QUIET_HOLDOFF;
    fork
      begin
        while (first_answer_ns[END_B] < 0.0 && $realtime < release_ns[END_A] + restart_limit_us(END_A) * 1000.0) begin
          @(posedge core_clk[END_B]);
        end
        loss_below[END_B] = beats_taken[END_B];
      end
      begin
        wait_us(holdoff_ns(END_A) / 1000.0 - 1.0);
        quiet_kind[END_A] = QUIET_NONE;
      end
    join
    if (frames_in_quiet[END_A] != 0) begin
      miss($sformatf("end A sent %0d frames inside its hold-off", frames_in_quiet[END_A]));
    end
    wait_both_established(release_ns[END_A], restart_limit_us(END_A), "A reset alone");
    report_counters(END_A);
    if (first_answer_ns[END_B] < 0.0) begin
      miss("end B never answered the request of A's new session");
    end
    if (session[END_A] != next_session(session_before[END_A])) begin
      miss($sformatf("end A in session %0d after its core reset from session %0d", session[END_A],
                     session_before[END_A]));
    end
    if (session[END_B] != next_session(session_before[END_B])) begin
      miss($sformatf("end B in session %0d after answering a new request in session %0d", session[END_B],
                     session_before[END_B]));
    end
    check_flow(30.0, "after A's restart");
    drain(300.0, "A reset alone");
    reg_read(END_B, REG_STATUS, value);
    $display("bench: end B STATUS %08h at the end", value);
  endtask

  // A is reset, then B, so that A's requests arrive inside B's hold-off.
  // They must go unanswered, and the first request after B's hold-off, or
  // B's own, must bring both ends into one session.
  task automatic run_request_in_holdoff();
    int      session_before [2];
    int      early_requests;
    realtime arrival_ns;
    realtime holdoff_end_ns;

    start_watchdog(1000.0);
    bring_up_both();
    session_before = session;

    loss_below[END_A] = beats_taken[END_A];
    pulse_core_reset(END_A);
    loss_below[END_A] = beats_taken[END_A];
    request_ns[END_A].delete();
    while (request_ns[END_A].size() == 0 && $realtime < release_ns[END_A] + restart_limit_us(END_A) * 1000.0) begin
      @(posedge core_clk[END_A]);
    end
    if (request_ns[END_A].size() == 0) begin
      miss("end A sent no restart request after its core reset");
      return;
    end

    // Reset B while A's first request is on the fiber
    loss_below[END_B] = beats_taken[END_B];
    pulse_core_reset(END_B);
    loss_below[END_B] = beats_taken[END_B];
    first_answer_ns[END_B] = -1.0;
    quiet_kind[END_B] = QUIET_HOLDOFF;
    holdoff_end_ns = release_ns[END_B] + holdoff_ns(END_B);
    wait_us(holdoff_ns(END_B) / 1000.0 - 1.0);
    quiet_kind[END_B] = QUIET_NONE;
    if (frames_in_quiet[END_B] != 0) begin
      miss($sformatf("end B sent %0d frames inside its hold-off", frames_in_quiet[END_B]));
    end

    // Count A's requests that reached B inside its hold-off
    early_requests = 0;
    foreach (request_ns[END_A][index]) begin
      arrival_ns = request_ns[END_A][index] + link_delay[0] * SYMBOL_NS;
      if (arrival_ns > release_ns[END_B] + 200.0 && arrival_ns < holdoff_end_ns - 500.0) begin
        early_requests++;
      end
    end
    $display("bench: %0d of A's requests reached B inside its hold-off", early_requests);
    if (early_requests < 4) begin
      miss($sformatf("only %0d of A's requests reached B inside its hold-off, so the run shows nothing",
                     early_requests));
    end

    wait_both_established(release_ns[END_B], restart_limit_us(END_B), "A's requests in B's hold-off");
    if (first_answer_ns[END_B] >= 0.0 && first_answer_ns[END_B] < holdoff_end_ns) begin
      miss($sformatf("end B answered %0.2f us before its hold-off ended", (holdoff_end_ns - first_answer_ns[END_B]) /
                     1000.0));
    end
    if (session[END_A] != next_session(session_before[END_A])) begin
      miss($sformatf("end A in session %0d after its core reset from session %0d", session[END_A],
                     session_before[END_A]));
    end
    if (session[END_B] != next_session(session_before[END_B])) begin
      miss($sformatf("end B in session %0d after its core reset from session %0d", session[END_B],
                     session_before[END_B]));
    end
    check_flow(30.0, "after both restarts");
    drain(300.0, "requests in the hold-off");
  endtask

endmodule
