// ---------------------------------------------------------------------------
// flit_rx.sv
// Flit beat input register and beat count
// ---------------------------------------------------------------------------
module flit_rx (
  input  logic          clk,
  input  logic          rst_n,

  input  logic          flit_valid,
  input  logic [511:0]  flit_data,

  output logic          beat_valid,
  output logic [1:0]    beat_num,
  output logic [511:0]  beat_data
);

  // Input register
  always_ff @(posedge clk) begin
    if (!rst_n)
      beat_valid <= 1'b0;
    else
      beat_valid <= flit_valid;
  end

  always_ff @(posedge clk) begin
    beat_data <= flit_data;
  end

  // Beat count
  // The count advances behind the input register, so that the flit pins
  // reach flops with no logic in front of them.
  always_ff @(posedge clk) begin
    if (!rst_n)
      beat_num <= 2'd0;
    else if (beat_valid)
      beat_num <= beat_num + 2'd1;
  end

endmodule
