// ---------------------------------------------------------------------------
// ds_free_rows.sv
// Held row map and lowest free row search of one lane
// ---------------------------------------------------------------------------
module ds_free_rows
  import ozieri_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 check_en,

  input  logic                 free_en,
  input  logic [LANE_ROWS-1:0] free_hot,

  input  logic                 take,
  output logic                 found,
  output logic [6:0]           found_row
);

  // A set bit is a row held by a cell or already in the lane's row queue.
  logic [LANE_ROWS-1:0] held;
  logic [LANE_ROWS-1:0] held_next;
  logic [LANE_ROWS-1:0] free;
  logic [15:0]          group_any;
  logic [15:0]          groups_below;
  logic [15:0]          group_first;
  logic [7:0]           group_bits;
  logic [7:0]           bits_below;
  logic [7:0]           bit_first;
  logic [LANE_ROWS-1:0] taken_hot;

  // ===========================================================================
  // Lowest free row, by group of eight
  // ===========================================================================
  assign free = ~held;

  always_comb begin
    for (int g = 0; g < 16; g++)
      group_any[g] = |free[8*g +: 8];
    groups_below = {group_any[14:0], 1'b0};
    for (int s = 1; s < 16; s = s * 2)
      groups_below = groups_below | (groups_below << s);
    group_first = group_any & ~groups_below;
    group_bits = '0;
    for (int g = 0; g < 16; g++)
      group_bits = group_bits | ({8{group_first[g]}} & free[8*g +: 8]);
    bits_below = {group_bits[6:0], 1'b0};
    for (int s = 1; s < 8; s = s * 2)
      bits_below = bits_below | (bits_below << s);
    bit_first = group_bits & ~bits_below;
  end

  always_comb begin
    found_row = '0;
    for (int g = 0; g < 16; g++) begin
      if (group_first[g])
        found_row[6:3] = found_row[6:3] | 4'(g);
    end
    for (int b = 0; b < 8; b++) begin
      if (bit_first[b])
        found_row[2:0] = found_row[2:0] | 3'(b);
    end
    for (int r = 0; r < LANE_ROWS; r++)
      taken_hot[r] = take && group_first[r / 8] && bit_first[r % 8];
  end

  assign found = |group_any;

  // ===========================================================================
  // Held rows
  // ===========================================================================
  always_comb begin
    for (int r = 0; r < LANE_ROWS; r++)
      held_next[r] = taken_hot[r] || (held[r] && !(free_en && free_hot[r]));
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      held <= '0;
    else
      held <= held_next;
  end

  // Freeing a row that is not held means a row was read twice.
  always_ff @(posedge clk) begin
    if (rst_n && check_en && free_en)
      assert ((free & free_hot) == '0);
  end

endmodule
