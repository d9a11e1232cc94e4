// ---------------------------------------------------------------------------
// sram_data_128x64.sv
// Data bank wrapper around fakeregfile_128x64
// ---------------------------------------------------------------------------
module sram_data_128x64 (
  input  logic        clk,
  input  logic        hold,
  input  logic        wr_en,
  input  logic [6:0]  wr_addr,
  input  logic [63:0] wr_data,
  input  logic        rd_en,
  input  logic [6:0]  rd_addr,
  output logic [63:0] rd_data
);

  // hold is high during scan shift, so both ports stay idle while chains move
  fakeregfile_128x64 u_macro (
    .rdata_out (rd_data),
    .wdata_in  (wr_data),
    .raddr_in  (rd_addr),
    .waddr_in  (wr_addr),
    .wmask_in  ({64{1'b1}}),
    .wen_in    (wr_en & ~hold),
    .ren_in    (rd_en & ~hold),
    .wclk      (clk),
    .rclk      (clk)
  );

endmodule
