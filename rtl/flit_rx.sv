// ---------------------------------------------------------------------------
// flit_rx.sv
// Flit beat input register and beat count
// ---------------------------------------------------------------------------
module flit_rx (
  input  logic          clk,
  input  logic          rst_n,

  input  logic          flit_valid,
  input  logic [511:0]  flit_data,
  input  logic          ready,

  output logic          beat_valid,
  output logic [1:0]    beat_num,
  output logic [511:0]  beat_data
);

  logic flit_valid_q;
  logic ready_q;

  // Input register
  always_ff @(posedge clk) begin
    if (!rst_n)
      flit_valid_q <= 1'b0;
    else
      flit_valid_q <= flit_valid;
  end

  // A beat presented while fc_ready is low is dropped, so nothing is taken
  // while the logic behind the port is still coming out of reset.
  always_ff @(posedge clk) begin
    if (!rst_n)
      ready_q <= 1'b0;
    else
      ready_q <= ready;
  end

  assign beat_valid = flit_valid_q & ready_q;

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
