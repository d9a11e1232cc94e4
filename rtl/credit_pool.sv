// ---------------------------------------------------------------------------
// credit_pool.sv
// Shared header and data credits, grants and limits
// ---------------------------------------------------------------------------
module credit_pool
  import ozieri_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  check_en,

  input  logic                  cfg_enable,
  input  logic [5:0]            cfg_hdr_cap,

  // Header records from tlp_extract
  input  logic [5:0]            rec_valid,
  input  logic [5:0][1:0]       rec_class,
  input  logic [5:0][8:0]       rec_cells,
  input  logic [5:0]            rec_malformed,

  // Returns from dispatch
  input  logic                  rel_valid,
  input  logic [1:0]            rel_class,
  input  logic [4:0]            rel_cells,
  input  logic [1:0]            rel_lane,

  // Limits to the flit layer
  output logic                  fc_ready,
  output logic [7:0]            fc_ph,
  output logic [7:0]            fc_nph,
  output logic [7:0]            fc_cplh,
  output logic [11:0]           fc_pd,
  output logic [11:0]           fc_npd,
  output logic [11:0]           fc_cpld,

  output logic                  sts_overflow,
  output logic                  stored_empty
);

  localparam logic [5:0] HDR_MAX [3] = '{6'(HDR_MAX_P), 6'(HDR_MAX_NP), 6'(HDR_MAX_CPL)};
  localparam logic [7:0] DATA_CAP [3] = '{8'(DATA_OUT_CAP_P), 8'(DATA_OUT_CAP_NP), 8'(DATA_OUT_CAP_CPL)};

  // ===========================================================================
  // Readiness
  // ===========================================================================
  // rst_n is the port reset after two register stages, so ready rises one
  // edge after its release and three edges after that of the port.
  logic granting;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fc_ready <= 1'b0;
      granting <= 1'b0;
    end else begin
      fc_ready <= 1'b1;
      granting <= cfg_enable;
    end
  end

  // ===========================================================================
  // Consumption and returns
  // ===========================================================================
  logic [2:0][2:0]            hdr_taken;
  logic [2:0][4:1]            data_arriving;
  logic [2:0][8:0]            data_taken;
  logic [2:0][2:0]            hdr_freed;
  logic [2:0][LANES-1:0][6:0] data_freed;

  cp_intake u_intake (
    .clk           (clk),
    .rst_n         (rst_n),
    .rec_valid     (rec_valid),
    .rec_class     (rec_class),
    .rec_cells     (rec_cells),
    .rec_malformed (rec_malformed),
    .rel_valid     (rel_valid),
    .rel_class     (rel_class),
    .rel_cells     (rel_cells),
    .rel_lane      (rel_lane),
    .hdr_taken     (hdr_taken),
    .data_arriving (data_arriving),
    .data_taken    (data_taken),
    .hdr_freed     (hdr_freed),
    .data_freed    (data_freed),
    .stored_empty  (stored_empty)
  );

  // ===========================================================================
  // Header credits
  // ===========================================================================
  // One header credit is granted a cycle, in turn among the classes that may
  // take one. With the class maxima adding up to the 128 slots, U_c < M_c
  // already keeps the shared part within its 108 slots.
  logic [2:0][5:0] hdr_usage;
  logic [2:0][3:0] hdr_out;
  logic [2:0][3:0] hdr_class_cap;
  logic [2:0][7:0] hdr_limit;
  logic [2:0]      hdr_want;
  logic [2:0]      hdr_grant;
  logic [1:0]      hdr_turn;
  logic [2:0]      hdr_overflow;

  // cfg_hdr_cap is shared out as fixed class caps of 2n/5, n/5 and 2n/5,
  // at least one each. Credits advertised to an idle class cannot be taken
  // back, so a cap on the sum would let idle classes hold it for good. The
  // caps are registered to keep the division off the grant path.
  logic [4:0]      cap_clipped;
  logic [2:0]      cap_fifths;
  logic [2:0]      cap_rest;
  logic [2:0][3:0] class_cap_next;

  always_comb begin
    cap_clipped = (cfg_hdr_cap > 6'd30) ? 5'd30 : 5'(cfg_hdr_cap);
    cap_fifths  = 3'(cap_clipped / 5'd5);
    cap_rest    = 3'(cap_clipped - 5'(cap_fifths) * 5'd5);

    class_cap_next[1] = (cap_fifths == '0) ? 4'd1 : 4'(cap_fifths);
    class_cap_next[0] = 4'(cap_fifths) * 4'd2 + 4'(cap_rest >= 3'd3);
    if (class_cap_next[0] == '0)
      class_cap_next[0] = 4'd1;
    class_cap_next[2] = class_cap_next[0];
    if (cap_clipped == '0)
      class_cap_next = '0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      hdr_class_cap <= '0;
    else
      hdr_class_cap <= class_cap_next;
  end

  always_comb begin
    for (int c = 0; c < 3; c++)
      hdr_want[c] = granting && hdr_usage[c] < HDR_MAX[c] && hdr_out[c] < hdr_class_cap[c];

    hdr_grant = '0;
    case (hdr_turn)
      2'd1:    hdr_grant = hdr_want[1] ? 3'b010 : hdr_want[2] ? 3'b100 : hdr_want[0] ? 3'b001 : 3'b000;
      2'd2:    hdr_grant = hdr_want[2] ? 3'b100 : hdr_want[0] ? 3'b001 : hdr_want[1] ? 3'b010 : 3'b000;
      default: hdr_grant = hdr_want[0] ? 3'b001 : hdr_want[1] ? 3'b010 : hdr_want[2] ? 3'b100 : 3'b000;
    endcase

    for (int c = 0; c < 3; c++)
      hdr_overflow[c] = 4'(hdr_taken[c]) > hdr_out[c];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hdr_usage <= '0;
      hdr_out   <= '0;
      hdr_limit <= '0;
      hdr_turn  <= 2'd0;
    end else begin
      for (int c = 0; c < 3; c++) begin
        hdr_usage[c] <= hdr_usage[c] + 6'(hdr_grant[c]) - 6'(hdr_freed[c]);
        hdr_out[c]   <= hdr_out[c] + 4'(hdr_grant[c]) - 4'(hdr_taken[c]);
        hdr_limit[c] <= hdr_limit[c] + 8'(hdr_grant[c]);
      end
      if (hdr_grant[0])
        hdr_turn <= 2'd1;
      else if (hdr_grant[1])
        hdr_turn <= 2'd2;
      else if (hdr_grant[2])
        hdr_turn <= 2'd0;
    end
  end

  assign fc_ph   = hdr_limit[0];
  assign fc_nph  = hdr_limit[1];
  assign fc_cplh = hdr_limit[2];

  // ===========================================================================
  // Data credits: lane usage
  // ===========================================================================
  logic [LANES-1:0][2:0] lane_grant;
  logic [LANES-1:0][2:0] below_reserve;
  logic [LANES-1:0][3:1] shared_room;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [2:0][6:0] lane_freed;

    always_comb begin
      for (int c = 0; c < 3; c++)
        lane_freed[c] = data_freed[c][l];
    end

    cp_lane u_lane (
      .clk           (clk),
      .rst_n         (rst_n),
      .grant         (lane_grant[l]),
      .release_rows  (lane_freed),
      .check_en      (check_en && !sts_overflow),
      .below_reserve (below_reserve[l]),
      .shared_room   (shared_room[l])
    );
  end

  // ===========================================================================
  // Data credits: grants in rotation
  // ===========================================================================
  // Class c takes up to four credits, in lanes q_c, q_c+1, ... while every
  // lane up to the one granted has room for it: its own reserve, or shared
  // rows. Shared rows are checked against every class that asks for one in
  // the lane this cycle. The lanes a class asks for are kept in a register,
  // so the grant starts from flops.
  logic [2:0][1:0]            rotation;
  logic [2:0][7:0]            data_out;
  logic [2:0][11:0]           data_limit;
  logic [2:0][LANES-1:0]      ask_lane;
  logic [LANES-1:0][2:0]      shared_ask;
  logic [LANES-1:0]           shared_ok;
  logic [2:0][LANES-1:0]      lane_ok;
  logic [2:0][LANES-1:0][LANES-1:0] span;
  logic [2:0][3:0]            step_grant;
  logic [2:0][4:0]            grant_count;
  logic [2:0]                 data_overflow;

  always_comb begin
    // The shared rows of a lane suffice when the room flag for the number of
    // classes asking there is set
    for (int l = 0; l < LANES; l++) begin
      for (int c = 0; c < 3; c++)
        shared_ask[l][c] = ask_lane[c][l] & ~below_reserve[l][c];
      shared_ok[l] = shared_room[l][3] ||
                     (shared_room[l][2] && !(&shared_ask[l])) ||
                     (shared_room[l][1] && !((shared_ask[l][0] && shared_ask[l][1]) ||
                                             (shared_ask[l][0] && shared_ask[l][2]) ||
                                             (shared_ask[l][1] && shared_ask[l][2]))) ||
                     !(|shared_ask[l]);
    end

    // Grants run from lane q_c in rotation order and stop at the first lane
    // without room: lane l is granted when it is asked for and every lane
    // from q_c to l has room (span). The count of grants is one-hot in
    // grant_count.
    for (int c = 0; c < 3; c++) begin
      for (int l = 0; l < LANES; l++) begin
        lane_ok[c][l] = below_reserve[l][c] | shared_ok[l];
        for (int m = 0; m < LANES; m++)
          span[c][l][m] = (2'(m) - rotation[c]) <= (2'(l) - rotation[c]);
        lane_grant[l][c] = ask_lane[c][l] & ((lane_ok[c] | ~span[c][l]) == '1);
      end
      for (int i = 0; i < 4; i++)
        step_grant[c][i] = lane_grant[rotation[c] + 2'(i)][c];
      grant_count[c][0] = !step_grant[c][0];
      for (int k = 1; k < 4; k++)
        grant_count[c][k] = step_grant[c][k-1] && !step_grant[c][k];
      grant_count[c][4] = step_grant[c][3];
      data_overflow[c] = data_taken[c] > 9'(data_out[c]);
    end
  end

  // Next state: every quantity is prepared for each grant count from the
  // registers, and the count only selects. data_out takes the records of a
  // cycle one cycle late, from data_taken. The lanes asked for next take
  // them at once, from data_arriving, so that credits consumed in one cycle
  // are granted again in the next.
  logic [2:0][8:0]             out_fits;
  logic [2:0][4:0]             arriving;
  logic [2:0][8:1]             room_reaches;
  logic [2:0][4:0][1:0]        rotation_next;
  logic [2:0][4:0][LANES-1:0]  ask_lane_next;
  logic [2:0][4:0][7:0]        data_out_next;
  logic [2:0][4:0][11:0]       data_limit_next;
  logic                        granting_next;

  assign granting_next = cfg_enable;

  always_comb begin
    logic [1:0] distance;
    for (int c = 0; c < 3; c++) begin
      // j more credits fit beside the outstanding ones, counted without this
      // cycle's records
      out_fits[c][0] = 1'b1;
      for (int j = 1; j <= 8; j++)
        out_fits[c][j] = 10'(data_out[c]) + 10'(j) <= 10'(DATA_CAP[c]) + 10'(data_taken[c]);

      // m more fit once this cycle's records are counted
      arriving[c] = {data_arriving[c], 1'b1};
      for (int m = 1; m <= 8; m++) begin
        room_reaches[c][m] = 1'b0;
        for (int i = 0; i <= 4 && i <= m; i++)
          room_reaches[c][m] = room_reaches[c][m] | (out_fits[c][m - i] & arriving[c][i]);
      end

      for (int k = 0; k <= 4; k++) begin
        rotation_next[c][k]   = rotation[c] + 2'(k);
        data_out_next[c][k]   = data_out[c] - 8'(data_taken[c]) + 8'(k);
        data_limit_next[c][k] = data_limit[c] + 12'(k);
        // The lane at distance d from the new pointer is asked for when the
        // room left covers d+1 more credits
        for (int l = 0; l < LANES; l++) begin
          distance               = 2'(l) - rotation_next[c][k];
          ask_lane_next[c][k][l] = granting_next && room_reaches[c][k + 1 + int'(distance)];
        end
      end
    end
  end

  // grant_count is one-hot, so the selects are plain AND-OR
  logic [2:0][1:0]       rotation_chosen;
  logic [2:0][LANES-1:0] ask_lane_chosen;
  logic [2:0][7:0]       data_out_chosen;
  logic [2:0][11:0]      data_limit_chosen;

  always_comb begin
    rotation_chosen   = '0;
    ask_lane_chosen   = '0;
    data_out_chosen   = '0;
    data_limit_chosen = '0;
    for (int c = 0; c < 3; c++) begin
      for (int k = 0; k <= 4; k++) begin
        rotation_chosen[c]   = rotation_chosen[c]   | (rotation_next[c][k]   & {2{grant_count[c][k]}});
        ask_lane_chosen[c]   = ask_lane_chosen[c]   | (ask_lane_next[c][k]   & {LANES{grant_count[c][k]}});
        data_out_chosen[c]   = data_out_chosen[c]   | (data_out_next[c][k]   & {8{grant_count[c][k]}});
        data_limit_chosen[c] = data_limit_chosen[c] | (data_limit_next[c][k] & {12{grant_count[c][k]}});
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rotation   <= '0;
      data_out   <= '0;
      data_limit <= '0;
      ask_lane   <= '0;
    end else begin
      rotation   <= rotation_chosen;
      ask_lane   <= ask_lane_chosen;
      data_out   <= data_out_chosen;
      data_limit <= data_limit_chosen;
    end
  end

  assign fc_pd   = data_limit[0];
  assign fc_npd  = data_limit[1];
  assign fc_cpld = data_limit[2];

  // ===========================================================================
  // Overflow
  // ===========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n)
      sts_overflow <= 1'b0;
    else if (|hdr_overflow || |data_overflow)
      sts_overflow <= 1'b1;
  end

  // ===========================================================================
  // Checks
  // ===========================================================================
  // Off once the link partner has overrun its credits
  always_ff @(posedge clk) begin
    if (rst_n && check_en && !sts_overflow) begin
      assert (8'(hdr_usage[0]) + 8'(hdr_usage[1]) + 8'(hdr_usage[2]) <= 8'(HDR_SLOTS));
      for (int c = 0; c < 3; c++)
        assert (hdr_usage[c] >= 6'(hdr_freed[c]));
    end
  end

endmodule
