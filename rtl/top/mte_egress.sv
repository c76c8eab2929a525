// Egress stream

module mte_egress (
  input  logic        clk,
  input  logic        rst_n,

  // Words in order from the reorder buffer
  input  logic        word_valid,
  input  logic [63:0] word_data,
  input  logic [3:0]  word_code,
  output logic [2:0]  free,

  // AXI4-Stream egress
  output logic [63:0] m_axis_tdata,
  output logic [7:0]  m_axis_tkeep,
  output logic        m_axis_tlast,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,

  output logic        stalled,
  output logic        empty
);

  logic [3:0][63:0] queue_data;
  logic [3:0][7:0]  queue_keep;
  logic [3:0]       queue_last;
  logic [1:0]       read_index;
  logic [1:0]       write_index;
  logic [2:0]       count;
  logic [3:0]       stall_count;
  logic [7:0]       word_keep;
  logic             pop;

  // Turn the end code into tkeep
  always_comb begin
    if (!word_code[3]) begin
      word_keep = 8'hFF;
    end else begin
      case (word_code[2:0])
        3'd0:    word_keep = 8'h01;
        3'd1:    word_keep = 8'h03;
        3'd2:    word_keep = 8'h07;
        3'd3:    word_keep = 8'h0F;
        3'd4:    word_keep = 8'h1F;
        3'd5:    word_keep = 8'h3F;
        3'd6:    word_keep = 8'h7F;
        default: word_keep = 8'hFF;
      endcase
    end
  end

  assign pop = m_axis_tvalid & m_axis_tready;

  // Queue words for the port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_index  <= 2'd0;
      write_index <= 2'd0;
      count       <= 3'd0;
      queue_keep  <= '0;
      queue_last  <= 4'd0;
      stall_count <= 4'd0;
    end else begin
      count <= count + {2'd0, word_valid} - {2'd0, pop};
      if (pop) begin
        read_index <= read_index + 2'd1;
      end
      if (word_valid) begin
        write_index             <= write_index + 2'd1;
        queue_keep[write_index] <= word_keep;
        queue_last[write_index] <= word_code[3];
      end
      if (!m_axis_tvalid || m_axis_tready) begin
        stall_count <= 4'd0;
      end else if (stall_count != 4'hF) begin
        stall_count <= stall_count + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (word_valid) begin
      queue_data[write_index] <= word_data;
    end
  end

  assign m_axis_tvalid = (count != 3'd0);
  assign m_axis_tdata  = queue_data[read_index];
  assign m_axis_tkeep  = queue_keep[read_index];
  assign m_axis_tlast  = queue_last[read_index];
  assign free          = 3'd4 - count;
  assign stalled       = (stall_count == 4'hF);
  assign empty         = (count == 3'd0);

endmodule
