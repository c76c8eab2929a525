// Review case unit testbench
`timescale 1ns/1ps

module mte_review_units_tb;

  // Event kinds from the sequence table
  localparam logic [2:0] EVENT_START = 3'd0;
  localparam logic [2:0] EVENT_ACK   = 3'd1;
  localparam logic [2:0] EVENT_DROP  = 3'd3;

  // Slot outcome kinds
  localparam logic [1:0] KIND_ACKED   = 2'd0;
  localparam logic [1:0] KIND_LOST    = 2'd1;
  localparam logic [1:0] KIND_DROPPED = 2'd2;
  localparam int         KIND_NONE    = -1;

  // Restart frame types
  localparam logic [1:0] TYPE_REQUEST = 2'd2;

  // Timeouts: none before a restart, and a short one after it
  localparam logic [15:0] RTO_NEVER = 16'h8000;
  localparam logic [15:0] RTO_SHORT = 16'd24;
  localparam int          TIMESTAMP_CYCLES = 16;

  // Release and move case: link sequences 60 to 123 outstanding, then four new ones
  localparam int FIRST = 60;
  localparam int COUNT = 64;
  localparam int LIVE  = 4;

  // Answer case: cells sent before the request, and after the one that meets it
  localparam int BEFORE = 3;
  localparam int AFTER  = 2;

  localparam int RESET_CYCLES   = 4;
  localparam int SETTLE_CYCLES  = 200;
  localparam int WAIT_LIMIT     = 2000;
  localparam int WATCHDOG_CYCLES = 12000000;
  // The session's hold-off after a reset is never shorter than 12 units of 1024 cycles
  // (specification, Sessions and restart), and a request inside it is not taken
  localparam int HOLDOFF_FLOOR_CYCLES = 12 * 1024;
  localparam int MISS_PRINTS    = 60;

  // Clock
  real    period_ns;
  longint period_fs;
  logic   clk;

  initial begin
    period_ns = 8.51;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      $display("bench: core_clk period %0.3f ns", period_ns);
    end
    period_fs = longint'(period_ns * 1.0e6);
  end

  wexford_mte_clock u_clock (.period_fs(period_fs), .phase_fs(64'd0), .run(1'b1), .clk(clk));

  // Inputs that the bench drives
  logic              rst_n;
  logic [3:0]        sack_valid;
  logic [3:0][1:0]   sack_type;
  logic [3:0][5:0]   sack_session;
  logic [3:0][15:0]  sack_seq;
  logic [3:0]        ack_taken;
  logic [15:0]       next_seq;
  logic              alloc_valid;
  logic [12:0]       alloc_seq;
  logic [1:0]        alloc_link;
  logic [3:0]        txstart_valid;
  logic [3:0][15:0]  txstart_seq;
  logic [3:0][7:0]   txstart_lseq;
  logic [3:0]        txstart_data;
  logic [14:0]       now;
  logic [3:0][15:0]  rto;
  logic [3:0]        usable;

  // Direct drive of loss detection, used by the release and move case
  logic              direct;
  logic              bench_event_valid;
  logic [2:0]        bench_event_kind;
  logic [1:0]        bench_event_link;
  logic [7:0]        bench_event_lseq;
  logic              bench_drop;

  // Session outputs
  logic [5:0]        peer_session;
  logic              rx_enable;
  logic              established;
  logic              peer_busy;
  logic [3:0]        peer_rx_up;
  logic [3:0][1:0]   ack_restart;
  logic [3:0][5:0]   ack_restart_session;
  logic [15:0]       answer_seq;
  logic              session_advance;
  logic              session_drop;
  logic              flush_request;
  logic [15:0]       flush_seq;
  logic              restart_event;
  logic              restart_pending;
  logic              session_busy;

  // Sequence table outputs
  logic [15:0]       una;
  logic              window_open;
  logic              outstanding_any;
  logic              check_done;
  logic              check_ok;
  logic              pipe_empty;
  logic              table_event_valid;
  logic [2:0]        table_event_kind;
  logic [1:0]        table_event_link;
  logic [7:0]        table_event_lseq;
  logic              table_idle;

  // Loss detection inputs and outputs
  logic              drop_valid;
  logic              marks_clear;
  logic              event_valid;
  logic [2:0]        event_kind;
  logic [1:0]        event_link;
  logic [7:0]        event_lseq;
  logic [3:0]        lost_valid;
  logic [3:0][7:0]   lost_lseq;
  logic [3:0][1:0]   lost_kind;
  logic [3:0]        next_held;
  logic              loss_event;
  logic              timeout_event;
  logic              loss_idle;

  // Join the units as the top does, or drive loss detection from the bench
  assign drop_valid  = direct ? bench_drop : session_drop;
  assign marks_clear = direct ? bench_drop : restart_event;
  assign event_valid = direct ? bench_event_valid : table_event_valid;
  assign event_kind  = direct ? bench_event_kind : table_event_kind;
  assign event_link  = direct ? bench_event_link : table_event_link;
  assign event_lseq  = direct ? bench_event_lseq : table_event_lseq;

  // The bench joins the units in place of wexford_mte, so a fix made in the top's own wiring (for
  // example what the session takes as next_seq) does not reach these runs.
  mte_session u_session (
    .clk                 (clk),
    .rst_n               (rst_n),
    .cfg_loaded          (1'b1),
    .cfg_session         (6'd1),
    .cfg_holdoff         (16'd0),
    .cfg_link_mask       (4'hF),
    .recv_up             (4'hF),
    .sack_valid          (sack_valid),
    .sack_type           (sack_type),
    .sack_session        (sack_session),
    .sack_seq            (sack_seq),
    .sack_cum            ('0),
    .sack_busy           (4'd0),
    .sack_rx_up          ({4{4'hF}}),
    .ack_taken           (ack_taken),
    .txstart_data        (txstart_data),
    .next_seq            (next_seq),
    .peer_session        (peer_session),
    .rx_enable           (rx_enable),
    .established         (established),
    .peer_busy           (peer_busy),
    .peer_rx_up          (peer_rx_up),
    .ack_restart         (ack_restart),
    .ack_restart_session (ack_restart_session),
    .answer_seq          (answer_seq),
    .session_advance     (session_advance),
    .drop_valid          (session_drop),
    .flush_request       (flush_request),
    .flush_seq           (flush_seq),
    .flush_done          (flush_request),
    .restart_event       (restart_event),
    .restart_pending     (restart_pending),
    .busy                (session_busy)
  );

  mte_seq_table u_seq_table (
    .clk             (clk),
    .rst_n           (rst_n),
    .next_seq        (next_seq),
    .una             (una),
    .window_open     (window_open),
    .outstanding_any (outstanding_any),
    .drop_valid      (drop_valid),
    .alloc_valid     (alloc_valid),
    .alloc_seq       (alloc_seq),
    .alloc_link      (alloc_link),
    .ack_valid       (4'd0),
    .ack_cum         ('0),
    .ack_start       ('0),
    .ack_count       ('0),
    .txstart_valid   (txstart_valid),
    .txstart_seq     (txstart_seq),
    .txstart_lseq    (txstart_lseq),
    .txstart_data    (txstart_data),
    .now             (now),
    .rto             (rto),
    .usable          (usable),
    .hold            (1'b0),
    .check_request   (1'b0),
    .check_seq       (16'd0),
    .check_link      (2'd0),
    .check_done      (check_done),
    .check_ok        (check_ok),
    .pipe_empty      (pipe_empty),
    .event_valid     (table_event_valid),
    .event_kind      (table_event_kind),
    .event_link      (table_event_link),
    .event_lseq      (table_event_lseq),
    .idle            (table_idle)
  );

  mte_loss_detect u_loss_detect (
    .clk             (clk),
    .rst_n           (rst_n),
    .sack_mark_valid (4'd0),
    .sack_link       ('0),
    .sack_high       ('0),
    .sack_missing    ('0),
    .rx_enable       (rx_enable),
    .event_valid     (event_valid),
    .event_kind      (event_kind),
    .event_link      (event_link),
    .event_lseq      (event_lseq),
    .usable          (usable),
    .drop_valid      (drop_valid),
    .marks_clear     (marks_clear),
    .lost_valid      (lost_valid),
    .lost_lseq       (lost_lseq),
    .lost_kind       (lost_kind),
    .next_held       (next_held),
    .loss_event      (loss_event),
    .timeout_event   (timeout_event),
    .idle            (loss_idle)
  );

  // Bench state
  int     bench_misses;
  int     trial_misses;
  longint cycle;
  longint drop_cycle;
  int     outcome_count [4][256][3];
  int     outcome_first [4][256];
  longint outcome_cycle [4][256];
  logic   slot_free [4][256];
  string  trial_text;

  function automatic void miss(input string text);
    bench_misses++;
    trial_misses++;
    if (bench_misses <= MISS_PRINTS) begin
      $display("MISS %0t: %s: %s", $realtime, trial_text, text);
    end
  endfunction

  // Count cycles, keep the timestamp, and record every slot outcome and drop
  always @(posedge clk) begin
    cycle++;
    if (cycle % TIMESTAMP_CYCLES == 0) begin
      now <= now + 15'd1;
    end
    if (cycle > WATCHDOG_CYCLES) begin
      $display("bench: watchdog after %0d cycles", cycle);
      $display("BENCH FAIL");
      $finish;
    end
    if (rst_n) begin
      if (drop_valid) begin
        drop_cycle = cycle;
      end
      for (int lane = 0; lane < 4; lane++) begin
        if (lost_valid[lane]) begin
          if (lost_kind[lane] > KIND_DROPPED) begin
            miss($sformatf("lane %0d got kind %0d for link sequence %0d", lane, lost_kind[lane], lost_lseq[lane]));
          end else begin
            outcome_count[lane][lost_lseq[lane]][lost_kind[lane]]++;
          end
          if (outcome_first[lane][lost_lseq[lane]] == KIND_NONE) begin
            outcome_first[lane][lost_lseq[lane]] = int'(lost_kind[lane]);
            outcome_cycle[lane][lost_lseq[lane]] = cycle;
          end
          slot_free[lane][lost_lseq[lane]] = 1'b1;
        end
      end
    end
  end

  // Clear the one-cycle inputs at each falling edge, and count a dispatch on
  task automatic step();
    @(negedge clk);
    if (alloc_valid) begin
      next_seq = next_seq + 16'd1;
    end
    alloc_valid = 1'b0;
    sack_valid = '0;
    ack_taken = '0;
    txstart_valid = '0;
    bench_event_valid = 1'b0;
    bench_drop = 1'b0;
  endtask

  task automatic reset_units(input logic direct_drive);
    rst_n = 1'b0;
    direct = direct_drive;
    sack_valid = '0;
    sack_type = '0;
    sack_session = '0;
    sack_seq = '0;
    ack_taken = '0;
    next_seq = 16'd0;
    alloc_valid = 1'b0;
    alloc_seq = '0;
    alloc_link = '0;
    txstart_valid = '0;
    txstart_seq = '0;
    txstart_lseq = '0;
    txstart_data = '0;
    rto = {4{RTO_NEVER}};
    usable = 4'hF;
    bench_event_valid = 1'b0;
    bench_event_kind = EVENT_START;
    bench_event_link = 2'd0;
    bench_event_lseq = 8'd0;
    bench_drop = 1'b0;
    drop_cycle = -1;
    trial_misses = 0;
    for (int lane = 0; lane < 4; lane++) begin
      for (int lseq = 0; lseq < 256; lseq++) begin
        outcome_count[lane][lseq] = '{0, 0, 0};
        outcome_first[lane][lseq] = KIND_NONE;
        outcome_cycle[lane][lseq] = 0;
        slot_free[lane][lseq] = 1'b1;
      end
    end
    repeat (RESET_CYCLES) step();
    rst_n = 1'b1;
    repeat (HOLDOFF_FLOOR_CYCLES + RESET_CYCLES) step();
  endtask

  // Offer a restart request of a peer session on a lane, for one cycle from now
  task automatic set_request(input int lane, input logic [5:0] session);
    sack_valid[lane] = 1'b1;
    sack_type[lane] = TYPE_REQUEST;
    sack_session[lane] = session;
    sack_seq[lane] = 16'h0100;
  endtask

  // Offer a frame start on a lane, for one cycle from now
  task automatic set_start(input int lane, input logic data, input logic [15:0] seq, input logic [7:0] lseq);
    txstart_valid[lane] = 1'b1;
    txstart_data[lane] = data;
    txstart_seq[lane] = seq;
    txstart_lseq[lane] = lseq;
    ack_taken[lane] = 1'b1;
    if (data) begin
      slot_free[lane][lseq] = 1'b0;
    end
  endtask

  function automatic logic new_allowed();
    return established && !restart_pending && window_open;
  endfunction

  // Wait until the block may send new cells, as the answer frames leave on every lane
  task automatic finish_restart();
    int waited;
    waited = 0;
    repeat (4) step();
    for (int lane = 0; lane < 4; lane++) begin
      if (ack_restart[lane] != 2'd0) begin
        set_start(lane, 1'b0, 16'd0, 8'd0);
      end
    end
    step();
    while (!new_allowed() && waited < WAIT_LIMIT) begin
      step();
      waited++;
    end
    if (!new_allowed()) begin
      miss("the block never allowed new cells after the restart");
    end
  endtask

  // Take a first session from a request on a lane
  task automatic establish(input int lane, input logic [5:0] session);
    set_request(lane, session);
    step();
    finish_restart();
  endtask

  // Dispatch one cell to a link once new cells are allowed, and return its sequence
  task automatic dispatch(input int link, output logic [15:0] seq);
    int waited;
    waited = 0;
    while (!new_allowed() && waited < WAIT_LIMIT) begin
      step();
      waited++;
    end
    seq = next_seq;
    alloc_valid = 1'b1;
    alloc_seq = next_seq[12:0];
    alloc_link = 2'(link);
    step();
  endtask

  // Check one link sequence's outcomes: exactly one, of the given kind
  function automatic void expect_one(input int link, input logic [7:0] lseq, input logic [1:0] kind,
                                     input string what);
    int total;
    total = outcome_count[link][lseq][0] + outcome_count[link][lseq][1] + outcome_count[link][lseq][2];
    if (total != 1 || outcome_count[link][lseq][kind] != 1) begin
      miss($sformatf("link %0d link sequence %0d (%s) got %s, not kind %0d alone", link, lseq, what,
                     outcome_text(link, lseq), kind));
    end
  endfunction

  function automatic string outcome_text(input int link, input logic [7:0] lseq);
    string text;
    text = "";
    for (int kind = 0; kind < 3; kind++) begin
      if (outcome_count[link][lseq][kind] != 0) begin
        text = {text, (text == "") ? "" : ", ", $sformatf("kind %0d x%0d", kind, outcome_count[link][lseq][kind])};
      end
    end
    return (text == "") ? "no outcome" : text;
  endfunction

  function automatic string miss_mark();
    string text;
    text = (trial_misses == 0) ? "" : " (MISS)";
    return text;
  endfunction

  function automatic string event_name(input logic [2:0] kind);
    string text;
    case (kind)
      EVENT_START: text = "start";
      EVENT_DROP:  text = "drop";
      default:     text = $sformatf("kind %0d", kind);
    endcase
    return text;
  endfunction

  // Check that no link sequence outside the listed ones got an outcome
  function automatic void expect_no_others(input logic listed [4][256]);
    for (int link = 0; link < 4; link++) begin
      for (int lseq = 0; lseq < 256; lseq++) begin
        if (!listed[link][lseq] && outcome_first[link][lseq] != KIND_NONE) begin
          miss($sformatf("link %0d link sequence %0d, which holds no slot, got %s", link, lseq,
                         outcome_text(link, 8'(lseq))));
        end
      end
    end
  endfunction

  // Frame start in the table's read pipeline at a new session's drop
  int ac20_trials;
  int ac20_failed;
  int ac20_late_events;

  task automatic run_ac20(input int lane, input int phase, input int offset);
    logic [15:0] seq [3];
    logic        listed [4][256];
    longint      start_cycle;
    longint      event_cycle;
    logic [2:0]  judged_kind;
    int          request_at;

    trial_text = $sformatf("ac20 lane %0d phase %0d offset %0d", lane, phase, offset);
    reset_units(1'b0);
    establish(lane, 6'd5);
    drop_cycle = -1;

    // Dispatch cells 0 to 2 to the lane and start the first two frames
    for (int index = 0; index < 3; index++) begin
      dispatch(lane, seq[index]);
      repeat (6) step();
    end
    for (int index = 0; index < 2; index++) begin
      set_start(lane, 1'b1, seq[index], 8'(index));
      step();
      repeat (40) step();
    end

    // Shift the start against the table's five-cycle intake round
    repeat (phase) step();

    // Start the third frame and let a new request drop the session offset cycles later
    event_cycle = -1;
    judged_kind = EVENT_START;
    request_at = offset - 1;
    for (int at = -1; at < SETTLE_CYCLES; at++) begin
      if (at == 0) begin
        set_start(lane, 1'b1, seq[2], 8'd2);
        start_cycle = cycle + 1;
      end
      if (at == request_at) begin
        set_request(lane, 6'd9);
      end
      step();
      if (table_event_valid && table_event_link == 2'(lane) && table_event_lseq == 8'd2 && event_cycle < 0) begin
        event_cycle = cycle + 1;
        judged_kind = table_event_kind;
      end
    end
    finish_restart();
    repeat (SETTLE_CYCLES) step();

    // Expect each cell of the dropped session released once as dropped
    for (int link = 0; link < 4; link++) begin
      for (int lseq = 0; lseq < 256; lseq++) begin
        listed[link][lseq] = 1'b0;
      end
    end
    for (int index = 0; index < 3; index++) begin
      listed[lane][index] = 1'b1;
      expect_one(lane, 8'(index), KIND_DROPPED, $sformatf("cell %0d", seq[index]));
    end
    expect_no_others(listed);
    if (drop_cycle < 0) begin
      miss("no drop was seen");
    end
    if (event_cycle >= drop_cycle) begin
      ac20_late_events++;
    end
    ac20_trials++;
    if (trial_misses != 0) begin
      ac20_failed++;
    end
    $display("bench: %s: drop %0d cycles after txstart_valid, event %0s taken %0d cycles after the drop, link sequence 2 got %s%s",
             trial_text, drop_cycle - start_cycle, event_name(judged_kind), event_cycle - drop_cycle,
             outcome_text(lane, 8'd2), miss_mark());
  endtask

  // Release of one link sequence at the edge of a drop or a link loss
  int ac21_trials;
  int ac21_failed;
  int ac21_same_edge;

  task automatic run_ac21(input int link, input logic link_loss, input logic [7:0] released, input int offset);
    logic        listed [4][256];
    logic [1:0]  moved_kind;
    logic [1:0]  released_kind;
    int          next_live;
    longint      live_start [LIVE];
    int          edge_at;
    int          ack_at;
    int          up_at;
    string       event_text;

    event_text = link_loss ? "link loss" : "drop";
    trial_text = $sformatf("ac21 link %0d %0s, link sequence %0d released at offset %0d", link, event_text, released, offset);
    reset_units(1'b1);

    // Start link sequences 60 to 123, so that every position is outstanding and 60 is the oldest
    for (int lseq = FIRST; lseq < FIRST + COUNT; lseq++) begin
      bench_event_valid = 1'b1;
      bench_event_kind = EVENT_START;
      bench_event_link = 2'(link);
      bench_event_lseq = 8'(lseq);
      slot_free[link][lseq] = 1'b0;
      step();
    end
    repeat (8) step();
    if (!next_held[link]) begin
      miss("next_held is clear with all 64 positions outstanding");
    end

    // Meet the release with the drop or the link loss, then start new link sequences as their slots free
    edge_at = 4;
    ack_at = edge_at + offset;
    up_at = edge_at + 10;
    next_live = FIRST + COUNT;
    for (int at = 0; at < 4 * SETTLE_CYCLES; at++) begin
      if (at == edge_at && !link_loss) begin
        bench_drop = 1'b1;
      end
      if (at == edge_at && link_loss) begin
        usable[link] = 1'b0;
      end
      if (at == up_at) begin
        usable[link] = 1'b1;
      end
      if (at == ack_at) begin
        bench_event_valid = 1'b1;
        bench_event_kind = EVENT_ACK;
        bench_event_link = 2'(link);
        bench_event_lseq = released;
        if (at == edge_at) begin
          ac21_same_edge++;
        end
      end else if (at >= edge_at + 20 && next_live < FIRST + COUNT + LIVE && usable[link] &&
                   slot_free[link][8'(next_live - 64)]) begin
        bench_event_valid = 1'b1;
        bench_event_kind = EVENT_START;
        bench_event_link = 2'(link);
        bench_event_lseq = 8'(next_live);
        slot_free[link][next_live] = 1'b0;
        live_start[next_live - FIRST - COUNT] = cycle + 1;
        next_live++;
      end
      step();
    end
    if (next_live != FIRST + COUNT + LIVE) begin
      miss($sformatf("only %0d of %0d new link sequences could start", next_live - FIRST - COUNT, LIVE));
    end

    // Check the live link sequences before their acknowledgement
    for (int index = 0; index < next_live - FIRST - COUNT; index++) begin
      if (outcome_first[link][FIRST + COUNT + index] != KIND_NONE) begin
        miss($sformatf("live link sequence %0d got kind %0d %0d cycles after its start, before any acknowledgement",
                       FIRST + COUNT + index, outcome_first[link][FIRST + COUNT + index],
                       outcome_cycle[link][FIRST + COUNT + index] - live_start[index]));
      end
    end

    // Acknowledge the live link sequences
    for (int lseq = FIRST + COUNT; lseq < next_live; lseq++) begin
      bench_event_valid = 1'b1;
      bench_event_kind = EVENT_ACK;
      bench_event_link = 2'(link);
      bench_event_lseq = 8'(lseq);
      step();
    end
    repeat (40) step();

    // Expect the release to win at its own edge and before it, and the move after it
    moved_kind = link_loss ? KIND_LOST : KIND_DROPPED;
    released_kind = (offset <= 0) ? KIND_ACKED : moved_kind;
    for (int other = 0; other < 4; other++) begin
      for (int lseq = 0; lseq < 256; lseq++) begin
        listed[other][lseq] = 1'b0;
      end
    end
    for (int lseq = FIRST; lseq < FIRST + COUNT; lseq++) begin
      listed[link][lseq] = 1'b1;
      if (lseq == released) begin
        expect_one(link, 8'(lseq), released_kind, "released");
      end else begin
        expect_one(link, 8'(lseq), moved_kind, $sformatf("moved at the %0s", event_text));
      end
    end
    for (int lseq = FIRST + COUNT; lseq < next_live; lseq++) begin
      listed[link][lseq] = 1'b1;
      expect_one(link, 8'(lseq), KIND_ACKED, "started after the event");
    end
    expect_no_others(listed);
    ac21_trials++;
    if (trial_misses != 0) begin
      ac21_failed++;
    end
    $display("bench: %s: %0d got %s, new link sequences %0d to %0d started%s", trial_text, released,
             outcome_text(link, released), FIRST + COUNT, next_live - 1, miss_mark());
  endtask

  // Dispatch in the cycle of a new request while established
  int ac22_trials;
  int ac22_failed;
  int ac22_request_cycle;

  task automatic run_ac22(input int lane, input int offset);
    logic        listed [4][256];
    logic [15:0] seq [BEFORE + 1 + AFTER];
    logic [7:0]  lseq [BEFORE + 1 + AFTER];
    logic [15:0] peer_first;
    logic [15:0] kept_first;
    logic        dispatched;
    int          waited;
    int          link;

    link = (lane + offset + 4) % 4;
    trial_text = $sformatf("ac22 request on lane %0d, cell to link %0d at offset %0d", lane, link, offset);
    reset_units(1'b0);
    establish(lane, 6'd5);
    drop_cycle = -1;

    // Send cells 0 to 2 on the link
    for (int index = 0; index < BEFORE; index++) begin
      dispatch(link, seq[index]);
      lseq[index] = 8'(index);
      repeat (6) step();
      set_start(link, 1'b1, seq[index], lseq[index]);
      step();
      repeat (30) step();
    end

    // Offer a request of a new peer session, and try to dispatch the next cell offset cycles from it
    dispatched = 1'b0;
    peer_first = 16'hFFFF;
    kept_first = 16'hFFFF;
    for (int at = -4; at < 8; at++) begin
      if (at == 0) begin
        set_request(lane, 6'd9);
      end
      if (at >= offset && !dispatched && new_allowed()) begin
        if (at == 0) begin
          ac22_request_cycle++;
        end
        seq[BEFORE] = next_seq;
        alloc_valid = 1'b1;
        alloc_seq = next_seq[12:0];
        alloc_link = 2'(link);
        dispatched = 1'b1;
      end
      step();
      if (drop_cycle >= 0 && kept_first == 16'hFFFF) begin
        kept_first = una;
        peer_first = answer_seq;
      end
    end
    finish_restart();
    if (!dispatched) begin
      dispatch(link, seq[BEFORE]);
    end
    rto = {4{RTO_SHORT}};

    // Send two more cells, then start every waiting frame on the link
    for (int index = BEFORE + 1; index < BEFORE + 1 + AFTER; index++) begin
      dispatch(link, seq[index]);
      repeat (6) step();
    end
    for (int index = BEFORE; index < BEFORE + 1 + AFTER; index++) begin
      lseq[index] = 8'(index);
      set_start(link, 1'b1, seq[index], lseq[index]);
      step();
      repeat (30) step();
    end

    // Leave the kept cells unacknowledged until they time out
    waited = 0;
    while (waited < (int'(RTO_SHORT) + 40) * TIMESTAMP_CYCLES + 1024) begin
      step();
      waited++;
    end

    // Expect the peer's first sequence to be the first one kept, the cells below it dropped and the rest resent
    if (drop_cycle < 0) begin
      miss("no drop was seen");
    end else if (peer_first != kept_first) begin
      miss($sformatf("the answer gives the peer %0d as its first sequence, and the block keeps cells from %0d",
                     peer_first, kept_first));
    end
    for (int other = 0; other < 4; other++) begin
      for (int position = 0; position < 256; position++) begin
        listed[other][position] = 1'b0;
      end
    end
    for (int index = 0; index < BEFORE + 1 + AFTER; index++) begin
      listed[link][lseq[index]] = 1'b1;
      if (16'(seq[index] - peer_first) < 16'h8000) begin
        expect_one(link, lseq[index], KIND_LOST, $sformatf("cell %0d, at or above the peer's first sequence", seq[index]));
      end else begin
        expect_one(link, lseq[index], KIND_DROPPED, $sformatf("cell %0d, below the peer's first sequence", seq[index]));
      end
    end
    expect_no_others(listed);
    ac22_trials++;
    if (trial_misses != 0) begin
      ac22_failed++;
    end
    $display("bench: %s: cell %0d dispatched, answer gives %0d, una %0d after the drop, cell %0d got %s%s", trial_text,
             seq[BEFORE], peer_first, kept_first, seq[BEFORE], outcome_text(link, lseq[BEFORE]),
             miss_mark());
  endtask

  // Run the sweep of the chosen case and give the verdict
  initial begin
    string test_name;
    logic [7:0] released [3];

    bench_misses = 0;
    cycle = 0;
    now = '0;
    trial_text = "setup";
    ac20_trials = 0;
    ac20_failed = 0;
    ac20_late_events = 0;
    ac21_trials = 0;
    ac21_failed = 0;
    ac21_same_edge = 0;
    ac22_trials = 0;
    ac22_failed = 0;
    ac22_request_cycle = 0;
    released = '{8'd60, 8'd91, 8'd123};

    test_name = "ac20";
    void'($value$plusargs("test=%s", test_name));
    $display("bench: run %s", test_name);

    if (test_name == "ac20") begin
      $display("bench: a new session's drop 0 to 20 cycles after the frame start of link sequence 2, on each lane at each intake phase");
      for (int lane = 0; lane < 4; lane++) begin
        for (int phase = 0; phase < 5; phase++) begin
          for (int offset = 0; offset <= 20; offset++) begin
            run_ac20(lane, phase, offset);
          end
        end
      end
      $display("bench: %0d trials, %0d with a miss, %0d with the start's event taken at or after the drop", ac20_trials,
               ac20_failed, ac20_late_events);
      $display("FIGURE review_units_ac20_trials %0d", ac20_trials);
      $display("FIGURE review_units_ac20_failed %0d", ac20_failed);
      if (ac20_late_events == 0) begin
        miss("no frame start reached loss detection after the drop");
      end
    end else if (test_name == "ac21") begin
      $display("bench: a release 2 edges before to 2 edges after a drop or a link loss, all 64 positions outstanding");
      for (int link_loss = 0; link_loss < 2; link_loss++) begin
        for (int index = 0; index < 3; index++) begin
          for (int offset = -2; offset <= 2; offset++) begin
            run_ac21((index + offset + 2) % 4, 1'(link_loss), released[index], offset);
          end
        end
      end
      $display("bench: %0d trials, %0d with a miss, %0d with the release at the event's edge", ac21_trials,
               ac21_failed, ac21_same_edge);
      $display("FIGURE review_units_ac21_trials %0d", ac21_trials);
      $display("FIGURE review_units_ac21_failed %0d", ac21_failed);
      if (ac21_same_edge == 0) begin
        miss("no release met the event at one edge");
      end
    end else if (test_name == "ac22") begin
      $display("bench: a dispatch tried 3 cycles before to 4 cycles after a new request, on each lane");
      for (int lane = 0; lane < 4; lane++) begin
        for (int offset = -3; offset <= 4; offset++) begin
          run_ac22(lane, offset);
        end
      end
      $display("bench: %0d trials, %0d with a miss, %0d with the dispatch in the request cycle", ac22_trials,
               ac22_failed, ac22_request_cycle);
      $display("FIGURE review_units_ac22_trials %0d", ac22_trials);
      $display("FIGURE review_units_ac22_failed %0d", ac22_failed);
      if (ac22_request_cycle == 0) begin
        miss("no dispatch met the request cycle");
      end
    end else begin
      $display("bench: no test %s", test_name);
      bench_misses++;
    end

    if (bench_misses == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("bench: %0d misses", bench_misses);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
