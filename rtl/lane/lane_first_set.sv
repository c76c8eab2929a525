// Lowest set bit

module lane_first_set #(
  parameter int WIDTH = 56
) (
  input  logic [WIDTH-1:0] bits,
  output logic [5:0]       index
);

  // Search in groups of eight to keep the priority chains short
  localparam int GROUPS = (WIDTH + 7) / 8;

  logic [8*GROUPS-1:0] padded;
  logic [GROUPS-1:0]   group_found;
  logic [2:0]          group_index [GROUPS];

  assign padded = {{(8 * GROUPS - WIDTH){1'b0}}, bits};

  // Find the lowest bit inside each group
  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      group_found[group] = |padded[8*group +: 8];
      group_index[group] = 3'd0;
      for (int position = 7; position >= 0; position--) begin
        if (padded[8*group + position]) begin
          group_index[group] = 3'(position);
        end
      end
    end
  end

  // Take the lowest group that has one
  always_comb begin
    index = '0;
    for (int group = GROUPS - 1; group >= 0; group--) begin
      if (group_found[group]) begin
        index = {3'(group), group_index[group]};
      end
    end
  end

endmodule
