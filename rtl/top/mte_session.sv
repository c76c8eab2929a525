// Session restart

module mte_session (
  input  logic             clk,
  input  logic             rst_n,

  // Configuration
  input  logic             cfg_loaded,
  input  logic [5:0]       cfg_session,
  input  logic [15:0]      cfg_holdoff,
  input  logic [3:0]       cfg_link_mask,

  // Good frames from the lanes
  input  logic [3:0]       recv_up,
  input  logic [3:0]       sack_valid,
  input  logic [3:0][1:0]  sack_type,
  input  logic [3:0][5:0]  sack_session,
  input  logic [3:0][15:0] sack_seq,
  input  logic [3:0][5:0]  sack_cum,
  input  logic [3:0]       sack_busy,
  input  logic [3:0][3:0]  sack_rx_up,
  input  logic [3:0]       ack_taken,
  input  logic [3:0]       txstart_data,
  input  logic [15:0]      next_seq,

  // Session state
  output logic [5:0]       peer_session,
  output logic             rx_enable,
  output logic             established,
  output logic             peer_busy,
  output logic [3:0]       peer_rx_up,
  output logic [3:0][1:0]  ack_restart,
  output logic [3:0][5:0]  ack_restart_session,
  output logic [15:0]      answer_seq,
  output logic             session_advance,

  // Restart actions
  output logic             drop_valid,
  output logic             flush_request,
  output logic [15:0]      flush_seq,
  input  logic             flush_done,

  output logic             restart_event,
  output logic             restart_pending,
  output logic             busy
);

  localparam logic [1:0] SESSION_CONFIG  = 2'd0;
  localparam logic [1:0] SESSION_HOLDOFF = 2'd1;
  localparam logic [1:0] SESSION_REQUEST = 2'd2;
  localparam logic [1:0] SESSION_RUN     = 2'd3;

  localparam logic [1:0] RESTART_NONE    = 2'd0;
  localparam logic [1:0] RESTART_REQUEST = 2'd2;
  localparam logic [1:0] RESTART_ANSWER  = 2'd3;

  localparam logic [15:0] WINDOW_FLOOR   = 16'd12;

  logic [1:0]       state;
  logic [25:0]      holdoff_count;
  logic             holdoff_done;
  logic [9:0]       repeat_count;
  logic             peer_valid;

  logic [3:0]       frame_valid;
  logic [3:0][1:0]  frame_type;
  logic [3:0][5:0]  frame_session;
  logic [3:0][15:0] frame_seq;
  logic [3:0][5:0]  frame_cum;
  logic [3:0]       frame_busy;
  logic [3:0][3:0]  frame_rx_up;

  logic             open;
  logic [3:0]       is_request;
  logic [3:0]       is_answer;
  logic [3:0]       is_current;
  logic             request_found;
  logic [1:0]       request_lane;
  logic             request_repeat;
  logic             answer_found;
  logic [1:0]       answer_lane;
  logic             current_found;
  logic [1:0]       current_lane;
  logic             start_session;
  logic [15:0]      window_units;
  logic [3:0]       restart_raised;
  logic [3:0]       restart_raised_q;
  logic [3:0]       restart_raised_qq;

  // Take the frames' fields straight from the top's lane registers
  assign frame_valid   = sack_valid;
  assign frame_type    = sack_type;
  assign frame_session = sack_session;
  assign frame_seq     = sack_seq;
  assign frame_cum     = sack_cum;
  assign frame_busy    = sack_busy;
  assign frame_rx_up   = sack_rx_up;

  // Classify restart frames outside the hold-off, the lowest lane first
  assign open = (state == SESSION_REQUEST) || (state == SESSION_RUN);

  always_comb begin
    request_found = 1'b0;
    request_lane  = 2'd0;
    answer_found  = 1'b0;
    answer_lane   = 2'd0;
    current_found = 1'b0;
    current_lane  = 2'd0;
    for (int lane = 3; lane >= 0; lane--) begin
      is_request[lane] = open && frame_valid[lane] && (frame_type[lane] == RESTART_REQUEST);
      is_answer[lane]  = (state == SESSION_REQUEST) && frame_valid[lane] && (frame_type[lane] == RESTART_ANSWER) &&
                         (frame_cum[lane] == cfg_session);
      is_current[lane] = rx_enable && frame_valid[lane] && !frame_type[lane][1] &&
                         (frame_session[lane] == peer_session);
      if (is_request[lane]) begin
        request_found = 1'b1;
        request_lane  = lane[1:0];
      end
      if (is_answer[lane]) begin
        answer_found = 1'b1;
        answer_lane  = lane[1:0];
      end
      if (is_current[lane]) begin
        current_found = 1'b1;
        current_lane  = lane[1:0];
      end
    end
  end

  // Keep the hold-off and the repeat window at 12 units or more, the longest round trip plus skew. A
  // shorter one would end before a copy of a request that the peer sent earlier has arrived, take that
  // copy as a new restart and split the sessions.
  assign window_units = (cfg_holdoff < WINDOW_FLOOR) ? WINDOW_FLOOR : cfg_holdoff;

  // A request of the current peer session inside the guard time is a repeat still in flight
  assign request_repeat = peer_valid && (peer_session == frame_session[request_lane]) &&
                          (state == SESSION_RUN) && !holdoff_done;
  assign start_session  = (request_found && !request_repeat) || answer_found;

  // Start a new own session when answering a new request after the own session was established. A block
  // that is still requesting keeps the session it requests with, which is new already.
  assign session_advance = request_found && !request_repeat && (state == SESSION_RUN);

  // Hold off, request a restart, and take the peer's session from a request or an answer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= SESSION_CONFIG;
      holdoff_count <= 26'd0;
      holdoff_done  <= 1'b1;
      repeat_count  <= 10'd0;
      peer_valid    <= 1'b0;
      peer_session  <= 6'd0;
      answer_seq    <= 16'd0;
      established   <= 1'b0;
      drop_valid    <= 1'b0;
      flush_request <= 1'b0;
      flush_seq     <= 16'd0;
      restart_event <= 1'b0;
    end else begin
      drop_valid    <= 1'b0;
      restart_event <= start_session;
      if (flush_done) begin
        flush_request <= 1'b0;
      end
      // Keep holdoff_done equal to a zero count, so that the repeat test needs no 26-bit zero test
      if (!holdoff_done) begin
        holdoff_count <= holdoff_count - 26'd1;
        holdoff_done  <= (holdoff_count == 26'd1);
      end

      case (state)
        SESSION_CONFIG: begin
          if (cfg_loaded) begin
            state         <= SESSION_HOLDOFF;
            holdoff_count <= {window_units, 10'd0};
            holdoff_done  <= 1'b0;
          end
        end
        SESSION_HOLDOFF: begin
          if (holdoff_done) begin
            state        <= SESSION_REQUEST;
            repeat_count <= 10'd0;
          end
        end
        SESSION_REQUEST: begin
          repeat_count <= repeat_count + 10'd1;
        end
        default: ;
      endcase

      // Answer a new request: drop the own outstanding cells and stop requesting. A repeated request is
      // answered with the same sequence.
      if (request_found && !request_repeat) begin
        state         <= SESSION_RUN;
        answer_seq    <= next_seq;
        holdoff_count <= {window_units, 10'd0};
        holdoff_done  <= 1'b0;
        peer_valid    <= 1'b1;
        peer_session  <= frame_session[request_lane];
        established   <= 1'b1;
        flush_request <= 1'b1;
        flush_seq     <= frame_seq[request_lane];
        drop_valid    <= 1'b1;
      end else if (answer_found) begin
        state         <= SESSION_RUN;
        holdoff_count <= {window_units, 10'd0};
        holdoff_done  <= 1'b0;
        peer_valid    <= 1'b1;
        peer_session  <= frame_session[answer_lane];
        established   <= 1'b1;
        flush_request <= 1'b1;
        flush_seq     <= frame_seq[answer_lane];
      end
    end
  end

  // Keep the peer's busy flag and receiver state from frames of the current session
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      peer_busy  <= 1'b0;
      peer_rx_up <= 4'd0;
    end else if (request_found && !request_repeat) begin
      peer_busy  <= frame_busy[request_lane];
      peer_rx_up <= frame_rx_up[request_lane];
    end else if (answer_found) begin
      peer_busy  <= frame_busy[answer_lane];
      peer_rx_up <= frame_rx_up[answer_lane];
    end else if (current_found) begin
      peer_busy  <= frame_busy[current_lane];
      peer_rx_up <= frame_rx_up[current_lane];
    end
  end

  // Raise restart frames per lane
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      restart_raised[lane] = is_request[lane] ||
                             (state == SESSION_REQUEST && repeat_count == 10'd0 && recv_up[lane] &&
                              cfg_link_mask[lane] && ack_restart[lane] == RESTART_NONE);
    end
  end

  // Remember the raises of the last two edges
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restart_raised_q  <= 4'd0;
      restart_raised_qq <= 4'd0;
    end else begin
      restart_raised_q  <= restart_raised;
      restart_raised_qq <= restart_raised_q;
    end
  end

  // Present restart frames until a header that carried one is taken. ack_taken arrives two edges after
  // the lane sampled the header, so a frame raised at either of those edges was not in it and stays.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_restart         <= '0;
      ack_restart_session <= '0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        if (is_request[lane]) begin
          ack_restart[lane]         <= RESTART_ANSWER;
          ack_restart_session[lane] <= frame_session[lane];
        end else if (restart_raised[lane]) begin
          ack_restart[lane]         <= RESTART_REQUEST;
          ack_restart_session[lane] <= cfg_session;
        end else if (ack_taken[lane] && !txstart_data[lane] &&
                     !restart_raised_q[lane] && !restart_raised_qq[lane]) begin
          ack_restart[lane] <= RESTART_NONE;
        end else if (state != SESSION_REQUEST && ack_restart[lane] == RESTART_REQUEST) begin
          ack_restart[lane] <= RESTART_NONE;
        end
      end
    end
  end

  assign rx_enable       = peer_valid && open;
  assign restart_pending = (ack_restart != '0) || flush_request;
  assign busy            = (state != SESSION_RUN) || restart_pending;

endmodule
