// Receive header decode and link marks

module lane_rx_core
  import mte_pkg::*;
  import lane_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // Elastic buffer
  input  logic                  receive_up,
  input  logic                  entry_valid,
  input  logic [ENTRY_BITS-1:0] entry,

  // Received words
  output logic                  recv_valid,
  output logic [1:0]            recv_kind,
  output logic [63:0]           recv_data,
  output logic [1:0]            recv_type,
  output logic [5:0]            recv_session,
  output logic [15:0]           recv_seq,
  output logic [7:0]            recv_mark_high,
  output logic [7:0]            recv_mark_map,
  output logic                  recv_up,

  // Fields of a good frame
  output logic                  sack_valid,
  output logic [1:0]            sack_type,
  output logic [5:0]            sack_session,
  output logic [15:0]           sack_seq,
  output logic [7:0]            sack_lseq,
  output logic [1:0]            sack_link,
  output logic [7:0]            sack_high,
  output logic [7:0]            sack_map,
  output logic [15:0]           sack_cum,
  output logic [15:0]           sack_start,
  output logic [7:0]            sack_count,
  output logic                  sack_busy,
  output logic [3:0]            sack_rx_up,

  // Mark of a good frame, prepared for the loss loop
  input  logic [5:0]            sack_peer_session,
  output logic                  sack_mark_valid,
  output logic [63:0]           sack_missing,

  // Event pulses
  output logic                  stat_rx_frame,
  output logic                  stat_rx_crc_error,
  output logic                  stat_rx_abort,

  // Timestamp to echo
  output logic                  echo_pending,
  output logic [15:0]           echo_time,
  input  logic                  echo_taken,

  // Round-trip sample
  output logic                  sample_valid,
  output logic [15:0]           sample_echo
);

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_HEADER1,
    STATE_HEADER2,
    STATE_BODY
  } state_t;

  state_t        state;
  state_t        state_next;

  logic [2:0]    entry_kind;
  logic [63:0]   entry_data;
  header_word0_t header_low;
  header_word1_t header_high;

  logic          take_header0;
  logic          take_header1;
  logic          send_header;
  logic          send_payload;
  logic          end_good;
  logic          end_crc;
  logic          end_abort;
  logic          close_open_frame;
  logic          emit_end_bad;

  logic [7:0]    frame_lseq;
  logic [15:0]   frame_cum;
  logic [15:0]   frame_start;
  logic [7:0]    frame_count;
  logic [1:0]    frame_link;
  logic [7:0]    frame_high;
  logic [7:0]    frame_map;
  logic [3:0]    frame_rx_up;
  logic          frame_busy;
  logic          frame_echo_valid;
  logic [15:0]   frame_ts_send;
  logic [15:0]   frame_ts_echo;

  logic [7:0]    mark_distance;
  logic [7:0]    mark_behind;
  logic [8:0]    mark_extended;
  logic [7:0]    candidate_high;
  logic [7:0]    candidate_map;
  logic [7:0]    candidate_high_q;
  logic [7:0]    candidate_map_q;
  logic          marks_started;
  logic [5:0]    marks_session;

  logic [5:0]    peer_session;
  logic          mark_current;
  logic [63:0]   frame_missing;

  assign entry_kind  = entry[ENTRY_BITS-1:64];
  assign entry_data  = entry[63:0];
  assign header_low  = header_word0_t'(entry_data);
  assign header_high = header_word1_t'(entry_data);

  // Decode the entry against the frame state
  assign take_header0 = entry_valid && (entry_kind == WORD_HEADER0);
  assign take_header1 = entry_valid && (entry_kind == WORD_HEADER1) && (state == STATE_HEADER1);
  assign send_header  = entry_valid && (entry_kind == WORD_HEADER2) && (state == STATE_HEADER2);
  assign send_payload = entry_valid && (entry_kind == WORD_PAYLOAD) && (state == STATE_BODY);
  assign end_good     = entry_valid && (entry_kind == WORD_END_GOOD) && (state == STATE_BODY);
  assign end_crc      = entry_valid && (entry_kind == WORD_END_CRC);
  assign end_abort    = entry_valid && (entry_kind == WORD_END_ABORT);

  // Close a frame whose end was lost to a receive reset or a full buffer
  assign close_open_frame = (state == STATE_BODY) && (!receive_up || take_header0);
  assign emit_end_bad     = (state == STATE_BODY) && (end_crc || end_abort || close_open_frame);

  always_comb begin
    state_next = state;
    if (!receive_up) begin
      state_next = STATE_IDLE;
    end else if (take_header0) begin
      state_next = STATE_HEADER1;
    end else if (take_header1) begin
      state_next = STATE_HEADER2;
    end else if (send_header) begin
      state_next = STATE_BODY;
    end else if (entry_valid && (entry_kind != WORD_PAYLOAD)) begin
      state_next = STATE_IDLE;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
    end else begin
      state <= state_next;
    end
  end

  // Hold the header fields until the frame's end
  always_ff @(posedge clk) begin
    if (take_header0) begin
      frame_lseq  <= header_low.link_seq;
      frame_cum   <= header_low.cum_ack;
      frame_start <= header_low.sack_start;
    end
  end

  always_ff @(posedge clk) begin
    if (take_header1) begin
      frame_count      <= header_high.sack_count;
      frame_link       <= header_high.mark_link;
      frame_high       <= header_high.mark_high;
      frame_map        <= header_high.mark_map;
      frame_rx_up      <= header_high.rx_up;
      frame_busy       <= header_high.busy;
      frame_echo_valid <= header_high.echo_valid;
      frame_ts_send    <= header_high.ts_send;
      frame_ts_echo    <= header_high.ts_echo;
    end
  end

  // Load the frame's identity, which stays valid until the next header
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      recv_type    <= TYPE_DATA;
      recv_session <= '0;
      recv_seq     <= '0;
    end else if (take_header0) begin
      recv_type    <= header_low.frame_type;
      recv_session <= header_low.session;
      recv_seq     <= header_low.seq;
    end
  end

  // Pass words to the top straight from the buffer read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      recv_valid <= 1'b0;
      recv_kind  <= RECV_HEADER;
    end else begin
      recv_valid <= send_header || send_payload || end_good || emit_end_bad;
      if (send_header) begin
        recv_kind <= RECV_HEADER;
      end else if (send_payload) begin
        recv_kind <= RECV_PAYLOAD;
      end else if (end_good) begin
        recv_kind <= RECV_END_GOOD;
      end else if (emit_end_bad) begin
        recv_kind <= RECV_END_BAD;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      recv_data <= '0;
    end else if (send_header || send_payload) begin
      recv_data <= entry_data;
    end
  end

  // Report the receiver state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      recv_up <= 1'b0;
    end else begin
      recv_up <= receive_up;
    end
  end

  // Load the link marks and acknowledgements of a good frame
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sack_valid <= 1'b0;
    end else begin
      sack_valid <= end_good;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sack_type    <= TYPE_DATA;
      sack_session <= '0;
      sack_seq     <= '0;
      sack_lseq    <= '0;
      sack_link    <= '0;
      sack_high    <= '0;
      sack_map     <= '0;
      sack_cum     <= '0;
      sack_start   <= '0;
      sack_count   <= '0;
      sack_busy    <= 1'b0;
      sack_rx_up   <= '0;
    end else if (end_good) begin
      sack_type    <= recv_type;
      sack_session <= recv_session;
      sack_seq     <= recv_seq;
      sack_lseq    <= frame_lseq;
      sack_link    <= frame_link;
      sack_high    <= frame_high;
      sack_map     <= frame_map;
      sack_cum     <= frame_cum;
      sack_start   <= frame_start;
      sack_count   <= frame_count;
      sack_busy    <= frame_busy;
      sack_rx_up   <= frame_rx_up;
    end
  end

  // Register the top's peer session
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      peer_session <= '0;
    end else begin
      peer_session <= sack_peer_session;
    end
  end

  // Qualify the mark by type and session
  assign mark_current = (recv_type == TYPE_DATA || recv_type == TYPE_STATUS) && (recv_session == peer_session);

  // Place each clear map bit k at bitmap position high-1-k
  always_comb begin
    frame_missing = '0;
    for (int k = 0; k < 8; k++) begin
      if (!frame_map[k]) begin
        frame_missing[6'(frame_high[5:0] - 6'(k) - 6'd1)] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sack_mark_valid <= 1'b0;
      sack_missing    <= '0;
    end else begin
      sack_mark_valid <= end_good && mark_current;
      if (end_good) begin
        sack_missing <= frame_missing;
      end
    end
  end

  // Prepare this link's marks for the frame in progress
  assign mark_distance = frame_lseq - recv_mark_high;
  assign mark_behind   = recv_mark_high - frame_lseq - 8'd1;
  assign mark_extended = {recv_mark_map, 1'b1};

  always_comb begin
    candidate_high = recv_mark_high;
    candidate_map  = recv_mark_map;
    if (!marks_started || (recv_session != marks_session)) begin
      candidate_high = frame_lseq;
      candidate_map  = 8'hFF;
    end else if ((mark_distance != 8'd0) && !mark_distance[7]) begin
      candidate_high = frame_lseq;
      candidate_map  = (mark_distance > 8'd8) ? 8'd0 : 8'(mark_extended << (mark_distance - 8'd1));
    end else if (mark_behind < 8'd8) begin
      candidate_map[mark_behind[2:0]] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    candidate_high_q <= candidate_high;
    candidate_map_q  <= candidate_map;
  end

  // Take the marks at the good end of every data frame
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      recv_mark_high <= 8'hFF;
      recv_mark_map  <= 8'hFF;
    end else if (end_good && (recv_type == TYPE_DATA)) begin
      recv_mark_high <= candidate_high_q;
      recv_mark_map  <= candidate_map_q;
    end
  end

  // Restart the marks at the first data frame of another session
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      marks_started <= 1'b0;
      marks_session <= '0;
    end else if (end_good && (recv_type == TYPE_DATA)) begin
      marks_started <= 1'b1;
      marks_session <= recv_session;
    end
  end

  // Keep the timestamp of the latest data frame until a header carries it back
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      echo_pending <= 1'b0;
    end else if (end_good && (recv_type == TYPE_DATA)) begin
      echo_pending <= 1'b1;
    end else if (echo_taken) begin
      echo_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (end_good && (recv_type == TYPE_DATA)) begin
      echo_time <= frame_ts_send;
    end
  end

  // Hand fresh echoes of the current session to the estimate
  // After this end's reset alone, the peer's frames of the old session echo timestamps from before
  // the reset, which read as round trips of milliseconds.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= end_good && frame_echo_valid && mark_current;
    end
  end

  always_ff @(posedge clk) begin
    if (end_good) begin
      sample_echo <= frame_ts_echo;
    end
  end

  // Count frames and errors
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stat_rx_frame     <= 1'b0;
      stat_rx_crc_error <= 1'b0;
      stat_rx_abort     <= 1'b0;
    end else begin
      stat_rx_frame     <= end_good;
      stat_rx_crc_error <= end_crc;
      stat_rx_abort     <= end_abort || close_open_frame;
    end
  end

endmodule
