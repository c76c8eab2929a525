// AXI4-Stream packet source
`timescale 1ns/1ps

module wexford_mte_axis_source (
  input  logic        clk,
  input  logic        rst_n,
  output logic [63:0] tdata,
  output logic [7:0]  tkeep,
  output logic        tlast,
  output logic        tvalid,
  input  logic        tready,

  input  int          packet_request,
  input  logic        use_list,
  input  int          min_bytes,
  input  int          max_bytes,
  input  int          valid_permille,
  input  logic        offer_in_reset,
  output int          packets_done,
  output int          beats_done,
  output logic        list_loaded
);

  // Pattern ids of the DDL pattern generator
  localparam int PATTERN_EXTERNAL  = 1;
  localparam int PATTERN_ALTERNATE = 2;
  localparam int PATTERN_FLYING_0  = 3;
  localparam int PATTERN_FLYING_1  = 4;
  localparam int PATTERN_INCREMENT = 5;
  localparam int PATTERN_DECREMENT = 6;
  localparam int LIST_SIZE = 8192;

  // Packet list from the reference model
  logic [63:0] list_values [LIST_SIZE];
  int          list_packets;
  int          list_position;
  int          list_packet_index;

  initial begin
    for (int index = 0; index < LIST_SIZE; index++) begin
      list_values[index] = '0;
    end
    $readmemh("tests/cases/top_packets.memh", list_values);
    list_packets = int'(list_values[0]);
    list_loaded = (list_packets > 0) && (list_values[1] != 0);
    list_position = 3;
    list_packet_index = 0;
    $display("source: %0d packets, %0d beats in the packet list", list_packets, list_values[1]);
  end

  // Generated packet state
  int          event_id;
  int          pattern;
  int          length_bytes;
  int          beats_total;
  int          beat_index;
  int          words_made;
  logic [31:0] alternate;
  logic [31:0] flying;
  logic [31:0] counter;
  logic [31:0] random_state;
  logic        packet_open;
  int          formed_index;
  logic [63:0] formed_data;
  logic [7:0]  formed_keep;
  logic        formed_last;

  // Make the next 32-bit word of the current pattern
  function automatic logic [31:0] next_word();
    logic [31:0] word;
    case (pattern)
      PATTERN_ALTERNATE: begin
        word = alternate;
        alternate = ~alternate;
      end
      PATTERN_FLYING_0, PATTERN_FLYING_1: begin
        word = flying;
        flying = {flying[30:0], flying[31]};
      end
      PATTERN_INCREMENT: begin
        word = counter;
        counter = counter + 1;
      end
      PATTERN_DECREMENT: begin
        word = counter;
        counter = counter - 1;
      end
      default: begin
        random_state = random_state ^ (random_state << 13);
        random_state = random_state ^ (random_state >> 17);
        random_state = random_state ^ (random_state << 5);
        word = random_state;
      end
    endcase
    return word;
  endfunction

  // Start a generated packet
  task automatic open_generated();
    event_id++;
    pattern = ((event_id - 1) % 6) + 1;
    length_bytes = (max_bytes > min_bytes) ? min_bytes + int'($urandom_range(max_bytes - min_bytes, 0)) : min_bytes;
    beats_total = (length_bytes + 7) / 8;
    beat_index = 0;
    words_made = 0;
    alternate = '0;
    flying = (pattern == PATTERN_FLYING_0) ? 32'hFFFFFFFE : 32'h00000001;
    counter = '0;
    random_state = event_id * 32'd2654435761;
    if (random_state == 0) begin
      random_state = 32'd1;
    end
    formed_index = -1;
    packet_open = 1'b1;
  endtask

  // Start the next packet of the list, wrapping at its end
  task automatic open_listed();
    logic [63:0] descriptor;
    if (list_packet_index == list_packets) begin
      list_packet_index = 0;
      list_position = 3;
    end
    descriptor = list_values[list_position];
    length_bytes = int'(descriptor[15:0]);
    beats_total = int'(descriptor[31:16]);
    beat_index = 0;
    list_position++;
    list_packet_index++;
    formed_index = -1;
    packet_open = 1'b1;
  endtask

  // Form the current beat of the open packet
  task automatic form_beat(output logic [63:0] data, output logic [7:0] keep, output logic last);
    int valid_bytes;
    last = (beat_index == beats_total - 1);
    valid_bytes = last ? length_bytes - 8 * (beats_total - 1) : 8;
    keep = 8'((32'd1 << valid_bytes) - 1);
    if (use_list) begin
      data = list_values[list_position + beat_index];
    end else begin
      logic [31:0] low;
      logic [31:0] high;
      low = (words_made == 0) ? event_id : next_word();
      high = next_word();
      words_made += 2;
      data = {high, low};
      for (int byte_index = 0; byte_index < 8; byte_index++) begin
        if (!keep[byte_index]) begin
          data[8 * byte_index +: 8] = 8'd0;
        end
      end
    end
  endtask

  initial begin
    event_id = 1000000;
    pattern = 1;
    length_bytes = 8;
    beats_total = 1;
    beat_index = 0;
    words_made = 0;
    alternate = '0;
    flying = '0;
    counter = '0;
    random_state = 32'd1;
    packet_open = 1'b0;
    formed_index = -1;
    formed_data = '0;
    formed_keep = '0;
    formed_last = 1'b0;
    packets_done = 0;
    beats_done = 0;
    tvalid = 1'b0;
    tdata = '0;
    tkeep = '0;
    tlast = 1'b0;
  end

  // Offer the next beat when the last one was taken
  task automatic offer(input logic allow_new_packet);
    logic [63:0] data;
    logic [7:0]  keep;
    logic        last;
    if (!packet_open) begin
      if (!allow_new_packet) begin
        tvalid <= 1'b0;
        return;
      end
      if (use_list) begin
        open_listed();
      end else begin
        open_generated();
      end
    end
    if (formed_index == beat_index) begin
      data = formed_data;
      keep = formed_keep;
      last = formed_last;
    end else begin
      form_beat(data, keep, last);
      formed_index = beat_index;
      formed_data = data;
      formed_keep = keep;
      formed_last = last;
    end
    tdata <= data;
    tkeep <= keep;
    tlast <= last;
    tvalid <= 1'b1;
  endtask

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      // Drop a packet cut by the reset; it is lost with the core's state
      if (packet_open && beat_index > 0) begin
        if (use_list) begin
          list_position += beats_total;
        end
        packet_open = 1'b0;
        tvalid <= 1'b0;
      end
      if (offer_in_reset && packets_done < packet_request) begin
        if (!tvalid || !packet_open) begin
          offer(1'b1);
        end
      end else begin
        tvalid <= 1'b0;
      end
    end else begin
      logic taken;
      taken = tvalid && tready;
      if (taken) begin
        beats_done++;
        beat_index++;
        if (tlast) begin
          packets_done++;
          if (use_list) begin
            list_position += beats_total;
          end
          packet_open = 1'b0;
        end
      end
      if (!tvalid || taken) begin
        if ((packet_open || packets_done < packet_request) &&
            (valid_permille >= 1000 || $urandom_range(999, 0) < valid_permille)) begin
          offer(1'b1);
        end else begin
          tvalid <= 1'b0;
        end
      end
    end
  end

endmodule
