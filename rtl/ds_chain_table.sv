// ---------------------------------------------------------------------------
// ds_chain_table.sv
// Next-row pointers of one lane
// ---------------------------------------------------------------------------
module ds_chain_table
  import ozieri_pkg::*;
(
  input  logic                 clk,
  input  logic                 test_mode,

  input  logic                 wr_en,
  input  logic [6:0]           wr_row,
  input  logic [6:0]           wr_next,

  input  logic [LANE_ROWS-1:0] rd_hot,
  output logic [6:0]           rd_next
);

  logic [7:0]                  wr_low_hot;
  logic [15:0]                 wr_high_hot;
  logic [LANE_ROWS-1:0]        row_clk;
  logic [6:0]                  next_row [LANE_ROWS];

  // ===========================================================================
  // Rows behind their own clock gates
  // ===========================================================================
  // Each row loads the shared write bus only when its gate opens, so no row
  // needs a hold multiplexer. Pointers are stored inverted because the
  // library flop drives only QN, which then feeds the read without an
  // inverter per bit.
  always_comb begin
    for (int a = 0; a < 8; a++)
      wr_low_hot[a] = wr_en && wr_row[2:0] == 3'(a);
    for (int b = 0; b < 16; b++)
      wr_high_hot[b] = wr_row[6:3] == 4'(b);
  end

  for (genvar r = 0; r < LANE_ROWS; r++) begin : g_row
    clock_gate u_gate (
      .clk         (clk),
      .enable      (wr_low_hot[r % 8] && wr_high_hot[r / 8]),
      .test_enable (test_mode),
      .gated_clk   (row_clk[r])
    );

    logic [6:0] stored;

    always_ff @(posedge row_clk[r]) begin
      stored <= ~wr_next;
    end

    assign next_row[r] = stored;
  end

  // ===========================================================================
  // Read
  // ===========================================================================
  always_comb begin
    rd_next = '0;
    for (int r = 0; r < LANE_ROWS; r++)
      rd_next = rd_next | ({7{rd_hot[r]}} & ~next_row[r]);
  end

endmodule
