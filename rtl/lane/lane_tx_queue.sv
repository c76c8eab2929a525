// Retransmit queue

module lane_tx_queue
  import mte_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // Cells to transmit
  input  logic        send_valid,
  output logic        send_ready,
  input  logic        send_first,
  input  logic [63:0] send_data,
  input  logic [15:0] send_seq,
  output logic [5:0]  send_free,

  // Head cell for the framer
  output logic        cell_valid,
  output logic [15:0] cell_seq,
  input  logic        cell_take,
  input  logic [7:0]  cell_lseq,
  output logic        lseq_free,

  // Word reads of the cell in transmission
  input  logic        word_request,
  input  logic [4:0]  word_index,
  output logic        word_grant,
  output logic        word_return_valid,
  output logic [63:0] word_return_data,

  // Slot outcomes
  input  logic        lost_valid,
  input  logic [7:0]  lost_lseq,
  input  logic [1:0]  lost_kind,
  output logic        outcome_valid,
  output logic        outcome_lost,
  output logic        stat_loss,

  // Cells read back for resending
  output logic        resend_valid,
  input  logic        resend_ready,
  output logic        resend_first,
  output logic [63:0] resend_data,
  output logic [15:0] resend_seq
);

  // A slot holds 18 words, even words in bank 0 and odd words in bank 1
  localparam int          SLOT_BITS        = 6;
  localparam logic [4:0]  WORD_DESCRIPTOR  = 5'd17;
  localparam logic [4:0]  WORD_LAST        = 5'd16;
  localparam logic [5:0]  SLOT_LAST        = 6'(LANE_SLOTS - 1);

  // Owners of a read in flight
  localparam logic [2:0] OWNER_NONE          = 3'd0;
  localparam logic [2:0] OWNER_FRAMER        = 3'd1;
  localparam logic [2:0] OWNER_HEAD          = 3'd2;
  localparam logic [2:0] OWNER_RESEND_SEQ    = 3'd3;
  localparam logic [2:0] OWNER_RESEND_FIRST  = 3'd4;
  localparam logic [2:0] OWNER_RESEND_WORD   = 3'd5;
  localparam logic [2:0] OWNER_RESEND_LAST   = 3'd6;

  typedef enum logic [1:0] {
    HEAD_EMPTY,
    HEAD_FETCH,
    HEAD_WAIT,
    HEAD_READY
  } head_state_t;

  function automatic logic [8:0] slot_base(input logic [SLOT_BITS-1:0] slot);
    return {slot, 3'd0} + {3'd0, slot};
  endfunction

  function automatic logic [8:0] word_address(input logic [8:0] base, input logic [3:0] word_pair);
    return base + {5'd0, word_pair};
  endfunction

  // Free list
  logic [LANE_SLOTS-1:0] free_slots;
  logic [5:0]            free_count;
  logic [5:0]            free_plain;
  logic [5:0]            free_taken;
  logic                  free_left;
  logic [SLOT_BITS-1:0]  next_free;
  logic [8:0]            next_free_base;
  logic [SLOT_BITS-1:0]  lowest_free;
  logic                  allocate;
  logic                  release_outcome;
  logic                  release_resend;

  // Send port
  logic                  port_take;
  logic                  port_in_cell;
  logic [4:0]            port_beat;
  logic                  port_last;

  // Cell input, one cycle behind the port
  logic                  write_beat;
  logic                  write_first;
  logic [4:0]            beat_count;
  logic [4:0]            write_word;
  logic [63:0]           write_data;
  logic [15:0]           write_seq;
  logic [15:0]           cell_seq_written;
  logic [SLOT_BITS-1:0]  cell_slot;
  logic [8:0]            cell_base;
  logic [SLOT_BITS-1:0]  write_slot;
  logic [8:0]            write_base;

  // Transmit order
  logic [SLOT_BITS-1:0]  order_slots [LANE_SLOTS];
  logic [SLOT_BITS-1:0]  order_write;
  logic [SLOT_BITS-1:0]  order_read;
  logic [5:0]            order_count;
  logic                  order_push;
  logic                  order_pop;

  // Head cell
  head_state_t           head_state;
  logic [SLOT_BITS-1:0]  head_slot;
  logic [8:0]            head_base;
  logic                  head_request;
  logic                  head_grant;
  logic [SLOT_BITS-1:0]  order_head;

  // Cell in transmission
  logic [8:0]            transmit_base;
  logic [SLOT_BITS-1:0]  transmit_slot;
  logic                  transmit_busy;
  logic                  transmit_done;
  logic                  defer_outcome;
  logic                  defer_resend;
  logic                  deferred;
  logic                  slot_open;

  // Link sequence map
  logic [SLOT_BITS-1:0]  map_slot [64];
  logic [1:0]            map_upper [64];
  logic [63:0]           map_valid;
  logic [63:0]           map_reading;
  logic                  lost_valid_q;
  logic [5:0]            lost_index_q;
  logic [1:0]            lost_upper_q;
  logic [1:0]            lost_kind_q;
  logic                  lost_match;
  logic                  lost_hit;
  logic [5:0]            hit_index;
  logic [1:0]            hit_kind;
  logic [SLOT_BITS-1:0]  hit_slot;

  // Read back
  logic [5:0]            pending_lseqs [LANE_SLOTS];
  logic [5:0]            pending_head;
  logic [SLOT_BITS-1:0]  pending_write;
  logic [SLOT_BITS-1:0]  pending_read;
  logic [5:0]            pending_count;
  logic                  pending_push;
  logic                  pending_pop;
  logic                  pending_found;
  logic                  resend_active;
  logic                  release_wait;
  logic [SLOT_BITS-1:0]  release_slot;
  logic [5:0]            release_index;
  logic [5:0]            resend_index;
  logic                  resend_last;
  logic                  resend_done;
  logic [SLOT_BITS-1:0]  resend_slot;
  logic [8:0]            resend_base;
  logic [4:0]            resend_word;
  logic                  resend_request;
  logic                  resend_grant;
  logic [1:0]            resend_in_flight;
  logic [1:0]            resend_buffered;
  logic [65:0]           resend_buffer [2];
  logic                  resend_buffer_write;
  logic                  resend_buffer_read;
  logic                  resend_push;
  logic                  resend_push_first;
  logic                  resend_push_last;
  logic                  resend_pop;
  logic [63:0]           resend_return_data;
  logic [15:0]           resend_seq_stored;

  // Banks
  logic [1:0]            bank_enable;
  logic [1:0]            bank_write;
  logic [8:0]            bank_address [2];
  logic [63:0]           bank_write_data [2];
  logic [63:0]           bank_read_data [2];
  logic [2:0]            issue_owner [2];
  logic [2:0]            flight_owner [2];
  logic [2:0]            return_owner [2];
  logic [1:0]            framer_bank_grant;
  logic [1:0]            resend_bank_grant;

  // Find the lowest free slot
  lane_first_set #(
    .WIDTH (LANE_SLOTS)
  ) u_first_free (
    .bits  (free_slots),
    .index (lowest_free)
  );

  // Precompute the next free slot, which is safe because cells start at least 17 cycles apart
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_free      <= '0;
      next_free_base <= '0;
    end else begin
      next_free      <= lowest_free;
      next_free_base <= slot_base(lowest_free);
    end
  end

  // Take send beats with only a select from the port, the rest prepared from registers
  // The slot is counted at the edge that takes beat 0, so the count for both outcomes is formed ahead.
  // Beat 0 also waits for a slot that is off the free list, which a released frame in transmission is not.
  assign port_take  = send_valid && send_ready;
  assign port_last  = (port_beat == WORD_LAST);
  assign free_plain = free_count + {5'd0, release_outcome} + {5'd0, release_resend};
  assign free_taken = free_plain - 6'd1;
  assign free_left  = (free_plain != 6'd0) && slot_open;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_count   <= 6'(LANE_SLOTS);
      send_ready   <= 1'b0;
      port_in_cell <= 1'b0;
      port_beat    <= '0;
    end else if (port_take && send_first) begin
      free_count   <= free_taken;
      send_ready   <= 1'b1;
      port_in_cell <= 1'b1;
      port_beat    <= 5'd1;
    end else if (port_take && port_last) begin
      free_count   <= free_plain;
      send_ready   <= free_left;
      port_in_cell <= 1'b0;
      port_beat    <= '0;
    end else if (port_take) begin
      free_count   <= free_plain;
      send_ready   <= 1'b1;
      port_beat    <= port_beat + 5'd1;
    end else begin
      free_count   <= free_plain;
      send_ready   <= port_in_cell || free_left;
    end
  end

  assign send_free = free_count;

  // Register the send beats before any use
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_beat  <= 1'b0;
      write_first <= 1'b0;
    end else begin
      write_beat  <= port_take;
      write_first <= send_first;
    end
  end

  always_ff @(posedge clk) begin
    write_data <= send_data;
    write_seq  <= send_seq;
  end

  // Write beat 0 to the slot's first word, together with the sequence into its descriptor
  assign allocate   = write_beat && write_first;
  assign write_word = write_first ? 5'd0 : beat_count;
  assign write_slot = write_first ? next_free : cell_slot;
  assign write_base = write_first ? next_free_base : cell_base;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_count <= '0;
    end else if (allocate) begin
      beat_count <= 5'd1;
    end else if (write_beat) begin
      beat_count <= beat_count + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (allocate) begin
      cell_slot        <= next_free;
      cell_base        <= next_free_base;
      cell_seq_written <= write_seq;
    end
  end

  // Keep the slot of the frame in transmission off the free list until its last word has been read
  // A slot can be released while its frame is still going out, and a new cell would overwrite words not yet sent.
  assign transmit_done = transmit_busy && word_request && word_grant && (word_index == WORD_LAST);
  assign defer_outcome = release_outcome && transmit_busy && !transmit_done && (hit_slot == transmit_slot);
  assign defer_resend  = release_resend && transmit_busy && !transmit_done && (release_slot == transmit_slot);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      transmit_busy <= 1'b0;
      deferred      <= 1'b0;
    end else begin
      if (order_pop) begin
        transmit_busy <= 1'b1;
      end else if (transmit_done) begin
        transmit_busy <= 1'b0;
      end
      if (defer_outcome || defer_resend) begin
        deferred <= 1'b1;
      end else if (transmit_done) begin
        deferred <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (order_pop) begin
      transmit_slot <= head_slot;
    end
  end

  // Keep the free list
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_slots <= '1;
    end else begin
      for (int slot = 0; slot < LANE_SLOTS; slot++) begin
        if (allocate && (next_free == SLOT_BITS'(slot))) begin
          free_slots[slot] <= 1'b0;
        end else if (release_outcome && !defer_outcome && (hit_slot == SLOT_BITS'(slot))) begin
          free_slots[slot] <= 1'b1;
        end else if (release_resend && !defer_resend && (release_slot == SLOT_BITS'(slot))) begin
          free_slots[slot] <= 1'b1;
        end else if (transmit_done && deferred && (transmit_slot == SLOT_BITS'(slot))) begin
          free_slots[slot] <= 1'b1;
        end
      end
    end
  end

  assign slot_open = |free_slots;

  // Queue a written cell for transmission after its last word
  assign order_push = write_beat && (write_word == WORD_LAST);
  assign order_pop  = cell_take && (head_state == HEAD_READY);
  assign order_head = order_slots[order_read];

  always_ff @(posedge clk) begin
    if (order_push) begin
      order_slots[order_write] <= write_slot;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      order_write <= '0;
      order_read  <= '0;
      order_count <= '0;
    end else begin
      if (order_push) begin
        order_write <= (order_write == SLOT_LAST) ? '0 : order_write + 1'b1;
      end
      if (order_pop) begin
        order_read <= (order_read == SLOT_LAST) ? '0 : order_read + 1'b1;
      end
      order_count <= order_count + {5'd0, order_push} - {5'd0, order_pop};
    end
  end

  // Fetch the head cell's sequence number
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_state <= HEAD_EMPTY;
    end else begin
      case (head_state)
        HEAD_EMPTY: begin
          if (order_count != 6'd0) begin
            head_state <= HEAD_FETCH;
          end else if (order_push) begin
            head_state <= HEAD_READY;
          end
        end
        HEAD_FETCH: begin
          if (head_grant) begin
            head_state <= HEAD_WAIT;
          end
        end
        HEAD_WAIT: begin
          if (return_owner[1] == OWNER_HEAD) begin
            head_state <= HEAD_READY;
          end
        end
        default: begin
          if (cell_take) begin
            head_state <= HEAD_EMPTY;
          end
        end
      endcase
    end
  end

  // Take a cell that arrives at an empty queue straight from the write side
  always_ff @(posedge clk) begin
    if ((head_state == HEAD_EMPTY) && (order_count != 6'd0)) begin
      head_slot <= order_head;
      head_base <= slot_base(order_head);
    end else if ((head_state == HEAD_EMPTY) && order_push) begin
      head_slot <= write_slot;
      head_base <= write_base;
    end
  end

  always_ff @(posedge clk) begin
    if (return_owner[1] == OWNER_HEAD) begin
      cell_seq <= bank_read_data[1][15:0];
    end else if ((head_state == HEAD_EMPTY) && (order_count == 6'd0) && order_push) begin
      cell_seq <= cell_seq_written;
    end
  end

  assign cell_valid   = (head_state == HEAD_READY);
  assign head_request = (head_state == HEAD_FETCH);

  // Latch the cell in transmission
  always_ff @(posedge clk) begin
    if (order_pop) begin
      transmit_base <= head_base;
    end
  end

  // Map link sequences to slots, keeping a slot mapped until its read-back has gone out
  always_ff @(posedge clk) begin
    if (order_pop) begin
      map_slot[cell_lseq[5:0]]  <= head_slot;
      map_upper[cell_lseq[5:0]] <= cell_lseq[7:6];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      map_valid   <= '0;
      map_reading <= '0;
    end else begin
      for (int index = 0; index < 64; index++) begin
        if (order_pop && (cell_lseq[5:0] == 6'(index))) begin
          map_valid[index]   <= 1'b1;
          map_reading[index] <= 1'b0;
        end else if (release_outcome && (hit_index == 6'(index))) begin
          map_valid[index] <= 1'b0;
        end else if (lost_hit && (hit_index == 6'(index))) begin
          map_reading[index] <= 1'b1;
        end else if (release_resend && (release_index == 6'(index))) begin
          map_valid[index]   <= 1'b0;
          map_reading[index] <= 1'b0;
        end
      end
    end
  end

  // Tell the framer whether its next link sequence is free
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lseq_free <= 1'b0;
    end else begin
      lseq_free <= !map_valid[cell_lseq[5:0]];
    end
  end

  // Register the slot outcomes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lost_valid_q <= 1'b0;
      lost_index_q <= '0;
      lost_upper_q <= '0;
      lost_kind_q  <= LOST_ACKNOWLEDGED;
    end else begin
      lost_valid_q <= lost_valid;
      lost_index_q <= lost_lseq[5:0];
      lost_upper_q <= lost_lseq[7:6];
      lost_kind_q  <= lost_kind;
    end
  end

  // Ignore an outcome for a link sequence that holds no slot or is already being read back
  // The lookup is registered before it acts, so a repeat of the outcome just taken is dropped here.
  assign lost_match = lost_valid_q && map_valid[lost_index_q] && !map_reading[lost_index_q]
                      && (map_upper[lost_index_q] == lost_upper_q)
                      && !(lost_hit && (hit_index == lost_index_q));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lost_hit  <= 1'b0;
      hit_index <= '0;
      hit_kind  <= LOST_ACKNOWLEDGED;
    end else begin
      lost_hit  <= lost_match;
      hit_index <= lost_index_q;
      hit_kind  <= lost_kind_q;
    end
  end

  always_ff @(posedge clk) begin
    hit_slot <= map_slot[lost_index_q];
  end

  assign release_outcome = lost_hit && (hit_kind != LOST_MOVE);
  assign outcome_valid   = lost_hit;
  assign outcome_lost    = (hit_kind != LOST_ACKNOWLEDGED);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stat_loss <= 1'b0;
    end else begin
      stat_loss <= lost_hit && (hit_kind != LOST_ACKNOWLEDGED);
    end
  end

  // Queue the link sequences of cells to read back in the order of their outcomes
  assign pending_push  = lost_hit && (hit_kind == LOST_MOVE);
  assign pending_found = (pending_count != 6'd0);
  assign pending_pop   = !resend_active && !release_wait && pending_found;

  always_ff @(posedge clk) begin
    if (pending_push) begin
      pending_lseqs[pending_write] <= hit_index;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_write <= '0;
      pending_read  <= '0;
      pending_count <= '0;
    end else begin
      if (pending_push) begin
        pending_write <= (pending_write == SLOT_LAST) ? '0 : pending_write + 1'b1;
      end
      if (pending_pop) begin
        pending_read <= (pending_read == SLOT_LAST) ? '0 : pending_read + 1'b1;
      end
      pending_count <= pending_count + {5'd0, pending_push} - {5'd0, pending_pop};
    end
  end

  // Read a cell back, sequence number first, then its 17 beats
  assign resend_request = resend_active
                          && ((resend_word == WORD_DESCRIPTOR)
                              || (({1'b0, resend_in_flight} + {1'b0, resend_buffered}) < 3'd2));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      resend_active <= 1'b0;
      resend_word   <= WORD_DESCRIPTOR;
    end else if (!resend_active) begin
      resend_active <= pending_pop;
      resend_word   <= WORD_DESCRIPTOR;
    end else if (resend_grant) begin
      resend_active <= (resend_word != WORD_LAST);
      resend_word   <= (resend_word == WORD_DESCRIPTOR) ? 5'd0 : resend_word + 5'd1;
    end
  end

  // Find the slot through the map, which keeps it until the read-back has gone out
  assign pending_head = pending_lseqs[pending_read];

  always_ff @(posedge clk) begin
    if (pending_pop) begin
      resend_index <= pending_head;
      resend_slot  <= map_slot[pending_head];
      resend_base  <= slot_base(map_slot[pending_head]);
    end
  end

  // Free the slot once the last read-back beat has gone to the top
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_wait <= 1'b0;
    end else if (resend_grant && (resend_word == WORD_LAST)) begin
      release_wait <= 1'b1;
    end else if (release_resend) begin
      release_wait <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (resend_grant && (resend_word == WORD_LAST)) begin
      release_slot  <= resend_slot;
      release_index <= resend_index;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      resend_done <= 1'b0;
    end else begin
      resend_done <= resend_valid && resend_ready && resend_last;
    end
  end

  assign release_resend = resend_done;

  // Arbitrate each bank: cell writes, then the framer, then the head fetch, then read-back
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      bank_write[bank] = write_beat && ((write_word[0] == bank[0]) || (write_word == 5'd0));
      framer_bank_grant[bank] = word_request && (word_index[0] == bank[0]) && !bank_write[bank];
    end
    head_grant = head_request && !bank_write[1] && !framer_bank_grant[1];
    resend_bank_grant[0] = resend_request && !resend_word[0] && !bank_write[0] && !framer_bank_grant[0];
    resend_bank_grant[1] = resend_request && resend_word[0] && !bank_write[1] && !framer_bank_grant[1]
                           && !head_request;
  end

  assign word_grant   = |framer_bank_grant;
  assign resend_grant = |resend_bank_grant;

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      bank_enable[bank]     = bank_write[bank] || framer_bank_grant[bank] || resend_bank_grant[bank];
      bank_address[bank]    = word_address(write_base, write_word[4:1]);
      bank_write_data[bank] = write_data;
      issue_owner[bank]     = OWNER_NONE;
      if (bank_write[bank]) begin
        if ((bank == 1) && (write_word == 5'd0)) begin
          bank_address[bank]    = word_address(write_base, WORD_DESCRIPTOR[4:1]);
          bank_write_data[bank] = {48'd0, write_seq};
        end
      end else if (framer_bank_grant[bank]) begin
        bank_address[bank] = word_address(transmit_base, word_index[4:1]);
        issue_owner[bank]  = OWNER_FRAMER;
      end else if ((bank == 1) && head_request) begin
        bank_address[bank] = word_address(head_base, WORD_DESCRIPTOR[4:1]);
        issue_owner[bank]  = OWNER_HEAD;
      end else if (resend_bank_grant[bank]) begin
        bank_address[bank] = word_address(resend_base, resend_word[4:1]);
        if (resend_word == WORD_DESCRIPTOR) begin
          issue_owner[bank] = OWNER_RESEND_SEQ;
        end else if (resend_word == 5'd0) begin
          issue_owner[bank] = OWNER_RESEND_FIRST;
        end else if (resend_word == WORD_LAST) begin
          issue_owner[bank] = OWNER_RESEND_LAST;
        end else begin
          issue_owner[bank] = OWNER_RESEND_WORD;
        end
      end
    end
    bank_enable[1] = bank_enable[1] || head_grant;
  end

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    sram_sp_512x64 u_sram (
      .clk    (clk),
      .enable (bank_enable[bank]),
      .write  (bank_write[bank]),
      .addr   (bank_address[bank]),
      .wdata  (bank_write_data[bank]),
      .rdata  (bank_read_data[bank])
    );

    // Follow each read to the capture register
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        flight_owner[bank] <= OWNER_NONE;
        return_owner[bank] <= OWNER_NONE;
      end else begin
        flight_owner[bank] <= issue_owner[bank];
        return_owner[bank] <= flight_owner[bank];
      end
    end
  end

  // Return framer words
  assign word_return_valid = (return_owner[0] == OWNER_FRAMER) || (return_owner[1] == OWNER_FRAMER);
  assign word_return_data  = (return_owner[0] == OWNER_FRAMER) ? bank_read_data[0] : bank_read_data[1];

  // Collect read-back words
  assign resend_push        = (return_owner[0] == OWNER_RESEND_FIRST) || (return_owner[1] == OWNER_RESEND_WORD)
                              || (return_owner[0] == OWNER_RESEND_WORD) || (return_owner[0] == OWNER_RESEND_LAST);
  assign resend_push_first  = (return_owner[0] == OWNER_RESEND_FIRST);
  assign resend_push_last   = (return_owner[0] == OWNER_RESEND_LAST);
  assign resend_return_data = (return_owner[1] == OWNER_RESEND_WORD) ? bank_read_data[1] : bank_read_data[0];
  assign resend_pop         = (resend_buffered != 2'd0) && (!resend_valid || resend_ready);

  always_ff @(posedge clk) begin
    if (return_owner[1] == OWNER_RESEND_SEQ) begin
      resend_seq_stored <= bank_read_data[1][15:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      resend_in_flight    <= '0;
      resend_buffered     <= '0;
      resend_buffer_write <= 1'b0;
      resend_buffer_read  <= 1'b0;
    end else begin
      resend_in_flight <= resend_in_flight
                          + {1'b0, resend_grant && (resend_word != WORD_DESCRIPTOR)}
                          - {1'b0, resend_push};
      resend_buffered  <= resend_buffered + {1'b0, resend_push} - {1'b0, resend_pop};
      if (resend_push) begin
        resend_buffer_write <= !resend_buffer_write;
      end
      if (resend_pop) begin
        resend_buffer_read <= !resend_buffer_read;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (resend_push) begin
      resend_buffer[resend_buffer_write] <= {resend_push_last, resend_push_first, resend_return_data};
    end
  end

  // Drive the read-back port, with resend_ready only as a load enable
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      resend_valid <= 1'b0;
      resend_first <= 1'b0;
      resend_last  <= 1'b0;
      resend_data  <= '0;
      resend_seq   <= '0;
    end else if (resend_pop) begin
      resend_valid <= 1'b1;
      resend_first <= resend_buffer[resend_buffer_read][64];
      resend_last  <= resend_buffer[resend_buffer_read][65];
      resend_data  <= resend_buffer[resend_buffer_read][63:0];
      if (resend_buffer[resend_buffer_read][64]) begin
        resend_seq <= resend_seq_stored;
      end
    end else if (resend_ready) begin
      resend_valid <= 1'b0;
    end
  end

endmodule
