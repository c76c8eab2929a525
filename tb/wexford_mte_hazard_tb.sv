// Wexford-MTE resend hazard testbench
`timescale 1ns/1ps

module wexford_mte_hazard_tb;

  // Register map
  localparam logic [11:0] REG_ID          = 12'h000;
  localparam logic [11:0] REG_CTRL        = 12'h004;
  localparam logic [11:0] REG_STATUS      = 12'h008;
  localparam logic [11:0] REG_HOLDOFF     = 12'h014;
  localparam logic [11:0] REG_LINK_ERRORS = 12'h048;
  localparam logic [11:0] REG_CELLS_IN    = 12'h080;
  localparam logic [11:0] REG_CELLS_OUT   = 12'h084;
  localparam logic [11:0] REG_RESENDS     = 12'h088;
  localparam logic [11:0] REG_TIMEOUTS    = 12'h08C;
  localparam logic [11:0] REG_DROPS       = 12'h090;
  localparam logic [31:0] ID_VALUE        = 32'h4D544531;
  localparam logic [31:0] CTRL_RUN        = 32'h000000F1;

  // Protocol constants
  localparam int  CORE_RESET_CORE_CYCLES = 16;
  localparam int  HOLDOFF_UNITS          = 12;
  localparam int  AHB_WAIT_LIMIT         = 400;
  localparam real SYMBOL_NS              = 8.0;

  // Run sizes
  localparam int  BURST_ROUNDS       = 8;
  localparam real BURST_GAP_US       = 20.0;
  localparam int  MEETING_TRIES      = 24;
  localparam int  MEETING_FIRST_GAP  = 255;
  localparam int  READBACK_ROUNDS    = 12;
  localparam int  LOAD_PACKETS       = 100;
  localparam real PROGRESS_US        = 50.0;
  localparam real LINK_SILENCE_US    = 100.0;

  // Clocks
  real    core_period_ns;
  longint core_period_fs;
  logic   core_clk;
  logic   hclk;
  logic   rx_clk [4];
  longint rx_period_fs [4];
  longint rx_phase_fs [4];

  initial begin
    core_period_ns = 8.51;
    if ($value$plusargs("period_ns=%f", core_period_ns)) begin
      $display("bench: core_clk period %0.3f ns", core_period_ns);
    end
    core_period_fs = longint'(core_period_ns * 1.0e6);

    // Run each link at its own rate within 125 MHz +/-100 ppm
    rx_period_fs = '{64'd7999200, 64'd7999700, 64'd8000300, 64'd8000800};
    rx_phase_fs = '{64'd1300000, 64'd3700000, 64'd5100000, 64'd6900000};
  end

  wexford_mte_clock u_core_clock (.period_fs(core_period_fs), .phase_fs(64'd0), .run(1'b1), .clk(core_clk));
  wexford_mte_clock u_hclk_clock (.period_fs(64'd20000000), .phase_fs(64'd2500000), .run(1'b1), .clk(hclk));
  for (genvar link = 0; link < 4; link++) begin : g_rx_clock
    wexford_mte_clock u_clock (.period_fs(rx_period_fs[link]), .phase_fs(rx_phase_fs[link]), .run(1'b1),
                               .clk(rx_clk[link]));
  end

  // Design ports
  logic        core_rst_n;
  logic        hresetn;
  logic        rx_rst_n [4];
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

  // Links, looped back, with frame drops and SerDes holds under bench control
  int          link_delay [4];
  logic        link_unlock [4];
  logic        link_halt [4];
  int          loss_other [4];
  int          drop_data [4];
  logic [8:0]  capture_symbols [4][160];
  int          capture_length [4];
  int          capture_id [4];
  logic        sent_strobe [4];
  logic [1:0]  sent_type [4];
  logic [5:0]  sent_session [4];
  logic [15:0] sent_seq [4];
  logic [7:0]  sent_lseq [4];
  logic [191:0] sent_header [4];
  logic        sent_cut [4];
  int          frames_data [4];
  int          frames_other [4];
  int          frames_request [4];
  int          frames_answer [4];
  int          dropped_data [4];
  int          dropped_other [4];
  int          errors_injected [4];
  int          copies_sent [4];
  int          link_misses [4];

  for (genvar link = 0; link < 4; link++) begin : g_link
    wexford_mte_link u_link (
      .core_clk            (core_clk),
      .core_rst_n          (core_rst_n),
      .link_clk            (rx_clk[link]),
      .tx_data             (tx_data[link]),
      .tx_k                (tx_k[link]),
      .tx_valid            (tx_valid[link]),
      .tx_ready            (tx_ready[link]),
      .rx_rst_n            (rx_rst_n[link]),
      .rx_data             (rx_data[link]),
      .rx_k                (rx_k[link]),
      .link_index          (link),
      .delay_symbols       (link_delay[link]),
      .unlock              (link_unlock[link]),
      .release_at_frame    (1'b0),
      .release_lead        (0),
      .tx_halt             (link_halt[link]),
      .loss_data_permille  (0),
      .loss_other_permille (loss_other[link]),
      .drop_data_request   (drop_data[link]),
      .drop_other_request  (0),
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
      .sent_cut            (sent_cut[link]),
      .frames_data         (frames_data[link]),
      .frames_other        (frames_other[link]),
      .frames_request      (frames_request[link]),
      .frames_answer       (frames_answer[link]),
      .dropped_data        (dropped_data[link]),
      .dropped_other       (dropped_other[link]),
      .errors_injected     (errors_injected[link]),
      .copies_sent         (copies_sent[link]),
      .protocol_misses     (link_misses[link])
    );
  end

  // User traffic and its scoreboard
  int     packet_request;
  int     packet_bytes_min;
  int     packet_bytes_max;
  int     sink_permille;
  int     packets_done;
  int     beats_done;
  logic   list_loaded;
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
    .use_list       (1'b0),
    .min_bytes      (packet_bytes_min),
    .max_bytes      (packet_bytes_max),
    .valid_permille (1000),
    .offer_in_reset (1'b0),
    .packets_done   (packets_done),
    .beats_done     (beats_done),
    .list_loaded    (list_loaded)
  );

  wexford_mte_axis_sink u_sink (
    .clk            (core_clk),
    .tready         (m_axis_tready),
    .ready_permille (sink_permille),
    .stall          (1'b0)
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
  string  test_name;
  int     bench_misses;
  longint core_cycle;

  int     meeting_tries;
  int     meeting_first_gap;
  int     readback_rounds;

  initial begin
    bench_misses = 0;
    core_cycle = 0;
    meeting_tries = MEETING_TRIES;
    meeting_first_gap = MEETING_FIRST_GAP;
    readback_rounds = READBACK_ROUNDS;
    void'($value$plusargs("rounds=%d", readback_rounds));
    void'($value$plusargs("tries=%d", meeting_tries));
    void'($value$plusargs("first_gap=%d", meeting_first_gap));
    core_rst_n = 1'b1;
    hresetn = 1'b1;
    packet_request = 0;
    packet_bytes_min = 64;
    packet_bytes_max = 1518;
    sink_permille = 1000;
    for (int link = 0; link < 4; link++) begin
      link_delay[link] = 250;
      link_unlock[link] = 1'b1;
      link_halt[link] = 1'b0;
      loss_other[link] = 0;
      drop_data[link] = 0;
    end
  end

  always @(posedge core_clk) begin
    core_cycle++;
  end

  // Frame log, taken where each frame enters its fiber
  int          first_sends;
  int          resends_seen;
  int          same_link_resends;
  int          data_frames_sent [4];
  realtime     last_data_ns [4];
  int          last_link_of [int];
  int          sends_of [int];
  logic        lost_on_fiber [int];
  int          dropped_seen [4];
  int          watched_link;
  logic [15:0] watched_seq;
  logic        watched_known;

  initial begin
    first_sends = 0;
    resends_seen = 0;
    same_link_resends = 0;
    watched_known = 1'b0;
    watched_link = -1;
    watched_seq = '0;
    for (int link = 0; link < 4; link++) begin
      data_frames_sent[link] = 0;
      last_data_ns[link] = 0;
      dropped_seen[link] = 0;
    end
  end

  for (genvar link = 0; link < 4; link++) begin : g_frames
    always @(posedge rx_clk[link]) begin
      int key;
      if (sent_strobe[link] && !sent_cut[link] && sent_type[link] == 2'd0) begin
        key = int'(sent_seq[link]);
        data_frames_sent[link]++;
        last_data_ns[link] = $realtime;

        // Count first sends and resends, and check that a resend moves
        if (last_link_of.exists(key)) begin
          resends_seen++;
          sends_of[key]++;
          if (last_link_of[key] == link) begin
            same_link_resends++;
          end
          if (resends_seen <= 12) begin
            $display("bench: %0t cell %04h sent again on link %0d, before on link %0d", $realtime,
                     sent_seq[link], link, last_link_of[key]);
          end
        end else begin
          first_sends++;
          sends_of[key] = 1;
        end
        last_link_of[key] = link;

        // Note the cells that this link's fiber drops
        if (dropped_data[link] != dropped_seen[link]) begin
          dropped_seen[link] = dropped_data[link];
          lost_on_fiber[key] = 1'b1;
        end

        // Note the first data frame after the bench starts watching
        if (!watched_known) begin
          watched_known = 1'b1;
          watched_link = link;
          watched_seq = sent_seq[link];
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
    $display("bench: %0t ns, %0d core cycles, ingress %0d beats, egress %0d beats", longint'($realtime), core_cycle,
             ingress_beats, egress_beats);
    for (int link = 0; link < 4; link++) begin
      $display("bench: link %0d sent %0d data and %0d other frames, fiber dropped %0d data and %0d other", link,
               frames_data[link], frames_other[link], dropped_data[link], dropped_other[link]);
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

  // Register access, one process at a time
  logic bus_taken;

  initial begin
    bus_taken = 1'b0;
  end

  task automatic reg_read(input logic [11:0] address, output logic [31:0] value);
    logic response;
    int   waits;
    while (bus_taken) begin
      @(posedge hclk);
    end
    bus_taken = 1'b1;
    @(posedge hclk);
    #1;
    u_ahb.transfer(1'b0, address, 3'd2, 32'd0, AHB_WAIT_LIMIT, value, response, waits);
    bus_taken = 1'b0;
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
    while (bus_taken) begin
      @(posedge hclk);
    end
    bus_taken = 1'b1;
    @(posedge hclk);
    #1;
    u_ahb.transfer(1'b1, address, 3'd2, value, AHB_WAIT_LIMIT, unused, response, waits);
    bus_taken = 1'b0;
    if (waits < 0 || response) begin
      miss($sformatf("write of %03h: response %0d after %0d wait states", address, response, waits));
    end
  endtask

  // Poll STATUS until its masked bits match, or give up
  task automatic wait_status(input logic [31:0] mask, input logic [31:0] wanted, input real limit_us,
                             input string what);
    logic [31:0] value;
    realtime     give_up;
    give_up = $realtime + limit_us * 1000.0;
    forever begin
      reg_read(REG_STATUS, value);
      if ((value & mask) == (wanted & mask)) begin
        return;
      end
      if ($realtime > give_up) begin
        miss($sformatf("%s: STATUS %08h after %0.1f us", what, value, limit_us));
        return;
      end
      wait_us(0.5);
    end
  endtask

  // Set the fiber of every link, in nanoseconds one way
  task automatic set_fibers(input real delays [4]);
    for (int link = 0; link < 4; link++) begin
      link_delay[link] = int'(delays[link] / SYMBOL_NS);
    end
    $display("bench: fibers %0.0f, %0.0f, %0.0f and %0.0f ns one way", delays[0], delays[1], delays[2], delays[3]);
  endtask

  // Bring the block up with its configuration written in core reset
  task automatic bring_up();
    logic [31:0] value;
    core_rst_n = 1'b0;
    hresetn = 1'b0;
    wait_core(CORE_RESET_CORE_CYCLES + 4);
    @(posedge hclk);
    #1;
    hresetn = 1'b1;
    repeat (2) @(posedge hclk);

    reg_read(REG_ID, value);
    if (value != ID_VALUE) begin
      miss($sformatf("ID reads %08h", value));
    end
    reg_write(REG_HOLDOFF, HOLDOFF_UNITS);
    reg_write(REG_CTRL, CTRL_RUN);

    for (int link = 0; link < 4; link++) begin
      link_unlock[link] = 1'b0;
    end
    wait_us(0.2);
    @(posedge core_clk);
    #1;
    core_rst_n = 1'b1;
    $display("bench: %0t core out of reset, hold-off %0d x 1024 cycles", $realtime, HOLDOFF_UNITS);

    wait_status(32'h4, 32'h4, HOLDOFF_UNITS * 1024.0 * core_period_ns / 1000.0 + 40.0, "session not established");
    reg_read(REG_STATUS, value);
    $display("bench: %0t session %0d established, links usable %04b", $realtime, value[21:16], value[7:4]);
    if (value[7:4] != 4'b1111) begin
      miss($sformatf("links usable %04b after bring-up, expected all four", value[7:4]));
    end
  endtask

  // Print the beat counts while traffic runs
  logic report_progress;

  initial begin
    report_progress = 1'b0;
    forever begin
      wait_us(PROGRESS_US);
      if (report_progress) begin
        $display("bench: %0t ingress %0d beats, egress %0d beats, %0d cells first sent, %0d resent",
                 $realtime, ingress_beats, egress_beats, first_sends, resends_seen);
      end
    end
  end

  // Wait until every packet asked for has been taken and delivered
  task automatic wait_delivered(input real limit_us, input string what, output logic done);
    realtime give_up;
    give_up = $realtime + limit_us * 1000.0;
    while ((packets_done < packet_request || pending_beats != 0 || s_axis_tvalid) && $realtime < give_up) begin
      wait_core(64);
    end
    done = (packets_done == packet_request && pending_beats == 0);
    if (!done) begin
      miss($sformatf("%s: %0d of %0d packets taken, %0d beats not delivered after %0.0f us", what, packets_done,
                     packet_request, pending_beats, limit_us));
    end else begin
      $display("bench: %0t %s: %0d packets delivered, %0d beats", $realtime, what, packet_request, egress_beats);
    end
  endtask

  // Under full load every link must keep starting data frames, since three
  // links carry at most 300 of the 376 MB/s. A link that stops has a slot
  // that was never released, and its lane waits 64 link sequences behind it.
  logic watch_links;

  initial begin
    watch_links = 1'b0;
    forever begin
      wait_us(10.0);
      if (watch_links && packets_done < packet_request) begin
        for (int link = 0; link < 4; link++) begin
          if ($realtime - last_data_ns[link] > LINK_SILENCE_US * 1000.0) begin
            miss($sformatf("link %0d started no data frame for %0.0f us under full load, after %0d in all", link,
                           LINK_SILENCE_US, data_frames_sent[link]));
            watch_links = 1'b0;
          end
        end
      end
    end
  end

  // Check the cell and resend counters against the frames seen on the links
  task automatic check_counters();
    logic [31:0] cells_in;
    logic [31:0] cells_out;
    logic [31:0] resends;
    logic [31:0] timeouts;
    logic [31:0] drops;
    logic [31:0] errors;
    int          not_resent;

    // Let the last frames and acknowledgements land first
    wait_status(32'h2, 32'h2, 400.0, "clock gate closed after the traffic");
    reg_read(REG_CELLS_IN, cells_in);
    reg_read(REG_CELLS_OUT, cells_out);
    reg_read(REG_RESENDS, resends);
    reg_read(REG_TIMEOUTS, timeouts);
    reg_read(REG_DROPS, drops);
    $display("bench: cells in %0d, out %0d, resends %0d, timeouts %0d, drops %0d", cells_in, cells_out, resends,
             timeouts, drops);
    $display("FIGURE hazard_resends %0d", resends);
    $display("FIGURE hazard_timeouts %0d", timeouts);
    for (int link = 0; link < 4; link++) begin
      reg_read(REG_LINK_ERRORS + 12'(16 * link), errors);
      $display("bench: link %0d: %0d loss marks, %0d CRC errors and aborts", link, errors[31:16], errors[15:0]);
    end
    if (cells_in != cells_out) begin
      miss($sformatf("CELLS_IN %0d and CELLS_OUT %0d differ after delivery", cells_in, cells_out));
    end
    if (cells_in != first_sends) begin
      miss($sformatf("CELLS_IN %0d, but %0d cells were sent on the links", cells_in, first_sends));
    end
    if (int'(resends) != resends_seen) begin
      miss($sformatf("RESENDS %0d, but %0d cells were sent again on the links", resends, resends_seen));
    end
    if (same_link_resends != 0) begin
      miss($sformatf("%0d cells resent on the link that lost them while others were usable", same_link_resends));
    end

    // Check that every cell that a fiber dropped went out again
    not_resent = 0;
    foreach (lost_on_fiber[key]) begin
      if (sends_of[key] < 2) begin
        not_resent++;
      end
    end
    $display("bench: %0d cells dropped on the fibers, %0d of them not resent", lost_on_fiber.size(), not_resent);
    if (not_resent != 0) begin
      miss($sformatf("%0d of the %0d cells dropped on the fibers were never resent", not_resent,
                     lost_on_fiber.size()));
    end
  endtask

  // Ask the source for more packets
  task automatic offer_packets(input int count);
    packet_request += count;
  endtask

  // Hold back or release a link's SerDes
  task automatic hold_link(input int link, input logic hold);
    @(posedge core_clk);
    #1;
    link_halt[link] = hold;
  endtask

  // Drops of consecutive data frames on the links, so that lanes read
  // back several cells each, back to back, with the resends of two lanes
  // close together. Egress back-pressure keeps reads of the reorder
  // buffer meeting arrivals.
  task automatic run_burst_losses();
    real  delays [4];
    int   first_link;
    int   second_link;
    int   dropped_total;
    logic done;

    start_watchdog(3000.0);
    delays = '{1200.0, 1500.0, 1800.0, 2100.0};
    set_fibers(delays);
    bring_up();

    // Offer full traffic against egress back-pressure
    packet_bytes_min = 64;
    packet_bytes_max = 1518;
    sink_permille = 700;
    report_progress = 1'b1;
    offer_packets(200);
    $display("bench: %0t offering %0d packets of %0d to %0d bytes, egress ready %0d permille", $realtime,
             packet_request, packet_bytes_min, packet_bytes_max, sink_permille);

    // Let every link carry cells and take its round-trip samples
    while (egress_beats < 3000) begin
      wait_core(64);
    end

    // Drop runs of data frames, one link at a time and then two at once
    for (int round = 0; round < BURST_ROUNDS; round++) begin
      first_link = round % 4;
      second_link = (round + 2) % 4;
      drop_data[first_link] += 3;
      if (round >= 4) begin
        drop_data[second_link] += 2;
      end
      $display("bench: %0t round %0d: dropping 3 data frames on link %0d%s", $realtime, round, first_link,
               (round >= 4) ? $sformatf(" and 2 on link %0d", second_link) : "");
      wait_us(BURST_GAP_US);
    end

    wait_delivered(1500.0, "burst losses", done);
    report_progress = 1'b0;
    dropped_total = 0;
    for (int link = 0; link < 4; link++) begin
      dropped_total += dropped_data[link];
      if (drop_data[link] != dropped_data[link]) begin
        miss($sformatf("link %0d dropped %0d data frames of the %0d asked for", link, dropped_data[link],
                       drop_data[link]));
      end
    end
    $display("FIGURE hazard_burst_dropped_cells %0d", dropped_total);
    if (done) begin
      check_counters();
    end
  endtask

  // Runs of lost cells on a quiet link. Lone cells leave on the shortest
  // link, and each run but its last cell is dropped on the fiber. When a
  // header carries that link's mark, it shows the whole run missing at
  // once, and the lane reads the cells back back to back with nothing else
  // to do. Runs that no mark reaches in time are found by timeouts.
  task automatic run_readback_runs();
    real  delays [4];
    int   cell_link;
    int   run_length;
    int   resends_before;
    logic done;

    start_watchdog(3000.0);
    delays = '{800.0, 1100.0, 1400.0, 200.0};
    set_fibers(delays);
    cell_link = 3;
    bring_up();

    // Take round-trip samples on every link
    packet_bytes_min = 64;
    packet_bytes_max = 1518;
    report_progress = 1'b1;
    offer_packets(40);
    wait_delivered(600.0, "warm-up traffic", done);
    report_progress = 1'b0;
    wait_status(32'h2, 32'h2, 400.0, "clock gate closed after the warm-up");

    // Send runs of lone cells, all but the last of each run dropped on the fiber
    packet_bytes_min = 40;
    packet_bytes_max = 40;
    for (int round = 0; round < readback_rounds; round++) begin
      run_length = 2 + round % 4;
      resends_before = resends_seen;
      drop_data[cell_link] += run_length;
      for (int index = 0; index <= run_length; index++) begin
        offer_packets(1);
        wait_us(1.0);
      end
      wait_delivered(200.0, $sformatf("run %0d", round), done);
      if (!done) begin
        return;
      end
      wait_status(32'h2, 32'h2, 400.0, "clock gate closed after a run");
      $display("bench: %0t run %0d: %0d cells dropped on link %0d, %0d resent", $realtime, round, run_length,
               cell_link, resends_seen - resends_before);
      if (resends_seen - resends_before != run_length) begin
        miss($sformatf("run %0d: %0d cells dropped, %0d resent", round, run_length, resends_seen - resends_before));
      end
    end
    if (drop_data[cell_link] != dropped_data[cell_link]) begin
      miss($sformatf("link %0d dropped %0d data frames of the %0d asked for", cell_link, dropped_data[cell_link],
                     drop_data[cell_link]));
    end
    check_counters();
  endtask

  // An acknowledgement and the relink of the same cell reach the sequence
  // table within a few cycles of each other, while an older cell is still
  // outstanding. Each try sends two lone cells on the shortest link and
  // drops the older one on its fiber. Acknowledgements are dropped on the
  // fibers except on the longest link, whose SerDes holds its copy, so both
  // cells are lost. The older cell is resent on the next shortest link and
  // the newer one on the third, and both SerDes hold the resends. The bench
  // releases the acknowledgement, and the newer cell's resend after a gap
  // that steps by one core cycle per try. Full traffic afterwards needs
  // every lane's slots back.
  //
  // The gaps cover the acknowledgement's 2 us fiber and status frame, so
  // that some tries bring it to the table two cycles ahead of the frame
  // start. The table takes lane 2 and lane 0 two cycles apart in its intake
  // round, which is why those links carry the acknowledgement and the
  // resend.
  task automatic run_resend_meets_ack();
    real         delays [4];
    int          cell_link;
    int          older_link;
    int          resend_link;
    int          ack_link;
    int          resends_before;
    int          met;
    logic [15:0] older_seq;
    logic [15:0] newer_seq;
    logic [31:0] resends;
    logic [31:0] value;
    realtime     give_up;
    logic        done;

    start_watchdog(3000.0);
    delays = '{1000.0, 200.0, 2000.0, 500.0};
    set_fibers(delays);
    cell_link = 1;
    older_link = 3;
    resend_link = 0;
    ack_link = 2;
    bring_up();

    // Take round-trip samples on every link
    packet_bytes_min = 64;
    packet_bytes_max = 1518;
    report_progress = 1'b1;
    offer_packets(40);
    wait_delivered(600.0, "warm-up traffic", done);
    report_progress = 1'b0;
    wait_status(32'h2, 32'h2, 400.0, "clock gate closed after the warm-up");

    // Two lone cells per try
    packet_bytes_min = 40;
    packet_bytes_max = 40;
    met = 0;
    for (int attempt = 0; attempt < meeting_tries; attempt++) begin
      int gap;
      gap = meeting_first_gap + attempt;
      reg_read(REG_RESENDS, resends);
      resends_before = resends_seen;

      // Hold the resend and acknowledgement links, drop the other acknowledgements
      hold_link(ack_link, 1'b1);
      hold_link(resend_link, 1'b1);
      hold_link(older_link, 1'b1);
      for (int link = 0; link < 4; link++) begin
        loss_other[link] = (link == ack_link) ? 0 : 1000;
      end

      // Send the older cell into a drop, then the newer one
      drop_data[cell_link]++;
      watched_known = 1'b0;
      watched_link = -1;
      offer_packets(1);
      wait_us(1.0);
      older_seq = watched_seq;
      watched_known = 1'b0;
      watched_link = -1;
      offer_packets(1);

      // Wait until both cells are lost and handed to the held lanes
      give_up = $realtime + 200000.0;
      do begin
        wait_us(1.0);
        reg_read(REG_RESENDS, value);
      end while (value < resends + 2 && $realtime < give_up);
      newer_seq = watched_seq;
      if (value < resends + 2) begin
        miss($sformatf("try %0d: cells %04h and %04h not both resent 200 us after they were sent", attempt, older_seq,
                       newer_seq));
      end
      wait_us(2.0);

      // Release the acknowledgement, then the newer cell's resend
      hold_link(ack_link, 1'b0);
      wait_core(gap - 1);
      hold_link(resend_link, 1'b0);
      wait_us(4.0);
      if (last_link_of.exists(int'(newer_seq)) && last_link_of[int'(newer_seq)] == resend_link) begin
        met++;
      end
      $display("bench: %0t try %0d: cells %04h and %04h on link %0d, acknowledgement on link %0d, resend on link %0d after %0d cycles",
               $realtime, attempt, older_seq, newer_seq, watched_link, ack_link,
               last_link_of.exists(int'(newer_seq)) ? last_link_of[int'(newer_seq)] : -1, gap);

      // Let the older cell's resend out, with every acknowledgement passing again
      hold_link(older_link, 1'b0);
      for (int link = 0; link < 4; link++) begin
        loss_other[link] = 0;
      end
      wait_delivered(100.0, $sformatf("try %0d", attempt), done);
      if (!done) begin
        return;
      end
      wait_status(32'h2, 32'h2, 400.0, "clock gate closed after a try");
    end
    $display("FIGURE hazard_meetings %0d", met);
    if (met < meeting_tries / 4) begin
      miss($sformatf("only %0d of %0d tries resent the newer cell on link %0d", met, meeting_tries, resend_link));
    end

    // Full traffic, long enough for every lane to use each link sequence again
    packet_bytes_min = 64;
    packet_bytes_max = 1518;
    report_progress = 1'b1;
    for (int link = 0; link < 4; link++) begin
      last_data_ns[link] = $realtime;
    end
    watch_links = 1'b1;
    offer_packets(LOAD_PACKETS);
    wait_delivered(600.0, "traffic after the meetings", done);
    watch_links = 1'b0;
    report_progress = 1'b0;
    for (int link = 0; link < 4; link++) begin
      $display("bench: link %0d sent %0d data frames in all", link, data_frames_sent[link]);
    end
    if (done) begin
      check_counters();
    end
  endtask

  // Runs
  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "burst_losses";
    end
    $display("bench: run %s", test_name);
    #1;
    case (test_name)
      "burst_losses":     run_burst_losses();
      "resend_meets_ack": run_resend_meets_ack();
      "readback_runs":    run_readback_runs();
      default: miss($sformatf("no run named %s", test_name));
    endcase
    finish_run();
  end

endmodule
