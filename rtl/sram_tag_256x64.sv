// ---------------------------------------------------------------------------
// sram_tag_256x64.sv
// Tag table bank wrapper around fakeram_256x64
// ---------------------------------------------------------------------------
module sram_tag_256x64 (
  input  logic        clk,
  input  logic        hold,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wr_data,
  output logic [63:0] rd_data
);

  // hold is high during scan shift, so the macro stays deselected
  fakeram_256x64 u_macro (
    .rd_out  (rd_data),
    .wd_in   (wr_data),
    .addr_in (addr),
    .we_in   (we),
    .ce_in   (ce & ~hold),
    .clk     (clk)
  );

endmodule
