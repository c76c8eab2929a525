// Read-back buffer for resent cells

module mte_readback_buffer (
  input  logic             clk,
  input  logic             rst_n,

  // Lane read-back ports
  input  logic [3:0]       resend_valid,
  input  logic [3:0]       resend_first,
  input  logic [3:0][63:0] resend_data,
  input  logic [3:0][15:0] resend_seq,
  output logic [3:0]       resend_ready,

  // Registered heads for the resend decision
  output logic [3:0]       head_valid,
  output logic [3:0]       head_first,
  output logic [3:0][15:0] head_seq,

  // Stream towards the send channel
  input  logic             open,
  input  logic [1:0]       source,
  output logic             out_valid,
  output logic             out_first,
  output logic [63:0]      out_data,
  output logic [15:0]      out_seq,
  input  logic             out_take,
  output logic             idle
);

  localparam int         DEPTH      = 4;
  localparam logic [4:0] CELL_BEATS = 5'd17;

  logic [3:0][63:0]    head_data;
  logic [3:0]          granted;
  logic [3:0]          arrived;
  logic                push;
  logic                push_first;
  logic [63:0]         push_data;
  logic [15:0]         push_seq;
  logic [DEPTH-1:0]    queue_first;
  logic [DEPTH-1:0][63:0] queue_data;
  logic [DEPTH-1:0][15:0] queue_seq;
  logic [1:0]          queue_read;
  logic [1:0]          queue_write;
  logic [2:0]          queue_count;
  logic [2:0]          queue_count_next;
  logic [4:0]          received;
  logic [4:0]          received_next;
  logic                offered;
  logic                room;
  logic                more;

  // Register the lane ports and the ready that was driven with them
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 4'd0;
      head_first <= 4'd0;
      head_seq   <= '0;
      granted    <= 4'd0;
    end else begin
      head_valid <= resend_valid;
      head_first <= resend_first;
      head_seq   <= resend_seq;
      granted    <= resend_ready;
    end
  end

  always_ff @(posedge clk) begin
    head_data <= resend_data;
  end

  // Select the beat that was transferred at the last edge; only the source lane is ever granted
  always_comb begin
    push_first = 1'b0;
    push_data  = 64'd0;
    push_seq   = 16'd0;
    for (int lane = 0; lane < 4; lane++) begin
      arrived[lane] = head_valid[lane] && granted[lane];
      push_first    = push_first | (arrived[lane] & head_first[lane]);
      push_data     = push_data | (arrived[lane] ? head_data[lane] : 64'd0);
      push_seq      = push_seq | (arrived[lane] ? head_seq[lane] : 16'd0);
    end
  end

  assign push             = arrived != 4'd0;
  assign queue_count_next = queue_count + {2'd0, push} - {2'd0, out_take};
  assign received_next    = open ? received + {4'd0, push} : 5'd0;

  // Grant a beat only if the queue can hold it and every beat that may still be in flight, and never
  // beyond the cell's 17 beats. A beat granted now is seen only one edge after its transfer.
  assign offered = resend_ready != 4'd0;
  assign room    = ({1'b0, queue_count_next} + {3'd0, offered} + 4'd1) <= 4'(DEPTH);
  assign more    = (received_next + {4'd0, offered}) < CELL_BEATS;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      resend_ready <= 4'd0;
      received     <= 5'd0;
      queue_count  <= 3'd0;
      queue_read   <= 2'd0;
      queue_write  <= 2'd0;
      queue_first  <= '0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        resend_ready[lane] <= open && (source == lane[1:0]) && room && more;
      end
      received    <= received_next;
      queue_count <= queue_count_next;
      if (out_take) begin
        queue_read <= queue_read + 2'd1;
      end
      if (push) begin
        queue_write              <= queue_write + 2'd1;
        queue_first[queue_write] <= push_first;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      queue_data[queue_write] <= push_data;
      queue_seq[queue_write]  <= push_seq;
    end
  end

  assign out_valid = queue_count != 3'd0;
  assign out_first = queue_first[queue_read];
  assign out_data  = queue_data[queue_read];
  assign out_seq   = queue_seq[queue_read];
  assign idle      = (queue_count == 3'd0) && (head_valid == 4'd0);

endmodule
