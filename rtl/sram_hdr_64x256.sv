// ---------------------------------------------------------------------------
// sram_hdr_64x256.sv
// Header macro wrapper around fakeram7_64x256
// ---------------------------------------------------------------------------
module sram_hdr_64x256 (
  input  logic         clk,
  input  logic         hold,
  input  logic         ce,
  input  logic         we,
  input  logic [5:0]   addr,
  input  logic [255:0] wr_data,
  output logic [255:0] rd_data
);

  // hold is high during scan shift, so the macro stays deselected
  fakeram7_64x256 u_macro (
    .rd_out  (rd_data),
    .wd_in   (wr_data),
    .addr_in (addr),
    .we_in   (we),
    .ce_in   (ce & ~hold),
    .clk     (clk)
  );

endmodule
