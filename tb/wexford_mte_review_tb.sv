// Wexford-MTE directed testbench for the second design review
`timescale 1ns/1ps

// Every link is looped back to the block itself, so the block is its own
// peer and both ends of a link always reset together. Two independent ends
// (one reset while the other runs on, or two ends in different sessions)
// cannot be tested with the design standing once, and no run here claims to.

module wexford_mte_review_tb;

  // Register map
  localparam logic [11:0] REG_ID          = 12'h000;
  localparam logic [11:0] REG_CTRL        = 12'h004;
  localparam logic [11:0] REG_STATUS      = 12'h008;
  localparam logic [11:0] REG_IRQ_STATUS  = 12'h00C;
  localparam logic [11:0] REG_IDLE_GAP    = 12'h010;
  localparam logic [11:0] REG_HOLDOFF     = 12'h014;
  localparam logic [11:0] REG_RTO_MIN     = 12'h018;
  localparam logic [11:0] REG_GATE_IDLE   = 12'h01C;
  localparam logic [11:0] REG_LINK_FRAMES = 12'h044;
  localparam logic [11:0] REG_LINK_ERRORS = 12'h048;
  localparam logic [11:0] REG_CELLS_IN    = 12'h080;
  localparam logic [11:0] REG_CELLS_OUT   = 12'h084;
  localparam logic [11:0] REG_RESENDS     = 12'h088;
  localparam logic [11:0] REG_TIMEOUTS    = 12'h08C;
  localparam logic [11:0] REG_DROPS       = 12'h090;
  localparam logic [31:0] ID_VALUE        = 32'h4D544531;
  localparam logic [31:0] CTRL_RUN        = 32'h000000F1;
  localparam logic [31:0] CTRL_LINK0_ALONE = 32'h00000011;
  localparam logic [31:0] CTRL_LINK3_ALONE = 32'h00000081;
  localparam logic [31:0] CTRL_LINKS_01   = 32'h00000031;

  // Reset lengths and protocol constants
  localparam int  CORE_RESET_CORE_CYCLES = 16;
  localparam int  RX_RESET_RX_CYCLES     = 8;
  localparam int  RX_RESET_CORE_CYCLES   = 8;
  localparam int  REQUEST_REPEAT_CYCLES  = 1024;
  localparam int  STATUS_REPEAT_CYCLES   = 4096;
  localparam int  STATUS_REPEATS         = 3;
  localparam int  SPAN_LIMIT             = 256;
  localparam real SYMBOL_NS              = 8.0;
  localparam real RX_PERIOD_NS           = 7.999;
  localparam real RESET_LEAD_NS          = 0.05;
  localparam int  AHB_WAIT_LIMIT         = 400;
  localparam int  LONG_RTO_UNITS         = 1500;
  localparam real LOSS_INTERVALS         = 3.5;

  localparam int KILL_NONE = 0;
  localparam int KILL_SEQ  = 1;
  localparam int KILL_FROM = 2;

  // Clocks
  real    core_period_ns;
  longint core_period_fs;
  logic   core_clk;
  logic   hclk;
  logic   rx_clk [4];
  longint rx_phase_fs [4];

  initial begin
    core_period_ns = 8.51;
    if ($value$plusargs("period_ns=%f", core_period_ns)) begin
      $display("bench: core_clk period %0.3f ns", core_period_ns);
    end
    core_period_fs = longint'(core_period_ns * 1.0e6);
    rx_phase_fs[0] = 64'd1300000;
    rx_phase_fs[1] = 64'd3700000;
    rx_phase_fs[2] = 64'd5100000;
    rx_phase_fs[3] = 64'd6900000;
  end

  wexford_mte_clock u_core_clock (.period_fs(core_period_fs), .phase_fs(64'd0), .run(1'b1), .clk(core_clk));
  wexford_mte_clock u_hclk_clock (.period_fs(64'd20000000), .phase_fs(64'd2500000), .run(1'b1), .clk(hclk));
  for (genvar link = 0; link < 4; link++) begin : g_rx_clock
    wexford_mte_clock u_clock (.period_fs(64'd7999000), .phase_fs(rx_phase_fs[link]), .run(1'b1),
                               .clk(rx_clk[link]));
  end

  // Design ports
  logic        core_rst_n;
  logic        hresetn;
  logic        link_rx_rst_n [4];
  logic        bench_rx_rst_n [4];
  logic        rx_rst_n [4];
  logic [7:0]  link_rx_data [4];
  logic        link_rx_k [4];
  logic [7:0]  rx_data [4];
  logic        rx_k [4];
  logic [15:0] tx_data [4];
  logic [1:0]  tx_k [4];
  logic        tx_valid [4];
  logic        tx_ready [4];
  logic [63:0] s_axis_tdata;
  logic [7:0]  s_axis_tkeep;
  logic        s_axis_tlast;
  logic        s_axis_tvalid;
  logic        s_axis_tready;
  logic [63:0] m_axis_tdata;
  logic [7:0]  m_axis_tkeep;
  logic        m_axis_tlast;
  logic        m_axis_tvalid;
  logic        m_axis_tready;
  logic        hsel;
  logic [11:0] haddr;
  logic [1:0]  htrans;
  logic        hwrite;
  logic [2:0]  hsize;
  logic [2:0]  hburst;
  logic [3:0]  hprot;
  logic [31:0] hwdata;
  logic        hready;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;
  logic        irq;
  logic [19:0] scan_out;

  assign hready = hreadyout;

  // Let the bench assert a receive reset at any instant, beside the SerDes
  for (genvar link = 0; link < 4; link++) begin : g_rx_reset
    assign rx_rst_n[link] = link_rx_rst_n[link] & bench_rx_rst_n[link];
  end

  wexford_mte dut (
    .rx_clk0       (rx_clk[0]),
    .rx_rst_n0     (rx_rst_n[0]),
    .rx_data0      (rx_data[0]),
    .rx_k0         (rx_k[0]),
    .tx_data0      (tx_data[0]),
    .tx_k0         (tx_k[0]),
    .tx_valid0     (tx_valid[0]),
    .tx_ready0     (tx_ready[0]),
    .rx_clk1       (rx_clk[1]),
    .rx_rst_n1     (rx_rst_n[1]),
    .rx_data1      (rx_data[1]),
    .rx_k1         (rx_k[1]),
    .tx_data1      (tx_data[1]),
    .tx_k1         (tx_k[1]),
    .tx_valid1     (tx_valid[1]),
    .tx_ready1     (tx_ready[1]),
    .rx_clk2       (rx_clk[2]),
    .rx_rst_n2     (rx_rst_n[2]),
    .rx_data2      (rx_data[2]),
    .rx_k2         (rx_k[2]),
    .tx_data2      (tx_data[2]),
    .tx_k2         (tx_k[2]),
    .tx_valid2     (tx_valid[2]),
    .tx_ready2     (tx_ready[2]),
    .rx_clk3       (rx_clk[3]),
    .rx_rst_n3     (rx_rst_n[3]),
    .rx_data3      (rx_data[3]),
    .rx_k3         (rx_k[3]),
    .tx_data3      (tx_data[3]),
    .tx_k3         (tx_k[3]),
    .tx_valid3     (tx_valid[3]),
    .tx_ready3     (tx_ready[3]),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tkeep  (s_axis_tkeep),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .hsel          (hsel),
    .haddr         (haddr),
    .htrans        (htrans),
    .hwrite        (hwrite),
    .hsize         (hsize),
    .hburst        (hburst),
    .hprot         (hprot),
    .hwdata        (hwdata),
    .hready        (hready),
    .hreadyout     (hreadyout),
    .hresp         (hresp),
    .hrdata        (hrdata),
    .irq           (irq),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .test_clk      (1'b0),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (20'd0),
    .scan_out      (scan_out)
  );

  // Link settings
  int          link_delay [4];
  logic        link_unlock [4];
  logic        link_tx_halt [4];
  int          drop_other_request [4];
  int          loss_other_permille [4];
  logic        clear_busy [4];
  int          kill_mode [4];
  logic [15:0] kill_seq [4];
  logic [8:0]  capture_symbols [4][160];
  int          capture_length [4];
  int          capture_id [4];

  // Link observations
  logic        sent_strobe [4];
  logic [1:0]  sent_type [4];
  logic [5:0]  sent_session [4];
  logic [15:0] sent_seq [4];
  logic [7:0]  sent_lseq [4];
  logic [191:0] sent_header [4];
  int          frames_data [4];
  int          frames_other [4];
  int          dropped_data [4];
  int          dropped_other [4];
  int          errors_injected [4];
  int          copies_sent [4];
  int          link_misses [4];
  int          target_passed [4];
  int          passed_base [4];
  int          target_killed [4];
  int          frames_killed [4];
  int          busy_cleared [4];
  logic        pass_strobe [4];
  logic [15:0] pass_seq [4];

  for (genvar link = 0; link < 4; link++) begin : g_link
    wexford_mte_link u_link (
      .core_clk            (core_clk),
      .core_rst_n          (core_rst_n),
      .link_clk            (rx_clk[link]),
      .tx_data             (tx_data[link]),
      .tx_k                (tx_k[link]),
      .tx_valid            (tx_valid[link]),
      .tx_ready            (tx_ready[link]),
      .rx_rst_n            (link_rx_rst_n[link]),
      .rx_data             (link_rx_data[link]),
      .rx_k                (link_rx_k[link]),
      .link_index          (link),
      .delay_symbols       (link_delay[link]),
      .unlock              (link_unlock[link]),
      .release_at_frame    (1'b0),
      .release_lead        (0),
      .tx_halt             (link_tx_halt[link]),
      .loss_data_permille  (0),
      .loss_other_permille (loss_other_permille[link]),
      .drop_data_request   (0),
      .drop_other_request  (drop_other_request[link]),
      .error_request       (0),
      .error_frame_kind    (0),
      .error_offset        (0),
      .error_mask          (9'd0),
      .error_replace       (1'b0),
      .copy_request        (0),
      .copy_source_offset  (0),
      .copy_source_mask    (9'd0),
      .capture_symbols     (capture_symbols[link]),
      .capture_length      (capture_length[link]),
      .capture_id          (capture_id[link]),
      .copy_enable         (1'b0),
      .copy_target_offset  (-1),
      .copy_target_mask    (9'd0),
      .foreign_symbols     (capture_symbols[(link + 3) % 4]),
      .foreign_length      (capture_length[(link + 3) % 4]),
      .foreign_id          (capture_id[(link + 3) % 4]),
      .foreign_requester   (6'd0),
      .sent_strobe         (sent_strobe[link]),
      .sent_type           (sent_type[link]),
      .sent_session        (sent_session[link]),
      .sent_seq            (sent_seq[link]),
      .sent_lseq           (sent_lseq[link]),
      .sent_header         (sent_header[link]),
      .frames_data         (frames_data[link]),
      .frames_other        (frames_other[link]),
      .dropped_data        (dropped_data[link]),
      .dropped_other       (dropped_other[link]),
      .errors_injected     (errors_injected[link]),
      .copies_sent         (copies_sent[link]),
      .protocol_misses     (link_misses[link])
    );

    wexford_mte_review_tap u_tap (
      .clk           (rx_clk[link]),
      .in_data       (link_rx_data[link]),
      .in_k          (link_rx_k[link]),
      .out_data      (rx_data[link]),
      .out_k         (rx_k[link]),
      .clear_busy    (clear_busy[link]),
      .kill_mode     (kill_mode[link]),
      .kill_seq      (kill_seq[link]),
      .target_passed (target_passed[link]),
      .target_killed (target_killed[link]),
      .frames_killed (frames_killed[link]),
      .busy_cleared  (busy_cleared[link]),
      .pass_strobe   (pass_strobe[link]),
      .pass_seq      (pass_seq[link])
    );
  end

  // Traffic
  int     packet_request;
  logic   use_list;
  int     min_bytes;
  int     max_bytes;
  int     valid_permille;
  int     packets_done;
  int     beats_done;
  logic   list_loaded;
  int     ready_permille;
  logic   egress_stall;
  longint ingress_beats;
  longint egress_beats;
  longint egress_packets;
  longint flushed_beats;
  int     pending_beats;
  int     scoreboard_misses;
  int     ahb_misses;

  wexford_mte_axis_source u_source (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .tdata          (s_axis_tdata),
    .tkeep          (s_axis_tkeep),
    .tlast          (s_axis_tlast),
    .tvalid         (s_axis_tvalid),
    .tready         (s_axis_tready),
    .packet_request (packet_request),
    .use_list       (use_list),
    .min_bytes      (min_bytes),
    .max_bytes      (max_bytes),
    .valid_permille (valid_permille),
    .offer_in_reset (1'b0),
    .packets_done   (packets_done),
    .beats_done     (beats_done),
    .list_loaded    (list_loaded)
  );

  wexford_mte_axis_sink u_sink (
    .clk            (core_clk),
    .tready         (m_axis_tready),
    .ready_permille (ready_permille),
    .stall          (egress_stall)
  );

  wexford_mte_scoreboard u_scoreboard (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .s_tdata        (s_axis_tdata),
    .s_tkeep        (s_axis_tkeep),
    .s_tlast        (s_axis_tlast),
    .s_tvalid       (s_axis_tvalid),
    .s_tready       (s_axis_tready),
    .m_tdata        (m_axis_tdata),
    .m_tkeep        (m_axis_tkeep),
    .m_tlast        (m_axis_tlast),
    .m_tvalid       (m_axis_tvalid),
    .m_tready       (m_axis_tready),
    .ingress_beats  (ingress_beats),
    .egress_beats   (egress_beats),
    .egress_packets (egress_packets),
    .flushed_beats  (flushed_beats),
    .pending_beats  (pending_beats),
    .misses         (scoreboard_misses)
  );

  wexford_mte_ahb_master u_ahb (
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hburst    (hburst),
    .hprot     (hprot),
    .hwdata    (hwdata),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .hrdata    (hrdata),
    .misses    (ahb_misses)
  );

  // Bench state
  string   test_name;
  int      bench_misses;
  longint  core_cycle;
  int      current_session;
  real     round_trip_ns;
  int      holdoff_units;

  initial begin
    bench_misses = 0;
    core_cycle = 0;
    current_session = 0;
    round_trip_ns = 0.0;
    holdoff_units = 1;
    core_rst_n = 1'b1;
    hresetn = 1'b1;
    packet_request = 0;
    use_list = 1'b0;
    min_bytes = 64;
    max_bytes = 1518;
    valid_permille = 1000;
    ready_permille = 1000;
    egress_stall = 1'b0;
    for (int link = 0; link < 4; link++) begin
      link_delay[link] = 250;
      link_unlock[link] = 1'b1;
      link_tx_halt[link] = 1'b0;
      drop_other_request[link] = 0;
      loss_other_permille[link] = 0;
      bench_rx_rst_n[link] = 1'b1;
      clear_busy[link] = 1'b0;
      kill_mode[link] = KILL_NONE;
      kill_seq[link] = '0;
    end
  end

  always @(posedge core_clk) begin
    core_cycle++;
  end

  // Frame log, taken where each frame enters its fiber
  int          first_sends;
  int          resends_seen;
  int          sent_link_of [int];
  realtime     last_frame_ns;
  realtime     last_first_send_ns;
  int          pick_link;
  logic        pick_request;
  logic [15:0] target_seq;
  logic [5:0]  target_session;
  realtime     target_picked_ns;
  int          target_resend_link [$];
  logic        span_check;
  int          largest_span;
  int          spans_beyond_window;
  logic        watch_release;
  realtime     release_ns;
  realtime     busy_clear_status_ns;
  realtime     busy_clear_times [4][$];
  realtime     first_send_after_release_ns;
  logic        busy_set_seen;
  logic        watch_rx_up_report;
  logic        rx_up_report_seen;
  realtime     restart_from_ns;
  int          requests_seen [4];
  realtime     request_times [4][$];
  logic [5:0]  request_session;
  int          answers_seen;
  realtime     first_answer_ns;
  logic [5:0]  forbidden_answer_session;
  logic        watch_forbidden_answer;
  logic        count_requests_down;
  int          requests_while_down;
  logic        watch_busy_clear;
  int          busy_clear_copies [4];
  realtime     busy_clear_passed_ns;

  initial begin
    first_sends = 0;
    resends_seen = 0;
    last_frame_ns = 0;
    last_first_send_ns = 0;
    pick_link = 0;
    pick_request = 1'b0;
    target_seq = '0;
    target_session = '0;
    target_picked_ns = 0;
    span_check = 1'b0;
    largest_span = 0;
    spans_beyond_window = 0;
    watch_release = 1'b0;
    release_ns = 0;
    busy_clear_status_ns = -1;
    first_send_after_release_ns = -1;
    busy_set_seen = 1'b0;
    watch_rx_up_report = 1'b0;
    rx_up_report_seen = 1'b0;
    restart_from_ns = -1;
    request_session = '0;
    answers_seen = 0;
    first_answer_ns = -1;
    forbidden_answer_session = '0;
    watch_forbidden_answer = 1'b0;
    count_requests_down = 1'b0;
    requests_while_down = 0;
    watch_busy_clear = 1'b0;
    busy_clear_passed_ns = -1;
    for (int link = 0; link < 4; link++) begin
      requests_seen[link] = 0;
      busy_clear_copies[link] = 0;
    end
  end

  for (genvar link = 0; link < 4; link++) begin : g_frames
    always @(posedge rx_clk[link]) begin
      int          key;
      int          span;
      logic [191:0] header;
      header = sent_header[link];
      if (sent_strobe[link]) begin
        last_frame_ns = $realtime;

        // Data frames: first sends, resends and the span behind the target
        if (sent_type[link] == 2'd0) begin
          key = {10'd0, sent_session[link], sent_seq[link]};
          if (sent_link_of.exists(key)) begin
            resends_seen++;
            if (sent_session[link] == target_session && sent_seq[link] == target_seq) begin
              target_resend_link.push_back(link);
              $display("bench: %0t cell %04h resent on link %0d, %0.1f us after the last new cell", $realtime,
                       sent_seq[link], link, ($realtime - last_first_send_ns) / 1000.0);
            end
          end else begin
            first_sends++;
            last_first_send_ns = $realtime;
            if (pick_request && link == pick_link) begin
              pick_request = 1'b0;
              target_seq = sent_seq[link];
              target_session = sent_session[link];
              target_picked_ns = $realtime;
              $display("bench: %0t target cell %04h of session %0d first sent on link %0d", $realtime,
                       sent_seq[link], sent_session[link], link);
            end
            if (span_check && sent_session[link] == target_session) begin
              span = int'(16'(sent_seq[link] - target_seq));
              if (span > largest_span) begin
                largest_span = span;
              end
              if (span >= 128) begin
                spans_beyond_window++;
              end
              if (span >= SPAN_LIMIT) begin
                miss($sformatf("cell %04h sent while cell %04h is unacknowledged, %0d apart (limit %0d)",
                               sent_seq[link], target_seq, span, SPAN_LIMIT));
              end
            end
            if (watch_release && first_send_after_release_ns < 0) begin
              first_send_after_release_ns = $realtime;
            end
          end
          sent_link_of[key] = link;
        end

        // Status frames: the busy flag before and after an egress stall
        if (sent_type[link] == 2'd1) begin
          if (header[94]) begin
            busy_set_seen = 1'b1;
          end
          if (watch_release && !header[94]) begin
            busy_clear_times[link].push_back($realtime);
          end
          if (watch_release && !header[94] && busy_clear_status_ns < 0) begin
            busy_clear_status_ns = $realtime;
            $display("bench: %0t status frame with busy clear on link %0d", $realtime, link);
          end
        end
        if (header[94]) begin
          busy_set_seen = 1'b1;
        end

        // Copies of busy clear, lost or passed by the fiber
        if (watch_busy_clear && !sent_type[link][1] && !header[94]) begin
          if (drop_other_request[link] > dropped_other[link] && sent_type[link] == 2'd1) begin
            busy_clear_copies[link]++;
          end else if (busy_clear_passed_ns < 0) begin
            busy_clear_passed_ns = $realtime;
            $display("bench: %0t frame of type %0d with busy clear passes on link %0d", $realtime, sent_type[link],
                     link);
          end
        end

        // Receive-up report of link 0 carried on link 1
        if (watch_rx_up_report && link == 1 && !header[90]) begin
          rx_up_report_seen = 1'b1;
        end

        // Restart frames
        if (sent_type[link] == 2'd2 && restart_from_ns >= 0) begin
          requests_seen[link]++;
          request_times[link].push_back($realtime);
          request_session = sent_session[link];
          if (count_requests_down) begin
            requests_while_down++;
          end
          $display("bench: %0t restart request on link %0d, session %0d, first sequence %04h", $realtime, link,
                   sent_session[link], sent_seq[link]);
        end
        if (sent_type[link] == 2'd3 && restart_from_ns >= 0) begin
          answers_seen++;
          if (first_answer_ns < 0) begin
            first_answer_ns = $realtime;
          end
          $display("bench: %0t restart answer on link %0d, session %0d, answering session %0d", $realtime, link,
                   sent_session[link], header[37:32]);
          if (watch_forbidden_answer && header[37:32] == forbidden_answer_session) begin
            miss($sformatf("restart answer on link %0d to session %0d, whose request arrived in the hold-off",
                           link, forbidden_answer_session));
          end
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
    total = bench_misses + scoreboard_misses + ahb_misses;
    for (int link = 0; link < 4; link++) begin
      total += link_misses[link];
    end
    return total;
  endfunction

  // End the run with its verdict
  task automatic finish_run();
    int total;
    total = total_misses();
    $display("bench: %0t ns, %0d core cycles, ingress %0d beats, egress %0d beats, %0d flushed by core resets",
             longint'($realtime), core_cycle, ingress_beats, egress_beats, flushed_beats);
    for (int link = 0; link < 4; link++) begin
      $display("bench: link %0d sent %0d data and %0d other frames, %0d killed, %0d busy flags cleared",
               link, frames_data[link], frames_other[link], frames_killed[link], busy_cleared[link]);
    end
    $display("bench: %0d cells first sent, %0d resent on the wire", first_sends, resends_seen);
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

  // Time helpers
  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_us(input real microseconds);
    #(microseconds * 1000.0);
  endtask

  // Register access
  task automatic reg_read(input logic [11:0] address, output logic [31:0] value);
    logic response;
    int   waits;
    @(posedge hclk);
    #1;
    u_ahb.transfer(1'b0, address, 3'd2, 32'd0, AHB_WAIT_LIMIT, value, response, waits);
    if (waits < 0) begin
      miss($sformatf("AHB read of %03h got no answer in %0d cycles", address, AHB_WAIT_LIMIT));
    end else if (response) begin
      miss($sformatf("read of %03h answered ERROR", address));
    end
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] unused;
    logic        response;
    int          waits;
    @(posedge hclk);
    #1;
    u_ahb.transfer(1'b1, address, 3'd2, value, AHB_WAIT_LIMIT, unused, response, waits);
    if (waits < 0 || response) begin
      miss($sformatf("write of %03h: response %0d after %0d wait states", address, response, waits));
    end
  endtask

  // Poll STATUS until its masked bits match, or give up. STATUS lives on
  // hclk, so polling it never wakes the core clock.
  task automatic wait_status(input logic [31:0] mask, input logic [31:0] wanted, input real limit_us,
                             input string what, output logic met);
    logic [31:0] value;
    realtime     give_up;
    give_up = $realtime + limit_us * 1000.0;
    met = 1'b0;
    forever begin
      reg_read(REG_STATUS, value);
      if ((value & mask) == (wanted & mask)) begin
        met = 1'b1;
        return;
      end
      if ($realtime > give_up) begin
        miss($sformatf("%s: STATUS %08h after %0.1f us", what, value, limit_us));
        return;
      end
      wait_us(0.25);
    end
  endtask

  task automatic expect_status(input logic [31:0] mask, input logic [31:0] wanted, input real limit_us,
                               input string what);
    logic met;
    wait_status(mask, wanted, limit_us, what, met);
  endtask

  task automatic wait_session(input real limit_us);
    logic [31:0] value;
    logic        met;
    wait_status(32'h4, 32'h4, limit_us, "session not established", met);
    reg_read(REG_STATUS, value);
    current_session = int'(value[21:16]);
    $display("bench: %0t session %0d established, links usable %04b", $realtime, current_session, value[7:4]);
  endtask

  // Pulse the core reset for a number of its own edges
  task automatic pulse_core_reset(input int cycles);
    @(posedge core_clk);
    #1;
    core_rst_n = 1'b0;
    repeat (cycles) @(posedge core_clk);
    #1;
    core_rst_n = 1'b1;
  endtask

  // Set the fiber of every link, in nanoseconds one way
  task automatic set_fibers(input real delay0, input real delay1, input real delay2, input real delay3);
    real delays [4];
    real longest;
    delays = '{delay0, delay1, delay2, delay3};
    longest = 0.0;
    for (int link = 0; link < 4; link++) begin
      link_delay[link] = int'(delays[link] / SYMBOL_NS);
      if (delays[link] > longest) longest = delays[link];
    end
    round_trip_ns = 2.0 * longest;
    $display("bench: fibers %0.0f, %0.0f, %0.0f and %0.0f ns one way", delay0, delay1, delay2, delay3);
  endtask

  // Hold-off that the block keeps: HOLDOFF units, never fewer than 12
  function automatic real holdoff_ns();
    return real'((holdoff_units > 12) ? holdoff_units : 12) * 1024.0 * core_period_ns;
  endfunction

  // Bring the block up with its configuration written in core reset
  task automatic bring_up(input int holdoff, input logic [31:0] control, input int idle_gap, input int gate_idle);
    logic [31:0] value;
    core_rst_n = 1'b0;
    hresetn = 1'b0;
    for (int link = 0; link < 4; link++) begin
      link_unlock[link] = 1'b1;
    end
    wait_core(CORE_RESET_CORE_CYCLES + 4);
    @(posedge hclk);
    #1;
    hresetn = 1'b1;
    repeat (2) @(posedge hclk);

    reg_read(REG_ID, value);
    if (value != ID_VALUE) begin
      miss($sformatf("ID reads %08h", value));
    end
    holdoff_units = holdoff;
    reg_write(REG_HOLDOFF, holdoff);
    reg_write(REG_IDLE_GAP, idle_gap);
    reg_write(REG_GATE_IDLE, gate_idle);
    reg_write(REG_CTRL, control);

    for (int link = 0; link < 4; link++) begin
      link_unlock[link] = 1'b0;
    end
    wait_us(0.2);
    @(posedge core_clk);
    #1;
    core_rst_n = 1'b1;
    $display("bench: %0t core out of reset, hold-off %0d x 1024 cycles", $realtime, holdoff);
    wait_session(holdoff_ns() / 1000.0 + 3.0 * round_trip_ns / 1000.0 + 30.0);
  endtask

  // Offer more packets, or stop after the open one
  task automatic send_packets(input int count);
    packet_request = packets_done + count;
  endtask

  task automatic stop_packets();
    packet_request = packets_done + 1;
  endtask

  task automatic wait_delivered(input real limit_us, input string what);
    realtime give_up;
    give_up = $realtime + limit_us * 1000.0;
    while (packets_done < packet_request || pending_beats != 0 || s_axis_tvalid) begin
      if ($realtime > give_up) begin
        miss($sformatf("%s: %0d of %0d packets taken, %0d beats not delivered after %0.0f us", what,
                       packets_done, packet_request, pending_beats, limit_us));
        return;
      end
      wait_core(64);
    end
    $display("bench: %0t %s: %0d beats in, %0d out", $realtime, what, ingress_beats, egress_beats);
  endtask

  // Pick the next cell first sent on a link as the target
  task automatic pick_target(input int link);
    pick_link = link;
    pick_request = 1'b1;
    while (pick_request) begin
      wait_core(1);
    end
  endtask

  // Aim every tap at the target, counting its copies from now on
  task automatic aim_taps();
    for (int link = 0; link < 4; link++) begin
      kill_seq[link] = target_seq;
    end
    @(posedge rx_clk[0]);
    @(posedge rx_clk[1]);
    @(posedge rx_clk[2]);
    @(posedge rx_clk[3]);
    for (int link = 0; link < 4; link++) begin
      passed_base[link] = target_passed[link];
    end
  endtask

  function automatic int passed_on(input int link);
    return target_passed[link] - passed_base[link];
  endfunction

  function automatic int passed_total();
    int total;
    total = 0;
    for (int link = 0; link < 4; link++) begin
      total += passed_on(link);
    end
    return total;
  endfunction

  // Runs
  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "sr1";
    end
    $display("bench: run %s", test_name);
    #1;
    case (test_name)
      "sr1":   run_span();
      "sr2":   run_status_due();
      "sr2_interval": run_status_interval(CTRL_RUN);
      "sr2_interval_alone": run_status_interval(CTRL_LINK0_ALONE);
      "sr2_interval_link3": run_status_interval(CTRL_LINK3_ALONE);
      "sr3":   run_restart();
      "sr4":   run_reserved_slot();
      "sr5":   run_gate_open();
      "sr6":   run_rx_reset_edge();
      "sr2_lost": run_status_lost();
      "ac9":   run_status_lost_idle();
      default: miss($sformatf("no run named %s", test_name));
    endcase
    finish_run();
  end

  // Lost cell D and its resends: new cells stay below D+256
  task automatic run_span();
    realtime hold_from;
    logic [31:0] value;

    start_watchdog(2500.0);
    set_fibers(2000.0, 2100.0, 2200.0, 2300.0);
    bring_up(1, CTRL_RUN, 32, 64);

    // Clear the busy flag on the way back, and raise the minimum timeout.
    // In the loopback the block's own busy flag would hold it near D+97 on
    // short fibers, and cells past D+128 would time out every 9 us and crowd
    // out new cells. The sender then runs on as over a long fiber, before
    // the flag arrives and before any timeout.
    for (int link = 0; link < 4; link++) begin
      clear_busy[link] = 1'b1;
    end
    reg_write(REG_RTO_MIN, LONG_RTO_UNITS);
    send_packets(1000000);
    wait_us(10.0);

    // Lose every copy of cell D until the sender stops
    pick_target(0);
    aim_taps();
    for (int link = 0; link < 4; link++) begin
      kill_mode[link] = KILL_SEQ;
    end
    span_check = 1'b1;
    hold_from = $realtime;
    while (($realtime - last_first_send_ns) < 20000.0 && ($realtime - hold_from) < 400000.0) begin
      wait_us(1.0);
    end
    $display("bench: %0t first sends stopped %0.1f us ago; largest span %0d, %0d cells sent beyond D+128, %0d copies of D lost",
             $realtime, ($realtime - last_first_send_ns) / 1000.0, largest_span, spans_beyond_window,
             target_killed[0] + target_killed[1] + target_killed[2] + target_killed[3]);
    $display("FIGURE sr1_largest_span %0d", largest_span);
    if (($realtime - last_first_send_ns) < 20000.0) begin
      miss("new cells still being sent 400 us after cell D was lost");
    end
    if (largest_span < 200) begin
      miss($sformatf("sender stopped %0d past D, far short of the span limit of %0d, so the case was not reached",
                     largest_span, SPAN_LIMIT));
    end

    // Let the next copy of D through
    stop_packets();
    for (int link = 0; link < 4; link++) begin
      kill_mode[link] = KILL_NONE;
    end
    hold_from = $realtime;
    while (passed_total() == 0 && ($realtime - hold_from) < 400000.0) begin
      wait_us(1.0);
    end
    span_check = 1'b0;
    if (passed_total() == 0) begin
      miss($sformatf("cell %04h not sent again within 400 us after its losses stopped", target_seq));
    end else begin
      $display("bench: %0t cell %04h delivered after %0.1f us", $realtime, target_seq,
               ($realtime - target_picked_ns) / 1000.0);
    end
    wait_delivered(1200.0, "traffic after the lost cell");
    reg_read(REG_CELLS_IN, value);
    $display("bench: CELLS_IN %0d", value);
    reg_read(REG_CELLS_OUT, value);
    $display("bench: CELLS_OUT %0d", value);
  endtask

  // Busy clearing with no arrival, then a link report carried by another link
  task automatic run_status_due();
    realtime from_ns;
    logic    met;
    int      data_before;

    start_watchdog(1200.0);
    set_fibers(2000.0, 2100.0, 2200.0, 2300.0);
    bring_up(1, CTRL_RUN, 32, 64);
    send_packets(1000000);
    wait_us(10.0);

    // Stall egress until the sender holds and the links fall quiet
    $display("bench: %0t egress stalled", $realtime);
    egress_stall = 1'b1;
    busy_set_seen = 1'b0;
    from_ns = $realtime;
    while (($realtime - last_first_send_ns) < 10000.0 && ($realtime - from_ns) < 300000.0) begin
      wait_us(1.0);
    end
    if (($realtime - last_first_send_ns) < 10000.0) begin
      miss("sender still sending new cells 300 us into an egress stall");
    end
    if (!busy_set_seen) begin
      miss("no header carried the busy flag during the egress stall");
    end
    from_ns = $realtime;
    while (($realtime - last_frame_ns) < 10000.0 && ($realtime - from_ns) < 200000.0) begin
      wait_us(1.0);
    end
    $display("bench: %0t sender holds, links quiet for %0.1f us, m_axis_tvalid %0d", $realtime,
             ($realtime - last_frame_ns) / 1000.0, m_axis_tvalid);
    if (($realtime - last_frame_ns) < 10000.0) begin
      miss("links never fell quiet during the egress stall, so its acknowledgements did not settle");
    end

    // Release egress: a status frame must carry busy clear, then cells follow
    release_ns = $realtime;
    busy_clear_status_ns = -1;
    first_send_after_release_ns = -1;
    watch_release = 1'b1;
    egress_stall = 1'b0;
    $display("bench: %0t egress released", $realtime);
    while (first_send_after_release_ns < 0 && ($realtime - release_ns) < 100000.0) begin
      wait_us(0.5);
    end
    watch_release = 1'b0;
    if (first_send_after_release_ns < 0) begin
      miss($sformatf("no new cell sent within 100 us after egress resumed; status frame with busy clear %s",
                     busy_clear_status_ns < 0 ? "never sent" : "sent"));
    end else begin
      $display("bench: status frame with busy clear %0.2f us and first new cell %0.2f us after the release",
               busy_clear_status_ns < 0 ? -1.0 : (busy_clear_status_ns - release_ns) / 1000.0,
               (first_send_after_release_ns - release_ns) / 1000.0);
      if (busy_clear_status_ns < 0 || busy_clear_status_ns > first_send_after_release_ns) begin
        miss("new cells resumed without a status frame carrying busy clear");
      end
    end
    stop_packets();
    wait_delivered(300.0, "traffic after the egress stall");

    // Use links 0 and 1 only
    reg_write(REG_CTRL, CTRL_LINKS_01);
    wait_us(5.0);
    send_packets(1000000);
    wait_us(10.0);

    // Take link 0 down: link 1 must carry the report
    $display("bench: %0t link 0 receiver down", $realtime);
    rx_up_report_seen = 1'b0;
    watch_rx_up_report = 1'b1;
    link_unlock[0] = 1'b1;
    expect_status(32'h00000010, 32'h0, 30.0, "link 0 still usable with its receiver down");
    wait_us(10.0);
    watch_rx_up_report = 1'b0;
    if (!rx_up_report_seen) begin
      miss("no frame on link 1 reported the receiver of link 0 down");
    end

    // Take link 1 down and bring link 0 back at once
    $display("bench: %0t link 1 receiver down, link 0 receiver back", $realtime);
    link_unlock[1] = 1'b1;
    link_unlock[0] = 1'b0;
    from_ns = $realtime;
    wait_status(32'h000000F0, 32'h00000010, 60.0, "link 0 not usable again while link 1 is down", met);
    if (met) begin
      $display("bench: %0t link 0 usable again after %0.2f us", $realtime, ($realtime - from_ns) / 1000.0);
    end
    data_before = frames_data[0];
    wait_us(20.0);
    $display("bench: %0d data frames on link 0 in 20 us", frames_data[0] - data_before);
    if (frames_data[0] == data_before) begin
      miss("no data frame on link 0 in the 20 us after it came back");
    end
    stop_packets();
    wait_delivered(300.0, "traffic over link 0 alone");
    link_unlock[1] = 1'b0;
    expect_status(32'h00000030, 32'h00000030, 60.0, "links 0 and 1 not both usable at the end");
  endtask

  // Stall egress until the sender holds new cells and the links fall quiet
  task automatic hold_sender();
    realtime from_ns;
    $display("bench: %0t egress stalled", $realtime);
    egress_stall = 1'b1;
    busy_set_seen = 1'b0;
    from_ns = $realtime;
    while (($realtime - last_first_send_ns) < 10000.0 && ($realtime - from_ns) < 300000.0) begin
      wait_us(1.0);
    end
    if (!busy_set_seen) begin
      miss("no header carried the busy flag during the egress stall");
    end
    from_ns = $realtime;
    while (($realtime - last_frame_ns) < 10000.0 && ($realtime - from_ns) < 200000.0) begin
      wait_us(1.0);
    end
    if (($realtime - last_frame_ns) < 10000.0) begin
      miss("links never fell quiet during the egress stall");
    end
    $display("bench: %0t sender holds, links quiet for %0.1f us", $realtime, ($realtime - last_frame_ns) / 1000.0);
  endtask

  // Busy clearing with every status frame lost for longer than three repeat
  // intervals. The copies keep their spacing, and the peer must still learn
  // that busy cleared. Run it with one link enabled as well, because a repeat
  // due on one waiting link is due on all of them, and only a lone link shows
  // its own timer. Links 0 and 3 each get a run alone.
  task automatic run_status_interval(input logic [31:0] control);
    real interval;
    real window_ns;

    start_watchdog(1500.0);
    set_fibers(2000.0, 2100.0, 2200.0, 2300.0);
    bring_up(1, control, 32, 64);
    $display("bench: %0t status repeats timed with link mask %04b", $realtime, control[7:4]);
    send_packets(1000000);
    wait_us(10.0);
    hold_sender();

    // Release egress and lose every frame but data frames on every link
    window_ns = (real'(STATUS_REPEATS) + 0.5) * STATUS_REPEAT_CYCLES * core_period_ns;
    for (int link = 0; link < 4; link++) begin
      loss_other_permille[link] = 1000;
      busy_clear_times[link].delete();
    end
    release_ns = $realtime;
    first_send_after_release_ns = -1;
    watch_release = 1'b1;
    egress_stall = 1'b0;
    $display("bench: %0t egress released, status frames lost for %0.1f us", $realtime, window_ns / 1000.0);
    wait_us(window_ns / 1000.0);
    for (int link = 0; link < 4; link++) begin
      loss_other_permille[link] = 0;
    end

    // Check the copies sent so far on every enabled link
    for (int link = 0; link < 4; link++) begin
      if (!control[4 + link]) begin
        continue;
      end
      $display("bench: link %0d sent %0d status frames with busy clear, all lost", link, busy_clear_times[link].size());
      if (busy_clear_times[link].size() < STATUS_REPEATS + 1) begin
        miss($sformatf("link %0d sent %0d status frames with busy clear in %0d repeat intervals", link,
                       busy_clear_times[link].size(), STATUS_REPEATS));
      end
      for (int index = 1; index < busy_clear_times[link].size(); index++) begin
        interval = (busy_clear_times[link][index] - busy_clear_times[link][index - 1]) / core_period_ns;
        if (interval < STATUS_REPEAT_CYCLES - 64 || interval > STATUS_REPEAT_CYCLES + 64) begin
          miss($sformatf("link %0d repeated its status frame after %0.0f cycles, expected %0d", link, interval,
                         STATUS_REPEAT_CYCLES));
        end
      end
    end
    if (first_send_after_release_ns >= 0) begin
      miss("new cells sent while every status frame with busy clear was lost");
    end

    // The peer must still learn that busy cleared
    wait_us(2.0 * STATUS_REPEAT_CYCLES * core_period_ns / 1000.0 + 2.0 * round_trip_ns / 1000.0);
    watch_release = 1'b0;
    if (first_send_after_release_ns < 0) begin
      miss($sformatf("no new cell %0.1f us after egress resumed: the peer never learnt that busy cleared",
                     ($realtime - release_ns) / 1000.0));
    end else begin
      $display("bench: first new cell %0.2f us after the release", (first_send_after_release_ns - release_ns) / 1000.0);
      stop_packets();
      wait_delivered(300.0, "traffic after the lost status frames");
    end
  endtask

  // Restart handshake with frames on the links, and with every link down.
  // The block answers its own requests here, so a restart of one end while
  // the other keeps its session is left untested.
  task automatic run_restart();
    realtime     reset_ns;
    realtime     limit_ns;
    int          session_before;
    int          first_session;
    longint      egress_before;
    logic [31:0] value;
    logic        met;
    real         interval;

    start_watchdog(1200.0);
    set_fibers(2000.0, 2100.0, 2200.0, 2300.0);
    bring_up(1, CTRL_RUN, 32, 64);
    valid_permille = 700;
    send_packets(1000000);
    wait_us(10.0);
    session_before = current_session;

    // Reset the core with frames on every fiber, and reset it again as soon
    // as its first request leaves, so that the request comes back inside the
    // second hold-off
    $display("bench: %0t core reset with frames in flight", $realtime);
    restart_from_ns = $realtime;
    pulse_core_reset(CORE_RESET_CORE_CYCLES);
    reset_ns = $realtime;
    while (requests_seen[0] + requests_seen[1] + requests_seen[2] + requests_seen[3] == 0 &&
           ($realtime - reset_ns) < holdoff_ns() + 30000.0) begin
      wait_core(1);
    end
    if (requests_seen[0] + requests_seen[1] + requests_seen[2] + requests_seen[3] == 0) begin
      miss("no restart request after the first core reset");
    end else begin
      $display("bench: first request %0.2f us after the release, hold-off %0.2f us",
               ($realtime - reset_ns) / 1000.0, holdoff_ns() / 1000.0);
      if ($realtime - reset_ns < holdoff_ns()) begin
        miss("restart request sent inside the hold-off");
      end
    end
    first_session = int'(request_session);
    if (first_session != session_before % 63 + 1) begin
      miss($sformatf("request of session %0d after session %0d", first_session, session_before));
    end
    forbidden_answer_session = request_session;
    pulse_core_reset(CORE_RESET_CORE_CYCLES);
    reset_ns = $realtime;
    watch_forbidden_answer = 1'b1;

    // Lose the first two requests on every link, so that they must repeat.
    // The hold-off of 12 units or more also holds status repeats, so every
    // other frame of a link is lost until it has carried two requests.
    wait_us(1.0);
    for (int link = 0; link < 4; link++) begin
      requests_seen[link] = 0;
      request_times[link].delete();
      drop_other_request[link] = dropped_other[link] + 1000000;
    end
    fork
      begin
        logic [3:0] passing;
        passing = 4'd0;
        while (passing != 4'hF) begin
          wait_core(1);
          for (int link = 0; link < 4; link++) begin
            if (!passing[link] && requests_seen[link] >= 2) begin
              passing[link] = 1'b1;
            end
          end
          if (passing != 4'd0) begin
            wait_us(2.0);
            for (int link = 0; link < 4; link++) begin
              if (passing[link]) begin
                drop_other_request[link] = dropped_other[link];
              end
            end
          end
        end
      end
    join_none
    answers_seen = 0;
    first_answer_ns = -1;
    limit_ns = holdoff_ns() + 3.0 * REQUEST_REPEAT_CYCLES * core_period_ns + 2.0 * round_trip_ns + 10000.0;
    wait_session(limit_ns / 1000.0 + 20.0);
    $display("bench: %0t restart took %0.2f us after the release, limit %0.2f us", $realtime,
             ($realtime - reset_ns) / 1000.0, limit_ns / 1000.0);
    if (first_answer_ns >= 0 && first_answer_ns - reset_ns > limit_ns) begin
      miss($sformatf("restart answered %0.2f us after the release, limit %0.2f us",
                     (first_answer_ns - reset_ns) / 1000.0, limit_ns / 1000.0));
    end
    if (current_session != first_session % 63 + 1) begin
      miss($sformatf("session %0d after a second core reset from session %0d", current_session, first_session));
    end
    for (int link = 0; link < 4; link++) begin
      $display("bench: link %0d carried %0d requests before the session, %0d dropped", link, requests_seen[link],
               dropped_other[link]);
      if (requests_seen[link] < 3) begin
        miss($sformatf("link %0d carried %0d requests, expected the first two lost and a third", link,
                       requests_seen[link]));
      end
      for (int index = 1; index < request_times[link].size() && index < 3; index++) begin
        interval = (request_times[link][index] - request_times[link][index - 1]) / core_period_ns;
        if (interval < REQUEST_REPEAT_CYCLES - 32 || interval > REQUEST_REPEAT_CYCLES + 64) begin
          miss($sformatf("link %0d repeated its request after %0.0f cycles, expected %0d", link, interval,
                         REQUEST_REPEAT_CYCLES));
        end
      end
    end
    wait_us(5.0);
    if (answers_seen == 0) begin
      miss("session established, but no restart answer followed on the links");
    end

    // Cells must flow in the new session
    egress_before = egress_beats;
    wait_us(30.0);
    watch_forbidden_answer = 1'b0;
    if (egress_beats - egress_before < 200) begin
      miss($sformatf("only %0d egress beats in 30 us after the restart", egress_beats - egress_before));
    end

    // Reset the core while every receiver is held in reset, and bring the
    // links up long after the hold-off
    $display("bench: %0t core reset with every link down", $realtime);
    for (int link = 0; link < 4; link++) begin
      link_unlock[link] = 1'b1;
    end
    wait_us(1.0);
    session_before = current_session;
    count_requests_down = 1'b1;
    pulse_core_reset(CORE_RESET_CORE_CYCLES);
    wait_us(3.0 * holdoff_ns() / 1000.0 + 5.0);
    count_requests_down = 1'b0;
    if (requests_while_down != 0) begin
      miss($sformatf("%0d restart requests sent with no receiver up", requests_while_down));
    end
    reg_read(REG_STATUS, value);
    if (value[2]) begin
      miss($sformatf("session established with every link down: STATUS %08h", value));
    end
    for (int link = 0; link < 4; link++) begin
      link_unlock[link] = 1'b0;
    end
    reset_ns = $realtime;
    $display("bench: %0t links up again", $realtime);
    limit_ns = 2.0 * REQUEST_REPEAT_CYCLES * core_period_ns + 2.0 * round_trip_ns + 10000.0;
    wait_status(32'h4, 32'h4, limit_ns / 1000.0, "restart not complete after the links came up", met);
    if (met) begin
      reg_read(REG_STATUS, value);
      current_session = int'(value[21:16]);
      $display("bench: %0t session %0d established %0.2f us after the links came up", $realtime,
               current_session, ($realtime - reset_ns) / 1000.0);
      if (current_session != session_before % 63 + 1) begin
        miss($sformatf("session %0d after a core reset from session %0d", current_session, session_before));
      end
    end
    stop_packets();
    wait_delivered(300.0, "traffic after the restarts");
  endtask

  // One of two links corrupts every frame from cell D on
  task automatic run_reserved_slot();
    realtime from_ns;
    logic [31:0] value;

    start_watchdog(3000.0);
    set_fibers(2000.0, 2100.0, 2200.0, 2300.0);
    bring_up(1, CTRL_LINKS_01, 32, 64);

    // Clear the busy flag on the way back and raise the minimum timeout, as
    // in sr1, so that the window fills past D+128 and the slots of the good
    // link fill with cells that the receiver drops before D times out
    clear_busy[0] = 1'b1;
    clear_busy[1] = 1'b1;
    reg_write(REG_RTO_MIN, LONG_RTO_UNITS);
    valid_permille = 1000;
    send_packets(1000000);
    wait_us(10.0);
    pick_target(1);
    aim_taps();
    kill_mode[1] = KILL_FROM;
    span_check = 1'b1;
    from_ns = $realtime;
    $display("bench: %0t link 1 corrupts every frame from cell %04h on", $realtime, target_seq);

    // The oldest cell must come through link 0
    while (passed_on(0) == 0 && ($realtime - from_ns) < 800000.0) begin
      wait_us(1.0);
    end
    span_check = 1'b0;
    $display("bench: %0t %0d cells sent beyond D+128 before D arrived, largest span %0d", $realtime,
             spans_beyond_window, largest_span);
    if (passed_on(0) == 0) begin
      miss($sformatf("cell %04h not resent through link 0 within 800 us", target_seq));
    end else begin
      $display("bench: cell %04h arrived on link 0 %0.1f us after it was lost", target_seq,
               ($realtime - from_ns) / 1000.0);
    end
    if (target_resend_link.size() == 0 || target_resend_link[0] != 0) begin
      miss($sformatf("cell %04h first resent on link %0d, expected link 0", target_seq,
                     target_resend_link.size() == 0 ? -1 : target_resend_link[0]));
    end

    // Keep link 1 dark for a while, then stop the traffic and let it drain
    wait_us(40.0);
    stop_packets();
    wait_us(20.0);
    kill_mode[1] = KILL_NONE;
    $display("bench: %0t link 1 clean again", $realtime);
    wait_delivered(1500.0, "traffic after the dark link");
    reg_read(REG_RESENDS, value);
    $display("bench: RESENDS %0d", value);
    reg_read(REG_TIMEOUTS, value);
    $display("bench: TIMEOUTS %0d", value);
  endtask

  // The root gate stays open for a partial cell and through a restart
  task automatic run_gate_open();
    realtime     from_ns;
    realtime     limit_ns;
    longint      beats_before;
    realtime     ingress_ns;
    logic [31:0] value;
    logic        gated_early;
    logic        met;

    start_watchdog(1000.0);
    set_fibers(2000.0, 2100.0, 2200.0, 2300.0);

    // Close a partial cell long after the gate would close on plain idle
    bring_up(2, CTRL_RUN, 400, 16);
    expect_status(32'h00000FF4, 32'h00000FF4, 30.0, "links and session after bring-up");
    expect_status(32'h2, 32'h2, 100.0, "clock gate closed with no traffic");

    // Offer one short packet and then nothing
    min_bytes = 5;
    max_bytes = 5;
    beats_before = egress_beats;
    send_packets(1);
    while (packets_done < packet_request) begin
      wait_core(1);
    end
    ingress_ns = $realtime;
    limit_ns = 400.0 * core_period_ns + round_trip_ns + 160.0 * SYMBOL_NS + 2000.0;
    while (egress_beats == beats_before && ($realtime - ingress_ns) < 200000.0) begin
      wait_core(1);
    end
    if (egress_beats == beats_before) begin
      miss("a lone short packet did not reach egress within 200 us");
    end else begin
      $display("bench: %0t lone packet at egress %0.2f us after ingress, limit %0.2f us", $realtime,
               ($realtime - ingress_ns) / 1000.0, limit_ns / 1000.0);
      if ($realtime - ingress_ns > limit_ns) begin
        miss($sformatf("lone packet took %0.2f us, limit %0.2f us", ($realtime - ingress_ns) / 1000.0,
                       limit_ns / 1000.0));
      end
    end
    wait_delivered(50.0, "lone packet");
    expect_status(32'h2, 32'h2, 100.0, "clock gate closed after the lone packet");

    // Reset the core and then leave everything silent
    $display("bench: %0t core reset, then silence", $realtime);
    pulse_core_reset(CORE_RESET_CORE_CYCLES);
    from_ns = $realtime;
    limit_ns = holdoff_ns() + 2.0 * REQUEST_REPEAT_CYCLES * core_period_ns + 3.0 * round_trip_ns + 5000.0;
    gated_early = 1'b0;
    forever begin
      reg_read(REG_STATUS, value);
      if (value[2]) break;
      if (value[1] && !gated_early) begin
        gated_early = 1'b1;
        $display("bench: %0t clock gate closed %0.2f us into the restart: STATUS %08h", $realtime,
                 ($realtime - from_ns) / 1000.0, value);
      end
      if ($realtime - from_ns > 300000.0) break;
      wait_us(0.25);
    end
    if (!value[2]) begin
      miss($sformatf("restart not complete 300 us after a core reset in silence: STATUS %08h", value));
    end else begin
      current_session = int'(value[21:16]);
      $display("bench: %0t session %0d established %0.2f us after the release, limit %0.2f us", $realtime,
               current_session, ($realtime - from_ns) / 1000.0, limit_ns / 1000.0);
      if ($realtime - from_ns > limit_ns) begin
        miss($sformatf("restart took %0.2f us in silence, limit %0.2f us", ($realtime - from_ns) / 1000.0,
                       limit_ns / 1000.0));
      end
    end
    if (gated_early) begin
      miss("root clock gate closed before the restart completed");
    end
    expect_status(32'h2, 32'h2, 100.0, "clock gate closed after the restart");

    // Traffic after the restart
    min_bytes = 64;
    max_bytes = 1518;
    send_packets(20);
    wait_delivered(200.0, "packets after the silent restart");
  endtask

  // Receive reset just ahead of an rx_clk edge, at every phase of a word
  task automatic run_rx_reset_edge();
    int          rx_cycles;
    int          link;
    int          position;
    logic [31:0] frames_before;
    logic [31:0] frames_after;
    logic [31:0] errors_before;
    logic [31:0] errors_after;
    logic        met;

    start_watchdog(1000.0);
    set_fibers(2000.0, 2100.0, 2200.0, 2300.0);
    bring_up(1, CTRL_RUN, 32, 64);
    valid_permille = 800;
    send_packets(1000000);
    wait_us(10.0);
    rx_cycles = int'($ceil(RX_RESET_CORE_CYCLES * core_period_ns / RX_PERIOD_NS));
    if (rx_cycles < RX_RESET_RX_CYCLES) rx_cycles = RX_RESET_RX_CYCLES;

    for (int step = 0; step < 32; step++) begin
      int phase;
      link = step % 4;
      phase = step / 4;
      reg_read(REG_LINK_ERRORS + 12'(16 * link), errors_before);

      // Find a data frame's SOF at the pins, then stop short of the edge
      // that samples symbol 25 + 24 + phase, inside payload word 3
      forever begin
        @(posedge rx_clk[link]);
        if (rx_k[link] && rx_data[link] == 8'hFB) begin
          @(posedge rx_clk[link]);
          if (!rx_k[link] && rx_data[link][1:0] == 2'd0) begin
            break;
          end
        end
      end
      position = 25 + 24 + phase;
      repeat (position - 2) @(posedge rx_clk[link]);
      #(RX_PERIOD_NS - RESET_LEAD_NS);
      bench_rx_rst_n[link] = 1'b0;
      $display("bench: %0t rx_rst_n%0d asserted %0.2f ns ahead of the edge of symbol %0d", $realtime, link,
               RESET_LEAD_NS, position);
      repeat (rx_cycles) @(posedge rx_clk[link]);
      #3;
      bench_rx_rst_n[link] = 1'b1;

      // After relock the link must carry good frames again
      wait_status(32'h00000FF0, 32'h00000FF0, 60.0, "link not back after a receive reset", met);
      reg_read(REG_LINK_FRAMES + 12'(16 * link), frames_before);
      wait_us(6.0);
      reg_read(REG_LINK_FRAMES + 12'(16 * link), frames_after);
      reg_read(REG_LINK_ERRORS + 12'(16 * link), errors_after);
      $display("bench: link %0d received %0d good frames in 6 us after relock, errors %0d -> %0d", link,
               16'(frames_after[31:16] - frames_before[31:16]), errors_before[15:0], errors_after[15:0]);
      if (frames_after[31:16] == frames_before[31:16]) begin
        miss($sformatf("link %0d received no good frame in 6 us after relock", link));
      end
    end
    stop_packets();
    wait_delivered(300.0, "traffic after the receive resets");
  endtask

  // Lose every frame other than a data frame on every link from now on
  task automatic lose_status_frames();
    for (int link = 0; link < 4; link++) begin
      drop_other_request[link] = dropped_other[link] + 1000000;
      busy_clear_copies[link] = 0;
    end
    busy_clear_passed_ns = -1;
    watch_busy_clear = 1'b1;
  endtask

  task automatic pass_status_frames();
    for (int link = 0; link < 4; link++) begin
      drop_other_request[link] = dropped_other[link];
    end
  endtask

  // Release egress with every status frame lost for more than three repeat
  // intervals, then let them pass. The busy-clear frame must get through
  // at its next repeat, within one interval and the fiber, however many
  // copies were lost.
  task automatic release_with_status_lost(input string what, output realtime pass_ns);
    realtime     release_at;
    real         limit_ns;

    lose_status_frames();
    release_at = $realtime;
    egress_stall = 1'b0;
    $display("bench: %0t egress released, %s, every status frame lost for %0.1f repeat intervals", $realtime,
             what, LOSS_INTERVALS);
    wait_us(LOSS_INTERVALS * real'(STATUS_REPEAT_CYCLES) * core_period_ns / 1000.0);
    pass_status_frames();
    pass_ns = $realtime;
    $display("bench: %0t status frames pass again; busy-clear copies lost on the links: %0d %0d %0d %0d", $realtime,
             busy_clear_copies[0], busy_clear_copies[1], busy_clear_copies[2], busy_clear_copies[3]);
    if (busy_clear_passed_ns >= 0) begin
      miss($sformatf("%s: busy clear passed %0.1f us after the release, while every status frame was lost", what,
                     (busy_clear_passed_ns - release_at) / 1000.0));
    end

    // Wait for the next repeat, which must pass
    limit_ns = real'(STATUS_REPEAT_CYCLES) * core_period_ns + 2.0 * link_delay[3] * SYMBOL_NS + 2000.0;
    while (busy_clear_passed_ns < 0 && ($realtime - pass_ns) < limit_ns) begin
      wait_us(0.5);
    end
    watch_busy_clear = 1'b0;
    if (busy_clear_passed_ns < 0) begin
      miss($sformatf("%s: no frame carried busy clear within %0.1f us after status frames passed again", what,
                     limit_ns / 1000.0));
    end else begin
      $display("bench: busy clear reached the peer %0.1f us after status frames passed again",
               (busy_clear_passed_ns - pass_ns) / 1000.0);
    end
  endtask

  // Busy clear lost with the block awake: new cells wait at the sender
  task automatic run_status_lost();
    realtime from_ns;
    realtime pass_ns;

    start_watchdog(1200.0);
    set_fibers(2000.0, 2100.0, 2200.0, 2300.0);
    bring_up(1, CTRL_RUN, 32, 64);
    send_packets(1000000);
    wait_us(10.0);

    // Stall egress until the sender holds and the links fall quiet
    egress_stall = 1'b1;
    from_ns = $realtime;
    while (($realtime - last_frame_ns) < 10000.0 && ($realtime - from_ns) < 300000.0) begin
      wait_us(1.0);
    end
    if (($realtime - last_frame_ns) < 10000.0) begin
      miss("links never fell quiet during the egress stall");
    end

    // Lose busy clear, then check that the held cells go out
    first_send_after_release_ns = -1;
    watch_release = 1'b1;
    release_with_status_lost("cells waiting at the sender", pass_ns);
    while (first_send_after_release_ns < 0 && ($realtime - pass_ns) < 100000.0) begin
      wait_us(0.5);
    end
    watch_release = 1'b0;
    if (first_send_after_release_ns < 0) begin
      miss("no new cell sent within 100 us after status frames passed again");
    end else if (first_send_after_release_ns < pass_ns) begin
      miss("new cells went out while every frame carrying busy clear was lost");
    end else begin
      $display("bench: first new cell %0.1f us after status frames passed again",
               (first_send_after_release_ns - pass_ns) / 1000.0);
    end
    for (int link = 0; link < 4; link++) begin
      if (busy_clear_copies[link] < 4) begin
        miss($sformatf("link %0d lost %0d copies of busy clear in %0.1f repeat intervals, expected 4 or more", link,
                       busy_clear_copies[link], LOSS_INTERVALS));
      end
    end
    stop_packets();
    wait_delivered(300.0, "traffic after busy clear was lost");
  endtask

  // Busy clear lost, then the block goes idle with its root gate closed.
  // The block is its own peer in the loopback, so the peer here has no
  // cells held that would wake it, and only the repeat can bring busy clear.
  task automatic run_status_lost_idle();
    realtime pass_ns;
    logic    met;

    start_watchdog(1200.0);
    set_fibers(2000.0, 2100.0, 2200.0, 2300.0);
    bring_up(1, CTRL_RUN, 32, 64);

    // Stall egress with two packets in the reorder buffer, all acknowledged
    egress_stall = 1'b1;
    min_bytes = 300;
    max_bytes = 300;
    send_packets(2);
    while (packets_done < packet_request) begin
      wait_us(1.0);
    end
    wait_us(20.0);
    if (!busy_set_seen) begin
      miss("no header carried the busy flag during the egress stall");
    end

    // Lose busy clear while the block closes its gate
    fork
      release_with_status_lost("block idle", pass_ns);
      wait_status(32'h2, 32'h2, 60.0, "clock gate not closed after egress drained", met);
    join
    if (met) begin
      $display("bench: root gate closed after egress drained");
    end

    // Offer traffic, which must flow once the peer knows busy clear
    min_bytes = 64;
    max_bytes = 1518;
    send_packets(20);
    wait_delivered(200.0, "traffic after busy clear was lost");
  endtask

endmodule
