// ---------------------------------------------------------------------------
// seq_models.sv
// Two-state models of the kit flops for Verilator
// ---------------------------------------------------------------------------
// The kit models these cells with UDP tables on per-cell delayed clocks,
// which Verilator turns into one trigger per flop, and a partition then
// does not build in useful time. These models clock on the pin itself.

`define SCAN_FLOP(name)                                      \
  module name (                                              \
    output logic QN,                                         \
    input  logic D,                                          \
    input  logic SE,                                         \
    input  logic SI,                                         \
    input  logic CLK                                         \
  );                                                         \
    always_ff @(posedge CLK) QN <= ~(SE ? SI : D);           \
  endmodule

`SCAN_FLOP(SDFHx1_ASAP7_75t_R)
`SCAN_FLOP(SDFHx2_ASAP7_75t_R)
`SCAN_FLOP(SDFHx3_ASAP7_75t_R)
`SCAN_FLOP(SDFHx4_ASAP7_75t_R)

// Set wins over reset, as in the kit's table
module DFFASRHQNx1_ASAP7_75t_R (
  output logic QN,
  input  logic D,
  input  logic RESETN,
  input  logic SETN,
  input  logic CLK
);

  always_ff @(posedge CLK or negedge RESETN or negedge SETN) begin
    if (!SETN) begin
      QN <= 1'b0;
    end else if (!RESETN) begin
      QN <= 1'b1;
    end else begin
      QN <= ~D;
    end
  end

endmodule
