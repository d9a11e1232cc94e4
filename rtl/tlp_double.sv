// ---------------------------------------------------------------------------
// tlp_double.sv
// One pointer doubling step over TLP starts
// ---------------------------------------------------------------------------
module tlp_double (
  input  logic [15:0][15:0]  reach_in,
  input  logic [15:0][15:0]  jump_in,
  output logic [15:0][15:0]  reach_out,
  output logic [15:0][15:0]  jump_out
);

  // Starts only move forward, so row j draws on rows above j alone.
  always_comb begin
    for (int j = 0; j < 16; j++) begin
      logic [15:0] hops;
      logic [15:0] reach_row;
      logic [15:0] jump_row;

      hops      = jump_in[j];
      reach_row = reach_in[j];
      jump_row  = '0;
      for (int k = j + 1; k < 16; k++) begin
        reach_row = reach_row | ({16{hops[k]}} & reach_in[k]);
        jump_row  = jump_row  | ({16{hops[k]}} & jump_in[k]);
      end
      reach_out[j] = reach_row;
      jump_out[j]  = jump_row;
    end
  end

endmodule
