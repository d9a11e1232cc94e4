// ---------------------------------------------------------------------------
// cp_intake.sv
// Credit consumption and release counts per class and lane
// ---------------------------------------------------------------------------
module cp_intake
  import ozieri_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  // Header records from tlp_extract
  input  logic [5:0]                    rec_valid,
  input  logic [5:0][1:0]               rec_class,
  input  logic [5:0][8:0]               rec_cells,
  input  logic [5:0]                    rec_malformed,

  // Last beat of a TLP sent by dispatch
  input  logic                          rel_valid,
  input  logic [1:0]                    rel_class,
  input  logic [4:0]                    rel_cells,
  input  logic [1:0]                    rel_lane,

  // Consumption by this cycle's records
  output logic [2:0][2:0]               hdr_taken,
  output logic [2:0][4:1]               data_arriving,

  // Consumption by last cycle's records, and returns
  output logic [2:0][8:0]               data_taken,
  output logic [2:0][2:0]               hdr_freed,
  output logic [2:0][LANES-1:0][6:0]    data_freed,
  output logic                          stored_empty
);

  // ===========================================================================
  // Records: class totals and lane of each record's first cell
  // ===========================================================================
  logic [5:0][2:0]      rec_is;
  logic [2:0][1:0]      mirror;
  logic [5:0][1:0]      rec_start;
  logic [2:0][2:0]      hdr_count;
  logic [2:0][8:0]      data_count;
  logic [5:0]           rec_good;
  logic [2:0]           good_count;
  logic [6:0]           good_cells;

  always_comb begin
    for (int k = 0; k < 6; k++)
      for (int c = 0; c < 3; c++)
        rec_is[k][c] = rec_valid[k] && rec_class[k] == 2'(c);
  end

  // Every record advances its class rotation by its cells, malformed ones
  // too, the same way data_store does.
  always_comb begin
    for (int k = 0; k < 6; k++) begin
      rec_start[k] = '0;
      for (int c = 0; c < 3; c++)
        if (rec_class[k] == 2'(c))
          rec_start[k] = mirror[c];
      for (int j = 0; j < k; j++)
        if (rec_valid[j] && rec_class[j] == rec_class[k])
          rec_start[k] = rec_start[k] + rec_cells[j][1:0];
    end
  end

  assign rec_good = rec_valid & ~rec_malformed;

  always_comb begin
    good_count = '0;
    good_cells = '0;
    for (int c = 0; c < 3; c++) begin
      hdr_count[c]  = '0;
      data_count[c] = '0;
      for (int k = 0; k < 6; k++) begin
        hdr_count[c]  = hdr_count[c]  + 3'(rec_is[k][c]);
        data_count[c] = data_count[c] + (rec_is[k][c] ? rec_cells[k] : 9'd0);
      end
    end
    for (int k = 0; k < 6; k++) begin
      good_count = good_count + {2'd0, rec_good[k]};
      good_cells = good_cells + (rec_good[k] ? 7'(rec_cells[k]) : 7'd0);
    end
  end

  assign hdr_taken = hdr_count;

  // The next cycle's grants reach four lanes at most beyond the room that
  // data_out leaves, so no more than four credits of this cycle's records
  // count there. They are kept as thermometers saturating at 4 (bit i set
  // for at least i), and a sum of two is an AND-OR, which keeps the full
  // count of data_count off the path into the pool's grant state.
  function automatic logic [4:1] reach_sum(input logic [4:1] a, input logic [4:1] b);
    for (int m = 1; m <= 4; m++) begin
      reach_sum[m] = a[m] | b[m];
      for (int i = 1; i < m; i++)
        reach_sum[m] = reach_sum[m] | (a[i] & b[m - i]);
    end
  endfunction

  always_comb begin
    logic [5:0][4:1] reach;
    logic [2:0][4:1] pairs;
    for (int c = 0; c < 3; c++) begin
      for (int k = 0; k < 6; k++)
        for (int i = 1; i <= 4; i++)
          reach[k][i] = rec_is[k][c] && rec_cells[k] >= 9'(i);
      for (int p = 0; p < 3; p++)
        pairs[p] = reach_sum(reach[2 * p], reach[2 * p + 1]);
      data_arriving[c] = reach_sum(reach_sum(pairs[0], pairs[1]), pairs[2]);
    end
  end

  // ===========================================================================
  // First stage register
  // ===========================================================================
  logic [5:0]           drop_valid;
  logic [5:0][1:0]      drop_class;
  logic [5:0][8:0]      drop_cells;
  logic [5:0][1:0]      drop_start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mirror     <= '0;
      drop_valid <= '0;
      data_taken <= '0;
    end else begin
      for (int c = 0; c < 3; c++)
        mirror[c] <= mirror[c] + data_count[c][1:0];
      drop_valid <= rec_valid & rec_malformed;
      data_taken <= data_count;
    end
  end

  always_ff @(posedge clk) begin
    drop_class <= rec_class;
    drop_cells <= rec_cells;
    drop_start <= rec_start;
  end

  // ===========================================================================
  // Returns per class and lane
  // ===========================================================================
  // n cells from lane s put n/4 rows in every lane and one more in the first
  // n mod 4 lanes from s
  function automatic logic [6:0] rows_in_lane(input logic [8:0] cells,
                                             input logic [1:0] start,
                                             input logic [1:0] lane);
    logic [1:0] offset;
    offset       = lane - start;
    rows_in_lane = cells[8:2] + 7'(offset < cells[1:0]);
  endfunction

  // Rows per lane of each dropped record, in a register of their own ahead
  // of the sums
  logic [5:0][2:0]            drop_hit;
  logic [5:0][LANES-1:0][6:0] drop_rows;
  logic                       sent_counted;
  logic [4:0]                 sent_cells;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_hit     <= '0;
      sent_counted <= 1'b0;
    end else begin
      for (int k = 0; k < 6; k++)
        for (int c = 0; c < 3; c++)
          drop_hit[k][c] <= drop_valid[k] && drop_class[k] == 2'(c);
      sent_counted <= rel_valid;
    end
  end

  always_ff @(posedge clk) begin
    sent_cells <= rel_cells;
    for (int l = 0; l < LANES; l++)
      for (int k = 0; k < 6; k++)
        drop_rows[k][l] <= rows_in_lane(drop_cells[k], drop_start[k], 2'(l));
  end

  logic [2:0][2:0]            hdr_count_freed;
  logic [2:0][LANES-1:0][6:0] data_count_freed;

  // Seven terms a class and lane, added as a tree. The dispatch return
  // enters straight from the dispatch register, so data_freed carries it in
  // the cycle after rel_valid.
  always_comb begin
    for (int c = 0; c < 3; c++) begin
      logic [6:0]      hits;
      logic [6:0][6:0] rows;
      hits[6] = rel_valid && rel_class == 2'(c);
      for (int k = 0; k < 6; k++)
        hits[k] = drop_hit[k][c];
      hdr_count_freed[c] = 3'(hits[0]) + 3'(hits[1]) + 3'(hits[2]) + 3'(hits[3]) +
                           3'(hits[4]) + 3'(hits[5]) + 3'(hits[6]);
      for (int l = 0; l < LANES; l++) begin
        for (int k = 0; k < 6; k++)
          rows[k] = hits[k] ? drop_rows[k][l] : 7'd0;
        rows[6] = hits[6] ? rows_in_lane(9'(rel_cells), rel_lane, 2'(l)) : 7'd0;
        data_count_freed[c][l] = ((rows[0] + rows[1]) + (rows[2] + rows[3])) +
                                 ((rows[4] + rows[5]) + rows[6]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hdr_freed  <= '0;
      data_freed <= '0;
    end else begin
      hdr_freed  <= hdr_count_freed;
      data_freed <= data_count_freed;
    end
  end

  // ===========================================================================
  // TLPs stored, for the idle status
  // ===========================================================================
  logic [7:0] stored_hdr;
  logic [9:0] stored_data;
  logic [2:0] good_count_q;
  logic [6:0] good_cells_q;

  // Counted a cycle late, from registers, with the records of that cycle
  // still held in the first-stage registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      good_count_q <= '0;
      good_cells_q <= '0;
      stored_hdr   <= '0;
      stored_data  <= '0;
      stored_empty <= 1'b1;
    end else begin
      good_count_q <= good_count;
      good_cells_q <= good_cells;
      stored_hdr   <= stored_hdr + 8'(good_count_q) - 8'(sent_counted);
      stored_data  <= stored_data + 10'(good_cells_q) - (sent_counted ? 10'(sent_cells) : 10'd0);
      stored_empty <= stored_hdr == '0 && stored_data == '0 && good_count_q == '0 &&
                      rec_valid == '0;
    end
  end

endmodule
