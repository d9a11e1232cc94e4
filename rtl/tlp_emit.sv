// ---------------------------------------------------------------------------
// tlp_emit.sv
// Payload cells and header records from one beat
// ---------------------------------------------------------------------------
module tlp_emit (
  input  logic                clk,
  input  logic                rst_n,

  input  logic                scan_valid,
  input  logic                scan_short,
  input  logic [511:0]        scan_data,
  input  logic [15:0][3:0]    scan_hdr_keep,

  input  logic [18:0]         walk_cell_start,
  input  logic [18:0]         walk_cell_first,
  input  logic [18:0]         walk_cell_last,
  input  logic [18:0]         walk_cell_drop,
  input  logic [18:0][1:0]    walk_cell_class,
  input  logic [18:0]         walk_payload,

  input  logic [15:0]         walk_window,
  input  logic [4:0]          walk_record,
  input  logic [4:0][2:0]     walk_record_slot,
  input  logic [4:0][3:0]     walk_record_keep,
  input  logic [4:0][6:0]     walk_record_dw_len,
  input  logic [4:0][1:0]     walk_record_class,
  input  logic [4:0]          walk_record_ro,
  input  logic [4:0]          walk_record_ido,
  input  logic [4:0]          walk_record_malformed,

  input  logic                walk_cont_record,
  input  logic [2:0]          walk_cont_slot,
  input  logic [3:0]          walk_held,
  input  logic                walk_capture,
  input  logic [5:0]          walk_capture_group,

  output logic [4:0]          cell_valid,
  output logic [4:0][1:0]     cell_class,
  output logic [4:0][127:0]   cell_data,
  output logic [4:0]          cell_drop,
  output logic [4:0]          cell_first,
  output logic [4:0]          cell_last,

  output logic [5:0]          rec_valid,
  output logic [5:0][255:0]   rec_hdr,
  output logic [5:0][3:0]     rec_hdr_dw,
  output logic [5:0][1:0]     rec_class,
  output logic [5:0]          rec_ro,
  output logic [5:0]          rec_ido,
  output logic [5:0][15:0]    rec_id,
  output logic [5:0][6:0]     rec_dw_len,
  output logic [5:0][4:0]     rec_cells,
  output logic [5:0]          rec_malformed,
  output logic [5:0][2:0]     rec_last_cell
);

  // Header DWs of the open TLP, and the last three stream DWs of the
  // previous beat for a cell that straddles the beat boundary
  logic [7:0][31:0]    open_hdr;
  logic [2:0][31:0]    tail;

  logic [15:0][31:0]   word;
  logic [21:0][31:0]   stream;
  logic [21:0]         stream_payload;

  logic [4:0]          next_cell_valid;
  logic [4:0][1:0]     next_cell_class;
  logic [4:0][127:0]   next_cell_data;
  logic [4:0]          next_cell_drop;
  logic [4:0]          next_cell_first;
  logic [4:0]          next_cell_last;

  logic [5:0][7:0][31:0] window;
  logic [7:0][31:0]    merged;

  logic                unused_nop;
  logic                unused_trailer;
  logic [10:0]         unused_data_dw;
  logic [15:0]         unused_tlp_dw_hot;
  logic [3:0]          cont_hdr_dw;
  logic [6:0]          cont_dw_len;
  logic [1:0]          cont_class;
  logic                cont_ro;
  logic                cont_ido;
  logic                cont_malformed;
  logic [3:0]          cont_keep;

  logic [5:0]          next_rec_valid;
  logic [5:0][255:0]   next_rec_hdr;
  logic [5:0][3:0]     next_rec_hdr_dw;
  logic [5:0][1:0]     next_rec_class;
  logic [5:0]          next_rec_ro;
  logic [5:0]          next_rec_ido;
  logic [5:0][15:0]    next_rec_id;
  logic [5:0][6:0]     next_rec_dw_len;
  logic [5:0][4:0]     next_rec_cells;
  logic [5:0]          next_rec_malformed;
  logic [5:0][2:0]     next_rec_last_cell;

  logic [7:0][31:0]    capture_hdr;

  assign word = scan_data;

  // Stream positions -3 to 18 of this beat
  always_comb begin
    for (int x = 0; x < 22; x++) begin
      if (x < 3) begin
        stream[x]         = tail[x];
        stream_payload[x] = 1'b1;
      end else if (x < 19) begin
        stream[x]         = word[x-3];
        stream_payload[x] = walk_payload[x-3];
      end else begin
        stream[x]         = '0;
        stream_payload[x] = walk_payload[x-3];
      end
    end
  end

  // ===========================================================================
  // Cells
  // ===========================================================================
  // Cell slot g takes the cell whose first DW is at position 4g-3 to 4g.
  // Cells of one beat start at least four DW apart, so a slot never has two.
  always_comb begin
    for (int g = 0; g < 5; g++) begin
      logic [3:0][31:0] cell_dw;

      next_cell_valid[g] = 1'b0;
      next_cell_class[g] = '0;
      next_cell_drop[g]  = 1'b0;
      next_cell_first[g] = 1'b0;
      next_cell_last[g]  = 1'b0;
      cell_dw            = '0;
      for (int i = 4 * g; i < 4 * g + 4 && i < 19; i++) begin
        next_cell_valid[g] = next_cell_valid[g] | walk_cell_start[i];
        next_cell_class[g] = next_cell_class[g] | walk_cell_class[i];
        next_cell_drop[g]  = next_cell_drop[g]  | walk_cell_drop[i];
        next_cell_first[g] = next_cell_first[g] | walk_cell_first[i];
        next_cell_last[g]  = next_cell_last[g]  | walk_cell_last[i];
        for (int d = 0; d < 4; d++) begin
          logic take;

          take       = walk_cell_start[i] && (d == 0 || stream_payload[i+d]);
          cell_dw[d] = cell_dw[d] | ({32{take}} & stream[i+d]);
        end
      end
      next_cell_data[g] = cell_dw;
    end
  end

  // ===========================================================================
  // Header records
  // ===========================================================================
  // Header window of the TLP starting in each group of three positions,
  // zero past its header
  always_comb begin
    for (int g = 0; g < 6; g++) begin
      logic [7:0][31:0] rows;

      rows = '0;
      for (int j = 3 * g; j < 3 * g + 3 && j < 16; j++) begin
        for (int d = 0; d < 8; d++) begin
          if (j + d < 16)
            rows[d] = rows[d] | ({32{walk_window[j] && 4'(d) < scan_hdr_keep[j]}} & word[j+d]);
        end
      end
      window[g] = rows;
    end
  end

  // Open TLP header, completed with the DWs of this beat
  // open_hdr is zero past the header already, since it was captured from a
  // window.
  always_comb begin
    for (int d = 0; d < 8; d++) begin
      merged[d] = open_hdr[d];
      for (int held = 1; held <= d; held++) begin
        if (walk_held == 4'(held))
          merged[d] = 4'(d) < cont_keep ? word[d-held] : '0;
      end
    end
  end

  tlp_decode u_cont_decode (
    .dw0        (open_hdr[0]),
    .nop        (unused_nop),
    .hdr_dw     (cont_hdr_dw),
    .trailer    (unused_trailer),
    .data_dw    (unused_data_dw),
    .payload_dw (cont_dw_len),
    .tlp_dw_hot (unused_tlp_dw_hot),
    .tlp_class  (cont_class),
    .ro         (cont_ro),
    .ido        (cont_ido),
    .malformed  (cont_malformed)
  );

  assign cont_keep = cont_hdr_dw > 4'd8 ? 4'd8 : cont_hdr_dw;

  // Slot 0 is the TLP continued from the previous beat, slot 1+g the TLP
  // starting in DW 3g to 3g+2 of this beat.
  always_comb begin
    next_rec_valid[0]     = walk_cont_record;
    next_rec_hdr_dw[0]    = cont_keep;
    next_rec_class[0]     = cont_class;
    next_rec_ro[0]        = cont_ro;
    next_rec_ido[0]       = cont_ido;
    next_rec_dw_len[0]    = cont_dw_len;
    next_rec_malformed[0] = cont_malformed;
    next_rec_last_cell[0] = walk_cont_slot;
    next_rec_hdr[0]       = merged;

    for (int g = 0; g < 5; g++) begin
      next_rec_valid[g+1]     = walk_record[g];
      next_rec_hdr_dw[g+1]    = walk_record_keep[g];
      next_rec_class[g+1]     = walk_record_class[g];
      next_rec_ro[g+1]        = walk_record_ro[g];
      next_rec_ido[g+1]       = walk_record_ido[g];
      next_rec_dw_len[g+1]    = walk_record_dw_len[g];
      next_rec_malformed[g+1] = walk_record_malformed[g];
      next_rec_last_cell[g+1] = walk_record_slot[g];
      next_rec_hdr[g+1]       = window[g];
    end

    // Requester ID in header bytes 4-5, completer ID in bytes 8-9
    for (int k = 0; k < 6; k++) begin
      logic [15:0] id_bytes;

      if (next_rec_class[k] == 2'd2)
        id_bytes = 16'(next_rec_hdr[k] >> 64);
      else
        id_bytes = 16'(next_rec_hdr[k] >> 32);
      next_rec_id[k]    = {id_bytes[7:0], id_bytes[15:8]};
      next_rec_cells[k] = 5'((next_rec_dw_len[k] + 7'd3) >> 2);
    end
  end

  // Header kept for a TLP whose record comes in a later beat
  always_comb begin
    capture_hdr = '0;
    for (int g = 0; g < 6; g++)
      capture_hdr = capture_hdr | ({256{walk_capture_group[g]}} & window[g]);
  end

  always_ff @(posedge clk) begin
    if (scan_valid) begin
      open_hdr <= walk_capture ? capture_hdr : merged;
      tail     <= scan_short ? word[10:8] : word[15:13];
    end
  end

  // ===========================================================================
  // Output registers
  // ===========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cell_valid <= '0;
      rec_valid  <= '0;
    end else begin
      cell_valid <= scan_valid ? next_cell_valid : '0;
      rec_valid  <= scan_valid ? next_rec_valid : '0;
    end
  end

  always_ff @(posedge clk) begin
    cell_class    <= next_cell_class;
    cell_data     <= next_cell_data;
    cell_drop     <= next_cell_drop;
    cell_first    <= next_cell_first;
    cell_last     <= next_cell_last;
    rec_hdr       <= next_rec_hdr;
    rec_hdr_dw    <= next_rec_hdr_dw;
    rec_class     <= next_rec_class;
    rec_ro        <= next_rec_ro;
    rec_ido       <= next_rec_ido;
    rec_id        <= next_rec_id;
    rec_dw_len    <= next_rec_dw_len;
    rec_cells     <= next_rec_cells;
    rec_malformed <= next_rec_malformed;
    rec_last_cell <= next_rec_last_cell;
  end

  // One cell start at most in each slot
  always_ff @(posedge clk) begin
    if (rst_n && scan_valid) begin
      for (int g = 0; g < 4; g++)
        assert ((walk_cell_start[4*g +: 4] & (walk_cell_start[4*g +: 4] - 4'd1)) == '0);
      assert ((walk_cell_start[18:16] & (walk_cell_start[18:16] - 3'd1)) == '0);
    end
  end

endmodule
