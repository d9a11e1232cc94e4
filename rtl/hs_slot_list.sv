// ---------------------------------------------------------------------------
// hs_slot_list.sv
// Free header rows of one macro
// ---------------------------------------------------------------------------
module hs_slot_list (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       check_en,

  input  logic       alloc,
  input  logic       free_en,
  input  logic [5:0] free_row,

  output logic       avail,
  output logic [5:0] row,
  output logic [6:0] free_slots
);

  logic [63:0]     bitmap;
  logic [63:0]     bitmap_next;
  logic [7:0]      group_any;
  logic [7:0]      group_first;
  logic [7:0][7:0] group_lowest;
  logic [63:0]     lowest;
  logic [5:0]      lowest_index;
  logic            found;
  logic            refill;

  // ===========================================================================
  // Lowest free row
  // ===========================================================================
  always_comb begin
    logic [7:0] groups_below;
    for (int g = 0; g < 8; g++) begin
      logic [7:0] below;
      group_any[g] = |bitmap[8*g +: 8];
      below        = {bitmap[8*g +: 7], 1'b0};
      for (int s = 1; s < 8; s = s * 2)
        below = below | (below << s);
      group_lowest[g] = bitmap[8*g +: 8] & ~below;
    end
    groups_below = {group_any[6:0], 1'b0};
    for (int s = 1; s < 8; s = s * 2)
      groups_below = groups_below | (groups_below << s);
    group_first = group_any & ~groups_below;
    found       = |group_any;
    for (int g = 0; g < 8; g++) begin
      for (int i = 0; i < 8; i++)
        lowest[8*g + i] = group_first[g] && group_lowest[g][i];
    end
    lowest_index = '0;
    for (int r = 0; r < 64; r++) begin
      if (lowest[r])
        lowest_index = lowest_index | 6'(r);
    end
  end

  // ===========================================================================
  // Prefetched row and bitmap
  // ===========================================================================
  assign refill = found && (!avail || alloc);

  // No free row means no lowest bit, so the clear skips found
  always_comb begin
    bitmap_next = bitmap;
    if (!avail || alloc)
      bitmap_next = bitmap_next & ~lowest;
    if (free_en)
      bitmap_next[free_row] = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bitmap     <= '1;
      avail      <= 1'b0;
      free_slots <= 7'd64;
    end else begin
      bitmap     <= bitmap_next;
      avail      <= refill || (avail && !alloc);
      free_slots <= free_slots - {6'd0, alloc} + {6'd0, free_en};
    end
  end

  always_ff @(posedge clk) begin
    if (refill)
      row <= lowest_index;
  end

  // A slot freed twice, or taken while none is prefetched
  always_ff @(posedge clk) begin
    if (rst_n && check_en) begin
      if (free_en)
        assert (!bitmap[free_row] && !(avail && row == free_row));
      if (alloc)
        assert (avail);
    end
  end

endmodule
