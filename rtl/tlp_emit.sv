// ---------------------------------------------------------------------------
// tlp_emit.sv
// Payload cells, records and header DWs of one beat
// ---------------------------------------------------------------------------
module tlp_emit (
  input  logic                clk,
  input  logic                rst_n,

  input  logic                scan_valid,
  input  logic                scan_short,
  input  logic [511:0]        scan_data,

  input  logic [4:0]          walk_cell_valid,
  input  logic [4:0][1:0]     walk_cell_offset,
  input  logic [4:0][3:0]     walk_cell_keep,
  input  logic [4:0]          walk_cell_first,
  input  logic [4:0]          walk_cell_last,
  input  logic [4:0]          walk_cell_drop,
  input  logic [4:0][1:0]     walk_cell_class,

  input  logic [4:0]          walk_record,
  input  logic [4:0][2:0]     walk_record_slot,
  input  logic [4:0][3:0]     walk_record_keep,
  input  logic [4:0][2:0]     walk_record_cells,
  input  logic [4:0][1:0]     walk_record_class,
  input  logic [4:0]          walk_record_malformed,

  input  logic                walk_cont_record,
  input  logic [2:0]          walk_cont_slot,
  input  logic [3:0]          walk_cont_keep,
  input  logic [8:0]          walk_cont_cells,
  input  logic [1:0]          walk_cont_class,
  input  logic                walk_cont_malformed,

  input  logic [15:0]         walk_hdr_mask,
  input  logic [15:0][3:0]    walk_hdr_rank,
  input  logic [4:0]          walk_hdr_count,

  output logic [4:0]          cell_valid,
  output logic [4:0][1:0]     cell_class,
  output logic [4:0][127:0]   cell_data,
  output logic [4:0]          cell_drop,
  output logic [4:0]          cell_first,
  output logic [4:0]          cell_last,

  output logic [5:0]          rec_valid,
  output logic [5:0][3:0]     rec_hdr_dw,
  output logic [5:0][1:0]     rec_class,
  output logic [5:0][8:0]     rec_cells,
  output logic [5:0]          rec_malformed,
  output logic [5:0][2:0]     rec_last_cell,

  output logic [511:0]        hdr_data,
  output logic [15:0]         hdr_mask,
  output logic [15:0][3:0]    hdr_rank,
  output logic [4:0]          hdr_count
);

  // Last three stream DWs of the previous beat, for a cell that straddles
  // the beat boundary
  logic [2:0][31:0]    tail;

  logic [15:0][31:0]   word;
  logic [22:0][31:0]   stream;
  logic [4:0][127:0]   next_cell_data;

  logic [5:0]          next_rec_valid;
  logic [5:0][3:0]     next_rec_hdr_dw;
  logic [5:0][1:0]     next_rec_class;
  logic [5:0][8:0]     next_rec_cells;
  logic [5:0]          next_rec_malformed;
  logic [5:0][2:0]     next_rec_last_cell;

  assign word = scan_data;

  // Stream positions -3 to 19 of this beat
  always_comb begin
    for (int x = 0; x < 23; x++) begin
      if (x < 3)
        stream[x] = tail[x];
      else if (x < 19)
        stream[x] = word[x-3];
      else
        stream[x] = '0;
    end
  end

  // ===========================================================================
  // Cells
  // ===========================================================================
  // Cell slot g takes the cell whose first DW is at position 4g-3 to 4g, and
  // DWs past the payload are zero.
  always_comb begin
    for (int g = 0; g < 5; g++) begin
      logic [3:0][31:0] cell_dw;

      cell_dw = '0;
      for (int o = 0; o < 4; o++) begin
        for (int d = 0; d < 4; d++) begin
          if (walk_cell_offset[g] == 2'(o) && walk_cell_keep[g][d])
            cell_dw[d] = cell_dw[d] | stream[4*g+o+d];
        end
      end
      next_cell_data[g] = cell_dw;
    end
  end

  // ===========================================================================
  // Header records
  // ===========================================================================
  // Slot 0 is the TLP continued from the previous beat, slot 1+g the TLP
  // starting in DW 3g to 3g+2 of this beat.
  always_comb begin
    next_rec_valid[0]     = walk_cont_record;
    next_rec_hdr_dw[0]    = walk_cont_keep;
    next_rec_class[0]     = walk_cont_class;
    next_rec_cells[0]     = walk_cont_cells;
    next_rec_malformed[0] = walk_cont_malformed;
    next_rec_last_cell[0] = walk_cont_slot;

    for (int g = 0; g < 5; g++) begin
      next_rec_valid[g+1]     = walk_record[g];
      next_rec_hdr_dw[g+1]    = walk_record_keep[g];
      next_rec_class[g+1]     = walk_record_class[g];
      next_rec_cells[g+1]     = 9'(walk_record_cells[g]);
      next_rec_malformed[g+1] = walk_record_malformed[g];
      next_rec_last_cell[g+1] = walk_record_slot[g];
    end
  end

  always_ff @(posedge clk) begin
    if (scan_valid)
      tail <= scan_short ? word[10:8] : word[15:13];
  end

  // ===========================================================================
  // Output registers
  // ===========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cell_valid <= '0;
      rec_valid  <= '0;
      hdr_mask   <= '0;
      hdr_count  <= '0;
    end else begin
      cell_valid <= scan_valid ? walk_cell_valid : '0;
      rec_valid  <= scan_valid ? next_rec_valid : '0;
      hdr_mask   <= scan_valid ? walk_hdr_mask : '0;
      hdr_count  <= scan_valid ? walk_hdr_count : '0;
    end
  end

  always_ff @(posedge clk) begin
    cell_class    <= walk_cell_class;
    cell_data     <= next_cell_data;
    cell_drop     <= walk_cell_drop;
    cell_first    <= walk_cell_first;
    cell_last     <= walk_cell_last;
    rec_hdr_dw    <= next_rec_hdr_dw;
    rec_class     <= next_rec_class;
    rec_cells     <= next_rec_cells;
    rec_malformed <= next_rec_malformed;
    rec_last_cell <= next_rec_last_cell;
    hdr_data      <= scan_data;
    hdr_rank      <= walk_hdr_rank;
  end

endmodule
