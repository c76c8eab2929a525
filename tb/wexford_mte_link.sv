// SerDes and fiber model of one link
`timescale 1ns/1ps

module wexford_mte_link (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        link_clk,

  // block transmit side
  input  logic [15:0] tx_data,
  input  logic [1:0]  tx_k,
  input  logic        tx_valid,
  output logic        tx_ready,

  // block receive side
  output logic        rx_rst_n,
  output logic [7:0]  rx_data,
  output logic        rx_k,

  // fiber and SerDes settings
  input  int          link_index,
  input  int          delay_symbols,
  input  logic        unlock,
  input  logic        release_at_frame,
  input  int          release_lead,
  input  logic        tx_halt,

  // frame loss
  input  int          loss_data_permille,
  input  int          loss_other_permille,
  input  int          drop_data_request,
  input  int          drop_other_request,

  // symbol errors
  input  int          error_request,
  input  int          error_frame_kind,
  input  int          error_offset,
  input  logic [8:0]  error_mask,
  input  logic        error_replace,

  // overlapping copies: this link's frames as source
  input  int          copy_request,
  input  int          copy_source_offset,
  input  logic [8:0]  copy_source_mask,
  output logic [8:0]  capture_symbols [160],
  output int          capture_length,
  output int          capture_id,

  // overlapping copies: this link as target
  input  logic        copy_enable,
  input  int          copy_target_offset,
  input  logic [8:0]  copy_target_mask,
  input  logic [8:0]  foreign_symbols [160],
  input  int          foreign_length,
  input  int          foreign_id,

  // session of a requester that is not the block itself, 0 in the loopback
  input  logic [5:0]  foreign_requester,

  // frames seen leaving the block
  output logic        sent_strobe,
  output logic [1:0]  sent_type,
  output logic [5:0]  sent_session,
  output logic [15:0] sent_seq,
  output logic [7:0]  sent_lseq,
  output logic [191:0] sent_header,
  output logic        sent_cut,
  output int          frames_data,
  output int          frames_other,
  output int          frames_request,
  output int          frames_answer,
  output int          dropped_data,
  output int          dropped_other,
  output int          errors_injected,
  output int          copies_sent,
  output int          protocol_misses
);

  localparam logic [8:0] SYMBOL_IDLE = 9'h1BC;
  localparam logic [8:0] SYMBOL_SOF  = 9'h1FB;
  localparam logic [8:0] SYMBOL_EOF  = 9'h1FD;
  localparam int LOOKAHEAD = 26;
  localparam int RING_SIZE = 16384;
  localparam int DATA_FRAME_SYMBOLS = 158;
  localparam int OTHER_FRAME_SYMBOLS = 30;

  typedef struct packed {
    logic [8:0] symbol;
    logic [8:0] flip;
    logic       drop;
    logic       copy;
    logic       start;
  } fiber_entry_t;

  // Compute CRC-32 one byte at a time
  function automatic logic [31:0] crc_step(input logic [31:0] crc, input logic [7:0] value);
    logic [31:0] next;
    next = crc ^ {24'd0, value};
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      next = next[0] ? ((next >> 1) ^ 32'hEDB88320) : (next >> 1);
    end
    return next;
  endfunction

  // Report a protocol miss on the transmit stream, quietly after twenty
  function automatic void miss(input string text);
    protocol_misses++;
    if (protocol_misses <= 20) begin
      $display("MISS %0t link %0d: %s", $realtime, link_index, text);
    end
  endfunction

  // Transmit FIFO between the block and the serializer
  logic [8:0] tx_fifo [$];
  int         tx_fifo_after_push;

  // Take a beat only while at most four symbols wait, so that the serializer,
  // which sends one symbol per link clock, never runs dry while the block
  // keeps tx_valid high
  always @(posedge core_clk) begin
    if (tx_valid && tx_ready) begin
      tx_fifo.push_back({tx_k[0], tx_data[7:0]});
      tx_fifo.push_back({tx_k[1], tx_data[15:8]});
    end
    tx_fifo_after_push = tx_fifo.size();
    tx_ready <= !tx_halt && (tx_fifo_after_push <= 4);
  end

  // Serializer, monitor and impairment marking. The serializer runs on the
  // link's recovered clock, because in the loopback the receiver recovers
  // exactly the transmitter's symbol clock, and the fiber is then a fixed
  // number of symbols long.
  logic [9:0]   lookahead [$];
  logic         in_frame;
  int           frame_position;
  int           frame_symbols;
  int           idle_run;
  logic         frame_drop;
  logic         frame_copy;
  logic [8:0]   frame_flip;
  logic         frame_replace;
  int           frame_flip_at;
  logic [31:0]  frame_crc;
  logic [31:0]  frame_crc_sent;
  logic         frame_checked;
  logic         frame_is_data;
  int           drop_data_done;
  int           drop_other_done;
  int           error_done;
  int           copy_done;
  logic         serial_in_frame;
  logic         serial_cut;
  logic         link_seq_known;
  logic [7:0]   link_seq_next;
  logic [63:0]  frame_end_codes;
  logic         checks_suspended;
  fiber_entry_t ring [RING_SIZE];
  int           ring_pointer;
  int           ring_length;

  initial begin
    in_frame = 1'b0;
    frame_position = 0;
    frame_symbols = 0;
    idle_run = 0;
    frame_drop = 1'b0;
    frame_copy = 1'b0;
    frame_flip = '0;
    frame_replace = 1'b0;
    frame_flip_at = -1;
    frame_crc = '1;
    frame_crc_sent = '0;
    frame_checked = 1'b0;
    frame_is_data = 1'b0;
    drop_data_done = 0;
    drop_other_done = 0;
    error_done = 0;
    copy_done = 0;
    serial_in_frame = 1'b0;
    serial_cut = 1'b1;
    link_seq_known = 1'b0;
    link_seq_next = '0;
    frame_end_codes = '0;
    checks_suspended = 1'b1;
    ring_pointer = 0;
    ring_length = 1;
    frames_data = 0;
    frames_other = 0;
    frames_request = 0;
    frames_answer = 0;
    dropped_data = 0;
    dropped_other = 0;
    errors_injected = 0;
    copies_sent = 0;
    protocol_misses = 0;
    sent_strobe = 1'b0;
    sent_type = '0;
    sent_session = '0;
    sent_seq = '0;
    sent_lseq = '0;
    sent_header = '0;
    sent_cut = 1'b0;
    tx_ready = 1'b0;
    tx_fifo_after_push = 0;
    for (int index = 0; index < RING_SIZE; index++) begin
      ring[index] = '{symbol: SYMBOL_IDLE, flip: '0, drop: 1'b0, copy: 1'b0, start: 1'b0};
    end
  end

  // Leave the frame in progress unchecked when the core is reset, since the
  // block may cut a frame there
  always @(negedge core_rst_n) begin
    serial_cut = 1'b1;
  end

  // Check the header fields that every frame must carry
  task automatic check_header(input logic [1:0] header_type);
    logic [191:0] header;
    logic         checking;
    for (int byte_index = 0; byte_index < 24; byte_index++) begin
      header[8 * byte_index +: 8] = lookahead[byte_index][7:0];
    end
    frame_end_codes = header[191:128];
    checking = !checks_suspended;
    if (checking && header[7:2] == 6'd0) begin
      miss("frame with session 0");
    end
    if (header_type == 2'd0) begin
      for (int word = 0; word < 16; word++) begin
        if (checking && header[128 + 4 * word +: 4] inside {[4'h2 : 4'h7]}) begin
          miss($sformatf("reserved end code %0h for word %0d", header[128 + 4 * word +: 4], word));
        end
      end
    end else if (checking && header[191:128] != 64'd0) begin
      miss($sformatf("end codes %016h in a frame of type %0d", header[191:128], header_type));
    end
    if (checking && header_type == 2'd1 && header[23:8] != 16'd0) begin
      miss($sformatf("status frame with seq %04h", header[23:8]));
    end
    // In the loopback every restart frame names the sender's own session,
    // and an answer to a foreign request names the requester's
    if (checking && header_type[1] && header[47:32] != {10'd0, header[7:2]} &&
        !(header_type == 2'd3 && header[47:32] == {10'd0, foreign_requester} && foreign_requester != 6'd0)) begin
      miss($sformatf("restart frame of type %0d and session %0d with cum_ack %04h", header_type, header[7:2],
                     header[47:32]));
    end

    // Link sequences count data frames; other frames carry the next one
    if (checking && link_seq_known && header[31:24] != link_seq_next) begin
      miss($sformatf("link sequence %02h in a frame of type %0d, expected %02h", header[31:24], header_type,
                     link_seq_next));
    end
    link_seq_known = 1'b1;
    link_seq_next = (header_type == 2'd0) ? header[31:24] + 8'd1 : header[31:24];
  endtask

  always @(posedge link_clk) begin
    logic [8:0]   symbol;
    logic [8:0]   head;
    logic         head_cut;
    logic         header_cut;
    fiber_entry_t entry;
    logic [1:0]   header_type;
    logic [15:0]  header_seq;
    logic         random_drop;

    // Mark every symbol from a core reset or a halt of the transmitter up to
    // the next SOF, so that the monitor leaves the frame cut there unchecked
    if (tx_halt || !core_rst_n) begin
      serial_cut = 1'b1;
    end

    // Take a symbol from the FIFO, or IDLE when the block sends nothing
    if (tx_fifo.size() != 0) begin
      symbol = tx_fifo.pop_front();
    end else begin
      symbol = SYMBOL_IDLE;
      if (serial_in_frame && !serial_cut) begin
        miss("transmit FIFO ran dry inside a frame");
      end
    end
    if (symbol == SYMBOL_SOF) begin
      serial_in_frame = 1'b1;
      if (!tx_halt && core_rst_n) begin
        serial_cut = 1'b0;
      end
    end else if (symbol == SYMBOL_EOF) begin
      serial_in_frame = 1'b0;
    end
    lookahead.push_back({serial_cut, symbol});

    sent_strobe <= 1'b0;
    if (lookahead.size() > LOOKAHEAD) begin
      {head_cut, head} = lookahead.pop_front();
      if (head_cut) begin
        checks_suspended = 1'b1;
        link_seq_known = 1'b0;
      end
      entry = '{symbol: head, flip: '0, drop: 1'b0, copy: 1'b0, start: 1'b0};

      if (head == SYMBOL_SOF) begin
        // Check the gap ahead of the frame
        if (in_frame && !checks_suspended) begin
          miss("SOF inside a frame");
        end
        if (!in_frame && idle_run < 2 && !checks_suspended) begin
          miss($sformatf("only %0d IDLE symbols between frames", idle_run));
        end
        checks_suspended = head_cut;
        foreach (lookahead[index]) begin
          if (lookahead[index][9]) begin
            checks_suspended = 1'b1;
          end
        end

        // Decode the header from the symbols behind the SOF
        header_type = lookahead[0][1:0];
        header_seq = {lookahead[2][7:0], lookahead[1][7:0]};
        for (int byte_index = 0; byte_index < 24; byte_index++) begin
          sent_header[8 * byte_index +: 8] <= lookahead[byte_index][7:0];
        end
        sent_type <= header_type;
        sent_session <= lookahead[0][7:2];
        sent_seq <= header_seq;
        sent_lseq <= lookahead[3][7:0];
        sent_strobe <= 1'b1;

        // Flag a header cut by a core reset or a halt of the transmitter.
        // Its bytes after the cut are the serializer's IDLE fill, not the
        // block's, and the receiver aborts the frame at the first of them.
        header_cut = head_cut;
        for (int byte_index = 0; byte_index < 24; byte_index++) begin
          if (lookahead[byte_index][9]) begin
            header_cut = 1'b1;
          end
        end
        sent_cut <= header_cut;
        frame_is_data = (header_type == 2'd0);
        check_header(header_type);
        frame_symbols = frame_is_data ? DATA_FRAME_SYMBOLS : OTHER_FRAME_SYMBOLS;
        in_frame = 1'b1;
        frame_position = 0;
        frame_crc = '1;
        frame_crc_sent = '0;
        frame_checked = 1'b1;
        if (frame_is_data) begin
          frames_data++;
        end else begin
          frames_other++;
        end
        if (header_type == 2'd2 && !checks_suspended) begin
          frames_request++;
        end
        if (header_type == 2'd3 && !checks_suspended) begin
          frames_answer++;
        end

        // Choose the impairments of this frame
        frame_drop = 1'b0;
        frame_copy = 1'b0;
        frame_flip = '0;
        frame_replace = 1'b0;
        frame_flip_at = -1;
        random_drop = 1'b0;
        if (frame_is_data) begin
          if (loss_data_permille > 0 && $urandom_range(999, 0) < loss_data_permille) begin
            random_drop = 1'b1;
          end
          if (drop_data_done < drop_data_request) begin
            drop_data_done++;
            random_drop = 1'b1;
          end
          if (!random_drop && copy_done < copy_request) begin
            copy_done++;
            frame_copy = 1'b1;
            if (copy_source_mask != '0) begin
              frame_flip = copy_source_mask;
              frame_flip_at = copy_source_offset;
              errors_injected++;
            end
          end
        end else begin
          if (loss_other_permille > 0 && $urandom_range(999, 0) < loss_other_permille) begin
            random_drop = 1'b1;
          end else if (drop_other_done < drop_other_request) begin
            drop_other_done++;
            random_drop = 1'b1;
          end
        end
        if (random_drop) begin
          frame_drop = 1'b1;
          if (frame_is_data) begin
            dropped_data++;
          end else begin
            dropped_other++;
          end
        end else if (!frame_copy && error_done < error_request &&
                     (error_frame_kind == 2 || (error_frame_kind == 0) == frame_is_data)) begin
          error_done++;
          frame_flip = error_mask;
          frame_replace = error_replace;
          frame_flip_at = error_offset;
          errors_injected++;
        end
        entry.start = 1'b1;
      end else if (in_frame) begin
        frame_position++;

        // Check the symbols of the frame body
        if (frame_position < frame_symbols - 1) begin
          if (head[8]) begin
            if (!checks_suspended) begin
              miss($sformatf("K symbol %02h at position %0d of a frame", head[7:0], frame_position));
            end
            in_frame = 1'b0;
            idle_run = 0;
          end else if (frame_position < frame_symbols - 5) begin
            frame_crc = crc_step(frame_crc, head[7:0]);
            if (frame_is_data && frame_position >= 25 && head[7:0] != 8'd0 &&
                frame_end_codes[4 * ((frame_position - 25) / 8) +: 4] == 4'h0 && !checks_suspended) begin
              miss($sformatf("pad word %0d carries byte %02h", (frame_position - 25) / 8, head[7:0]));
            end
          end else begin
            frame_crc_sent[8 * (frame_position - (frame_symbols - 5)) +: 8] = head[7:0];
          end
        end else begin
          if (head != SYMBOL_EOF && !checks_suspended) begin
            miss($sformatf("frame of type %0d does not end with EOF after %0d symbols",
                           frame_is_data ? 0 : 1, frame_symbols));
          end
          if ((frame_crc ^ 32'hFFFFFFFF) != frame_crc_sent && !checks_suspended) begin
            miss($sformatf("CRC %08h sent, %08h computed", frame_crc_sent, frame_crc ^ 32'hFFFFFFFF));
          end
          in_frame = 1'b0;
          idle_run = 0;
        end
      end else begin
        if (head == SYMBOL_IDLE) begin
          idle_run++;
        end else if (!checks_suspended) begin
          miss($sformatf("symbol %03h between frames", head));
        end
      end

      // Mark the fiber entry with the frame's impairments
      if (entry.start || in_frame || head == SYMBOL_EOF) begin
        entry.drop = frame_drop;
        entry.copy = frame_copy;
        if (frame_position == frame_flip_at) begin
          entry.flip = frame_replace ? (head ^ frame_flip) : frame_flip;
        end
      end
      if (head == SYMBOL_EOF) begin
        frame_drop = 1'b0;
        frame_copy = 1'b0;
      end

      // Pass the entry through the fiber delay
      if (delay_symbols != ring_length) begin
        ring_length = (delay_symbols < 1) ? 1 : ((delay_symbols > RING_SIZE) ? RING_SIZE : delay_symbols);
        ring_pointer = 0;
      end
      fiber_output(ring[ring_pointer], ring[(ring_pointer + release_lead) % ring_length].start);
      ring[ring_pointer] = entry;
      ring_pointer = (ring_pointer + 1 == ring_length) ? 0 : ring_pointer + 1;
    end
  end

  // Receive side: copies, darkness and lock
  int           copy_position;
  int           copy_phase;
  int           copy_gap;
  int           copy_seen_id;
  logic         own_in_frame;
  logic         own_skip;
  logic         capture_active;

  initial begin
    copy_position = 0;
    copy_phase = 0;
    copy_gap = 0;
    copy_seen_id = 0;
    own_in_frame = 1'b0;
    own_skip = 1'b0;
    capture_active = 1'b0;
    capture_length = 0;
    capture_id = 0;
    rx_rst_n = 1'b1;
    rx_data = SYMBOL_IDLE[7:0];
    rx_k = 1'b1;
    for (int index = 0; index < 160; index++) begin
      capture_symbols[index] = SYMBOL_IDLE;
    end
  end

  task automatic fiber_output(input fiber_entry_t entry, input logic frame_ahead);
    logic [8:0] delivered;
    logic       own_frame_symbol;

    // Capture frames marked for copying before any impairment
    if (entry.start && entry.copy) begin
      capture_active = 1'b1;
      capture_length = 0;
      capture_id++;
    end
    if (capture_active) begin
      capture_symbols[capture_length] = entry.symbol;
      capture_length++;
      if (entry.symbol == SYMBOL_EOF || capture_length == 160) begin
        capture_active = 1'b0;
      end
    end

    delivered = entry.drop ? SYMBOL_IDLE : (entry.symbol ^ entry.flip);

    // Track the link's own frames, so that a copy never leaves half of one
    own_frame_symbol = entry.start || own_in_frame;
    if (entry.start) begin
      own_in_frame = 1'b1;
    end else if (entry.symbol[8] && entry.symbol != SYMBOL_IDLE) begin
      own_in_frame = 1'b0;
    end else if (entry.symbol == SYMBOL_IDLE) begin
      own_in_frame = 1'b0;
    end

    // Splice a copy of another link's frame over this link's stream: two
    // IDLE symbols, the copy, two IDLE symbols
    if (copy_enable && copy_phase == 0 && foreign_id != copy_seen_id) begin
      copy_seen_id = foreign_id;
      copy_phase = 1;
      copy_gap = 2;
      copy_position = 0;
    end
    if (copy_phase != 0) begin
      delivered = SYMBOL_IDLE;
      if (copy_phase == 1) begin
        copy_gap--;
        if (copy_gap == 0) begin
          copy_phase = 2;
        end
      end else if (copy_phase == 2) begin
        if (copy_position < foreign_length) begin
          delivered = foreign_symbols[copy_position];
          if (copy_position == copy_target_offset) begin
            delivered = delivered ^ copy_target_mask;
          end
          if (foreign_symbols[copy_position] == SYMBOL_EOF) begin
            copy_phase = 3;
            copy_gap = 2;
            copies_sent++;
          end
          copy_position++;
        end
      end else begin
        copy_gap--;
        if (copy_gap == 0) begin
          copy_phase = 0;
        end
      end
      if (own_frame_symbol) begin
        own_skip = 1'b1;
      end
    end else if (own_skip) begin
      if (entry.start) begin
        own_skip = 1'b0;
      end else if (own_frame_symbol) begin
        delivered = SYMBOL_IDLE;
      end else begin
        own_skip = 1'b0;
      end
    end

    // Drive noise while the receiver has no light, and hold its reset
    if (unlock) begin
      delivered = {1'($urandom_range(1, 0)), 8'($urandom_range(255, 0))};
      rx_rst_n <= 1'b0;
    end else if (!rx_rst_n && (!release_at_frame || frame_ahead)) begin
      rx_rst_n <= 1'b1;
    end

    rx_k <= delivered[8];
    rx_data <= delivered[7:0];
  endtask

endmodule
