// Receive elastic buffer

module lane_elastic_buffer
  import lane_pkg::*;
#(
  parameter int EB_DEPTH = 8
) (
  // Receive clock side
  input  logic                  write_clk,
  input  logic                  write_reset_n,
  input  logic                  receive_enabled,
  input  logic                  write_valid,
  input  logic [ENTRY_BITS-1:0] write_entry,
  output logic                  write_space,

  // Core clock side
  input  logic                  read_clk,
  input  logic                  read_reset_n,
  output logic                  receive_up,
  output logic                  read_valid,
  output logic [ENTRY_BITS-1:0] read_entry
);

  // Pointers count over twice the depth, as a centred slice of a reflected Gray code,
  // so that the wrap changes exactly one bit at every even depth
  localparam int POINTER_BITS = (EB_DEPTH > 16) ? 6 : ((EB_DEPTH > 8) ? 5 : 4);
  localparam int INDEX_BITS   = POINTER_BITS - 1;
  localparam logic [POINTER_BITS-1:0] COUNT_FIRST = POINTER_BITS'((1 << (POINTER_BITS - 1)) - EB_DEPTH);
  localparam logic [POINTER_BITS-1:0] COUNT_LAST  = POINTER_BITS'((1 << (POINTER_BITS - 1)) + EB_DEPTH - 1);
  localparam logic [POINTER_BITS-1:0] GRAY_FIRST  = COUNT_FIRST ^ (COUNT_FIRST >> 1);
  localparam logic [INDEX_BITS-1:0]   INDEX_LAST  = INDEX_BITS'(EB_DEPTH - 1);

  function automatic logic [POINTER_BITS-1:0] to_gray(input logic [POINTER_BITS-1:0] count);
    return count ^ (count >> 1);
  endfunction

  function automatic logic [POINTER_BITS-1:0] from_gray(input logic [POINTER_BITS-1:0] gray);
    logic [POINTER_BITS-1:0] count;
    count[POINTER_BITS-1] = gray[POINTER_BITS-1];
    for (int i = POINTER_BITS - 2; i >= 0; i--) begin
      count[i] = count[i+1] ^ gray[i];
    end
    return count;
  endfunction

  logic [ENTRY_BITS-1:0]   entries [EB_DEPTH];

  logic [POINTER_BITS-1:0] write_count;
  logic [POINTER_BITS-1:0] write_count_next;
  logic [POINTER_BITS-1:0] write_gray;
  logic [INDEX_BITS-1:0]   write_index;
  logic [POINTER_BITS-1:0] read_gray_synced;
  logic [POINTER_BITS-1:0] read_count_synced;
  logic [POINTER_BITS:0]   write_distance;
  logic [POINTER_BITS:0]   occupancy;
  logic                    write_enable;

  logic [POINTER_BITS-1:0] read_count;
  logic [POINTER_BITS-1:0] read_count_next;
  logic [POINTER_BITS-1:0] read_gray;
  logic [INDEX_BITS-1:0]   read_index;
  logic [POINTER_BITS-1:0] write_gray_synced;
  logic [POINTER_BITS-1:0] write_count_synced;
  logic [POINTER_BITS-1:0] resync_offset;

  // Write only while the front end is out of reset and an entry is free
  assign write_enable     = write_valid && write_space && receive_enabled;
  assign write_count_next = (write_count == COUNT_LAST) ? COUNT_FIRST : write_count + 1'b1;

  // Advance the write pointer
  always_ff @(posedge write_clk or negedge write_reset_n) begin
    if (!write_reset_n) begin
      write_count <= COUNT_FIRST;
      write_gray  <= GRAY_FIRST;
      write_index <= '0;
    end else if (write_enable) begin
      write_count <= write_count_next;
      write_gray  <= to_gray(write_count_next);
      write_index <= (write_index == INDEX_LAST) ? '0 : write_index + 1'b1;
    end
  end

  // Write the entry array
  for (genvar entry = 0; entry < EB_DEPTH; entry++) begin : g_entry
    always_ff @(posedge write_clk) begin
      if (write_enable && (write_index == INDEX_BITS'(entry))) begin
        entries[entry] <= write_entry;
      end
    end
  end

  // Bring the read pointer into the receive clock
  for (genvar bit_index = 0; bit_index < POINTER_BITS; bit_index++) begin : g_read_sync
    sync_bit #(
      .RESET_VALUE (GRAY_FIRST[bit_index])
    ) u_sync (
      .clk   (write_clk),
      .rst_n (write_reset_n),
      .d     (read_gray[bit_index]),
      .q     (read_gray_synced[bit_index])
    );
  end

  // Keep two entries in hand, because the flag is one cycle late and two writes can be adjacent
  assign read_count_synced = from_gray(read_gray_synced);
  assign write_distance    = {1'b0, write_count} - {1'b0, read_count_synced};
  assign occupancy         = write_distance[POINTER_BITS]
                             ? write_distance + (POINTER_BITS + 1)'(2 * EB_DEPTH)
                             : write_distance;

  always_ff @(posedge write_clk or negedge write_reset_n) begin
    if (!write_reset_n) begin
      write_space <= 1'b1;
    end else begin
      write_space <= (occupancy <= (POINTER_BITS + 1)'(EB_DEPTH - 2));
    end
  end

  // Bring the write pointer and the front end's state into the core clock
  for (genvar bit_index = 0; bit_index < POINTER_BITS; bit_index++) begin : g_write_sync
    sync_bit #(
      .RESET_VALUE (GRAY_FIRST[bit_index])
    ) u_sync (
      .clk   (read_clk),
      .rst_n (read_reset_n),
      .d     (write_gray[bit_index]),
      .q     (write_gray_synced[bit_index])
    );
  end

  sync_bit u_receive_sync (
    .clk   (read_clk),
    .rst_n (read_reset_n),
    .d     (receive_enabled),
    .q     (receive_up)
  );

  // Read straight from the array when the synchronized write pointer has moved
  assign read_valid      = receive_up && (write_gray_synced != read_gray);
  assign read_entry      = entries[read_index];
  assign read_count_next = (read_count == COUNT_LAST) ? COUNT_FIRST : read_count + 1'b1;

  // Map a synchronized write pointer to its array index
  assign write_count_synced = from_gray(write_gray_synced);
  assign resync_offset      = write_count_synced - COUNT_FIRST;

  // Advance the read pointer, or follow the write pointer while the receiver is in reset
  always_ff @(posedge read_clk or negedge read_reset_n) begin
    if (!read_reset_n) begin
      read_count <= COUNT_FIRST;
      read_gray  <= GRAY_FIRST;
      read_index <= '0;
    end else if (!receive_up) begin
      read_count <= write_count_synced;
      read_gray  <= write_gray_synced;
      read_index <= (resync_offset >= POINTER_BITS'(EB_DEPTH))
                    ? INDEX_BITS'(resync_offset - POINTER_BITS'(EB_DEPTH))
                    : INDEX_BITS'(resync_offset);
    end else if (read_valid) begin
      read_count <= read_count_next;
      read_gray  <= to_gray(read_count_next);
      read_index <= (read_index == INDEX_LAST) ? '0 : read_index + 1'b1;
    end
  end

endmodule
