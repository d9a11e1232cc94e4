// ---------------------------------------------------------------------------
// clock_mux.sv
// Static clock select for test mode
// ---------------------------------------------------------------------------
module clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic select,
  output logic clk_out
);

  logic select_n;

  assign select_n = ~select;

  // The kit has no mux cell, so an AO22 passes the clock. Both legs are one
  // non-inverting stage with matched arcs. The select is a static mode pin, so
  // no glitch-free switch is built: change it only while the clocks are idle.
  AO22x2_ASAP7_75t_R u_ao22 (
    .A1 (clk0),
    .A2 (select_n),
    .B1 (clk1),
    .B2 (select),
    .Y  (clk_out)
  );

endmodule
