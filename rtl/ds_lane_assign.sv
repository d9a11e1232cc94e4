// ---------------------------------------------------------------------------
// ds_lane_assign.sv
// Lane rotation and lane rank of arriving cells
// ---------------------------------------------------------------------------
module ds_lane_assign
  import ozieri_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       check_en,

  input  logic [4:0]                 cell_valid,
  input  logic [4:0][1:0]            cell_class,
  input  logic [4:0]                 cell_drop,

  output logic [4:0]                 cell_keep,
  output logic [4:0][LANES-1:0]      cell_lane_hot,
  output logic [4:0][2:0]            cell_rank_hot,
  output logic [LANES-1:0][1:0]      lane_take
);

  logic [2:0][LANES-1:0]       rotation;
  logic [2:0][LANES-1:0]       rotation_next;
  logic [4:0][2:0]             is_class;
  logic [2:0][5:0][5:0]        class_before;
  logic [LANES-1:0][5:0][3:0]  lane_before;

  function automatic logic [LANES-1:0] rotate_lane(logic [LANES-1:0] lane_hot, int steps);
    return LANES'({lane_hot, lane_hot} >> (LANES - steps % LANES));
  endfunction

  assign cell_keep = cell_valid & ~cell_drop;

  always_comb begin
    for (int j = 0; j < 5; j++) begin
      for (int c = 0; c < 3; c++)
        is_class[j][c] = cell_valid[j] && cell_class[j] == 2'(c);
    end
  end

  // ===========================================================================
  // Lane of each cell
  // ===========================================================================
  // Dropped cells still advance their class rotation, because the credit
  // pool mirrors the rotation from the record cell counts.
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
        for (int n = 0; n < 5; n++) begin
          if (is_class[j][c] && class_before[c][j][n])
            cell_lane_hot[j] = cell_lane_hot[j] | rotate_lane(rotation[c], n);
        end
      end
    end
  end

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      rotation_next[c] = '0;
      for (int n = 0; n < 6; n++) begin
        if (class_before[c][5][n])
          rotation_next[c] = rotation_next[c] | rotate_lane(rotation[c], n);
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

  // ===========================================================================
  // Rank within the lane
  // ===========================================================================
  // A lane takes at most three cells a cycle, one from each class.
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_before[l][0] = 4'b0001;
      for (int j = 0; j < 5; j++) begin
        if (cell_keep[j] && cell_lane_hot[j][l])
          lane_before[l][j+1] = {lane_before[l][j][2:0], 1'b0};
        else
          lane_before[l][j+1] = lane_before[l][j];
      end
      lane_take[l] = {lane_before[l][5][2] | lane_before[l][5][3], lane_before[l][5][1] | lane_before[l][5][3]};
    end
  end

  always_comb begin
    for (int j = 0; j < 5; j++) begin
      cell_rank_hot[j] = '0;
      for (int l = 0; l < LANES; l++) begin
        if (cell_keep[j] && cell_lane_hot[j][l])
          cell_rank_hot[j] = cell_rank_hot[j] | lane_before[l][j][2:0];
      end
    end
  end

  // Arrival bound checks
  always_ff @(posedge clk) begin
    if (rst_n && check_en) begin
      for (int j = 0; j < 5; j++) begin
        if (cell_valid[j])
          assert (cell_class[j] != 2'd3);
      end
      for (int l = 0; l < LANES; l++)
        assert (lane_before[l][5] != 4'b0000);
    end
  end

endmodule
