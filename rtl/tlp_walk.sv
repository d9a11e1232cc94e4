// ---------------------------------------------------------------------------
// tlp_walk.sv
// TLP starts, open TLP carry and record selects
// ---------------------------------------------------------------------------
module tlp_walk (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                check_en,

  input  logic                scan_valid,
  input  logic                scan_short,
  input  logic                scan_next_short,
  input  logic [511:0]        scan_data,
  input  logic [15:0]         scan_stored,
  input  logic [15:0]         scan_exit,
  input  logic [15:0][10:0]   scan_rest,
  input  logic [15:0][4:0]    scan_pay_start,
  input  logic [15:0][6:0]    scan_pay_end,
  input  logic [15:0]         scan_record,
  input  logic [15:0][2:0]    scan_last_slot,
  input  logic [15:0][3:0]    scan_hdr_keep,
  input  logic [15:0][2:0]    scan_cells,
  input  logic [15:0][1:0]    scan_class,
  input  logic [15:0]         scan_malformed,
  input  logic [15:0][15:0]   scan_reach,

  // Cell slot g, first DW at stream position 4g - 3 + offset
  output logic [4:0]          walk_cell_valid,
  output logic [4:0][1:0]     walk_cell_offset,
  output logic [4:0][3:0]     walk_cell_keep,
  output logic [4:0]          walk_cell_first,
  output logic [4:0]          walk_cell_last,
  output logic [4:0]          walk_cell_drop,
  output logic [4:0][1:0]     walk_cell_class,

  // Records of TLPs starting in this beat
  output logic [4:0]          walk_record,
  output logic [4:0][2:0]     walk_record_slot,
  output logic [4:0][3:0]     walk_record_keep,
  output logic [4:0][2:0]     walk_record_cells,
  output logic [4:0][1:0]     walk_record_class,
  output logic [4:0]          walk_record_malformed,

  // Record of the TLP continued from the previous beat
  output logic                walk_cont_record,
  output logic [2:0]          walk_cont_slot,
  output logic [3:0]          walk_cont_keep,
  output logic [8:0]          walk_cont_cells,
  output logic [1:0]          walk_cont_class,
  output logic                walk_cont_malformed,

  // Header DWs of stored TLPs in this beat, with their order among them
  output logic [15:0]         walk_hdr_mask,
  output logic [15:0][3:0]    walk_hdr_rank,
  output logic [4:0]          walk_hdr_count
);

  // Open TLP carried between beats
  // The payload start is kept relative to the beat in which it was last
  // written, and the beat length is taken off as the next beat arrives. The
  // payload end is formed again for each beat from the length left.
  logic [10:0]         cont_rest;
  logic [15:0]         cont_origin;
  logic [7:0]          cont_start;
  logic [7:0]          cont_end;
  logic                cont_trailer;
  logic [1:0]          cont_class;
  logic                cont_malformed;
  logic [3:0]          cont_keep;
  logic [10:0]         cont_data_dw;
  logic [2:0]          cont_hdr_rest;

  logic signed [8:0]   limit;
  logic                cont_open;
  logic                start_here;
  logic signed [8:0]   cont_pay_start;
  logic signed [8:0]   cont_pay_end;
  logic signed [8:0]   next_pay_start;
  logic signed [7:0]   next_pay_end;
  logic [10:0]         next_rest;
  logic                next_trailer;

  logic [10:0]         pass_rest;
  logic [15:0]         pass_origin;
  logic [15:0]         start;
  logic [15:0]         exit_start;
  logic [10:0]         exit_rest;
  logic [3:0]          exit_pos;
  logic [4:0]          exit_start_pos;
  logic [31:0]         exit_dw0;
  logic                exit_trailer;
  logic [10:0]         exit_data_dw;
  logic [1:0]          exit_class;
  logic                exit_malformed;
  logic                exit_stored;
  logic [3:0]          exit_keep;
  logic [4:0]          exit_hdr_sum;
  logic [2:0]          exit_hdr_rest;
  logic [15:0]         exit_origin;

  logic                cont_data;
  logic signed [8:0]   cont_last_cell;

  logic [15:0][3:0]    prefix_1;
  logic [15:0][3:0]    prefix_2;
  logic [15:0][3:0]    prefix_4;
  logic [15:0][3:0]    prefix_8;
  logic [15:0][4:0]    prefix_16;

  assign limit      = scan_short ? 9'sd11 : 9'sd16;
  assign cont_open  = cont_rest != 11'd0;
  assign start_here = cont_origin != '0;

  // Payload bounds of the open TLP, relative to this beat
  // The start stops between -104 and -101, far below any cell, with its two
  // low bits kept, because they place the cells of a payload that runs on
  // for many beats. The end is the length left less the trailer, and it is
  // held at 127 while further away, where no compare below can tell it apart.
  assign cont_pay_start = signed'(9'({cont_start[7], cont_start}));
  assign cont_pay_end   = signed'(9'({cont_end[7], cont_end}));

  always_comb begin
    if (start_here) begin
      next_pay_start = signed'(9'({4'd0, exit_start_pos})) - limit;
      next_rest      = exit_rest;
      next_trailer   = exit_trailer;
    end else begin
      next_pay_start = cont_pay_start - limit;
      next_rest      = pass_rest;
      next_trailer   = cont_trailer;
    end
    if (next_pay_start < -9'sd100)
      next_pay_start = {7'b1100110, next_pay_start[1:0]};
    if (next_rest[10:7] != 4'd0)
      next_pay_end = 8'sd127;
    else
      next_pay_end = signed'({1'b0, next_rest[6:0]}) - 8'(next_trailer);
  end

  // Start set, read from the reach row of the first start
  always_comb begin
    start = '0;
    for (int k = 0; k < 16; k++)
      start = start | ({16{cont_origin[k]}} & scan_reach[k]);
    exit_start = start & scan_exit;
  end

  // ===========================================================================
  // Cells
  // ===========================================================================
  // Payloads are at least three header DW apart, so the four positions of a
  // cell slot meet the payload of one TLP at most, and one of the four has
  // that payload's phase. A cell of the open TLP that ended with the previous
  // beat was sent then, so the open TLP adds cells only while its payload
  // reaches this beat.
  always_comb begin
    for (int g = 0; g < 5; g++) begin
      logic signed [8:0] low;
      logic signed [8:0] high;
      logic signed [8:0] owner_start;
      logic signed [8:0] owner_end;
      logic [1:0]        owner_class;
      logic              owner_malformed;
      logic              owned;
      logic signed [8:0] position;

      low  = 9'(4 * g - 3);
      high = 9'(4 * g);

      owned           = cont_open && cont_pay_end > 9'sd0 && cont_pay_end > low && cont_pay_start <= high
                     && cont_pay_start < cont_pay_end;
      owner_start     = owned ? cont_pay_start : '0;
      owner_end       = owned ? cont_pay_end : '0;
      owner_class     = owned ? cont_class : '0;
      owner_malformed = owned && cont_malformed;
      for (int j = 0; j + 3 <= 4 * g && j < 16; j++) begin
        logic take;

        take = start[j] && scan_pay_start[j] <= 5'(4 * g) && 9'(scan_pay_end[j]) > low
            && 7'(scan_pay_start[j]) < scan_pay_end[j];
        owned           = owned | take;
        owner_start     = owner_start | ({9{take}} & 9'(scan_pay_start[j]));
        owner_end       = owner_end   | ({9{take}} & 9'(scan_pay_end[j]));
        owner_class     = owner_class | ({2{take}} & scan_class[j]);
        owner_malformed = owner_malformed | (take && scan_malformed[j]);
      end

      walk_cell_offset[g] = 2'(owner_start[1:0] + 2'd3);
      position            = low + 9'(walk_cell_offset[g]);
      walk_cell_valid[g]  = owned && position >= owner_start && position < owner_end
                         && (position + 9'sd4 <= limit || owner_end <= limit);
      walk_cell_first[g]  = walk_cell_valid[g] && position == owner_start;
      walk_cell_last[g]   = walk_cell_valid[g] && position + 9'sd4 >= owner_end;
      walk_cell_drop[g]   = walk_cell_valid[g] && owner_malformed;
      walk_cell_class[g]  = {2{walk_cell_valid[g]}} & owner_class;
      for (int d = 0; d < 4; d++)
        walk_cell_keep[g][d] = walk_cell_valid[g] && position + 9'(d) < owner_end;
    end
  end

  // ===========================================================================
  // Records
  // ===========================================================================
  // Starts other than NOPs are at least three DW apart, so each group of
  // three positions holds at most one record.
  always_comb begin
    for (int g = 0; g < 5; g++) begin
      walk_record[g]           = 1'b0;
      walk_record_slot[g]      = '0;
      walk_record_keep[g]      = '0;
      walk_record_cells[g]     = '0;
      walk_record_class[g]     = '0;
      walk_record_malformed[g] = 1'b0;
      for (int j = 3 * g; j < 3 * g + 3; j++) begin
        logic take;

        take = start[j] && scan_record[j];
        walk_record[g]           = walk_record[g] | take;
        walk_record_slot[g]      = walk_record_slot[g]      | ({3{take}} & scan_last_slot[j]);
        walk_record_keep[g]      = walk_record_keep[g]      | ({4{take}} & scan_hdr_keep[j]);
        walk_record_cells[g]     = walk_record_cells[g]     | ({3{take}} & scan_cells[j]);
        walk_record_class[g]     = walk_record_class[g]     | ({2{take}} & scan_class[j]);
        walk_record_malformed[g] = walk_record_malformed[g] | (take && scan_malformed[j]);
      end
    end
  end

  // Record of the open TLP
  always_comb begin
    cont_data        = cont_pay_end > cont_pay_start;
    walk_cont_record = cont_open && (cont_data ? cont_pay_end >= 9'sd1 && cont_pay_end <= limit
                                               : cont_pay_start >= 9'sd1 && cont_pay_start <= limit);
    cont_last_cell   = cont_pay_end - 9'sd1 - signed'(9'({7'd0, 2'(cont_pay_end - cont_pay_start - 9'sd1)}));
    walk_cont_slot   = 3'(5'(cont_last_cell + 9'sd3) >> 2);
  end

  assign walk_cont_keep      = cont_keep;
  assign walk_cont_cells     = 9'((cont_data_dw + 11'd3) >> 2);
  assign walk_cont_class     = cont_class;
  assign walk_cont_malformed = cont_malformed;

  // ===========================================================================
  // Header DWs
  // ===========================================================================
  // A header runs over at most eight DW, so a position is covered by a start
  // no more than seven DW before it, or by the tail of the open TLP's header.
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      walk_hdr_mask[i] = 4'(i) < {1'b0, cont_hdr_rest};
      for (int j = i - 7; j <= i; j++) begin
        if (j >= 0)
          walk_hdr_mask[i] = walk_hdr_mask[i]
                           | (start[j] && scan_stored[j] && 4'(i - j) < scan_hdr_keep[j]);
      end
      if (9'(i) >= limit)
        walk_hdr_mask[i] = 1'b0;
    end
  end

  // Order among the header DWs, as a prefix count in four levels
  always_comb begin
    for (int i = 0; i < 16; i++)
      prefix_1[i] = {3'd0, walk_hdr_mask[i]};
    for (int i = 0; i < 16; i++)
      prefix_2[i] = ((i & 1) != 0) ? prefix_1[i] + prefix_1[i-1] : prefix_1[i];
    for (int i = 0; i < 16; i++)
      prefix_4[i] = ((i & 2) != 0) ? prefix_2[i] + prefix_2[(i & ~3) + 1] : prefix_2[i];
    for (int i = 0; i < 16; i++)
      prefix_8[i] = ((i & 4) != 0) ? prefix_4[i] + prefix_4[(i & ~7) + 3] : prefix_4[i];
    for (int i = 0; i < 16; i++)
      prefix_16[i] = ((i & 8) != 0) ? {1'b0, prefix_8[i]} + {1'b0, prefix_8[7]} : {1'b0, prefix_8[i]};

    walk_hdr_rank[0] = '0;
    for (int i = 1; i < 16; i++)
      walk_hdr_rank[i] = prefix_16[i-1][3:0];
    walk_hdr_count = prefix_16[15];
  end

  // ===========================================================================
  // Open TLP update
  // ===========================================================================
  always_comb begin
    exit_rest      = '0;
    exit_pos       = '0;
    exit_start_pos = '0;
    exit_dw0       = '0;
    exit_class     = '0;
    exit_malformed = 1'b0;
    exit_stored    = 1'b0;
    exit_keep      = '0;
    for (int j = 0; j < 16; j++) begin
      exit_rest      = exit_rest      | ({11{exit_start[j]}} & scan_rest[j]);
      exit_pos       = exit_pos       | ({4{exit_start[j]}} & 4'(j));
      exit_start_pos = exit_start_pos | ({5{exit_start[j]}} & scan_pay_start[j]);
      exit_dw0       = exit_dw0       | ({32{exit_start[j]}} & scan_data[32*j +: 32]);
      exit_class     = exit_class     | ({2{exit_start[j]}} & scan_class[j]);
      exit_malformed = exit_malformed | (exit_start[j] && scan_malformed[j]);
      exit_stored    = exit_stored    | (exit_start[j] && scan_stored[j]);
      exit_keep      = exit_keep      | ({4{exit_start[j]}} & scan_hdr_keep[j]);
    end

    // First start of the next beat
    for (int k = 0; k < 16; k++)
      exit_origin[k] = exit_rest == 11'(k) && (k < 11 || !scan_next_short);

    // Header DWs left for the next beat
    exit_hdr_sum  = {1'b0, exit_pos} + {1'b0, exit_keep};
    exit_hdr_rest = '0;
    if (exit_stored && 9'(exit_hdr_sum) > limit)
      exit_hdr_rest = 3'(exit_hdr_sum - 5'(limit));
  end

  // Trailer and payload length of the leaving TLP
  // They are decoded again from its DW0, since its payload can run on far
  // past the 64 DW that the scan keeps for each position.
  tlp_decode u_exit_decode (
    .dw0        (exit_dw0),
    .nop        (),
    .hdr_dw     (),
    .trailer    (exit_trailer),
    .data_dw    (exit_data_dw),
    .payload_dw (),
    .tlp_dw_hot (),
    .tlp_class  (),
    .malformed  ()
  );

  // Open TLP that covers the whole beat
  always_comb begin
    pass_rest = cont_rest - (scan_short ? 11'd11 : 11'd16);
    for (int k = 0; k < 16; k++)
      pass_origin[k] = pass_rest == 11'(k) && (k < 11 || !scan_next_short);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cont_rest       <= '0;
      cont_origin     <= 16'd1;
      cont_start      <= '0;
      cont_end        <= '0;
      cont_trailer    <= 1'b0;
      cont_class      <= '0;
      cont_malformed  <= 1'b0;
      cont_keep       <= '0;
      cont_data_dw    <= '0;
      cont_hdr_rest   <= '0;
    end else if (scan_valid) begin
      cont_start   <= next_pay_start[7:0];
      cont_end     <= next_pay_end;
      cont_rest    <= next_rest;
      cont_trailer <= next_trailer;
      if (start_here) begin
        cont_origin    <= exit_origin;
        cont_class     <= exit_class;
        cont_malformed <= exit_malformed;
        cont_keep      <= exit_keep;
        cont_data_dw   <= exit_data_dw;
        cont_hdr_rest  <= exit_hdr_rest;
      end else begin
        cont_origin   <= pass_origin;
        cont_hdr_rest <= '0;
      end
    end
  end

  // The chain from the first start always leaves the beat exactly once.
  always_ff @(posedge clk) begin
    if (rst_n && check_en && scan_valid && start_here)
      assert (exit_start != '0 && (exit_start & (exit_start - 16'd1)) == '0);
  end

endmodule
