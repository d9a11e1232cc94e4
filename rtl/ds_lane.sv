// ---------------------------------------------------------------------------
// ds_lane.sv
// One 16-byte lane with row queue, bank pair and chain
// ---------------------------------------------------------------------------
module ds_lane
  import ozieri_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 check_en,
  input  logic                 test_mode,
  input  logic                 sram_hold,

  // Rows for the cells arriving this cycle, by rank
  input  logic [1:0]           take,
  output logic [2:0][6:0]      alloc_row,

  // Oldest waiting cell of the lane
  input  logic                 wr_en,
  input  logic                 wr_link,
  input  logic [127:0]         wr_data,

  input  logic                 rd_en,
  input  logic [6:0]           rd_row,
  output logic [127:0]         rd_data,
  output logic [6:0]           next_row
);

  // The queue holds the rows of the lane's waiting cells at its head,
  // followed by up to four prefetched free rows. Cells are written in
  // arrival order, so the head row is always the row of the cell written.
  localparam int QUEUE_DEPTH = 6;
  localparam int SPARE_ROWS  = 4;

  logic [QUEUE_DEPTH-1:0][6:0] queue;
  logic [QUEUE_DEPTH-1:0][6:0] queue_next;
  logic [2:0]                  count;
  logic [2:0]                  count_next;
  logic [1:0]                  waiting;
  logic [2:0]                  waiting_next;
  logic [2:0]                  spare;
  logic                        refill;
  logic                        found;
  logic [6:0]                  found_row;

  logic [6:0]                  last_row;
  logic [LANE_ROWS-1:0]        rd_hot;

  // ===========================================================================
  // Row queue
  // ===========================================================================
  // Refill looks at the registered spare count only. With four spare rows
  // and one refill a cycle, any k cycles (at most k+2 cells) find rows.
  assign spare  = count - {1'b0, waiting};
  assign refill = found && spare < 3'(SPARE_ROWS);

  always_comb begin
    for (int k = 0; k < 3; k++)
      alloc_row[k] = queue[{1'b0, waiting} + 3'(k)];
  end

  assign waiting_next = {1'b0, waiting} + {1'b0, take} - {2'b00, wr_en};
  assign count_next   = count - {2'b00, wr_en} + {2'b00, refill};

  always_comb begin
    for (int e = 0; e < QUEUE_DEPTH; e++) begin
      queue_next[e] = queue[e];
      if (wr_en)
        queue_next[e] = (e + 1 < QUEUE_DEPTH) ? queue[e + 1] : '0;
      if (refill && (wr_en ? count == 3'(e + 1) : count == 3'(e)))
        queue_next[e] = found_row;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count   <= '0;
      waiting <= '0;
    end else begin
      count   <= count_next;
      waiting <= waiting_next[1:0];
    end
  end

  always_ff @(posedge clk) begin
    queue <= queue_next;
  end

  ds_free_rows u_free (
    .clk       (clk),
    .rst_n     (rst_n),
    .check_en  (check_en),
    .free_en   (rd_en),
    .free_hot  (rd_hot),
    .take      (refill),
    .found     (found),
    .found_row (found_row)
  );

  // ===========================================================================
  // Bank pair
  // ===========================================================================
  sram_data_128x64 u_bank_low (
    .clk     (clk),
    .hold    (sram_hold),
    .wr_en   (wr_en),
    .wr_addr (queue[0]),
    .wr_data (wr_data[63:0]),
    .rd_en   (rd_en),
    .rd_addr (rd_row),
    .rd_data (rd_data[63:0])
  );

  sram_data_128x64 u_bank_high (
    .clk     (clk),
    .hold    (sram_hold),
    .wr_en   (wr_en),
    .wr_addr (queue[0]),
    .wr_data (wr_data[127:64]),
    .rd_en   (rd_en),
    .rd_addr (rd_row),
    .rd_data (rd_data[127:64])
  );

  // ===========================================================================
  // Chain pointers
  // ===========================================================================
  // A linked cell follows the lane's previous write, because a TLP's cells
  // are contiguous and each lane writes in arrival order. The link lands
  // with the bank write, so it is in place before the row can be read.
  always_ff @(posedge clk) begin
    if (wr_en)
      last_row <= queue[0];
  end

  always_comb begin
    for (int r = 0; r < LANE_ROWS; r++)
      rd_hot[r] = rd_row == 7'(r);
  end

  ds_chain_table u_chain (
    .clk       (clk),
    .test_mode (test_mode),
    .wr_en     (wr_en && wr_link),
    .wr_row    (last_row),
    .wr_next   (queue[0]),
    .rd_hot    (rd_hot),
    .rd_next   (next_row)
  );

  // ===========================================================================
  // Checks
  // ===========================================================================
  always_ff @(posedge clk) begin
    if (rst_n && check_en) begin
      assert (spare >= {1'b0, take});
      assert (waiting_next <= 3'd2);
      assert (!(waiting != 2'd0 && !wr_en));
      if (rd_en) begin
        for (int e = 0; e < QUEUE_DEPTH; e++)
          assert (!(3'(e) < count && queue[e] == rd_row));
      end
    end
  end

endmodule
