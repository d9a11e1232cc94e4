// ---------------------------------------------------------------------------
// ds_free_rows.sv
// Free row bitmap and prefetch queue of one lane
// ---------------------------------------------------------------------------
module ds_free_rows
  import ozieri_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,

  input  logic [3:0]      take_hot,
  input  logic            free_en,
  input  logic [6:0]      free_row,

  output logic [2:0][6:0] row,
  output logic [2:0]      row_count
);

  // The bitmap is searched in two halves of 64 rows, each parking its
  // lowest free row in a spare register, so the search and the queue update
  // sit in different cycles.
  localparam int QUEUE_DEPTH = 4;
  localparam int HALF_ROWS   = LANE_ROWS / 2;

  logic [1:0][HALF_ROWS-1:0]   bitmap;
  logic [1:0][HALF_ROWS-1:0]   bitmap_next;
  logic [1:0][HALF_ROWS-1:0]   lowest;
  logic [1:0][5:0]             lowest_index;
  logic [1:0]                  found;
  logic [1:0]                  spare_valid;
  logic [1:0][5:0]             spare_row;
  logic [1:0]                  spare_load;
  logic [1:0]                  spare_used;

  logic [QUEUE_DEPTH-1:0][6:0] queue;
  logic [QUEUE_DEPTH-1:0][6:0] queue_next;
  logic [2:0]                  count;
  logic [2:0]                  kept;
  logic                        refill;
  logic [6:0]                  refill_row;

  assign row[0]    = queue[0];
  assign row[1]    = queue[1];
  assign row[2]    = queue[2];
  assign row_count = count;

  // ===========================================================================
  // Lowest free row of each half, one-hot in groups of eight
  // ===========================================================================
  always_comb begin
    for (int h = 0; h < 2; h++) begin
      logic [7:0] group_any;
      logic [7:0] groups_below;
      logic [7:0] group_first;
      for (int g = 0; g < 8; g++) begin
        logic [7:0] below;
        group_any[g] = |bitmap[h][8*g +: 8];
        below        = {bitmap[h][8*g +: 7], 1'b0};
        for (int s = 1; s < 8; s = s * 2)
          below = below | (below << s);
        lowest[h][8*g +: 8] = bitmap[h][8*g +: 8] & ~below;
      end
      groups_below = {group_any[6:0], 1'b0};
      for (int s = 1; s < 8; s = s * 2)
        groups_below = groups_below | (groups_below << s);
      group_first = group_any & ~groups_below;
      found[h]    = |group_any;
      for (int g = 0; g < 8; g++) begin
        if (!group_first[g])
          lowest[h][8*g +: 8] = 8'd0;
      end
      lowest_index[h] = '0;
      for (int r = 0; r < HALF_ROWS; r++) begin
        if (lowest[h][r])
          lowest_index[h] = lowest_index[h] | 6'(r);
      end
    end
  end

  // ===========================================================================
  // Spare rows and bitmap
  // ===========================================================================
  // Refill is decided on the registered count alone to keep the arrival
  // logic off this path. Four entries then cover three takes in one cycle
  // and k+2 takes in any k cycles.
  assign refill        = (|spare_valid) && count != 3'(QUEUE_DEPTH);
  assign spare_used[0] = refill && spare_valid[0];
  assign spare_used[1] = refill && !spare_valid[0];
  assign refill_row    = spare_valid[0] ? {1'b0, spare_row[0]} : {1'b1, spare_row[1]};

  // An empty half has no lowest bit, so the clear skips found
  always_comb begin
    for (int h = 0; h < 2; h++) begin
      spare_load[h]  = found[h] && (!spare_valid[h] || spare_used[h]);
      bitmap_next[h] = bitmap[h];
      if (!spare_valid[h] || spare_used[h])
        bitmap_next[h] = bitmap_next[h] & ~lowest[h];
      if (free_en && free_row[6] == h[0])
        bitmap_next[h][free_row[5:0]] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bitmap      <= '1;
      spare_valid <= 2'b00;
    end else begin
      bitmap      <= bitmap_next;
      spare_valid <= spare_load | (spare_valid & ~spare_used);
    end
  end

  always_ff @(posedge clk) begin
    for (int h = 0; h < 2; h++) begin
      if (spare_load[h])
        spare_row[h] <= lowest_index[h];
    end
  end

  // ===========================================================================
  // Prefetch queue
  // ===========================================================================
  always_comb begin
    kept = count;
    for (int n = 1; n < 4; n++) begin
      if (take_hot[n])
        kept = count - 3'(n);
    end
    for (int e = 0; e < QUEUE_DEPTH; e++) begin
      queue_next[e] = '0;
      for (int n = 0; n < 4; n++) begin
        if (take_hot[n])
          queue_next[e] = queue_next[e] | ((e + n < QUEUE_DEPTH) ? queue[(e + n) % QUEUE_DEPTH] : 7'd0);
      end
      if (refill && kept == 3'(e))
        queue_next[e] = refill_row;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      count <= 3'd0;
    else
      count <= kept + {2'd0, refill};
  end

  always_ff @(posedge clk) begin
    queue <= queue_next;
  end

  // Freeing a row that is already free means a double read
  always_ff @(posedge clk) begin
    if (rst_n && free_en) begin
      assert (!bitmap[free_row[6]][free_row[5:0]]);
      assert (!(spare_valid[free_row[6]] && spare_row[free_row[6]] == free_row[5:0]));
    end
  end

endmodule
