// ---------------------------------------------------------------------------
// ds_tlp_track.sv
// Open TLP rows, chain links and data descriptors
// ---------------------------------------------------------------------------
module ds_tlp_track
  import ozieri_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic [4:0]                cell_keep,
  input  logic [4:0]                cell_first,
  input  logic [4:0]                cell_last,
  input  logic [4:0][LANES-1:0]     cell_lane_hot,
  input  logic [4:0][6:0]           cell_row,

  output logic [4:0]                cell_link,
  output logic [LANES-1:0][6:0]     last_row,

  output logic [4:0]                desc_valid,
  output logic [4:0][1:0]           desc_lane,
  output logic [4:0][LANES-1:0][6:0] desc_row
);

  // The stream holds one TLP open at a time, because a TLP's cells are
  // contiguous in stream order. Cells of dropped TLPs never reach here.
  logic                       open;
  logic [1:0]                 open_first_lane;
  logic [2:0]                 open_count;
  logic [LANES-1:0][6:0]      open_first_row;
  logic [LANES-1:0][6:0]      open_last_row;
  logic [LANES-1:0]           open_has;
  logic [4:0][1:0]            cell_lane;

  logic [4:0]                 starts;
  logic [4:0]                 ends;
  logic [4:0]                 continues;
  logic [4:0][4:0]            same;
  logic [4:0]                 first_in_lane;

  logic [4:0]                 desc_valid_next;
  logic [4:0][1:0]            desc_lane_next;
  logic [4:0][LANES-1:0][6:0] desc_row_next;

  logic [4:0]                 final_member;
  logic                       final_new;
  logic                       open_next;
  logic [1:0]                 first_lane_next;
  logic [2:0]                 count_next;
  logic [LANES-1:0]           first_row_load;
  logic [LANES-1:0][6:0]      first_row_next;
  logic [LANES-1:0]           last_row_load;
  logic [LANES-1:0][6:0]      last_row_next;

  assign starts   = cell_keep & cell_first;
  assign ends     = cell_keep & cell_last;
  assign last_row = open_last_row;

  always_comb begin
    for (int j = 0; j < 5; j++)
      cell_lane[j] = {cell_lane_hot[j][3] | cell_lane_hot[j][2], cell_lane_hot[j][3] | cell_lane_hot[j][1]};
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      logic [1:0] distance;
      distance    = l[1:0] - open_first_lane;
      open_has[l] = {1'b0, distance} < open_count;
    end
  end

  // ===========================================================================
  // TLP membership
  // ===========================================================================
  // Cell i shares the TLP of cell j
  always_comb begin
    for (int j = 0; j < 5; j++) begin
      logic broken;
      broken       = 1'b0;
      continues[j] = cell_keep[j];
      for (int i = 0; i < 5; i++) begin
        if (i <= j && starts[i])
          continues[j] = 1'b0;
      end
      for (int i = 4; i >= 0; i--) begin
        same[j][i] = 1'b0;
        if (i <= j) begin
          if (i < j && ends[i])
            broken = 1'b1;
          same[j][i] = cell_keep[i] && cell_keep[j] && !broken;
          if (starts[i])
            broken = 1'b1;
        end
      end
    end
  end

  // Position of each cell in its TLP, saturated at 4
  always_comb begin
    for (int j = 0; j < 5; j++) begin
      logic [2:0] position;
      position = continues[j] ? open_count : 3'd0;
      for (int i = 0; i < 5; i++) begin
        if (i < j && same[j][i] && position != 3'd4)
          position = position + 3'd1;
      end
      first_in_lane[j] = position != 3'd4;
    end
  end

  // ===========================================================================
  // Chain links
  // ===========================================================================
  // Links from a TLP's fifth cell on
  always_comb begin
    for (int j = 0; j < 5; j++)
      cell_link[j] = cell_keep[j] && !first_in_lane[j];
  end

  // ===========================================================================
  // Descriptors
  // ===========================================================================
  always_comb begin
    for (int j = 0; j < 5; j++) begin
      desc_valid_next[j] = ends[j];
      desc_lane_next[j]  = continues[j] ? open_first_lane : 2'd0;
      for (int i = 0; i < 5; i++) begin
        if (i <= j && same[j][i] && starts[i])
          desc_lane_next[j] = cell_lane[i];
      end
      for (int l = 0; l < LANES; l++) begin
        desc_row_next[j][l] = (continues[j] && open_has[l]) ? open_first_row[l] : 7'd0;
        for (int i = 0; i < 5; i++) begin
          if (i <= j && same[j][i] && first_in_lane[i] && cell_lane_hot[i][l])
            desc_row_next[j][l] = desc_row_next[j][l] | cell_row[i];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      desc_valid <= '0;
    else
      desc_valid <= desc_valid_next;
  end

  always_ff @(posedge clk) begin
    desc_lane <= desc_lane_next;
    desc_row  <= desc_row_next;
  end

  // ===========================================================================
  // Open TLP state
  // ===========================================================================
  always_comb begin
    logic later_start;
    logic later_end;
    later_start = 1'b0;
    later_end   = 1'b0;
    for (int i = 4; i >= 0; i--) begin
      later_end       = later_end | ends[i];
      final_member[i] = cell_keep[i] && !later_start && !later_end;
      later_start     = later_start | starts[i];
    end
  end

  always_comb begin
    final_new       = |(final_member & starts);
    open_next       = (|cell_keep) ? (|final_member) : open;
    first_lane_next = open_first_lane;
    count_next      = final_new ? 3'd0 : open_count;
    for (int i = 0; i < 5; i++) begin
      if (final_member[i] && starts[i])
        first_lane_next = cell_lane[i];
      if (final_member[i] && count_next != 3'd4)
        count_next = count_next + 3'd1;
    end
    for (int l = 0; l < LANES; l++) begin
      first_row_load[l] = 1'b0;
      first_row_next[l] = 7'd0;
      last_row_load[l]  = 1'b0;
      last_row_next[l]  = 7'd0;
      for (int i = 0; i < 5; i++) begin
        logic latest;
        latest = final_member[i] && cell_lane_hot[i][l];
        for (int k = i + 1; k < 5; k++) begin
          if (final_member[k] && cell_lane_hot[k][l])
            latest = 1'b0;
        end
        if (final_member[i] && first_in_lane[i] && cell_lane_hot[i][l]) begin
          first_row_load[l] = 1'b1;
          first_row_next[l] = first_row_next[l] | cell_row[i];
        end
        if (latest) begin
          last_row_load[l] = 1'b1;
          last_row_next[l] = last_row_next[l] | cell_row[i];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open            <= 1'b0;
      open_first_lane <= 2'd0;
      open_count      <= 3'd0;
    end else begin
      open            <= open_next;
      open_first_lane <= first_lane_next;
      open_count      <= count_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (first_row_load[l])
        open_first_row[l] <= first_row_next[l];
      if (last_row_load[l])
        open_last_row[l] <= last_row_next[l];
    end
  end

  // Stream order check
  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int j = 0; j < 5; j++) begin
        if (continues[j])
          assert (open);
      end
    end
  end

endmodule
