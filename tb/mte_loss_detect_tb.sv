// Loss detection unit testbench
`timescale 1ns/1ps

module mte_loss_detect_tb;

  // Event kinds from the sequence table
  localparam logic [2:0] EVENT_START = 3'd0;
  localparam logic [2:0] EVENT_ACK   = 3'd1;

  // Slot outcome kinds
  localparam logic [1:0] KIND_ACKED = 2'd0;
  localparam logic [1:0] KIND_LOST  = 2'd1;

  // Trial shape
  localparam int TRIALS        = 96;
  localparam int BATCH_FRAMES  = 11;
  localparam int RESET_CYCLES  = 4;
  localparam int SETTLE_CYCLES = 4;
  localparam int DRAIN_CYCLES  = 24;
  localparam int MISS_PRINTS   = 40;

  typedef enum int {SAME_EDGE, MARK_FIRST, RELEASE_FIRST} meeting_t;
  localparam string MEETING_TEXT [3] = '{"same edge", "mark first", "release first"};
  localparam string MEETING_TEST [3] = '{"same_edge", "mark_first", "release_first"};
  typedef enum int {MARK_ALONE, SECOND_LOSS, EQUAL_HIGH, LOWER_HIGH} company_t;

  // An outcome on lost_*: origin is the input edge (expected) or the output edge (observed)
  typedef struct {
    int         link;
    logic [7:0] lseq;
    logic [1:0] kind;
    longint     origin;
    longint     seen;
  } outcome_t;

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

  // Unit under test
  logic              rst_n;
  logic [3:0]        sack_mark_valid;
  logic [3:0][1:0]   sack_link;
  logic [3:0][7:0]   sack_high;
  logic [3:0][63:0]  sack_missing;
  logic              rx_enable;
  logic              event_valid;
  logic [2:0]        event_kind;
  logic [1:0]        event_link;
  logic [7:0]        event_lseq;
  logic [3:0]        usable;
  logic              drop_valid;
  logic              marks_clear;
  logic [3:0]        lost_valid;
  logic [3:0][7:0]   lost_lseq;
  logic [3:0][1:0]   lost_kind;
  logic [3:0]        next_held;
  logic              loss_event;
  logic              timeout_event;
  logic              idle;

  mte_loss_detect u_loss_detect (
    .clk             (clk),
    .rst_n           (rst_n),
    .sack_mark_valid (sack_mark_valid),
    .sack_link       (sack_link),
    .sack_high       (sack_high),
    .sack_missing    (sack_missing),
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
    .idle            (idle)
  );

  // Bench state
  int       bench_misses;
  int       same_edge_cases;
  int       mark_first_cases;
  int       release_first_cases;
  longint   edge_count;
  outcome_t expected [$];
  outcome_t observed [$];

  // Model state per link, indexed by the whole link sequence
  logic [255:0] outstanding [4];
  logic [255:0] released_last [4];
  logic [255:0] lost_last [4];
  logic [7:0]   current_mark [4];
  logic         current_mark_valid [4];

  function automatic void miss(input string text);
    bench_misses++;
    if (bench_misses <= MISS_PRINTS) begin
      $display("MISS %0t: %s", $realtime, text);
    end
  endfunction

  // Place each clear map bit k at bitmap position high-1-k, as a lane loads sack_missing
  function automatic logic [63:0] missing_positions(input logic [7:0] high, input logic [7:0] map);
    logic [63:0] positions;
    logic [7:0]  lseq;
    positions = '0;
    for (int k = 0; k < 8; k++) begin
      lseq = high - 8'd1 - 8'(k);
      if (!map[k]) begin
        positions[lseq[5:0]] = 1'b1;
      end
    end
    return positions;
  endfunction

  function automatic logic is_ahead(input logic [7:0] first, input logic [7:0] second);
    logic [7:0] distance;
    distance = first - second;
    return distance != 8'd0 && distance < 8'h80;
  endfunction

  // Model the unit at each edge from its inputs: release first, then the marks
  always @(posedge clk) begin
    logic [255:0] released_now [4];
    logic [255:0] lost_now [4];
    logic         winner_valid;
    logic [7:0]   winner_high;
    logic [63:0]  common_missing;
    logic [7:0]   candidate;
    logic [7:0]   found;
    int           found_count;
    outcome_t     outcome;

    edge_count++;
    for (int link = 0; link < 4; link++) begin
      released_now[link] = '0;
      lost_now[link] = '0;
    end

    if (!rst_n) begin
      for (int link = 0; link < 4; link++) begin
        outstanding[link] = '0;
        current_mark_valid[link] = 1'b0;
        current_mark[link] = 8'd0;
      end
    end else begin

      // Record the outcomes of the cycle that ends here
      for (int lane = 0; lane < 4; lane++) begin
        if (lost_valid[lane]) begin
          outcome = '{link: lane, lseq: lost_lseq[lane], kind: lost_kind[lane], origin: edge_count, seen: 0};
          observed.push_back(outcome);
        end
      end

      // Apply the event
      if (event_valid && event_kind == EVENT_START) begin
        for (int alias_index = 1; alias_index < 4; alias_index++) begin
          candidate = event_lseq + 8'(64 * alias_index);
          if (outstanding[event_link][candidate]) begin
            miss($sformatf("bench started link %0d link sequence %0d while %0d was outstanding",
                           event_link, event_lseq, candidate));
          end
        end
        outstanding[event_link][event_lseq] = 1'b1;
      end
      if (event_valid && event_kind == EVENT_ACK) begin
        if (outstanding[event_link][event_lseq]) begin
          outstanding[event_link][event_lseq] = 1'b0;
          released_now[event_link][event_lseq] = 1'b1;
          outcome = '{link: event_link, lseq: event_lseq, kind: KIND_ACKED, origin: edge_count, seen: 0};
          expected.push_back(outcome);
        end
        if (lost_last[event_link][event_lseq]) begin
          mark_first_cases++;
        end
      end

      // Take the highest mark of each link and mark its outstanding positions lost
      for (int link = 0; link < 4; link++) begin
        winner_valid = 1'b0;
        winner_high = 8'd0;
        for (int lane = 0; lane < 4; lane++) begin
          if (sack_mark_valid[lane] && rx_enable && !marks_clear && sack_link[lane] == 2'(link)) begin
            if (!winner_valid || is_ahead(sack_high[lane], winner_high)) begin
              winner_high = sack_high[lane];
            end
            winner_valid = 1'b1;
          end
        end
        if (winner_valid && current_mark_valid[link] && is_ahead(current_mark[link], winner_high)) begin
          winner_valid = 1'b0;
        end
        // Equal highs OR their maps, so a position is missing only where every such map misses it
        if (winner_valid) begin
          common_missing = '1;
          for (int lane = 0; lane < 4; lane++) begin
            if (sack_mark_valid[lane] && sack_link[lane] == 2'(link) && sack_high[lane] == winner_high) begin
              common_missing &= sack_missing[lane];
            end
          end
          current_mark[link] = winner_high;
          current_mark_valid[link] = 1'b1;
          for (int k = 0; k < 8; k++) begin
            candidate = winner_high - 8'd1 - 8'(k);
            if (common_missing[candidate[5:0]]) begin
              if (released_now[link][candidate]) begin
                same_edge_cases++;
              end
              if (released_last[link][candidate]) begin
                release_first_cases++;
              end
            end
          end
          for (int position = 0; position < 64; position++) begin
            if (common_missing[position]) begin
              found_count = 0;
              found = 8'd0;
              for (int alias_index = 0; alias_index < 4; alias_index++) begin
                candidate = 8'(position + 64 * alias_index);
                if (outstanding[link][candidate]) begin
                  found = candidate;
                  found_count++;
                end
              end
              if (found_count == 1 && 8'(winner_high - 8'd1 - found) > 8'd7) begin
                miss($sformatf("bench marked link %0d position %0d outside the map of high %0d",
                               link, position, winner_high));
              end else if (found_count == 1) begin
                outstanding[link][found] = 1'b0;
                lost_now[link][found] = 1'b1;
                outcome = '{link: link, lseq: found, kind: KIND_LOST, origin: edge_count, seen: 0};
                expected.push_back(outcome);
              end
            end
          end
        end
      end
    end

    for (int link = 0; link < 4; link++) begin
      released_last[link] = released_now[link];
      lost_last[link] = lost_now[link];
    end
  end

  // Drive inputs between edges and clear the one-cycle ones at the next
  task automatic step();
    @(negedge clk);
    event_valid = 1'b0;
    sack_mark_valid = '0;
  endtask

  task automatic set_event(input logic [2:0] kind, input int link, input logic [7:0] lseq);
    event_valid = 1'b1;
    event_kind = kind;
    event_link = 2'(link);
    event_lseq = lseq;
  endtask

  task automatic set_mark(input int lane, input int link, input logic [7:0] high, input logic [7:0] map);
    sack_mark_valid[lane] = 1'b1;
    sack_link[lane] = 2'(link);
    sack_high[lane] = high;
    sack_missing[lane] = missing_positions(high, map);
  endtask

  // Count the outcomes seen for one link sequence
  function automatic int count_seen(input int link, input logic [7:0] lseq, input logic [1:0] kind);
    int count;
    count = 0;
    foreach (observed[index]) begin
      if (observed[index].link == link && observed[index].lseq == lseq && observed[index].kind == kind) begin
        count++;
      end
    end
    return count;
  endfunction

  // List the outcomes seen for one link sequence, by edge after the first edge of the meeting
  function automatic string list_seen(input int link, input logic [7:0] lseq, input longint first_edge);
    string text;
    text = "";
    foreach (observed[index]) begin
      if (observed[index].link == link && observed[index].lseq == lseq) begin
        if (text != "") begin
          text = {text, ", "};
        end
        text = {text, $sformatf("kind %0d at +%0d", observed[index].kind, observed[index].origin - first_edge)};
      end
    end
    return (text == "") ? "none" : text;
  endfunction

  // Match the outcomes seen with the model's and check the order on each port
  task automatic check_outcomes(input string trial_text);
    int found;
    foreach (expected[index]) begin
      found = -1;
      foreach (observed[seen_index]) begin
        if (found < 0 && observed[seen_index].link == expected[index].link &&
            observed[seen_index].lseq == expected[index].lseq &&
            observed[seen_index].kind == expected[index].kind) begin
          found = seen_index;
        end
      end
      if (found < 0) begin
        miss($sformatf("%s: link %0d link sequence %0d got no kind %0d", trial_text, expected[index].link,
                       expected[index].lseq, expected[index].kind));
      end else begin
        expected[index].seen = observed[found].origin;
        observed.delete(found);
      end
    end
    foreach (observed[index]) begin
      miss($sformatf("%s: link %0d link sequence %0d got kind %0d, which the model does not give", trial_text,
                     observed[index].link, observed[index].lseq, observed[index].kind));
    end
    foreach (expected[release_index]) begin
      foreach (expected[loss_index]) begin
        if (expected[release_index].kind == KIND_ACKED && expected[loss_index].kind == KIND_LOST &&
            expected[release_index].link == expected[loss_index].link &&
            expected[release_index].origin == expected[loss_index].origin &&
            expected[release_index].seen != 0 && expected[loss_index].seen != 0 &&
            expected[release_index].seen >= expected[loss_index].seen) begin
          miss($sformatf("%s: link %0d loss of %0d left ahead of the release of %0d from the same edge", trial_text,
                         expected[loss_index].link, expected[loss_index].lseq, expected[release_index].lseq));
        end
      end
    end
    expected.delete();
    observed.delete();
  endtask

  // Start a batch on one link, meet a release with a mark there, then release the rest
  logic [7:0] next_lseq [4];

  task automatic run_trial(input meeting_t meeting, input int trial);
    int         link;
    int         lane;
    int         bit_index;
    int         second_index;
    int         lower_index;
    int         other_index;
    company_t   company;
    logic [7:0] base;
    logic [7:0] high;
    logic [7:0] target;
    logic [7:0] map;
    logic [7:0] second_map;
    logic [7:0] lower_map;
    logic [7:0] other_map;
    int         same_before;
    int         mark_first_before;
    int         release_first_before;
    int         acked_count;
    int         lost_count;
    string      trial_text;
    string      company_text;
    string      result_text;
    longint     first_edge;

    link = trial % 4;
    lane = (trial / 4) % 4;
    company = company_t'(((trial / 4) + (trial / 16)) % 4);
    bit_index = (trial * 3 + trial / 8) % 8;
    second_index = (bit_index + 3) % 8;
    lower_index = (bit_index + 1) % 6;
    other_index = (bit_index + 5) % 8;
    base = next_lseq[link];
    high = base + 8'(BATCH_FRAMES - 1);
    target = high - 8'd1 - 8'(bit_index);
    map = ~(8'd1 << bit_index);
    second_map = ~(8'd1 << second_index);
    lower_map = ~(8'd1 << lower_index);
    other_map = ~(8'd1 << other_index);
    case (company)
      MARK_ALONE:  company_text = "";
      SECOND_LOSS: company_text = $sformatf(", second loss %0d", 8'(high - 8'd1 - 8'(second_index)));
      EQUAL_HIGH:  company_text = $sformatf(", lane %0d with the same high, second loss %0d", (lane + 1) % 4,
                                            8'(high - 8'd1 - 8'(second_index)));
      LOWER_HIGH:  company_text = $sformatf(", lane %0d with high %0d", (lane + 1) % 4, 8'(high - 8'd2));
    endcase
    trial_text = $sformatf("trial %0d link %0d mark on lane %0d %s", trial, link, lane, MEETING_TEXT[meeting]);
    same_before = same_edge_cases;
    mark_first_before = mark_first_cases;
    release_first_before = release_first_cases;

    // Start the batch
    for (int frame = 0; frame < BATCH_FRAMES; frame++) begin
      set_event(EVENT_START, link, base + 8'(frame));
      step();
    end
    next_lseq[link] = base + 8'(BATCH_FRAMES);
    repeat (SETTLE_CYCLES) step();

    // Present the release and the mark
    first_edge = edge_count + 1;
    if (meeting == SAME_EDGE || meeting == RELEASE_FIRST) begin
      set_event(EVENT_ACK, link, target);
    end
    if (meeting == RELEASE_FIRST) begin
      step();
    end
    case (company)
      MARK_ALONE: begin
        set_mark(lane, link, high, map);
      end
      SECOND_LOSS: begin
        set_mark(lane, link, high, map & second_map);
      end
      EQUAL_HIGH: begin
        set_mark(lane, link, high, map & second_map);
        set_mark((lane + 1) % 4, link, high, map & second_map & other_map);
      end
      LOWER_HIGH: begin
        set_mark(lane, link, high, map);
        set_mark((lane + 1) % 4, link, high - 8'd2, lower_map);
      end
    endcase
    if (meeting == MARK_FIRST) begin
      step();
      set_event(EVENT_ACK, link, target);
    end
    step();
    repeat (DRAIN_CYCLES) step();

    // Release the rest of the batch
    for (int frame = 0; frame < BATCH_FRAMES; frame++) begin
      if (base + 8'(frame) != target) begin
        set_event(EVENT_ACK, link, base + 8'(frame));
        step();
      end
    end
    repeat (DRAIN_CYCLES) step();

    // Check the link sequence that met the mark
    acked_count = count_seen(link, target, KIND_ACKED);
    lost_count = count_seen(link, target, KIND_LOST);
    result_text = $sformatf("kind 0 x%0d, kind 1 x%0d (%s)", acked_count, lost_count,
                            list_seen(link, target, first_edge));
    case (meeting)
      SAME_EDGE: begin
        if (same_edge_cases == same_before) begin
          miss($sformatf("%s: the release and the mark did not meet", trial_text));
        end
        if (acked_count != 1 || lost_count != 0) begin
          miss($sformatf("%s: link sequence %0d released and marked at one edge gave %s, not kind 0 alone",
                         trial_text, target, result_text));
        end
      end
      MARK_FIRST: begin
        if (mark_first_cases == mark_first_before) begin
          miss($sformatf("%s: the mark did not come one edge ahead of the acknowledgement", trial_text));
        end
        if (acked_count != 0 || lost_count != 1) begin
          miss($sformatf("%s: link sequence %0d marked one edge ahead of its acknowledgement gave %s, %s",
                         trial_text, target, result_text, "not kind 1 alone"));
        end
      end
      RELEASE_FIRST: begin
        if (release_first_cases == release_first_before) begin
          miss($sformatf("%s: the mark did not come one edge behind", trial_text));
        end
        if (acked_count != 1 || lost_count != 0) begin
          miss($sformatf("%s: link sequence %0d marked one edge behind its release gave %s, not kind 0 alone",
                         trial_text, target, result_text));
        end
      end
    endcase
    check_outcomes(trial_text);
    $display("bench: %s, link sequence %0d (map bit %0d)%s: %s", trial_text, target, bit_index, company_text,
             result_text);
  endtask

  // Run the trials and give the verdict
  initial begin
    string    test_name;
    meeting_t meeting;
    logic     known;
    int       cases;

    rst_n = 1'b0;
    sack_mark_valid = '0;
    sack_link = '0;
    sack_high = '0;
    sack_missing = '0;
    rx_enable = 1'b1;
    event_valid = 1'b0;
    event_kind = EVENT_START;
    event_link = 2'd0;
    event_lseq = 8'd0;
    usable = 4'hF;
    drop_valid = 1'b0;
    marks_clear = 1'b0;
    next_lseq = '{8'd0, 8'd0, 8'd0, 8'd0};
    bench_misses = 0;
    edge_count = 0;
    for (int link = 0; link < 4; link++) begin
      released_last[link] = '0;
      lost_last[link] = '0;
    end

    // Choose the meeting of the run
    test_name = "same_edge";
    void'($value$plusargs("test=%s", test_name));
    known = 1'b0;
    for (int index = 0; index < 3; index++) begin
      if (test_name == MEETING_TEST[index]) begin
        meeting = meeting_t'(index);
        known = 1'b1;
      end
    end
    if (!known) begin
      $display("bench: no test %s", test_name);
      $display("BENCH FAIL");
      $finish;
    end
    $display("bench: run %s", test_name);

    // Leave reset
    repeat (RESET_CYCLES) step();
    rst_n = 1'b1;
    repeat (RESET_CYCLES) step();
    $display("bench: %0t reset released, %0d trials of %0d frames", $realtime, TRIALS, BATCH_FRAMES);

    for (int trial = 0; trial < TRIALS; trial++) begin
      run_trial(meeting, trial);
    end

    // Check that every link ends empty
    repeat (DRAIN_CYCLES) step();
    for (int link = 0; link < 4; link++) begin
      if (outstanding[link] != '0) begin
        miss($sformatf("link %0d still has outstanding link sequences in the model", link));
      end
    end
    if (lost_valid != '0 || next_held != '0) begin
      miss($sformatf("lost_valid %04b and next_held %04b at the end", lost_valid, next_held));
    end

    case (meeting)
      SAME_EDGE:     cases = same_edge_cases;
      MARK_FIRST:    cases = mark_first_cases;
      RELEASE_FIRST: cases = release_first_cases;
    endcase
    $display("bench: %s reached %0d times in %0d trials", MEETING_TEXT[meeting], cases, TRIALS);
    $display("FIGURE loss_detect_%s_cases %0d", test_name, cases);
    if (meeting == SAME_EDGE && same_edge_cases == 0) begin
      miss("a release and a mark of one link sequence never met at one edge");
    end
    if (meeting == MARK_FIRST && mark_first_cases == 0) begin
      miss("a mark never came one edge ahead of the acknowledgement of its link sequence");
    end
    if (meeting == RELEASE_FIRST && release_first_cases == 0) begin
      miss("a mark never came one edge behind the release of its link sequence");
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
