// Wexford-MTE status answer testbench
`timescale 1ns/1ps

module wexford_mte_answer_tb;

  // Register map
  localparam logic [11:0] REG_ID          = 12'h000;
  localparam logic [11:0] REG_CTRL        = 12'h004;
  localparam logic [11:0] REG_STATUS      = 12'h008;
  localparam logic [11:0] REG_IDLE_GAP    = 12'h010;
  localparam logic [11:0] REG_HOLDOFF     = 12'h014;
  localparam logic [11:0] REG_GATE_IDLE   = 12'h01C;
  localparam logic [11:0] REG_LINK_FRAMES = 12'h044;
  localparam logic [31:0] ID_VALUE        = 32'h4D544531;
  localparam logic [31:0] CTRL_RUN        = 32'h000000F1;

  // Protocol constants and run sizes
  localparam int  CORE_RESET_CORE_CYCLES = 16;
  localparam int  STATUS_REPEAT_CYCLES   = 4096;
  localparam int  REPEAT_TOLERANCE       = 64;
  localparam int  ANSWER_CYCLES          = 56;
  localparam real SYMBOL_NS              = 8.0;
  localparam real FIBER_NS               = 2000.0;
  localparam int  HOLDOFF_UNITS          = 1;
  localparam int  HOLDOFF_FLOOR_UNITS    = 12;
  localparam int  AHB_WAIT_LIMIT         = 400;
  localparam int  WATCHED_LINK           = 1;
  localparam real QUIET_NS               = 10000.0;
  localparam real SILENT_INTERVALS       = 2.5;

  // The late frame starts at the pins this many core cycles after the
  // repeat's SOF leaves the block, so that it ends about 90 cycles after
  // it, well past the 56 of the rule and inside the gate's idle delay.
  localparam int  LATE_START_CYCLES      = 62;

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
    rx_phase_fs = '{64'd1300000, 64'd3700000, 64'd5100000, 64'd6900000};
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
  logic        rx_rst_n [4];
  logic [7:0]  fiber_rx_data [4];
  logic        fiber_rx_k [4];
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

  // Links, looped back
  int          link_delay [4];
  logic        link_unlock [4];
  int          drop_other_request [4];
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
      .rx_data             (fiber_rx_data[link]),
      .rx_k                (fiber_rx_k[link]),
      .link_index          (link),
      .delay_symbols       (link_delay[link]),
      .unlock              (link_unlock[link]),
      .release_at_frame    (1'b0),
      .release_lead        (0),
      .tx_halt             (1'b0),
      .loss_data_permille  (0),
      .loss_other_permille (0),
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

  // Frames of the peer that the bench writes itself replace the fiber's
  // symbols while they are sent
  logic [8:0]  crafted_queue [4][$];
  logic [8:0]  crafted_symbol [4];
  logic        crafted_active [4];
  realtime     crafted_end_ns [4];

  for (genvar link = 0; link < 4; link++) begin : g_crafted
    initial begin
      crafted_symbol[link] = 9'h1BC;
      crafted_active[link] = 1'b0;
      crafted_end_ns[link] = -1;
    end

    always @(posedge rx_clk[link]) begin
      if (crafted_queue[link].size() != 0) begin
        crafted_symbol[link] <= crafted_queue[link][0];
        crafted_active[link] <= 1'b1;
        if (crafted_queue[link][0] == 9'h1FD) begin
          crafted_end_ns[link] = $realtime;
        end
        void'(crafted_queue[link].pop_front());
      end else begin
        crafted_active[link] <= 1'b0;
      end
    end

    assign rx_data[link] = crafted_active[link] ? crafted_symbol[link][7:0] : fiber_rx_data[link];
    assign rx_k[link]    = crafted_active[link] ? crafted_symbol[link][8] : fiber_rx_k[link];
  end

  // Traffic
  int     packet_request;
  int     min_bytes;
  int     max_bytes;
  int     packets_done;
  int     beats_done;
  logic   list_loaded;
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
    .use_list       (1'b0),
    .min_bytes      (min_bytes),
    .max_bytes      (max_bytes),
    .valid_permille (1000),
    .offer_in_reset (1'b0),
    .packets_done   (packets_done),
    .beats_done     (beats_done),
    .list_loaded    (list_loaded)
  );

  wexford_mte_axis_sink u_sink (
    .clk            (core_clk),
    .tready         (m_axis_tready),
    .ready_permille (1000),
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

  initial begin
    bench_misses = 0;
    core_cycle = 0;
    current_session = 0;
    core_rst_n = 1'b1;
    hresetn = 1'b1;
    packet_request = 0;
    min_bytes = 300;
    max_bytes = 300;
    egress_stall = 1'b0;
    for (int link = 0; link < 4; link++) begin
      link_delay[link] = int'(FIBER_NS / SYMBOL_NS);
      link_unlock[link] = 1'b1;
      drop_other_request[link] = 0;
    end
  end

  always @(posedge core_clk) begin
    core_cycle++;
  end

  // Frame log, taken where each frame enters its fiber
  realtime      last_frame_ns;
  logic [191:0] last_header [4];
  logic         busy_set_seen;

  initial begin
    last_frame_ns = 0;
    busy_set_seen = 1'b0;
    for (int link = 0; link < 4; link++) begin
      last_header[link] = '0;
    end
  end

  for (genvar link = 0; link < 4; link++) begin : g_frames
    always @(posedge rx_clk[link]) begin
      if (sent_strobe[link] && !sent_cut[link]) begin
        last_frame_ns = $realtime;
        last_header[link] = sent_header[link];
        if (sent_header[link][94]) begin
          busy_set_seen = 1'b1;
        end
      end
    end
  end

  // Starts of frame on the watched link's transmit port, in core cycles. A
  // frame that is queued here goes out on the receive side at the next
  // start, within one rx_clk cycle.
  longint       start_cycles [$];
  logic [8:0]   start_frame [$];

  always @(posedge core_clk) begin
    if (tx_valid[WATCHED_LINK] && tx_ready[WATCHED_LINK] &&
        ((tx_k[WATCHED_LINK][0] && tx_data[WATCHED_LINK][7:0] == 8'hFB) ||
         (tx_k[WATCHED_LINK][1] && tx_data[WATCHED_LINK][15:8] == 8'hFB))) begin
      start_cycles.push_back(core_cycle);
      if (start_frame.size() != 0) begin
        foreach (start_frame[index]) begin
          crafted_queue[WATCHED_LINK].push_back(start_frame[index]);
        end
        start_frame.delete();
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
      $display("bench: link %0d sent %0d data and %0d other frames, %0d other frames lost", link, frames_data[link],
               frames_other[link], dropped_other[link]);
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

  // Bring the block up with its configuration written in core reset
  task automatic bring_up();
    logic [31:0] value;
    realtime     give_up;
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
    reg_write(REG_IDLE_GAP, 32);
    reg_write(REG_GATE_IDLE, 64);
    reg_write(REG_CTRL, CTRL_RUN);

    for (int link = 0; link < 4; link++) begin
      link_unlock[link] = 1'b0;
    end
    wait_us(0.2);
    @(posedge core_clk);
    #1;
    core_rst_n = 1'b1;
    $display("bench: %0t core out of reset, fibers %0.0f ns one way", $realtime, FIBER_NS);

    // Wait for the session: the hold-off after a core reset lasts HOLDOFF units of 1024 core cycles
    // but never fewer than 12 (specification, Sessions and restart), then 100 us for the handshake
    give_up = $realtime + real'(((HOLDOFF_UNITS < HOLDOFF_FLOOR_UNITS) ? HOLDOFF_FLOOR_UNITS : HOLDOFF_UNITS) * 1024)
              * core_period_ns + 100000.0;
    do begin
      wait_us(0.5);
      reg_read(REG_STATUS, value);
    end while (!value[2] && $realtime < give_up);
    current_session = int'(value[21:16]);
    if (!value[2]) begin
      miss($sformatf("no session 100 us after the hold-off: STATUS %08h", value));
    end else begin
      $display("bench: %0t session %0d established, links usable %04b", $realtime, current_session, value[7:4]);
    end
  endtask

  // Queue a status frame of the peer on the watched link's receive side,
  // sent at once or at the next start of frame on its transmit port. Its
  // header is the latest one that the watched link carried, as a status
  // frame with no echo: in the loopback that is what the peer last sent.
  function automatic void craft_status_frame(input logic at_next_start);
    logic [191:0] header;
    logic [31:0]  crc;
    logic [8:0]   symbols [$];
    header = last_header[WATCHED_LINK];
    if (header[1:0] == 2'd0) begin
      header[31:24] = header[31:24] + 8'd1;
    end
    header[1:0] = 2'd1;
    header[23:8] = '0;
    header[95] = 1'b0;
    header[191:128] = '0;
    crc = '1;
    symbols.push_back(9'h1FB);
    for (int index = 0; index < 24; index++) begin
      crc = g_link[0].u_link.crc_step(crc, header[8 * index +: 8]);
      symbols.push_back({1'b0, header[8 * index +: 8]});
    end
    crc = ~crc;
    for (int index = 0; index < 4; index++) begin
      symbols.push_back({1'b0, crc[8 * index +: 8]});
    end
    symbols.push_back(9'h1FD);
    symbols.push_back(9'h1BC);
    symbols.push_back(9'h1BC);
    $display("bench: %0t status frame of session %0d with busy %0d queued for link %0d", $realtime, header[7:2],
             header[94], WATCHED_LINK);
    if (at_next_start) begin
      start_frame = symbols;
    end else begin
      foreach (symbols[index]) begin
        crafted_queue[WATCHED_LINK].push_back(symbols[index]);
      end
    end
  endfunction

  // Good frames received on the watched link
  task automatic read_received(output int received);
    logic [31:0] frames;
    reg_read(REG_LINK_FRAMES + 12'(16 * WATCHED_LINK), frames);
    received = int'(frames[31:16]);
  endtask

  // Wait for the next start of frame on the watched link, up to a limit in
  // core cycles, and return its cycle or -1
  task automatic next_start(input longint after_cycle, input longint limit_cycles, output longint cycle);
    cycle = -1;
    while (core_cycle < after_cycle + limit_cycles) begin
      while (start_cycles.size() != 0 && start_cycles[0] <= after_cycle) begin
        void'(start_cycles.pop_front());
      end
      if (start_cycles.size() != 0) begin
        cycle = start_cycles.pop_front();
        return;
      end
      wait_core(1);
    end
  endtask

  // Check that the watched link's frame at a start is a status frame with
  // busy clear, once its header has reached the fiber monitor
  task automatic expect_busy_clear_status(input string what);
    wait_us(0.4);
    if (last_header[WATCHED_LINK][1:0] != 2'd1 || last_header[WATCHED_LINK][94]) begin
      miss($sformatf("%s on link %0d is a frame of type %0d with busy %0d, not a status frame with busy clear", what,
                     WATCHED_LINK, last_header[WATCHED_LINK][1:0], last_header[WATCHED_LINK][94]));
    end
  endtask

  // Stall egress with two packets in the reorder buffer until the busy
  // flag has been announced and the links are quiet, then lose every
  // status frame of the watched link and release egress. Busy clear makes
  // a status frame due on every link, and the watched link's copy is lost.
  task automatic lose_busy_clear(input logic early_frame, output longint copy_cycle, output int received);
    realtime from_ns;
    copy_cycle = -1;
    received = 0;
    egress_stall = 1'b1;
    packet_request = packets_done + 2;
    from_ns = $realtime;
    while (packets_done < packet_request || ($realtime - last_frame_ns) < QUIET_NS) begin
      wait_us(1.0);
      if ($realtime - from_ns > 300000.0) begin
        miss("links never fell quiet during the egress stall");
        return;
      end
    end
    if (!busy_set_seen) begin
      miss("no header carried the busy flag during the egress stall");
    end
    read_received(received);

    drop_other_request[WATCHED_LINK] = dropped_other[WATCHED_LINK] + 1000000;
    if (early_frame) begin
      craft_status_frame(1'b1);
    end
    egress_stall = 1'b0;
    $display("bench: %0t egress released; status frames on link %0d are lost from now on", $realtime, WATCHED_LINK);

    next_start(core_cycle, 2048, copy_cycle);
    if (copy_cycle < 0) begin
      miss($sformatf("link %0d sent no frame within 2048 cycles after busy cleared", WATCHED_LINK));
      return;
    end
    $display("bench: %0t copy of busy clear leaves on link %0d at cycle %0d", $realtime, WATCHED_LINK, copy_cycle);
    expect_busy_clear_status("the first frame after the release");
  endtask

  // Let status frames through again, and check that traffic flows
  task automatic finish_traffic();
    realtime give_up;
    drop_other_request[WATCHED_LINK] = dropped_other[WATCHED_LINK];
    wait_us(2.0 * real'(STATUS_REPEAT_CYCLES) * core_period_ns / 1000.0);
    min_bytes = 64;
    max_bytes = 1518;
    packet_request = packets_done + 20;
    give_up = $realtime + 300000.0;
    while ((packets_done < packet_request || pending_beats != 0 || s_axis_tvalid) && $realtime < give_up) begin
      wait_core(64);
    end
    if (packets_done < packet_request || pending_beats != 0) begin
      miss($sformatf("%0d of %0d packets taken, %0d beats not delivered after 300 us", packets_done, packet_request,
                     pending_beats));
    end else begin
      $display("bench: %0t traffic delivered: %0d beats in, %0d out", $realtime, ingress_beats, egress_beats);
    end
  endtask

  // A frame of the peer that ends at the pins about 26 cycles after the
  // copy's SOF left the block was sent before the peer could have seen the
  // copy. It must not answer, so the copy is repeated 4096 cycles after it.
  task automatic run_early_frame();
    longint copy_cycle;
    longint repeat_cycle;
    int     received_before;
    int     received_after;
    real    end_cycles;

    start_watchdog(1000.0);
    bring_up();
    lose_busy_clear(1'b1, copy_cycle, received_before);
    if (copy_cycle < 0) begin
      return;
    end

    // Check that the early frame came in good
    wait_us(2.0);
    end_cycles = (crafted_end_ns[WATCHED_LINK] - real'(copy_cycle) * core_period_ns) / core_period_ns;
    read_received(received_after);
    $display("bench: early frame's EOF at the pins %0.1f cycles after the copy's SOF; good frames received %0d -> %0d",
             end_cycles, received_before, received_after);
    $display("FIGURE early_frame_end_cycles %0.1f", end_cycles);
    if (received_after != received_before + 1) begin
      miss($sformatf("link %0d received %0d good frames around the early frame, expected exactly 1", WATCHED_LINK,
                     received_after - received_before));
    end
    if (end_cycles < 0.0 || end_cycles >= real'(ANSWER_CYCLES)) begin
      miss($sformatf("early frame ended %0.1f cycles after the copy's SOF, not inside the %0d of the rule",
                     end_cycles, ANSWER_CYCLES));
    end

    // Expect the repeat
    next_start(copy_cycle, STATUS_REPEAT_CYCLES + REPEAT_TOLERANCE + 1, repeat_cycle);
    if (repeat_cycle < 0) begin
      miss($sformatf("link %0d sent no repeat within %0d cycles of its lost copy: the frame that ended %0.1f cycles after the copy answered it",
                     WATCHED_LINK, STATUS_REPEAT_CYCLES + REPEAT_TOLERANCE, end_cycles));
    end else begin
      $display("bench: %0t repeat on link %0d, %0d cycles after the copy", $realtime, WATCHED_LINK,
               repeat_cycle - copy_cycle);
      $display("FIGURE repeat_after_copy_cycles %0d", repeat_cycle - copy_cycle);
      expect_busy_clear_status("the repeat");
      if (repeat_cycle - copy_cycle < STATUS_REPEAT_CYCLES - REPEAT_TOLERANCE) begin
        miss($sformatf("repeat %0d cycles after the copy, expected %0d within %0d", repeat_cycle - copy_cycle,
                       STATUS_REPEAT_CYCLES, REPEAT_TOLERANCE));
      end
    end

    finish_traffic();
  endtask

  // The copy and its repeats are lost and nothing arrives, so the copy is
  // repeated. A frame of the peer that ends at the pins about 90 cycles
  // after the repeat's SOF answers, and no further repeat follows.
  task automatic run_late_frame();
    longint copy_cycle;
    longint repeat_cycle;
    longint further_cycle;
    int     received_before;
    int     received_after;
    real    end_cycles;
    int     silent_cycles;

    start_watchdog(1000.0);
    bring_up();
    lose_busy_clear(1'b0, copy_cycle, received_before);
    if (copy_cycle < 0) begin
      return;
    end

    // Expect the repeat of an unanswered copy
    next_start(copy_cycle, STATUS_REPEAT_CYCLES + REPEAT_TOLERANCE + 1, repeat_cycle);
    if (repeat_cycle < 0) begin
      miss($sformatf("link %0d sent no repeat within %0d cycles of its lost copy, with nothing received",
                     WATCHED_LINK, STATUS_REPEAT_CYCLES + REPEAT_TOLERANCE));
      finish_traffic();
      return;
    end
    $display("bench: %0t repeat on link %0d, %0d cycles after the copy", $realtime, WATCHED_LINK,
             repeat_cycle - copy_cycle);
    $display("FIGURE repeat_after_copy_cycles %0d", repeat_cycle - copy_cycle);

    // Send the late frame
    while (core_cycle < repeat_cycle + LATE_START_CYCLES) begin
      wait_core(1);
    end
    craft_status_frame(1'b0);
    wait_us(2.0);
    end_cycles = (crafted_end_ns[WATCHED_LINK] - real'(repeat_cycle) * core_period_ns) / core_period_ns;
    read_received(received_after);
    $display("bench: late frame's EOF at the pins %0.1f cycles after the repeat's SOF; good frames received %0d -> %0d",
             end_cycles, received_before, received_after);
    $display("FIGURE late_frame_end_cycles %0.1f", end_cycles);
    if (received_after != received_before + 1) begin
      miss($sformatf("link %0d received %0d good frames around the late frame, expected exactly 1", WATCHED_LINK,
                     received_after - received_before));
    end

    // Expect silence on the link
    silent_cycles = int'(SILENT_INTERVALS * real'(STATUS_REPEAT_CYCLES));
    next_start(repeat_cycle, silent_cycles, further_cycle);
    if (further_cycle >= 0) begin
      miss($sformatf("link %0d sent another frame %0d cycles after the repeat, though the late frame answered it",
                     WATCHED_LINK, further_cycle - repeat_cycle));
    end else begin
      $display("bench: %0t link %0d silent for %0d cycles after the repeat", $realtime, WATCHED_LINK, silent_cycles);
    end

    finish_traffic();
  endtask

  // Runs
  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "ac12_early";
    end
    $display("bench: run %s", test_name);
    #1;
    case (test_name)
      "ac12_early": run_early_frame();
      "ac12_late":  run_late_frame();
      default: miss($sformatf("no run named %s", test_name));
    endcase
    finish_run();
  end

endmodule
