// ---------------------------------------------------------------------------
// ds_tlp_track.sv
// Cell position in its TLP and data descriptors
// ---------------------------------------------------------------------------
module ds_tlp_track
  import ozieri_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  // Arrival cycle
  input  logic [4:0]                 cell_valid,
  input  logic [4:0]                 cell_keep,
  input  logic [4:0]                 cell_first,
  input  logic [4:0]                 cell_last,
  output logic [4:0]                 cell_lead,

  // Cells of the arrival stage, with their rows
  input  logic [4:0]                 stage_start,
  input  logic [4:0]                 stage_end,
  input  logic [4:0]                 stage_lead,
  input  logic [4:0][LANES-1:0]      stage_lane_hot,
  input  logic [4:0][6:0]            stage_row,

  output logic [4:0]                 desc_valid,
  output logic [4:0][1:0]            desc_lane,
  output logic [4:0][LANES-1:0][6:0] desc_row
);

  // A TLP's cells are contiguous in the stream, so one TLP at a time is open
  // across a cycle boundary. Its first four cells are the lead cells, one in
  // each lane, and every later cell follows a chain link.
  logic [2:0]                 open_count;
  logic [2:0]                 open_count_next;

  logic [1:0]                 open_first_lane;
  logic [LANES-1:0][6:0]      open_first_row;
  logic [1:0]                 first_lane_next;
  logic [LANES-1:0][6:0]      first_row_next;
  logic [4:0]                 desc_valid_next;
  logic [4:0][1:0]            desc_lane_next;
  logic [4:0][LANES-1:0][6:0] desc_row_next;

  // ===========================================================================
  // Position in the TLP, saturated at four
  // ===========================================================================
  always_comb begin
    logic [2:0] count;
    count = open_count;
    for (int j = 0; j < 5; j++) begin
      if (cell_valid[j] && cell_first[j])
        count = 3'd0;
      cell_lead[j] = cell_keep[j] && count != 3'd4;
      if (cell_valid[j] && count != 3'd4)
        count = count + 3'd1;
      if (cell_valid[j] && cell_last[j])
        count = 3'd0;
    end
    open_count_next = count;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      open_count <= 3'd0;
    else
      open_count <= open_count_next;
  end

  // ===========================================================================
  // Descriptors
  // ===========================================================================
  // The first lane and first rows run along the stage in stream order. A
  // start replaces the lane, and a lead cell replaces the row of its lane.
  // A lane that the TLP never reaches keeps a stale row, which is never read.
  always_comb begin
    logic [1:0]            run_lane;
    logic [LANES-1:0][6:0] run_row;
    run_lane = open_first_lane;
    run_row  = open_first_row;
    for (int j = 0; j < 5; j++) begin
      if (stage_start[j])
        run_lane = {stage_lane_hot[j][3] | stage_lane_hot[j][2], stage_lane_hot[j][3] | stage_lane_hot[j][1]};
      for (int l = 0; l < LANES; l++) begin
        if (stage_lead[j] && stage_lane_hot[j][l])
          run_row[l] = stage_row[j];
      end
      desc_valid_next[j] = stage_end[j];
      desc_lane_next[j]  = run_lane;
      desc_row_next[j]   = run_row;
    end
    first_lane_next = run_lane;
    first_row_next  = run_row;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      desc_valid <= '0;
    else
      desc_valid <= desc_valid_next;
  end

  always_ff @(posedge clk) begin
    desc_lane       <= desc_lane_next;
    desc_row        <= desc_row_next;
    open_first_lane <= first_lane_next;
    open_first_row  <= first_row_next;
  end

endmodule
