// ---------------------------------------------------------------------------
// tlp_walk.sv
// TLP starts, open TLP carry and slot selects
// ---------------------------------------------------------------------------
module tlp_walk (
  input  logic                clk,
  input  logic                rst_n,

  input  logic                scan_valid,
  input  logic                scan_short,
  input  logic                scan_next_short,
  input  logic [15:0]         scan_nop,
  input  logic [15:0]         scan_exit,
  input  logic [15:0][10:0]   scan_rest,
  input  logic [15:0][4:0]    scan_pay_start,
  input  logic [15:0][6:0]    scan_pay_end,
  input  logic [15:0]         scan_record,
  input  logic [15:0][2:0]    scan_last_slot,
  input  logic [15:0][3:0]    scan_hdr_keep,
  input  logic [15:0][6:0]    scan_dw_len,
  input  logic [15:0][1:0]    scan_class,
  input  logic [15:0]         scan_ro,
  input  logic [15:0]         scan_ido,
  input  logic [15:0]         scan_malformed,
  input  logic [15:0][15:0]   scan_reach,
  input  logic [15:0][15:0]   scan_jump,

  // Cells by stream position of their first DW, q = index - 3
  output logic [18:0]         walk_cell_start,
  output logic [18:0]         walk_cell_first,
  output logic [18:0]         walk_cell_last,
  output logic [18:0]         walk_cell_drop,
  output logic [18:0][1:0]    walk_cell_class,
  output logic [18:0]         walk_payload,

  // Header windows and records of TLPs starting in this beat
  output logic [15:0]         walk_window,
  output logic [4:0]          walk_record,
  output logic [4:0][2:0]     walk_record_slot,
  output logic [4:0][3:0]     walk_record_keep,
  output logic [4:0][6:0]     walk_record_dw_len,
  output logic [4:0][1:0]     walk_record_class,
  output logic [4:0]          walk_record_ro,
  output logic [4:0]          walk_record_ido,
  output logic [4:0]          walk_record_malformed,

  // TLP continued from the previous beat
  output logic                walk_cont_record,
  output logic [2:0]          walk_cont_slot,
  output logic [3:0]          walk_held,
  output logic                walk_capture,
  output logic [5:0]          walk_capture_group
);

  // Open TLP carried between beats
  // Payload bounds are kept relative to the beat in which they were last
  // written, and the beat length is taken off as the next beat arrives.
  logic [10:0]         cont_rest;
  logic [15:0]         cont_origin;
  logic [7:0]          cont_start;
  logic [7:0]          cont_end;
  logic                cont_prev_short;
  logic [1:0]          cont_class;
  logic                cont_malformed;
  logic [3:0]          cont_held;

  logic [4:0]          beat_dw;
  logic signed [8:0]   limit;
  logic                cont_open;
  logic                start_here;
  logic signed [8:0]   cont_pay_start;
  logic signed [8:0]   cont_pay_end;

  logic [10:0]         pass_rest;
  logic [15:0]         pass_origin;
  logic [15:0]         hop;
  logic [15:0]         seed;
  logic [15:0]         start;
  logic [15:0]         exit_start;
  logic [15:0]         capture_at;
  logic [15:0][3:0]    held_at;
  logic [10:0]         exit_rest;
  logic [4:0]          exit_start_pos;
  logic [6:0]          exit_end_pos;
  logic [1:0]          exit_class;
  logic                exit_malformed;
  logic [3:0]          exit_held;
  logic [15:0]         exit_origin;
  logic [15:0][15:0]   origin_at;

  logic                cont_data;
  logic signed [8:0]   cont_last_cell;

  assign beat_dw    = scan_short ? 5'd11 : 5'd16;
  assign limit      = scan_short ? 9'sd11 : 9'sd16;
  assign cont_open  = cont_rest != 11'd0;
  assign start_here = cont_origin != '0;

  function automatic logic starts_cell(logic signed [8:0] position, logic signed [8:0] pay_start,
                                       logic signed [8:0] pay_end, logic signed [8:0] beat_limit);
    return position >= pay_start && position[1:0] == pay_start[1:0] && position < pay_end
        && (position + 9'sd4 <= beat_limit || pay_end <= beat_limit);
  endfunction

  // Payload bounds of the open TLP in this beat
  // Bounds stop at -100, far below any cell, so that eight bits hold them
  // for a TLP of any length.
  always_comb begin
    cont_pay_start = signed'(9'({cont_start[7], cont_start})) - (cont_prev_short ? 9'sd11 : 9'sd16);
    cont_pay_end   = signed'(9'({cont_end[7], cont_end}))     - (cont_prev_short ? 9'sd11 : 9'sd16);
    if (cont_pay_start < -9'sd100)
      cont_pay_start = -9'sd100;
    if (cont_pay_end < -9'sd100)
      cont_pay_end = -9'sd100;
  end

  // Start set
  // The first start is where the open TLP ends, held one-hot in cont_origin.
  // Every start within eight steps of it is in reach[origin], the rest in
  // reach[jump[origin]].
  always_comb begin
    hop = '0;
    for (int k = 0; k < 16; k++)
      hop = hop | ({16{cont_origin[k]}} & scan_jump[k]);

    seed  = cont_origin | hop;
    start = '0;
    for (int k = 0; k < 16; k++)
      start = start | ({16{seed[k]}} & scan_reach[k]);

    exit_start = start & scan_exit;
    capture_at = exit_start & ~scan_nop & ~scan_record;
  end

  // Cells and payload by position
  // A cell of the open TLP that ended with the previous beat was sent then,
  // so the open TLP adds cells only while its payload reaches this beat.
  always_comb begin
    for (int i = 0; i < 19; i++) begin
      logic hit;

      hit = cont_open && cont_pay_end > 9'sd0
         && starts_cell(9'(i - 3), cont_pay_start, cont_pay_end, limit);
      walk_cell_start[i] = hit;
      walk_cell_first[i] = hit && 9'(i - 3) == cont_pay_start;
      walk_cell_last[i]  = hit && 9'(i + 1) >= cont_pay_end;
      walk_cell_drop[i]  = hit && cont_malformed;
      walk_cell_class[i] = {2{hit}} & cont_class;

      for (int j = 0; j < 16; j++) begin
        if (j + 3 <= i - 3) begin
          hit = start[j] && starts_cell(9'(i - 3), 9'(scan_pay_start[j]), 9'(scan_pay_end[j]), limit);
          walk_cell_start[i] = walk_cell_start[i] | hit;
          walk_cell_first[i] = walk_cell_first[i] | (hit && 5'(i - 3) == scan_pay_start[j]);
          walk_cell_last[i]  = walk_cell_last[i]  | (hit && 7'(i + 1) >= scan_pay_end[j]);
          walk_cell_drop[i]  = walk_cell_drop[i]  | (hit && scan_malformed[j]);
          walk_cell_class[i] = walk_cell_class[i] | ({2{hit}} & scan_class[j]);
        end
      end
    end

    for (int p = 0; p < 19; p++) begin
      walk_payload[p] = cont_open && 9'(p) >= cont_pay_start && 9'(p) < cont_pay_end;
      for (int j = 0; j < 16; j++) begin
        if (j + 3 <= p)
          walk_payload[p] = walk_payload[p]
                          | (start[j] && 7'(p) >= {2'd0, scan_pay_start[j]} && 7'(p) < scan_pay_end[j]);
      end
    end
  end

  // Records of TLPs starting in this beat
  // Starts other than NOPs are at least three DW apart, so each group of
  // three positions holds at most one header window.
  assign walk_window = start & ~scan_nop;

  always_comb begin
    for (int g = 0; g < 5; g++) begin
      walk_record[g]           = 1'b0;
      walk_record_slot[g]      = '0;
      walk_record_keep[g]      = '0;
      walk_record_dw_len[g]    = '0;
      walk_record_class[g]     = '0;
      walk_record_ro[g]        = 1'b0;
      walk_record_ido[g]       = 1'b0;
      walk_record_malformed[g] = 1'b0;
      for (int j = 3 * g; j < 3 * g + 3; j++) begin
        logic take;

        take = walk_window[j] && scan_record[j];
        walk_record[g]           = walk_record[g] | take;
        walk_record_slot[g]      = walk_record_slot[g]      | ({3{take}} & scan_last_slot[j]);
        walk_record_keep[g]      = walk_record_keep[g]      | ({4{take}} & scan_hdr_keep[j]);
        walk_record_dw_len[g]    = walk_record_dw_len[g]    | ({7{take}} & scan_dw_len[j]);
        walk_record_class[g]     = walk_record_class[g]     | ({2{take}} & scan_class[j]);
        walk_record_ro[g]        = walk_record_ro[g]        | (take && scan_ro[j]);
        walk_record_ido[g]       = walk_record_ido[g]       | (take && scan_ido[j]);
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

  assign walk_held = cont_held;

  // Header capture of a TLP left open with its record still due
  always_comb begin
    walk_capture = |capture_at;
    for (int g = 0; g < 6; g++) begin
      walk_capture_group[g] = 1'b0;
      for (int j = 3 * g; j < 3 * g + 3 && j < 16; j++)
        walk_capture_group[g] = walk_capture_group[g] | capture_at[j];
    end
  end

  // Open TLP update
  // The first start of the next beat is decoded at every position, off the
  // path through the start set, so that the loop back to cont_origin is only
  // a select.
  always_comb begin
    for (int j = 0; j < 16; j++) begin
      logic [15:0] origin_row;

      for (int k = 0; k < 16; k++)
        origin_row[k] = scan_rest[j] == 11'(k) && (k < 11 || !scan_next_short);
      origin_at[j] = origin_row;
    end
  end

  always_comb begin
    exit_rest      = '0;
    exit_start_pos = '0;
    exit_end_pos   = '0;
    exit_class     = '0;
    exit_malformed = 1'b0;
    exit_held      = '0;
    exit_origin    = '0;
    for (int j = 0; j < 16; j++) begin
      if (scan_short)
        held_at[j] = 11 - j >= 8 ? 4'd8 : 4'(11 - j);
      else
        held_at[j] = 16 - j >= 8 ? 4'd8 : 4'(16 - j);
      exit_rest      = exit_rest      | ({11{exit_start[j]}} & scan_rest[j]);
      exit_start_pos = exit_start_pos | ({5{exit_start[j]}} & scan_pay_start[j]);
      exit_end_pos   = exit_end_pos   | ({7{exit_start[j]}} & scan_pay_end[j]);
      exit_class     = exit_class     | ({2{exit_start[j]}} & scan_class[j]);
      exit_malformed = exit_malformed | (exit_start[j] && scan_malformed[j]);
      exit_held      = exit_held      | ({4{exit_start[j]}} & held_at[j]);
      exit_origin    = exit_origin    | ({16{exit_start[j]}} & origin_at[j]);
    end
  end

  // Open TLP that covers the whole beat
  always_comb begin
    pass_rest = cont_rest - {6'd0, beat_dw};
    for (int k = 0; k < 16; k++)
      pass_origin[k] = pass_rest == 11'(k) && (k < 11 || !scan_next_short);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cont_rest       <= '0;
      cont_origin     <= 16'd1;
      cont_start      <= '0;
      cont_end        <= '0;
      cont_prev_short <= 1'b0;
      cont_class      <= '0;
      cont_malformed  <= 1'b0;
      cont_held       <= 4'd8;
    end else if (scan_valid) begin
      cont_prev_short <= scan_short;
      if (start_here) begin
        cont_rest      <= exit_rest;
        cont_origin    <= exit_origin;
        cont_start     <= {3'd0, exit_start_pos};
        cont_end       <= {1'b0, exit_end_pos};
        cont_class     <= exit_class;
        cont_malformed <= exit_malformed;
        cont_held      <= exit_held;
      end else begin
        cont_rest   <= pass_rest;
        cont_origin <= pass_origin;
        cont_start  <= cont_pay_start[7:0];
        cont_end    <= cont_pay_end[7:0];
        cont_held   <= 4'd8;
      end
    end
  end

  // The chain from the first start always leaves the beat exactly once.
  always_ff @(posedge clk) begin
    if (rst_n && scan_valid && start_here)
      assert (exit_start != '0 && (exit_start & (exit_start - 16'd1)) == '0);
  end

endmodule
