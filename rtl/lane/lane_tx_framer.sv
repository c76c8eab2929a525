// Transmit framer

module lane_tx_framer
  import mte_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // SerDes transmit
  output logic [15:0] tx_data,
  output logic [1:0]  tx_k,
  output logic        tx_valid,
  input  logic        tx_ready,

  // Head cell of the queue
  input  logic        cell_valid,
  input  logic [15:0] cell_seq,
  output logic        cell_take,
  output logic [7:0]  lseq_index,
  input  logic        lseq_free,

  // Word reads of the cell in transmission
  output logic        word_request,
  output logic [4:0]  word_index,
  input  logic        word_grant,
  input  logic        word_return_valid,
  input  logic [63:0] word_return_data,

  // Header fields from the top
  input  logic [5:0]  ack_session,
  input  logic [15:0] ack_cum,
  input  logic [15:0] ack_start,
  input  logic [7:0]  ack_count,
  input  logic [1:0]  ack_link,
  input  logic [7:0]  ack_high,
  input  logic [7:0]  ack_map,
  input  logic [3:0]  ack_rx_up,
  input  logic        ack_busy,
  input  logic        ack_due,
  input  logic [1:0]  ack_restart,
  input  logic [5:0]  ack_restart_session,
  output logic        ack_taken,
  input  logic        cfg_enable,

  // Timestamps
  input  logic        echo_pending,
  input  logic [15:0] echo_time,
  output logic        echo_taken,
  input  logic [15:0] timestamp,

  // Frame starts
  output logic        txstart_valid,
  output logic [15:0] txstart_seq,
  output logic [7:0]  txstart_lseq,
  output logic        txstart_data,
  output logic        stat_tx_frame
);

  // Beat numbers of a frame: beat 0 carries the SOF, then one body pair per beat offset by one byte
  localparam logic [6:0] HEADER_BEATS     = 7'd8;
  localparam logic [6:0] DATA_WORDS_LAST  = 7'd75;
  localparam logic [6:0] DATA_PAIR_LAST   = 7'd77;
  localparam logic [6:0] STATUS_PAIR_LAST = 7'd13;
  localparam logic [4:0] WORD_LAST        = 5'd16;
  localparam logic [4:0] WORD_NONE        = 5'd17;

  // Registered header fields
  logic [7:0]        next_lseq;
  logic [5:0]        session_q;
  logic [15:0]       cum_q;
  logic [15:0]       block_start_q;
  logic [7:0]        count_q;
  logic [1:0]        link_q;
  logic [7:0]        high_q;
  logic [7:0]        map_q;
  logic [3:0]        rx_up_q;
  logic              busy_q;
  logic [5:0]        restart_session_q;

  // Frame sequencer
  logic              active;
  logic              frame_data;
  logic [6:0]        beat;
  logic [6:0]        pair_last;
  logic [127:0]      header;
  logic [7:0]        held_high;
  logic [31:0]       crc;

  // Words of the cell
  logic [63:0]       words [3];
  logic [1:0]        word_write;
  logic [1:0]        word_read;
  logic [1:0]        word_count;
  logic [1:0]        word_pair;
  logic [1:0]        words_in_flight;
  logic [63:0]       word_head;

  // Output stage
  logic              skid_valid;
  logic [15:0]       skid_data;
  logic [1:0]        skid_k;
  logic              skid_sof;
  logic              output_sof;
  logic              output_free;

  // Frame choice and header load
  logic              start;
  logic              start_data;
  logic              start_restart;
  logic              load;
  logic [1:0]        load_type;
  header_word0_t     load_word0;
  header_word1_t     load_word1;

  logic              header_beat;
  logic              word_beat;
  logic              zero_beat;
  logic              crc_low_beat;
  logic              crc_high_beat;
  logic              eof_beat;
  logic              idle_beat;
  logic              beat_available;
  logic              emit;
  logic [15:0]       pair;
  logic [15:0]       beat_data;
  logic [1:0]        beat_k;
  logic              word_pop;

  // Register the header fields from the top
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      session_q         <= '0;
      cum_q             <= '0;
      block_start_q     <= '0;
      count_q           <= '0;
      link_q            <= '0;
      high_q            <= '0;
      map_q             <= '0;
      rx_up_q           <= '0;
      busy_q            <= 1'b0;
      restart_session_q <= '0;
    end else begin
      session_q         <= ack_session;
      cum_q             <= ack_cum;
      block_start_q     <= ack_start;
      count_q           <= ack_count;
      link_q            <= ack_link;
      high_q            <= ack_high;
      map_q             <= ack_map;
      rx_up_q           <= ack_rx_up;
      busy_q            <= ack_busy;
      restart_session_q <= ack_restart_session;
    end
  end

  // Choose the next frame: a restart, then the oldest waiting cell, then a status frame
  // The choice reads ack_due, ack_restart and cfg_enable at the sample edge itself, so that it agrees
  // with the fields registered at that edge. Only this small decision is taken straight from the ports.
  assign start_restart = ack_restart[1];
  assign start_data    = !start_restart && cell_valid && lseq_free;
  assign start         = !active && !load && cfg_enable && (start_restart || start_data || ack_due);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load      <= 1'b0;
      load_type <= TYPE_STATUS;
      ack_taken <= 1'b0;
    end else begin
      load      <= start;
      ack_taken <= start;
      if (start) begin
        load_type <= start_restart ? ack_restart : (start_data ? TYPE_DATA : TYPE_STATUS);
      end
    end
  end

  // Take the head cell at the header load, while it is still offered
  assign cell_take = load && (load_type == TYPE_DATA);

  // Fill the header from the fields registered at the sample edge
  assign echo_taken = load && echo_pending;

  always_comb begin
    load_word0            = '0;
    load_word0.frame_type = load_type;
    load_word0.session    = session_q;
    load_word0.link_seq   = next_lseq;
    load_word0.cum_ack    = cum_q;
    load_word0.sack_start = block_start_q;
    if (load_type == TYPE_DATA) begin
      load_word0.seq = cell_seq;
    end else if (load_type[1]) begin
      load_word0.seq     = block_start_q;
      load_word0.cum_ack = {10'd0, restart_session_q};
    end
  end

  always_comb begin
    load_word1.sack_count = count_q;
    load_word1.mark_link  = link_q;
    load_word1.mark_high  = high_q;
    load_word1.mark_map   = map_q;
    load_word1.rx_up      = rx_up_q;
    load_word1.busy       = busy_q;
    load_word1.echo_valid = echo_pending;
    load_word1.ts_echo    = echo_pending ? echo_time : 16'd0;
    load_word1.ts_send    = timestamp;
  end

  // Report each frame start once its SOF beat has gone to the SerDes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      txstart_valid <= 1'b0;
      stat_tx_frame <= 1'b0;
    end else begin
      txstart_valid <= tx_valid && tx_ready && output_sof;
      stat_tx_frame <= tx_valid && tx_ready && output_sof;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      txstart_seq  <= '0;
      txstart_lseq <= '0;
      txstart_data <= 1'b0;
    end else if (load) begin
      txstart_seq  <= load_word0.seq;
      txstart_lseq <= next_lseq;
      txstart_data <= (load_type == TYPE_DATA);
    end
  end

  // Count link sequences of data frames
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_lseq <= '0;
    end else if (cell_take) begin
      next_lseq <= next_lseq + 8'd1;
    end
  end

  assign lseq_index = next_lseq;

  // Classify the current beat
  assign pair_last      = frame_data ? DATA_PAIR_LAST : STATUS_PAIR_LAST;
  assign header_beat    = (beat < HEADER_BEATS);
  assign word_beat      = frame_data && !header_beat && (beat <= DATA_WORDS_LAST);
  assign zero_beat      = !frame_data && !header_beat && (beat < pair_last - 7'd1);
  assign crc_low_beat   = (beat == pair_last - 7'd1);
  assign crc_high_beat  = (beat == pair_last);
  assign eof_beat       = (beat == pair_last + 7'd1);
  assign idle_beat      = (beat == pair_last + 7'd2);
  assign beat_available = !word_beat || (word_count != 2'd0);
  assign emit           = active && beat_available && !skid_valid;

  // Select the body pair of this beat
  assign word_head = words[word_read];

  always_comb begin
    pair = header[15:0];
    if (word_beat) begin
      pair = word_head[16*word_pair +: 16];
    end else if (zero_beat) begin
      pair = 16'd0;
    end else if (crc_low_beat) begin
      pair = ~crc[15:0];
    end else if (crc_high_beat) begin
      pair = ~crc[31:16];
    end
  end

  // Form the beat one byte behind the body
  always_comb begin
    beat_data = {pair[7:0], held_high};
    beat_k    = 2'b00;
    if (beat == 7'd0) begin
      beat_data = {pair[7:0], SYMBOL_SOF};
      beat_k    = 2'b01;
    end else if (eof_beat) begin
      beat_data = {SYMBOL_EOF, held_high};
      beat_k    = 2'b10;
    end else if (idle_beat) begin
      beat_data = {SYMBOL_IDLE, SYMBOL_IDLE};
      beat_k    = 2'b11;
    end
  end

  // Step through the frame
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active     <= 1'b0;
      frame_data <= 1'b0;
      beat       <= '0;
    end else if (load) begin
      active     <= 1'b1;
      frame_data <= (load_type == TYPE_DATA);
      beat       <= '0;
    end else if (emit) begin
      active <= !idle_beat;
      beat   <= beat + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      header <= {load_word1, load_word0};
    end else if (emit && header_beat) begin
      header <= {16'd0, header[127:16]};
    end
  end

  always_ff @(posedge clk) begin
    if (emit && !eof_beat && !idle_beat) begin
      held_high <= pair[15:8];
    end
  end

  // Run the CRC over header and payload
  always_ff @(posedge clk) begin
    if (load) begin
      crc <= CRC_INIT;
    end else if (emit && (beat < pair_last - 7'd1)) begin
      crc <= crc32_pair(crc, pair);
    end
  end

  // Request the cell's words ahead of use, three at most in hand
  assign word_request = active && frame_data && (word_index != WORD_NONE)
                        && (({1'b0, word_count} + {1'b0, words_in_flight}) < 3'd3);
  assign word_pop     = emit && word_beat && (word_pair == 2'd3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_index      <= WORD_NONE;
      words_in_flight <= '0;
      word_count      <= '0;
      word_write      <= '0;
      word_read       <= '0;
      word_pair       <= '0;
    end else begin
      if (load && (load_type == TYPE_DATA)) begin
        word_index <= 5'd0;
      end else if (word_request && word_grant) begin
        word_index <= (word_index == WORD_LAST) ? WORD_NONE : word_index + 5'd1;
      end
      words_in_flight <= words_in_flight + {1'b0, word_request && word_grant} - {1'b0, word_return_valid};
      word_count      <= word_count + {1'b0, word_return_valid} - {1'b0, word_pop};
      if (word_return_valid) begin
        word_write <= (word_write == 2'd2) ? 2'd0 : word_write + 2'd1;
      end
      if (word_pop) begin
        word_read <= (word_read == 2'd2) ? 2'd0 : word_read + 2'd1;
      end
      if (emit && word_beat) begin
        word_pair <= word_pair + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (word_return_valid) begin
      words[word_write] <= word_return_data;
    end
  end

  // Pass beats to the SerDes through a skid register, so that tx_ready only loads flops
  assign output_free = !tx_valid || tx_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
    end else if (skid_valid) begin
      skid_valid <= !output_free;
    end else begin
      skid_valid <= emit && !output_free;
    end
  end

  always_ff @(posedge clk) begin
    if (emit && !output_free) begin
      skid_data <= beat_data;
      skid_k    <= beat_k;
      skid_sof  <= (beat == 7'd0);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_valid   <= 1'b0;
      tx_data    <= '0;
      tx_k       <= '0;
      output_sof <= 1'b0;
    end else if (output_free) begin
      tx_valid <= skid_valid || emit;
      if (skid_valid) begin
        tx_data    <= skid_data;
        tx_k       <= skid_k;
        output_sof <= skid_sof;
      end else if (emit) begin
        tx_data    <= beat_data;
        tx_k       <= beat_k;
        output_sof <= (beat == 7'd0);
      end else begin
        output_sof <= 1'b0;
      end
    end
  end

endmodule
