// ---------------------------------------------------------------------------
// ds_row_pick.sv
// Free row of each arriving cell
// ---------------------------------------------------------------------------
module ds_row_pick
  import ozieri_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  input  logic [4:0][LANES-1:0]      stage_lane_hot,
  input  logic [4:0][2:0]            stage_rank_hot,
  input  logic [LANES-1:0][3:0]      stage_take_hot,

  input  logic [LANES-1:0][2:0][6:0] free_row,
  input  logic [LANES-1:0][2:0]      free_count,

  output logic [4:0][6:0]            cell_row
);

  always_comb begin
    for (int j = 0; j < 5; j++) begin
      cell_row[j] = '0;
      for (int l = 0; l < LANES; l++) begin
        for (int r = 0; r < 3; r++) begin
          if (stage_lane_hot[j][l] && stage_rank_hot[j][r])
            cell_row[j] = cell_row[j] | free_row[l][r];
        end
      end
    end
  end

  // Prefetched rows ahead of demand
  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int l = 0; l < LANES; l++) begin
        assert (stage_take_hot[l] != 4'b0000);
        for (int n = 0; n < 4; n++) begin
          if (stage_take_hot[l][n])
            assert (3'(n) <= free_count[l]);
        end
      end
    end
  end

endmodule
