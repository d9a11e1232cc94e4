// ---------------------------------------------------------------------------
// ds_chain_table.sv
// Next-row pointers of one lane
// ---------------------------------------------------------------------------
module ds_chain_table
  import ozieri_pkg::*;
(
  input  logic       clk,

  input  logic       wr_en,
  input  logic [6:0] wr_row,
  input  logic [6:0] wr_next,

  input  logic [6:0] rd_row,
  output logic [6:0] rd_next
);

  logic [LANE_ROWS-1:0][6:0] next_row;

  always_ff @(posedge clk) begin
    if (wr_en)
      next_row[wr_row] <= wr_next;
  end

  assign rd_next = next_row[rd_row];

endmodule
