// ---------------------------------------------------------------------------
// ds_lane_assign.sv
// Lane rotation and lane rank of arriving cells
// ---------------------------------------------------------------------------
module ds_lane_assign
  import ozieri_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  input  logic [4:0]                 cell_valid,
  input  logic [4:0][1:0]            cell_class,
  input  logic [4:0]                 cell_drop,

  output logic [4:0]                 cell_keep,
  output logic [4:0][LANES-1:0]      cell_lane_hot,
  output logic [4:0][2:0]            cell_rank_hot,
  output logic [LANES-1:0][2:0][4:0] lane_pick,
  output logic [LANES-1:0][3:0]      take_hot
);

  // One-hot counts and lanes
  logic [2:0][LANES-1:0]       rotation;
  logic [2:0][LANES-1:0]       rotation_next;
  logic [4:0][2:0]             is_class;
  logic [2:0][5:0][5:0]        class_before;
  logic [LANES-1:0][5:0][5:0]  lane_before;
  logic [4:0][5:0]             rank_full;

  assign cell_keep = cell_valid & ~cell_drop;

  always_comb begin
    for (int j = 0; j < 5; j++) begin
      for (int c = 0; c < 3; c++)
        is_class[j][c] = cell_valid[j] && cell_class[j] == c[1:0];
    end
  end

  // ===========================================================================
  // Lane of each cell
  // ===========================================================================
  // A dropped cell still takes its place in the rotation, because the
  // credit pool mirrors the rotation from record cell counts.
  always_comb begin
    for (int c = 0; c < 3; c++) begin
      class_before[c][0] = 6'b000001;
      for (int j = 0; j < 5; j++)
        class_before[c][j+1] = is_class[j][c] ? {class_before[c][j][4:0], 1'b0} : class_before[c][j];
    end
  end

  always_comb begin
    for (int j = 0; j < 5; j++) begin
      cell_lane_hot[j] = '0;
      for (int c = 0; c < 3; c++) begin
        logic [LANES-1:0] turned;
        turned = '0;
        for (int n = 0; n < 6; n++) begin
          if (class_before[c][j][n])
            turned = turned | LANES'((rotation[c] << (n % LANES)) | (rotation[c] >> (LANES - n % LANES)));
        end
        if (is_class[j][c])
          cell_lane_hot[j] = cell_lane_hot[j] | turned;
      end
    end
  end

  // ===========================================================================
  // Rank within the lane
  // ===========================================================================
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_before[l][0] = 6'b000001;
      for (int j = 0; j < 5; j++) begin
        if (cell_keep[j] && cell_lane_hot[j][l])
          lane_before[l][j+1] = {lane_before[l][j][4:0], 1'b0};
        else
          lane_before[l][j+1] = lane_before[l][j];
      end
      take_hot[l] = lane_before[l][5][3:0];
    end
  end

  // Cell j has at most j cells ahead of it, so rank k comes from j >= k
  always_comb begin
    for (int j = 0; j < 5; j++) begin
      rank_full[j] = '0;
      for (int l = 0; l < LANES; l++) begin
        if (cell_lane_hot[j][l])
          rank_full[j] = rank_full[j] | lane_before[l][j];
      end
      cell_rank_hot[j] = cell_keep[j] ? rank_full[j][2:0] : 3'b000;
    end
    for (int l = 0; l < LANES; l++) begin
      for (int k = 0; k < 3; k++) begin
        for (int j = 0; j < 5; j++)
          lane_pick[l][k][j] = j >= k && cell_keep[j] && cell_lane_hot[j][l] && lane_before[l][j][k];
      end
    end
  end

  // ===========================================================================
  // Rotation pointers
  // ===========================================================================
  always_comb begin
    for (int c = 0; c < 3; c++) begin
      rotation_next[c] = '0;
      for (int n = 0; n < 6; n++) begin
        if (class_before[c][5][n])
          rotation_next[c] = rotation_next[c]
                           | LANES'((rotation[c] << (n % LANES)) | (rotation[c] >> (LANES - n % LANES)));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int c = 0; c < 3; c++)
        rotation[c] <= LANES'(1);
    end else begin
      rotation <= rotation_next;
    end
  end

  // Arrival bound checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int j = 0; j < 5; j++) begin
        if (cell_valid[j])
          assert (cell_class[j] != 2'd3);
        if (cell_keep[j])
          assert (rank_full[j][5:3] == 3'b000);
      end
    end
  end

endmodule
