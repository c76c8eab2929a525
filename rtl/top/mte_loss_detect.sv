// Loss detection from link marks

module mte_loss_detect (
  input  logic            clk,
  input  logic            rst_n,

  // Link marks straight from the lanes' sack registers
  input  logic [3:0]      sack_valid,
  input  logic [3:0][1:0] sack_type,
  input  logic [3:0][5:0] sack_session,
  input  logic [3:0][1:0] sack_link,
  input  logic [3:0][7:0] sack_high,
  input  logic [3:0][7:0] sack_map,
  input  logic            rx_enable,
  input  logic [5:0]      peer_session,

  // Entry outcomes from the sequence table
  input  logic            event_valid,
  input  logic [2:0]      event_kind,
  input  logic [1:0]      event_link,
  input  logic [7:0]      event_lseq,

  input  logic [3:0]      usable,
  input  logic            drop_valid,
  input  logic            marks_clear,

  // Slot outcomes to the lanes
  output logic [3:0]      lost_valid,
  output logic [3:0][7:0] lost_lseq,
  output logic [3:0][1:0] lost_kind,

  output logic            loss_event,
  output logic            timeout_event,
  output logic            idle
);

  localparam logic [1:0] KIND_ACKED   = 2'd0;
  localparam logic [1:0] KIND_MOVE    = 2'd1;
  localparam logic [1:0] KIND_DROPPED = 2'd2;

  localparam logic [2:0] EVENT_START   = 3'd0;
  localparam logic [2:0] EVENT_ACK     = 3'd1;
  localparam logic [2:0] EVENT_RELEASE = 3'd2;
  localparam logic [2:0] EVENT_DROP    = 3'd3;
  localparam logic [2:0] EVENT_TIMEOUT = 3'd4;

  logic [3:0][63:0] outstanding;
  logic [3:0][63:0] loss_pending;
  logic [3:0]       drop_mode;
  logic [3:0][7:0]  mark;
  logic [3:0]       mark_valid;
  logic [3:0][7:0]  tx_next;
  logic [3:0]       usable_q;

  logic [3:0]       pick_valid;
  logic [3:0][5:0]  pick_position;
  logic [3:0][1:0]  pick_kind;

  logic [3:0]       qualified;
  logic [3:0]       behind;
  logic [3:0]       beaten;
  logic [3:0]       keep;
  logic [3:0][63:0] hot;
  logic [3:0][63:0] missing;
  logic [3:0][3:0]  select;
  logic [3:0]       any_select;
  logic [3:0][63:0] lost;
  logic [3:0][63:0] pending_base;
  logic [3:0][7:0]  new_mark;

  logic [63:0]      event_bit;
  logic [7:0]       event_distance;
  logic             event_in_window;
  logic             event_outstanding;
  logic             event_pending;
  logic [3:0]       event_here;
  logic [3:0]       start_set;
  logic [3:0]       start_lost;
  logic [3:0]       ack_release;
  logic [3:0]       ack_cancel;
  logic [3:0]       timeout_hit;
  logic [3:0]       release_now;
  logic [3:0][1:0]  release_kind;
  logic [3:0]       link_down;
  logic [3:0]       pick_take;
  logic [3:0]       pick_load;
  logic [3:0][63:0] pick_clear;
  logic [3:0]       loss_found;
  logic [3:0][5:0]  loss_first;
  logic [3:0][5:0]  pick_delta;
  logic [3:0][7:0]  pick_lseq;

  // Find the lowest set bit of eight
  function automatic logic [2:0] first_of_eight(input logic [7:0] vector);
    logic [2:0] result;
    result = 3'd0;
    for (int position = 7; position >= 0; position--) begin
      if (vector[position]) begin
        result = position[2:0];
      end
    end
    return result;
  endfunction

  // Find the lowest set bit of 64, by group of eight and then within the group
  function automatic logic [6:0] first_set(input logic [63:0] vector);
    logic [7:0] group_any;
    logic [2:0] group;
    logic [7:0] members;
    for (int index = 0; index < 8; index++) begin
      group_any[index] = |vector[8 * index +: 8];
    end
    group   = first_of_eight(group_any);
    members = vector[8 * group +: 8];
    return {|group_any, group, first_of_eight(members)};
  endfunction

  // Qualify each lane's mark by session
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      qualified[lane] = sack_valid[lane] && rx_enable && !sack_type[lane][1] && (sack_session[lane] == peer_session);
    end
  end

  // Drop marks that another mark or the link's own mark is ahead of. Every lane is compared with every
  // link's mark in parallel and the result is selected by link afterwards, to keep the loop shallow.
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      logic [3:0] behind_link;
      for (int link = 0; link < 4; link++) begin
        logic [7:0] to_mark;
        to_mark           = sack_high[lane] - mark[link];
        behind_link[link] = mark_valid[link] && (to_mark >= 8'h80);
      end
      behind[lane] = behind_link[sack_link[lane]];
      beaten[lane] = 1'b0;
      for (int other = 0; other < 4; other++) begin
        logic [7:0] to_other;
        to_other = sack_high[lane] - sack_high[other];
        if (other != lane && qualified[other] && sack_link[other] == sack_link[lane] && to_other >= 8'h80) begin
          beaten[lane] = 1'b1;
        end
      end
      keep[lane] = qualified[lane] && !behind[lane] && !beaten[lane];
    end
  end

  // Expand each mark into the positions it reports missing, in parallel with the merge
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      for (int position = 0; position < 64; position++) begin
        hot[lane][position] = (sack_high[lane][5:0] == position[5:0]);
      end
      for (int position = 0; position < 64; position++) begin
        missing[lane][position] = 1'b0;
        for (int k = 0; k < 8; k++) begin
          if (!sack_map[lane][k] && hot[lane][(position + 1 + k) % 64]) begin
            missing[lane][position] = 1'b1;
          end
        end
      end
    end
  end

  // Merge the kept marks per link, equal marks by their maps. A position is lost when a kept mark
  // reports it missing and every other kept mark of the link agrees. The sum of products keeps the
  // selects, which arrive last, one AND and one OR away from the pending bitmap.
  always_comb begin
    for (int link = 0; link < 4; link++) begin
      new_mark[link] = 8'd0;
      for (int lane = 0; lane < 4; lane++) begin
        select[link][lane] = keep[lane] && (sack_link[lane] == link[1:0]);
        if (select[link][lane]) begin
          new_mark[link] = new_mark[link] | sack_high[lane];
        end
      end
      any_select[link] = |select[link];
      lost[link]       = 64'd0;
      for (int lane = 0; lane < 4; lane++) begin
        logic [63:0] agreed;
        agreed = missing[lane] & {64{select[link][lane]}};
        for (int other = 0; other < 4; other++) begin
          if (other != lane) begin
            agreed = agreed & (missing[other] | {64{!select[link][other]}});
          end
        end
        lost[link] = lost[link] | agreed;
      end
      lost[link] = lost[link] & outstanding[link] & {64{!drop_mode[link]}};
    end
  end

  // Decode the entry outcome; a link sequence counts only inside the link's last 64
  assign event_bit       = 64'd1 << event_lseq[5:0];
  assign event_outstanding = outstanding[event_link][event_lseq[5:0]];
  assign event_pending     = loss_pending[event_link][event_lseq[5:0]];
  assign event_distance  = tx_next[event_link] - event_lseq;
  assign event_in_window = (event_distance != 8'd0) && (event_distance <= 8'd64);

  always_comb begin
    for (int link = 0; link < 4; link++) begin
      logic starting;
      event_here[link]   = event_valid && (event_link == link[1:0]);
      starting           = event_here[link] && (event_kind == EVENT_START);
      start_set[link]    = starting && (usable[link] || drop_mode[link]);
      start_lost[link]   = starting && !usable[link] && !drop_mode[link];
      ack_release[link]  = event_here[link] && (event_kind == EVENT_ACK) && event_in_window && event_outstanding;
      ack_cancel[link]   = event_here[link] && (event_kind == EVENT_ACK) && event_in_window && event_pending;
      timeout_hit[link]  = event_here[link] && (event_kind == EVENT_TIMEOUT) && event_in_window && !drop_mode[link] &&
                           event_outstanding;
      release_now[link]  = ack_release[link] || ack_cancel[link] ||
                           (event_here[link] && (event_kind == EVENT_RELEASE || event_kind == EVENT_DROP));
      release_kind[link] = (event_kind == EVENT_DROP) ? KIND_DROPPED : KIND_ACKED;
      link_down[link]    = usable_q[link] && !usable[link] && !drop_mode[link];
    end
  end

  // Form the pending bitmap's next state from registers only; new losses join it at the last gate,
  // and the outstanding positions that a restart or a link loss moves include them anyway
  always_comb begin
    for (int link = 0; link < 4; link++) begin
      if (drop_valid) begin
        pending_base[link] = (loss_pending[link] & ~pick_clear[link]) | outstanding[link];
      end else if (link_down[link]) begin
        pending_base[link] = (loss_pending[link] & ~pick_clear[link]) | outstanding[link] |
                             ((start_set[link] || start_lost[link]) ? event_bit : 64'd0);
      end else begin
        pending_base[link] = (loss_pending[link] & ~pick_clear[link] & ~(ack_cancel[link] ? event_bit : 64'd0)) |
                             ((timeout_hit[link] || start_lost[link]) ? event_bit : 64'd0);
      end
    end
  end

  // Choose the next queued outcome per link
  always_comb begin
    for (int link = 0; link < 4; link++) begin
      {loss_found[link], loss_first[link]} = first_set(loss_pending[link]);
      pick_take[link]  = pick_valid[link] && !release_now[link];
      pick_load[link]  = (!pick_valid[link] || pick_take[link]) && loss_found[link];
      pick_clear[link] = pick_load[link] ? (64'd1 << loss_first[link]) : 64'd0;
      pick_delta[link] = tx_next[link][5:0] - pick_position[link];
      pick_lseq[link]  = tx_next[link] - ((pick_delta[link] == 6'd0) ? 8'd64 : {2'd0, pick_delta[link]});
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      outstanding   <= '0;
      loss_pending  <= '0;
      drop_mode     <= 4'd0;
      mark          <= '0;
      mark_valid    <= 4'd0;
      tx_next       <= '0;
      usable_q      <= 4'd0;
      pick_valid    <= 4'd0;
      pick_position <= '0;
      pick_kind     <= '0;
      lost_valid    <= 4'd0;
      lost_lseq     <= '0;
      lost_kind     <= '0;
      loss_event    <= 1'b0;
      timeout_event <= 1'b0;
    end else begin
      usable_q      <= usable;
      loss_event    <= |(pick_load & ~drop_mode);
      timeout_event <= |timeout_hit;
      for (int link = 0; link < 4; link++) begin
        // Update the link's mark, emptied whenever a session is established
        if (marks_clear) begin
          mark_valid[link] <= 1'b0;
        end else if (any_select[link]) begin
          mark[link]       <= new_mark[link];
          mark_valid[link] <= 1'b1;
        end

        // Update the outstanding and queued positions. A new loss enters only the pending bitmap at the
        // edge after the mark, and leaves the outstanding bitmap one edge later, which keeps the mark
        // merge out of the outstanding bitmap's input. A restart turns every queued and outstanding
        // position into a dropped one, and new losses on the link wait until those have drained.
        loss_pending[link] <= pending_base[link] | lost[link];
        if (drop_valid) begin
          outstanding[link] <= start_set[link] ? event_bit : 64'd0;
          drop_mode[link]   <= 1'b1;
        end else if (link_down[link]) begin
          outstanding[link] <= 64'd0;
        end else begin
          outstanding[link] <= (outstanding[link] & ~loss_pending[link] &
                                ~((ack_release[link] || timeout_hit[link]) ? event_bit : 64'd0)) |
                               (start_set[link] ? event_bit : 64'd0);
          if (!loss_found[link] && !pick_valid[link]) begin
            drop_mode[link] <= 1'b0;
          end
        end

        // Follow the link sequences of frame starts
        if (event_here[link] && (event_kind == EVENT_START || event_kind == EVENT_RELEASE ||
                                 event_kind == EVENT_DROP)) begin
          if ((event_lseq - tx_next[link]) < 8'h80) begin
            tx_next[link] <= event_lseq + 8'd1;
          end
        end

        // Load the next queued outcome
        if (pick_load[link]) begin
          pick_valid[link]    <= 1'b1;
          pick_position[link] <= loss_first[link];
          pick_kind[link]     <= drop_mode[link] ? KIND_DROPPED : KIND_MOVE;
        end else if (pick_take[link]) begin
          pick_valid[link] <= 1'b0;
        end

        // Drive the lane, a release first
        lost_valid[link] <= release_now[link] || pick_valid[link];
        if (release_now[link]) begin
          lost_lseq[link] <= event_lseq;
          lost_kind[link] <= release_kind[link];
        end else begin
          lost_lseq[link] <= pick_lseq[link];
          lost_kind[link] <= pick_kind[link];
        end
      end
    end
  end

  assign idle = (pick_valid == 4'd0) && (loss_pending == '0);

endmodule
