// ---------------------------------------------------------------------------
// tlp_scan.sv
// Per-position TLP bounds and start reachability
// ---------------------------------------------------------------------------
module tlp_scan (
  input  logic                clk,
  input  logic                rst_n,

  input  logic                beat_valid,
  input  logic [1:0]          beat_num,
  input  logic [511:0]        beat_data,

  output logic                scan_valid,
  output logic                scan_short,
  output logic                scan_next_short,
  output logic [511:0]        scan_data,
  output logic [15:0]         scan_nop,
  output logic [15:0]         scan_exit,
  output logic [15:0][10:0]   scan_rest,
  output logic [15:0][4:0]    scan_pay_start,
  output logic [15:0][6:0]    scan_pay_end,
  output logic [15:0]         scan_record,
  output logic [15:0][2:0]    scan_last_slot,
  output logic [15:0][3:0]    scan_hdr_keep,
  output logic [15:0][6:0]    scan_dw_len,
  output logic [15:0][1:0]    scan_class,
  output logic [15:0]         scan_ro,
  output logic [15:0]         scan_ido,
  output logic [15:0]         scan_malformed,
  output logic [15:0][15:0]   scan_reach,
  output logic [15:0][15:0]   scan_jump
);

  logic                    short_beat;
  logic [4:0]              beat_dw;

  logic [15:0]             nop;
  logic [15:0][3:0]        hdr_dw;
  logic [15:0]             trailer;
  logic [15:0][10:0]       data_dw;
  logic [15:0][15:0]       tlp_dw_hot;
  logic [15:0][6:0]        payload_dw;
  logic [15:0][1:0]        tlp_class;
  logic [15:0]             ro;
  logic [15:0]             ido;
  logic [15:0]             malformed;

  logic                    next_short;
  logic [15:0]             exit_beat;
  logic [15:0][10:0]       rest;
  logic [15:0][4:0]        pay_start;
  logic [15:0][6:0]        pay_end;
  logic [15:0]             record;
  logic [15:0][6:0]        last_cell;
  logic [15:0][2:0]        last_slot;
  logic [15:0][3:0]        hdr_keep;

  logic [15:0][15:0]       reach_1;
  logic [15:0][15:0]       jump_1;
  logic [15:0][15:0]       reach_2;
  logic [15:0][15:0]       jump_2;
  logic [15:0][15:0]       reach_4;
  logic [15:0][15:0]       jump_4;
  logic [15:0][15:0]       reach_8;
  logic [15:0][15:0]       jump_8;

  assign short_beat = beat_num == 2'd3;
  assign next_short = beat_num == 2'd2;
  assign beat_dw    = short_beat ? 5'd11 : 5'd16;

  // DW0 decode at every position
  for (genvar j = 0; j < 16; j++) begin : g_decode
    tlp_decode u_decode (
      .dw0        (beat_data[32*j +: 32]),
      .nop        (nop[j]),
      .hdr_dw     (hdr_dw[j]),
      .trailer    (trailer[j]),
      .data_dw    (data_dw[j]),
      .payload_dw (payload_dw[j]),
      .tlp_dw_hot (tlp_dw_hot[j]),
      .tlp_class  (tlp_class[j]),
      .ro         (ro[j]),
      .ido        (ido[j]),
      .malformed  (malformed[j])
    );
  end

  // Bounds of a TLP starting at each position
  // Positions count from DW 0 of this beat, and rest is the part of the TLP
  // beyond it. The short terms are summed first, so that one adder carries the
  // payload length. A record is due with the last payload DW, or with the last
  // header DW when the TLP has no cells.
  always_comb begin
    for (int j = 0; j < 16; j++) begin
      logic signed [5:0]  fixed_rest;
      logic signed [11:0] full_rest;

      if (nop[j])
        fixed_rest = short_beat ? 6'(j - 10) : 6'(j - 15);
      else
        fixed_rest = 6'({2'd0, hdr_dw[j]} + {5'd0, trailer[j]})
                   + (short_beat ? 6'(j - 11) : 6'(j - 16));
      full_rest    = signed'({1'b0, data_dw[j]}) + 12'(fixed_rest);
      exit_beat[j] = !full_rest[11];
      rest[j]      = full_rest[10:0];
      pay_start[j] = 5'(j) + {1'b0, hdr_dw[j]};
      pay_end[j]   = {2'd0, pay_start[j]} + payload_dw[j];
      if (payload_dw[j] != 7'd0)
        record[j] = !nop[j] && pay_end[j] <= {2'd0, beat_dw};
      else
        record[j] = !nop[j] && pay_start[j] <= beat_dw;
      last_cell[j] = pay_end[j] - 7'd1 - {5'd0, 2'(payload_dw[j] - 7'd1)};
      last_slot[j] = 3'((last_cell[j] + 7'd3) >> 2);
      hdr_keep[j]  = hdr_dw[j] > 4'd8 ? 4'd8 : hdr_dw[j];
    end
  end

  // Next start, one step
  always_comb begin
    for (int j = 0; j < 16; j++) begin
      logic [15:0] length_hot;
      logic [15:0] jump_row;

      length_hot = tlp_dw_hot[j];
      jump_row   = '0;
      for (int k = j + 1; k < 16; k++)
        jump_row[k] = (k < 11 || !short_beat) && length_hot[k-j];
      reach_1[j] = 16'd1 << j;
      jump_1[j]  = jump_row;
    end
  end

  // Pointer doubling to 2, 4 and 8 steps
  // reach_n[j] holds the starts met in the first n steps from j, and jump_n[j]
  // the start reached after exactly n steps (none once the chain has left the
  // beat).
  tlp_double u_double_2 (
    .reach_in  (reach_1),
    .jump_in   (jump_1),
    .reach_out (reach_2),
    .jump_out  (jump_2)
  );

  tlp_double u_double_4 (
    .reach_in  (reach_2),
    .jump_in   (jump_2),
    .reach_out (reach_4),
    .jump_out  (jump_4)
  );

  tlp_double u_double_8 (
    .reach_in  (reach_4),
    .jump_in   (jump_4),
    .reach_out (reach_8),
    .jump_out  (jump_8)
  );

  // Stage register
  always_ff @(posedge clk) begin
    if (!rst_n)
      scan_valid <= 1'b0;
    else
      scan_valid <= beat_valid;
  end

  always_ff @(posedge clk) begin
    scan_short      <= short_beat;
    scan_next_short <= next_short;
    scan_data       <= beat_data;
    scan_nop        <= nop;
    scan_exit       <= exit_beat;
    scan_rest       <= rest;
    scan_pay_start  <= pay_start;
    scan_pay_end    <= pay_end;
    scan_record     <= record;
    scan_last_slot  <= last_slot;
    scan_hdr_keep   <= hdr_keep;
    scan_dw_len     <= payload_dw;
    scan_class      <= tlp_class;
    scan_ro         <= ro;
    scan_ido        <= ido;
    scan_malformed  <= malformed;
    scan_reach      <= reach_8;
    scan_jump       <= jump_8;
  end

endmodule
