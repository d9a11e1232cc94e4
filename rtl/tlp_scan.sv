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
  output logic [15:0]         scan_stored,
  output logic [15:0]         scan_exit,
  output logic [15:0][10:0]   scan_rest,
  output logic [15:0][4:0]    scan_pay_start,
  output logic [15:0][6:0]    scan_pay_end,
  output logic [15:0]         scan_record,
  output logic [15:0][2:0]    scan_last_slot,
  output logic [15:0][3:0]    scan_hdr_keep,
  output logic [15:0][2:0]    scan_cells,
  output logic [15:0][1:0]    scan_class,
  output logic [15:0]         scan_malformed,
  output logic [15:0][15:0]   scan_reach
);

  logic                    short_beat;
  logic                    next_short;
  logic [4:0]              beat_dw;

  logic [15:0]             nop;
  logic [15:0][3:0]        hdr_dw;
  logic [15:0]             trailer;
  logic [15:0][10:0]       data_dw;
  logic [15:0][15:0]       tlp_dw_hot;
  logic [15:0][6:0]        payload_dw;
  logic [15:0][1:0]        tlp_class;
  logic [15:0]             malformed;

  logic [15:0]             exit_beat;
  logic [15:0][10:0]       rest;
  logic [15:0][4:0]        pay_start;
  logic [15:0][6:0]        pay_end;
  logic [15:0]             record;
  logic [15:0][6:0]        last_cell;
  logic [15:0][2:0]        last_slot;
  logic [15:0][3:0]        hdr_keep;
  logic [15:0][2:0]        cells;

  logic [15:0][15:0]       step;
  logic [4:0][15:0][15:0]  level_reach;
  logic [4:0][15:0][15:0]  level_far;
  logic [15:0][15:0]       reach;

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
      .malformed  (malformed[j])
    );
  end

  // Bounds of a TLP starting at each position
  // Positions count from DW 0 of this beat, and rest is the part of the TLP
  // beyond it. The short terms are summed first and added to the low six bits
  // of the payload length only, and the carry or borrow then selects among the
  // upper bits and their neighbours, which keeps a long carry chain off this
  // path. A record is due with the last payload DW, or with the last header DW
  // when the TLP has no cells. A record due in this beat has at most 13
  // payload DW, so its cell count fits in three bits.
  always_comb begin
    for (int j = 0; j < 16; j++) begin
      logic signed [5:0]  fixed_rest;
      logic signed [7:0]  low_sum;
      logic [4:0]         high;

      if (nop[j])
        fixed_rest = short_beat ? 6'(j - 10) : 6'(j - 15);
      else
        fixed_rest = 6'({2'd0, hdr_dw[j]} + {5'd0, trailer[j]})
                   + (short_beat ? 6'(j - 11) : 6'(j - 16));
      low_sum = signed'({2'd0, data_dw[j][5:0]}) + 8'(fixed_rest);
      if (low_sum[7])
        high = data_dw[j][10:6] - 5'd1;
      else if (low_sum[6])
        high = data_dw[j][10:6] + 5'd1;
      else
        high = data_dw[j][10:6];
      exit_beat[j] = !(low_sum[7] && data_dw[j][10:6] == 5'd0);
      rest[j]      = {high, low_sum[5:0]};
      pay_start[j] = 5'(j) + {1'b0, hdr_dw[j]};
      pay_end[j]   = {2'd0, pay_start[j]} + payload_dw[j];
      if (payload_dw[j] != 7'd0)
        record[j] = !nop[j] && pay_end[j] <= {2'd0, beat_dw};
      else
        record[j] = !nop[j] && pay_start[j] <= beat_dw;
      last_cell[j] = pay_end[j] - 7'd1 - {5'd0, 2'(payload_dw[j] - 7'd1)};
      last_slot[j] = 3'((last_cell[j] + 7'd3) >> 2);
      hdr_keep[j]  = hdr_dw[j] > 4'd8 ? 4'd8 : hdr_dw[j];
      cells[j]     = 3'((payload_dw[j] + 7'd3) >> 2);
    end
  end

  // ===========================================================================
  // Start reachability
  // ===========================================================================
  // Next start, one step
  always_comb begin
    for (int j = 0; j < 16; j++) begin
      step[j] = '0;
      for (int k = j + 1; k < 16; k++)
        step[j][k] = (k < 11 || !short_beat) && tlp_dw_hot[j][k-j];
    end
  end

  // Starts reachable inside each block, and the first start past it
  // Blocks double from pairs to the whole beat, and each level joins the
  // lower block to the upper one through the single first start past the
  // lower block. That takes four levels of one select each, where a chain
  // through a quarter would take three in a row.
  always_comb begin
    for (int j = 0; j < 16; j++) begin
      level_reach[0][j]    = '0;
      level_reach[0][j][j] = 1'b1;
      level_far[0][j]      = step[j];
    end
    for (int v = 0; v < 4; v++) begin
      for (int j = 0; j < 16; j++) begin
        level_reach[v+1][j] = level_reach[v][j];
        level_far[v+1][j]   = level_far[v][j];
        if (((j >> v) & 1) == 0) begin
          for (int k = ((j >> v) + 1) << v; k < ((j >> v) + 2) << v; k++) begin
            level_reach[v+1][j] = level_reach[v+1][j] | ({16{level_far[v][j][k]}} & level_reach[v][k]);
            level_far[v+1][j]   = level_far[v+1][j]   | ({16{level_far[v][j][k]}} & level_far[v][k]);
          end
          for (int k = ((j >> v) + 1) << v; k < ((j >> v) + 2) << v; k++)
            level_far[v+1][j][k] = 1'b0;
        end
      end
    end
    reach = level_reach[4];
  end

  // ===========================================================================
  // Stage register
  // ===========================================================================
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
    scan_stored     <= ~nop & ~malformed;
    scan_exit       <= exit_beat;
    scan_rest       <= rest;
    scan_pay_start  <= pay_start;
    scan_pay_end    <= pay_end;
    scan_record     <= record;
    scan_last_slot  <= last_slot;
    scan_hdr_keep   <= hdr_keep;
    scan_cells      <= cells;
    scan_class      <= tlp_class;
    scan_malformed  <= malformed;
    scan_reach      <= reach;
  end

endmodule
