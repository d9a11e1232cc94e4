// ---------------------------------------------------------------------------
// data_store.sv
// Payload cell store in four lanes of bank pairs
// ---------------------------------------------------------------------------
module data_store
  import ozieri_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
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

  logic [4:0]                   cell_keep;
  logic [4:0][LANES-1:0]        cell_lane_hot;
  logic [4:0][2:0]              cell_rank_hot;
  logic [LANES-1:0][2:0][4:0]   lane_pick;
  logic [LANES-1:0][3:0]        take_hot;

  logic [4:0]                   stage_keep;
  logic [4:0][LANES-1:0]        stage_lane_hot;
  logic [4:0][2:0]              stage_rank_hot;
  logic [LANES-1:0][2:0][4:0]   stage_pick;
  logic [LANES-1:0][3:0]        stage_take_hot;
  logic [4:0]                   stage_first;
  logic [4:0]                   stage_last;
  logic [4:0][127:0]            stage_data;

  logic [4:0][6:0]              cell_row;
  logic [4:0]                   cell_link;
  logic [LANES-1:0][6:0]        last_row;

  logic [LANES-1:0][2:0][6:0]   free_row;
  logic [LANES-1:0][2:0]        free_count;

  logic [2:0]                   taken;
  logic [2:0]                   freed;

  // ===========================================================================
  // Arrival cycle: lane and rank of each cell
  // ===========================================================================
  ds_lane_assign u_assign (
    .clk           (clk),
    .rst_n         (rst_n),
    .cell_valid    (cell_valid),
    .cell_class    (cell_class),
    .cell_drop     (cell_drop),
    .cell_keep     (cell_keep),
    .cell_lane_hot (cell_lane_hot),
    .cell_rank_hot (cell_rank_hot),
    .lane_pick     (lane_pick),
    .take_hot      (take_hot)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_keep     <= '0;
      stage_pick     <= '0;
      stage_take_hot <= {LANES{4'b0001}};
    end else begin
      stage_keep     <= cell_keep;
      stage_pick     <= lane_pick;
      stage_take_hot <= take_hot;
    end
  end

  always_ff @(posedge clk) begin
    stage_lane_hot <= cell_lane_hot;
    stage_rank_hot <= cell_rank_hot;
    stage_first    <= cell_first;
    stage_last     <= cell_last;
    stage_data     <= cell_data;
  end

  // ===========================================================================
  // Second cycle: rows, chain links and descriptors
  // ===========================================================================
  ds_row_pick u_pick (
    .clk            (clk),
    .rst_n          (rst_n),
    .stage_lane_hot (stage_lane_hot),
    .stage_rank_hot (stage_rank_hot),
    .stage_take_hot (stage_take_hot),
    .free_row       (free_row),
    .free_count     (free_count),
    .cell_row       (cell_row)
  );

  ds_tlp_track u_track (
    .clk            (clk),
    .rst_n          (rst_n),
    .cell_keep      (stage_keep),
    .cell_first     (stage_first),
    .cell_last      (stage_last),
    .cell_lane_hot  (stage_lane_hot),
    .cell_row       (cell_row),
    .cell_link      (cell_link),
    .last_row       (last_row),
    .desc_valid     (desc_valid),
    .desc_lane      (desc_lane),
    .desc_row       (desc_row)
  );

  // ===========================================================================
  // Lanes
  // ===========================================================================
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    ds_lane u_lane (
      .clk            (clk),
      .rst_n          (rst_n),
      .sram_hold      (sram_hold),
      .take_hot       (stage_take_hot[l]),
      .free_row       (free_row[l]),
      .free_count     (free_count[l]),
      .stage_pick     (stage_pick[l]),
      .stage_data     (stage_data),
      .cell_link      (cell_link),
      .last_row       (last_row[l]),
      .rd_en          (rd_en[l]),
      .rd_row         (rd_row[l]),
      .rd_data        (rd_data[l]),
      .next_row       (next_row[l])
    );
  end

  // ===========================================================================
  // Cells in use
  // ===========================================================================
  always_comb begin
    taken = '0;
    for (int j = 0; j < 5; j++)
      taken = taken + {2'd0, stage_keep[j]};
    freed = '0;
    for (int l = 0; l < LANES; l++)
      freed = freed + {2'd0, rd_en[l]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      sts_data_used <= '0;
    else
      sts_data_used <= sts_data_used + {7'd0, taken} - {7'd0, freed};
  end

endmodule
