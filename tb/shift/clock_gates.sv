// ---------------------------------------------------------------------------
// clock_gates.sv
// Behavioural models of the kit clock gates in the netlists
// ---------------------------------------------------------------------------

// The enable latch is transparent while the clock is low.
`define CLOCK_GATE(cell) \
module cell ( \
  input  logic CLK, \
  input  logic ENA, \
  input  logic SE, \
  output logic GCLK \
); \
  logic enable_latch; \
  always_latch begin \
    if (!CLK) begin \
      enable_latch = ENA | SE; \
    end \
  end \
  assign GCLK = CLK & enable_latch; \
endmodule

`CLOCK_GATE(ICGx1_ASAP7_75t_R)
`CLOCK_GATE(ICGx5_ASAP7_75t_R)
`CLOCK_GATE(ICGx5_ASAP7_75t_L)
`CLOCK_GATE(ICGx5_ASAP7_75t_SL)

`undef CLOCK_GATE
