// ---------------------------------------------------------------------------
// data_store.sv
// Payload cell store in four lanes of bank pairs
// ---------------------------------------------------------------------------
module data_store
  import ozieri_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         check_en,
  input  logic                         test_mode,
  input  logic                         sram_hold,

  // Cells from tlp_extract
  input  logic [4:0]                   cell_valid,
  input  logic [4:0][1:0]              cell_class,
  input  logic [4:0][127:0]            cell_data,
  input  logic [4:0]                   cell_drop,
  input  logic [4:0]                   cell_first,
  input  logic [4:0]                   cell_last,

  // Descriptors to hdr_store
  output logic [4:0]                   desc_valid,
  output logic [4:0][1:0]              desc_lane,
  output logic [4:0][LANES-1:0][6:0]   desc_row,

  // Reads from dispatch
  input  logic [LANES-1:0]             rd_en,
  input  logic [LANES-1:0][6:0]        rd_row,
  output logic [LANES-1:0][127:0]      rd_data,
  output logic [LANES-1:0][6:0]        next_row,

  output logic [9:0]                   sts_data_used
);

  // Cells that find their lane busy wait in place, one cycle in the stage
  // register and one more in the aged register, since a lane never holds
  // more than three cells at once.
  logic [4:0]                   cell_keep;
  logic [4:0][LANES-1:0]        cell_lane_hot;
  logic [4:0][2:0]              cell_rank_hot;
  logic [LANES-1:0][1:0]        lane_take;
  logic [4:0]                   cell_lead;
  logic [4:0][6:0]              cell_row;
  logic [LANES-1:0][2:0][6:0]   alloc_row;

  logic                         stage_clk;
  logic [4:0][127:0]            stage_data;
  logic [4:0]                   stage_wait;
  logic [4:0][LANES-1:0]        stage_lane_hot;
  logic [4:0]                   stage_keep;
  logic [4:0]                   stage_start;
  logic [4:0]                   stage_end;
  logic [4:0]                   stage_lead;
  logic [4:0][6:0]              stage_row;

  logic                         aged_clk;
  logic [4:0][127:0]            aged_data;
  logic [4:0]                   aged_wait;
  logic [4:0][LANES-1:0]        aged_lane_hot;
  logic [4:0]                   aged_link;

  logic [LANES-1:0]             lane_busy;
  logic [LANES-1:0][4:0]        pick_aged;
  logic [LANES-1:0][4:0]        pick_stage;
  logic [LANES-1:0][4:0]        pick_new;
  logic [4:0]                   written_aged;
  logic [4:0]                   written_stage;
  logic [4:0]                   written_new;
  logic [4:0]                   stage_left;

  logic [LANES-1:0]             wr_en;
  logic [LANES-1:0]             wr_link;
  logic [LANES-1:0][127:0]      wr_data;

  logic [LANES-1:0]             read_q;
  logic [2:0]                   taken;
  logic [2:0]                   freed;

  // ===========================================================================
  // Lane, rank, position and row of each arriving cell
  // ===========================================================================
  ds_lane_assign u_assign (
    .clk           (clk),
    .rst_n         (rst_n),
    .check_en      (check_en),
    .cell_valid    (cell_valid),
    .cell_class    (cell_class),
    .cell_drop     (cell_drop),
    .cell_keep     (cell_keep),
    .cell_lane_hot (cell_lane_hot),
    .cell_rank_hot (cell_rank_hot),
    .lane_take     (lane_take)
  );

  always_comb begin
    for (int j = 0; j < 5; j++) begin
      cell_row[j] = '0;
      for (int l = 0; l < LANES; l++) begin
        for (int k = 0; k < 3; k++) begin
          if (cell_lane_hot[j][l] && cell_rank_hot[j][k])
            cell_row[j] = cell_row[j] | alloc_row[l][k];
        end
      end
    end
  end

  // ===========================================================================
  // Bank writes
  // ===========================================================================
  // Each lane writes its oldest waiting cell: aged cells first, then stage
  // cells, then the first new cell of the lane.
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      logic found;
      found = 1'b0;
      for (int j = 0; j < 5; j++) begin
        pick_aged[l][j] = !found && aged_wait[j] && aged_lane_hot[j][l];
        found           = found || pick_aged[l][j];
      end
      for (int j = 0; j < 5; j++) begin
        pick_stage[l][j] = !found && stage_wait[j] && stage_lane_hot[j][l];
        found            = found || pick_stage[l][j];
      end
      lane_busy[l] = found;

      // First new cell of the lane, found from the lane bits rather than
      // from the rank, which settles later
      for (int j = 0; j < 5; j++) begin
        logic earlier;
        earlier = 1'b0;
        for (int i = 0; i < j; i++)
          earlier = earlier | (cell_keep[i] & cell_lane_hot[i][l]);
        pick_new[l][j] = !found && cell_keep[j] && cell_lane_hot[j][l] && !earlier;
      end
    end
  end

  // A lane writes when a cell waits for it or a new one arrives. The arrival
  // is taken from the lane bits directly rather than from the rank count,
  // which settles later.
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      logic arriving;
      arriving = 1'b0;
      for (int j = 0; j < 5; j++)
        arriving = arriving | (cell_keep[j] & cell_lane_hot[j][l]);
      wr_en[l]   = lane_busy[l] || arriving;
      wr_link[l] = |(pick_aged[l] & aged_link)
                 | |(pick_stage[l] & stage_keep & ~stage_lead)
                 | |(pick_new[l] & cell_keep & ~cell_lead);
      wr_data[l] = '0;
      for (int j = 0; j < 5; j++) begin
        wr_data[l] = wr_data[l]
                   | ({128{pick_aged[l][j]}} & aged_data[j])
                   | ({128{pick_stage[l][j]}} & stage_data[j])
                   | ({128{pick_new[l][j]}} & cell_data[j]);
      end
    end
  end

  always_comb begin
    written_aged  = '0;
    written_stage = '0;
    written_new   = '0;
    for (int l = 0; l < LANES; l++) begin
      written_aged  = written_aged | pick_aged[l];
      written_stage = written_stage | pick_stage[l];
      written_new   = written_new | pick_new[l];
    end
    stage_left = stage_wait & ~written_stage;
  end

  // ===========================================================================
  // Stage and aged registers
  // ===========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_wait <= '0;
      stage_keep <= '0;
      aged_wait  <= '0;
    end else begin
      stage_wait <= cell_keep & ~written_new;
      stage_keep <= cell_keep;
      aged_wait  <= stage_left;
    end
  end

  always_ff @(posedge clk) begin
    stage_lane_hot <= cell_lane_hot;
    stage_start    <= cell_valid & cell_first;
    stage_end      <= cell_keep & cell_last;
    stage_lead     <= cell_lead;
    stage_row      <= cell_row;
    aged_lane_hot  <= stage_lane_hot;
    aged_link      <= stage_keep & ~stage_lead;
  end

  clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (|cell_keep),
    .test_enable (test_mode),
    .gated_clk   (stage_clk)
  );

  clock_gate u_aged_gate (
    .clk         (clk),
    .enable      (|stage_left),
    .test_enable (test_mode),
    .gated_clk   (aged_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_data <= cell_data;
  end

  always_ff @(posedge aged_clk) begin
    aged_data <= stage_data;
  end

  // ===========================================================================
  // Descriptors
  // ===========================================================================
  ds_tlp_track u_track (
    .clk            (clk),
    .rst_n          (rst_n),
    .cell_valid     (cell_valid),
    .cell_keep      (cell_keep),
    .cell_first     (cell_first),
    .cell_last      (cell_last),
    .cell_lead      (cell_lead),
    .stage_start    (stage_start),
    .stage_end      (stage_end),
    .stage_lead     (stage_lead),
    .stage_lane_hot (stage_lane_hot),
    .stage_row      (stage_row),
    .desc_valid     (desc_valid),
    .desc_lane      (desc_lane),
    .desc_row       (desc_row)
  );

  // ===========================================================================
  // Lanes
  // ===========================================================================
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    ds_lane u_lane (
      .clk       (clk),
      .rst_n     (rst_n),
      .check_en  (check_en),
      .test_mode (test_mode),
      .sram_hold (sram_hold),
      .take      (lane_take[l]),
      .alloc_row (alloc_row[l]),
      .wr_en     (wr_en[l]),
      .wr_link   (wr_link[l]),
      .wr_data   (wr_data[l]),
      .rd_en     (rd_en[l]),
      .rd_row    (rd_row[l]),
      .rd_data   (rd_data[l]),
      .next_row  (next_row[l])
    );
  end

  // ===========================================================================
  // Cells in use
  // ===========================================================================
  // Reads are counted a cycle late, because rd_en settles late in the cycle.
  always_ff @(posedge clk) begin
    if (!rst_n)
      read_q <= '0;
    else
      read_q <= rd_en;
  end

  always_comb begin
    taken = '0;
    for (int j = 0; j < 5; j++)
      taken = taken + {2'd0, stage_keep[j]};
    freed = '0;
    for (int l = 0; l < LANES; l++)
      freed = freed + {2'd0, read_q[l]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      sts_data_used <= '0;
    else
      sts_data_used <= sts_data_used + {7'd0, taken} - {7'd0, freed};
  end

  // An aged cell that is not written now would be lost.
  always_ff @(posedge clk) begin
    if (rst_n && check_en)
      assert ((aged_wait & ~written_aged) == '0);
  end

endmodule
