// Reorder buffer

module mte_reorder (
  input  logic             clk,
  input  logic             rst_n,

  // Received frames
  input  logic [3:0]       recv_valid,
  input  logic [3:0][1:0]  recv_kind,
  input  logic [3:0][63:0] recv_data,
  input  logic [3:0][1:0]  recv_type,
  input  logic [3:0][5:0]  recv_session,
  input  logic [3:0][15:0] recv_seq,
  input  logic [3:0][7:0]  recv_mark_high,
  input  logic [3:0][7:0]  recv_mark_map,
  input  logic [3:0]       recv_up,
  input  logic [3:0]       answer_valid,
  input  logic [3:0]       usable,
  input  logic [3:0]       link_mask,
  input  logic             announce,

  // Session
  input  logic [5:0]       peer_session,
  input  logic             rx_enable,
  input  logic             flush_request,
  input  logic [15:0]      flush_seq,
  output logic             flush_done,

  // Header fields for the lanes
  input  logic [3:0]       ack_taken,
  output logic [15:0]      ack_cum,
  output logic [15:0]      ack_start,
  output logic [7:0]       ack_count,
  output logic [3:0][1:0]  ack_link,
  output logic [3:0][7:0]  ack_high,
  output logic [3:0][7:0]  ack_map,
  output logic             ack_busy,
  output logic [3:0]       ack_due,
  input  logic [3:0]       status_repeat,
  output logic [3:0]       status_waiting,

  // Egress
  output logic             word_valid,
  output logic [63:0]      word_data,
  output logic [3:0]       word_code,
  input  logic [2:0]       egress_free,
  input  logic             egress_stalled,

  output logic             drop_event,
  output logic             cell_out,
  output logic             empty
);

  // Keep 120 slots of 17 words, the end codes in a word of their own, because 128 slots of 16 payload
  // words alone fill the four banks. A slot's words rotate through the banks from slot x 17.
  localparam int         SLOTS      = 120;
  localparam logic [6:0] BUSY_LEVEL = 7'd90;

  localparam logic [1:0] RECV_HEADER   = 2'd0;
  localparam logic [1:0] RECV_WORD     = 2'd1;
  localparam logic [1:0] RECV_END_GOOD = 2'd2;
  localparam logic [1:0] RECV_END_BAD  = 2'd3;

  // Window and slots
  logic [15:0]          delivery;
  logic [6:0]           delivery_slot;
  logic                 delivery_epoch;
  logic [SLOTS-1:0]     claimed;
  logic [SLOTS-1:0]     arrived;
  logic [6:0]           occupancy;
  logic                 flushing;

  // Lane word queues
  logic [3:0]           head_valid;
  logic [3:0][1:0]      head_kind;
  logic [3:0][63:0]     head_data;
  logic [3:0]           spare_valid;
  logic [3:0][1:0]      spare_kind;
  logic [3:0][63:0]     spare_data;
  logic [3:0]           tail_bad;

  // Admission stages
  logic [3:0]           a_valid;
  logic [3:0]           a_ok;
  logic [3:0]           a_data;
  logic [3:0]           a_in;
  logic [3:0]           a_below;
  logic [3:0]           a_first;
  logic [3:0][6:0]      a_slot;
  logic [3:0]           a_epoch;
  logic [3:0][15:0]     a_seq;
  logic [3:0]           decision_valid;
  logic [3:0]           decision_admit;
  logic [3:0]           decision_ackable;
  logic [3:0][6:0]      decision_slot;
  logic [3:0][10:0]     decision_base;
  logic [3:0][15:0]     decision_seq;

  // Frame being written per lane
  logic [3:0]           frame_admit;
  logic [3:0]           frame_ackable;
  logic [3:0][6:0]      frame_slot;
  logic [3:0][10:0]     frame_address;
  logic [3:0][15:0]     frame_seq;

  // Banks
  logic [3:0]           bank_enable;
  logic [3:0]           bank_write;
  logic [3:0][8:0]      bank_addr;
  logic [3:0]           macro_enable;
  logic [3:0]           macro_write;
  logic [3:0][8:0]      macro_addr;
  logic [3:0][63:0]     macro_wdata;
  logic [3:0][63:0]     bank_wdata;
  logic [3:0][63:0]     bank_rdata;
  logic [1:0]           priority_lane;

  // Egress reads
  logic                 read_active;
  logic [4:0]           read_word;
  logic [10:0]          read_base;
  logic [3:0]           read_valid;
  logic [3:0][4:0]      read_index;
  logic [3:0][1:0]      read_bank;
  logic [63:0]          codes;

  // Acknowledgement state
  logic [15:0]          block_start;
  logic [7:0]           block_count;
  logic [15:0]          block_end;
  logic [6:0]           block_start_slot;
  logic [6:0]           block_end_slot;
  logic [6:0]           block_below;
  logic [6:0]           block_end_next;
  logic                 block_behind;
  logic                 block_room;
  logic [1:0]           block_grew;
  logic [3:0]           sent_busy;
  logic [3:0][3:0]      sent_up;
  logic [3:0]           confirm_pending;
  logic [3:0]           repeat_seen;
  logic [3:0][1:0]      rotation;

  // Combinational
  logic [3:0]           head_pop;
  logic [3:0]           head_free;
  logic [3:0]           accept;
  logic [3:0][1:0]      arrival_kind;
  logic [3:0]           request;
  logic [3:0][10:0]     request_address;
  logic [3:0][1:0]      request_bank;
  logic [3:0][1:0]      rank;
  logic [3:0]           grant;
  logic [3:0][2:0]      bank_owner;
  logic [3:0]           bank_taken;
  logic                 read_issue;
  logic [10:0]          read_address;
  logic                 read_last;
  logic [3:0]           served;
  logic [1:0]           served_lane;
  logic [6:0]           served_slot;
  logic [SLOTS-1:0]     occupied;
  logic [3:0]           slot_taken;
  logic                 served_moved;
  logic                 served_in;
  logic                 served_admit;
  logic                 served_ackable;
  logic                 end_found;
  logic [1:0]           end_lane;
  logic [3:0]           end_good;
  logic [3:0]           end_bad;
  logic                 ack_event;
  logic [2:0]           read_in_flight;
  logic [63:0]          read_data;
  logic [3:0]           read_code;
  logic [3:0]           status_changed;
  logic [3:0]           due_event;
  logic [3:0]           due_event_q;
  logic [3:0]           due_event_qq;
  logic [3:0]           due_raised;
  logic [1:0]           sampled_busy;
  logic [1:0][3:0]      sampled_up;

  // Queue each lane's beats, two deep, with the head always in the same register. The bank
  // requests then start from flops, not from a read pointer's select.
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      head_free[lane]    = head_pop[lane] || !head_valid[lane];
      accept[lane]       = recv_valid[lane] && (!spare_valid[lane] || head_pop[lane]);
      arrival_kind[lane] = (recv_kind[lane] == RECV_END_GOOD && tail_bad[lane]) ? RECV_END_BAD : recv_kind[lane];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid  <= 4'd0;
      head_kind   <= '0;
      spare_valid <= 4'd0;
      spare_kind  <= '0;
      tail_bad    <= 4'd0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        if (head_free[lane]) begin
          head_valid[lane]  <= spare_valid[lane] || accept[lane];
          head_kind[lane]   <= spare_valid[lane] ? spare_kind[lane] : arrival_kind[lane];
          spare_valid[lane] <= spare_valid[lane] && accept[lane];
        end else begin
          spare_valid[lane] <= spare_valid[lane] || accept[lane];
        end
        if (accept[lane]) begin
          spare_kind[lane] <= arrival_kind[lane];
        end

        // Fail the frame whose beat found the queue full
        if (recv_valid[lane] && !accept[lane]) begin
          tail_bad[lane] <= 1'b1;
        end else if (recv_valid[lane] && recv_kind[lane] == RECV_HEADER) begin
          tail_bad[lane] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (head_free[lane]) begin
        head_data[lane] <= spare_valid[lane] ? spare_data[lane] : recv_data[lane];
      end
      if (accept[lane]) begin
        spare_data[lane] <= recv_data[lane];
      end
    end
  end

  // Place each header's sequence in the window. Enter only a header beat that its queue takes, and keep
  // a header that meets the flush as a cell not admitted. Every queued header beat needs exactly one
  // decision, or a later frame is written under a stale one.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_valid <= 4'd0;
      a_ok    <= 4'd0;
      a_data  <= 4'd0;
      a_in    <= 4'd0;
      a_below <= 4'd0;
      a_first <= 4'd0;
      a_slot  <= '0;
      a_epoch <= 4'd0;
      a_seq   <= '0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        logic [15:0] offset;
        logic [7:0]  slot_sum;
        offset   = recv_seq[lane] - delivery;
        slot_sum = {1'b0, delivery_slot} + {1'b0, offset[6:0]};
        if (!a_valid[lane] || served[lane]) begin
          a_valid[lane] <= accept[lane] && (recv_kind[lane] == RECV_HEADER);
          a_data[lane]  <= (recv_type[lane] == 2'd0);
          a_ok[lane]    <= (recv_type[lane] == 2'd0) && (recv_session[lane] == peer_session) && rx_enable &&
                           !flushing;
          a_in[lane]    <= (offset < 16'(SLOTS));
          a_below[lane] <= (offset >= 16'h8000);
          a_first[lane] <= (offset == 16'd0);
          a_slot[lane]  <= (slot_sum >= 8'(SLOTS)) ? slot_sum[6:0] - 7'(SLOTS) : slot_sum[6:0];
          a_epoch[lane] <= delivery_epoch;
          a_seq[lane]   <= recv_seq[lane];
        end else if (flushing) begin
          a_ok[lane] <= 1'b0;
        end
      end
    end
  end

  // Serve one header per cycle, the lowest lane first, so that one slot lookup and one claim suffice.
  // Headers of one lane are at least 15 cycles apart, so a waiting header is never overtaken.
  always_comb begin
    served      = 4'd0;
    served_lane = 2'd0;
    for (int lane = 3; lane >= 0; lane--) begin
      if (a_valid[lane]) begin
        served      = 4'd1 << lane;
        served_lane = lane[1:0];
      end
    end
  end

  // Look up every waiting header's slot in parallel, ahead of the choice of lane
  assign occupied = claimed | arrived;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      slot_taken[lane] = occupied[a_slot[lane]];
    end
  end

  // Admit a cell whose slot is free, claiming the slot at the header
  assign served_slot  = a_slot[served_lane];
  assign served_moved = (a_epoch[served_lane] != delivery_epoch);
  assign served_in    = a_in[served_lane] && !(served_moved && a_first[served_lane]);
  assign served_admit = (served != 4'd0) && a_ok[served_lane] && served_in && !flushing && !slot_taken[served_lane];

  assign served_ackable = a_ok[served_lane] && !flushing && (served_in || a_below[served_lane] ||
                                                             (served_moved && a_first[served_lane]));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decision_valid   <= 4'd0;
      decision_admit   <= 4'd0;
      decision_ackable <= 4'd0;
      decision_slot    <= '0;
      decision_base    <= '0;
      decision_seq     <= '0;
      drop_event       <= 1'b0;
    end else begin
      drop_event <= (served != 4'd0) && a_data[served_lane] && !served_admit;
      for (int lane = 0; lane < 4; lane++) begin
        if (served[lane]) begin
          decision_valid[lane]   <= 1'b1;
          decision_admit[lane]   <= served_admit;
          decision_ackable[lane] <= served_ackable;
          decision_slot[lane]    <= a_slot[lane];
          decision_base[lane]    <= {a_slot[lane], 4'd0} + {4'd0, a_slot[lane]};
          decision_seq[lane]     <= a_seq[lane];
        end else begin
          if (head_pop[lane] && head_kind[lane] == RECV_HEADER) begin
            decision_valid[lane] <= 1'b0;
          end

          // Keep a waiting decision for its header beat, but drop its cell
          if (flushing) begin
            decision_admit[lane]   <= 1'b0;
            decision_ackable[lane] <= 1'b0;
          end
        end
      end
    end
  end

  // Request bank writes for queued words of admitted cells
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      if (head_kind[lane] == RECV_HEADER) begin
        request[lane]         = head_valid[lane] && decision_valid[lane] && decision_admit[lane];
        request_address[lane] = decision_base[lane];
      end else begin
        request[lane]         = head_valid[lane] && (head_kind[lane] == RECV_WORD) && frame_admit[lane];
        request_address[lane] = frame_address[lane];
      end
    end
  end

  // Grant each bank to one lane in rotating order, egress reads taking what is left. Each lane
  // compares its bank with every lane ahead of it at once, rather than lane after lane.
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      request_bank[lane] = request_address[lane][1:0];
      rank[lane]         = lane[1:0] - priority_lane;
    end
  end

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      logic blocked;
      blocked = 1'b0;
      for (int other = 0; other < 4; other++) begin
        if (request[other] && request_bank[other] == request_bank[lane] && rank[other] < rank[lane]) begin
          blocked = 1'b1;
        end
      end
      grant[lane] = request[lane] && !blocked;
    end
  end

  always_comb begin
    bank_taken = 4'd0;
    bank_owner = '0;
    for (int lane = 0; lane < 4; lane++) begin
      if (request[lane]) begin
        bank_taken[request_bank[lane]] = 1'b1;
      end
      if (grant[lane]) begin
        bank_owner[request_bank[lane]] = {1'b1, lane[1:0]};
      end
    end
  end

  // End one admitted frame per cycle, the lowest lane first, so that one slot update suffices
  always_comb begin
    end_found = 1'b0;
    end_lane  = 2'd0;
    for (int lane = 3; lane >= 0; lane--) begin
      if (head_valid[lane] && head_kind[lane][1] && frame_admit[lane]) begin
        end_found = 1'b1;
        end_lane  = lane[1:0];
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      logic end_turn;
      end_turn       = !frame_admit[lane] || (end_found && end_lane == lane[1:0]);
      head_pop[lane] = 1'b0;
      end_good[lane] = 1'b0;
      end_bad[lane]  = 1'b0;
      if (head_valid[lane]) begin
        case (head_kind[lane])
          RECV_HEADER: head_pop[lane] = decision_valid[lane] && (!decision_admit[lane] || grant[lane]);
          RECV_WORD:   head_pop[lane] = !frame_admit[lane] || grant[lane];
          RECV_END_GOOD: begin
            head_pop[lane] = end_turn;
            end_good[lane] = end_turn;
          end
          default: begin
            head_pop[lane] = end_turn;
            end_bad[lane]  = end_turn;
          end
        endcase
      end
    end
  end

  // Track the frame being written per lane
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_admit   <= 4'd0;
      frame_ackable <= 4'd0;
      frame_slot    <= '0;
      frame_address <= '0;
      frame_seq     <= '0;
      priority_lane <= 2'd0;
    end else begin
      priority_lane <= priority_lane + 2'd1;
      for (int lane = 0; lane < 4; lane++) begin
        if (flushing) begin
          frame_admit[lane]   <= 1'b0;
          frame_ackable[lane] <= 1'b0;
        end else if (head_pop[lane] && head_kind[lane] == RECV_HEADER) begin
          frame_admit[lane]   <= decision_admit[lane];
          frame_ackable[lane] <= decision_ackable[lane];
          frame_slot[lane]    <= decision_slot[lane];
          frame_address[lane] <= decision_base[lane] + 11'd1;
          frame_seq[lane]     <= decision_seq[lane];
        end else if (grant[lane]) begin
          frame_address[lane] <= frame_address[lane] + 11'd1;
        end else if (head_pop[lane] && head_kind[lane][1]) begin
          frame_admit[lane]   <= 1'b0;
          frame_ackable[lane] <= 1'b0;
        end
      end
    end
  end

  // Read the cell at the delivery point, one word per cycle while egress has room
  assign read_in_flight = {2'd0, read_valid[0]} + {2'd0, read_valid[1]} + {2'd0, read_valid[2]} +
                          {2'd0, read_valid[3]} + {2'd0, word_valid};
  assign read_address   = read_base + {6'd0, read_word};
  assign read_issue     = read_active && !bank_taken[read_address[1:0]] &&
                          (egress_free > read_in_flight);
  assign read_last      = read_issue && (read_word == 5'd16);

  // Load the bank input registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_enable <= 4'd0;
      bank_write  <= 4'd0;
      bank_addr   <= '0;
    end else begin
      for (int bank = 0; bank < 4; bank++) begin
        bank_enable[bank] <= bank_owner[bank][2] || (read_issue && read_address[1:0] == bank[1:0]);
        bank_write[bank]  <= bank_owner[bank][2];
        if (bank_owner[bank][2]) begin
          bank_addr[bank] <= request_address[bank_owner[bank][1:0]][10:2];
        end else begin
          bank_addr[bank] <= read_address[10:2];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      if (bank_owner[bank][2]) begin
        bank_wdata[bank] <= head_data[bank_owner[bank][1:0]];
      end
    end
  end

  // Pass the bank inputs through a second register placed at the macro. The banks lie along the whole
  // north edge, so the wire from the write selection to the far bank takes most of a cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      macro_enable <= 4'd0;
      macro_write  <= 4'd0;
      macro_addr   <= '0;
    end else begin
      macro_enable <= bank_enable;
      macro_write  <= bank_write;
      macro_addr   <= bank_addr;
    end
  end

  always_ff @(posedge clk) begin
    macro_wdata <= bank_wdata;
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    sram_sp_512x64 u_bank (
      .clk    (clk),
      .enable (macro_enable[bank]),
      .write  (macro_write[bank]),
      .addr   (macro_addr[bank]),
      .wdata  (macro_wdata[bank]),
      .rdata  (bank_rdata[bank])
    );
  end

  // Follow each read to the capture register and pass payload words on
  assign read_data = bank_rdata[read_bank[3]];
  assign read_code = codes[4 * (read_index[3] - 5'd1) +: 4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 4'd0;
      read_index <= '0;
      read_bank  <= '0;
      codes      <= 64'd0;
      word_valid <= 1'b0;
      word_data  <= 64'd0;
      word_code  <= 4'd0;
    end else begin
      read_valid <= {read_valid[2:0], read_issue};
      read_index <= {read_index[2:0], read_word};
      read_bank  <= {read_bank[2:0], read_address[1:0]};
      word_valid <= 1'b0;

      // Skip pads and reserved codes
      if (read_valid[3]) begin
        if (read_index[3] == 5'd0) begin
          codes <= read_data;
        end else begin
          word_valid <= (read_code == 4'd1) || read_code[3];
          word_data  <= read_data;
          word_code  <= read_code;
        end
      end
    end
  end

  // Advance the delivery point after the last read of a cell
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_active    <= 1'b0;
      read_word      <= 5'd0;
      read_base      <= 11'd0;
      delivery       <= 16'd0;
      delivery_slot  <= 7'd0;
      delivery_epoch <= 1'b0;
      claimed        <= '0;
      arrived        <= '0;
      occupancy      <= 7'd0;
      flushing       <= 1'b0;
      flush_done     <= 1'b0;
      cell_out       <= 1'b0;
    end else begin
      flush_done <= 1'b0;
      cell_out   <= read_last;
      if (flush_request && !flush_done) begin
        flushing <= 1'b1;
      end
      if (flushing && !read_active) begin
        flushing      <= 1'b0;
        flush_done    <= 1'b1;
        delivery      <= flush_seq;
        delivery_slot <= 7'd0;
        claimed       <= '0;
        arrived       <= '0;
        occupancy     <= 7'd0;
      end else begin
        logic [6:0] added;
        logic [6:0] removed;
        added   = 7'd0;
        removed = 7'd0;
        if (served_admit) begin
          claimed[served_slot] <= 1'b1;
          added = 7'd1;
        end
        if (end_found && end_good[end_lane]) begin
          arrived[frame_slot[end_lane]] <= 1'b1;
        end
        if (end_found && end_bad[end_lane]) begin
          claimed[frame_slot[end_lane]] <= 1'b0;
          removed = removed + 7'd1;
        end
        if (read_last) begin
          claimed[delivery_slot] <= 1'b0;
          arrived[delivery_slot] <= 1'b0;
          removed = removed + 7'd1;
        end
        occupancy <= occupancy + added - removed;
        if (!read_active) begin
          if (arrived[delivery_slot] && !flushing) begin
            read_active <= 1'b1;
            read_word   <= 5'd0;
            read_base   <= {delivery_slot, 4'd0} + {4'd0, delivery_slot};
          end
        end else if (read_issue) begin
          read_word <= read_word + 5'd1;
          if (read_last) begin
            read_active    <= 1'b0;
            delivery       <= delivery + 16'd1;
            delivery_slot  <= (delivery_slot == 7'(SLOTS - 1)) ? 7'd0 : delivery_slot + 7'd1;
            delivery_epoch <= ~delivery_epoch;
          end
        end
      end
    end
  end

  // Keep the SACK block around the latest arrival, and grow it by one arrived neighbour per cycle.
  // The sequence after the block is kept in a register of its own, so that the window check on the
  // block's growth needs no adder ahead of its compare. The header that an arrival makes due can be
  // taken before the growth ends, so the end of a growth makes an acknowledgement due again.
  assign ack_event      = |(end_good & frame_ackable) || (block_grew == 2'b10);
  assign block_behind   = (block_start - delivery) >= 16'h8000;
  assign block_below    = (block_start_slot == 7'd0) ? 7'(SLOTS - 1) : block_start_slot - 7'd1;
  assign block_end_next = (block_end_slot == 7'(SLOTS - 1)) ? 7'd0 : block_end_slot + 7'd1;
  assign block_room     = (block_end - delivery) < 16'(SLOTS);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_start      <= 16'd0;
      block_count      <= 8'd0;
      block_end        <= 16'd0;
      block_start_slot <= 7'd0;
      block_end_slot   <= 7'd0;
      block_grew       <= 2'b00;
    end else if (flushing) begin
      block_start <= flush_seq;
      block_count <= 8'd0;
      block_end   <= flush_seq;
      block_grew  <= 2'b00;
    end else begin
      logic        found;
      logic [15:0] arrival;
      logic [6:0]  arrival_slot;
      found        = 1'b0;
      arrival      = 16'd0;
      arrival_slot = 7'd0;
      block_grew   <= {block_grew[0], 1'b0};
      for (int lane = 3; lane >= 0; lane--) begin
        if (end_good[lane] && frame_admit[lane]) begin
          found        = 1'b1;
          arrival      = frame_seq[lane];
          arrival_slot = frame_slot[lane];
        end
      end
      if (found) begin
        if (block_count != 8'd0 && arrival == block_end) begin
          block_count    <= block_count + 8'd1;
          block_end      <= block_end + 16'd1;
          block_end_slot <= block_end_next;
        end else if (block_count != 8'd0 && arrival == block_start - 16'd1) begin
          block_start      <= arrival;
          block_start_slot <= arrival_slot;
          block_count      <= block_count + 8'd1;
        end else begin
          block_start      <= arrival;
          block_start_slot <= arrival_slot;
          block_end        <= arrival + 16'd1;
          block_end_slot   <= (arrival_slot == 7'(SLOTS - 1)) ? 7'd0 : arrival_slot + 7'd1;
          block_count      <= 8'd1;
        end
      end else if (block_count != 8'd0) begin
        if (block_behind || (read_last && block_start == delivery)) begin
          block_start      <= block_start + 16'd1;
          block_start_slot <= (block_start_slot == 7'(SLOTS - 1)) ? 7'd0 : block_start_slot + 7'd1;
          block_count      <= block_count - 8'd1;
        end else if (block_start != delivery && arrived[block_below]) begin
          block_start      <= block_start - 16'd1;
          block_start_slot <= block_below;
          block_count      <= block_count + 8'd1;
          block_grew[0]    <= 1'b1;
        end else if (block_room && arrived[block_end_slot]) begin
          block_count    <= block_count + 8'd1;
          block_end      <= block_end + 16'd1;
          block_end_slot <= block_end_next;
          block_grew[0]  <= 1'b1;
        end
      end
    end
  end

  // Make status frames due: acknowledgements on every usable link, changed flags on every enabled link.
  // A new session announces the flags again, because the frames that carried them before were dropped.
  // While ack_taken is seen, sent_busy and sent_up still hold the header before, so compare the flags
  // against the ones that the taken header carried. Otherwise every change sends a second copy at once.
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      if (ack_taken[lane]) begin
        status_changed[lane] = (sampled_busy[1] != ack_busy) || (sampled_up[1] != recv_up);
      end else begin
        status_changed[lane] = (sent_busy[lane] != ack_busy) || (sent_up[lane] != recv_up);
      end
    end
  end

  // Keep an acknowledgement, repeat or announcement raised at the sampling edge or the edge after it.
  // The top sees ack_taken two edges after the sample, so those events are newer than the header. Changed flags
  // are not kept, because the comparison above already covers that edge against the flags that the
  // header carried, the ones from two cycles back.
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      logic repeat_due;
      repeat_due       = status_repeat[lane] && !repeat_seen[lane];
      due_event[lane]  = (ack_event && usable[lane]) || (link_mask[lane] && (repeat_due || announce));
      due_raised[lane] = due_event[lane] || (link_mask[lane] && status_changed[lane]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_busy        <= 1'b0;
      ack_due         <= 4'd0;
      due_event_q     <= 4'd0;
      due_event_qq    <= 4'd0;
      sampled_busy    <= 2'd0;
      sampled_up      <= '0;
      sent_busy       <= 4'd0;
      sent_up         <= '0;
      confirm_pending <= 4'd0;
      repeat_seen     <= 4'd0;
      rotation        <= '0;
      ack_link        <= '0;
      ack_high        <= '0;
      ack_map         <= '0;
    end else begin
      ack_busy      <= (occupancy > BUSY_LEVEL) || egress_stalled;
      repeat_seen   <= status_repeat;
      due_event_q   <= due_event;
      due_event_qq  <= due_event_q;
      sampled_busy  <= {sampled_busy[0], ack_busy};
      sampled_up    <= {sampled_up[0], recv_up};
      for (int lane = 0; lane < 4; lane++) begin
        if (due_raised[lane] || (ack_taken[lane] && (due_event_q[lane] || due_event_qq[lane]))) begin
          ack_due[lane] <= 1'b1;
        end else if (ack_taken[lane]) begin
          ack_due[lane] <= 1'b0;
        end
        if (ack_taken[lane]) begin
          sent_busy[lane] <= sampled_busy[1];
          sent_up[lane]   <= sampled_up[1];
          rotation[lane]  <= rotation[lane] + 2'd1;
        end
        // Wait for a frame of the peer session on the same link after changed flags
        if (announce || (ack_taken[lane] && ((sampled_busy[1] != sent_busy[lane]) ||
                                             (sampled_up[1] != sent_up[lane])))) begin
          confirm_pending[lane] <= 1'b1;
        end else if (answer_valid[lane]) begin
          confirm_pending[lane] <= 1'b0;
        end
        ack_link[lane] <= rotation[lane];
        ack_high[lane] <= recv_mark_high[rotation[lane]];
        ack_map[lane]  <= recv_mark_map[rotation[lane]];
      end
    end
  end

  assign status_waiting = confirm_pending & link_mask;
  assign ack_cum   = delivery;
  assign ack_start = block_start;
  assign ack_count = block_count;
  assign empty     = (occupancy == 7'd0) && !read_active && (read_valid == 4'd0) &&
                     (head_valid == 4'd0) && (frame_admit == 4'd0);

endmodule
