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
  localparam logic [3:0] HDR_CAP [3] = '{4'(HDR_OUT_CAP_P), 4'(HDR_OUT_CAP_NP), 4'(HDR_OUT_CAP_CPL)};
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
  logic [5:0]      hdr_out_total;
  logic [2:0][7:0] hdr_limit;
  logic [2:0]      hdr_want;
  logic [2:0]      hdr_grant;
  logic [1:0]      hdr_turn;
  logic [2:0]      hdr_overflow;
  logic [5:0]      hdr_taken_total;

  always_comb begin
    for (int c = 0; c < 3; c++)
      hdr_want[c] = granting && hdr_usage[c] < HDR_MAX[c] && hdr_out[c] < HDR_CAP[c] &&
                    hdr_out_total < cfg_hdr_cap;

    hdr_grant = '0;
    case (hdr_turn)
      2'd1:    hdr_grant = hdr_want[1] ? 3'b010 : hdr_want[2] ? 3'b100 : hdr_want[0] ? 3'b001 : 3'b000;
      2'd2:    hdr_grant = hdr_want[2] ? 3'b100 : hdr_want[0] ? 3'b001 : hdr_want[1] ? 3'b010 : 3'b000;
      default: hdr_grant = hdr_want[0] ? 3'b001 : hdr_want[1] ? 3'b010 : hdr_want[2] ? 3'b100 : 3'b000;
    endcase

    hdr_taken_total = 6'(hdr_taken[0]) + 6'(hdr_taken[1]) + 6'(hdr_taken[2]);
    for (int c = 0; c < 3; c++)
      hdr_overflow[c] = 4'(hdr_taken[c]) > hdr_out[c];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hdr_usage     <= '0;
      hdr_out       <= '0;
      hdr_out_total <= '0;
      hdr_limit     <= '0;
      hdr_turn      <= 2'd0;
    end else begin
      for (int c = 0; c < 3; c++) begin
        hdr_usage[c] <= hdr_usage[c] + 6'(hdr_grant[c]) - 6'(hdr_freed[c]);
        hdr_out[c]   <= hdr_out[c] + 4'(hdr_grant[c]) - 4'(hdr_taken[c]);
        hdr_limit[c] <= hdr_limit[c] + 8'(hdr_grant[c]);
      end
      hdr_out_total <= hdr_out_total + 6'(|hdr_grant) - hdr_taken_total;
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
  // registers, and the count only selects. The grant count is also kept in
  // a register (last_grants), and the outstanding count and the limit take
  // it a cycle later, which keeps their adders off the grant path. The room
  // check adds it back. This cycle's consumption counts a cycle later, which
  // can only make the check stricter.
  logic [2:0][8:1]             out_fits;
  logic [2:0][4:0][1:0]        rotation_next;
  logic [2:0][2:0]             last_grants;
  logic [2:0][4:0][LANES-1:0]  ask_lane_next;
  logic                        granting_next;

  assign granting_next = cfg_enable;

  always_comb begin
    logic [1:0] distance;
    for (int c = 0; c < 3; c++) begin
      for (int j = 1; j <= 8; j++)
        out_fits[c][j] = {1'b0, data_out[c]} + 9'(last_grants[c]) + 9'(j) <= 9'(DATA_CAP[c]);
      for (int k = 0; k <= 4; k++) begin
        rotation_next[c][k] = rotation[c] + 2'(k);
        // The lane at distance d from the new pointer is asked for when the
        // room left covers d+1 more credits
        for (int l = 0; l < LANES; l++) begin
          distance              = 2'(l) - rotation_next[c][k];
          ask_lane_next[c][k][l] = granting_next && out_fits[c][k + 1 + int'(distance)];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rotation    <= '0;
      data_out    <= '0;
      data_limit  <= '0;
      last_grants <= '0;
      ask_lane    <= '0;
    end else begin
      for (int c = 0; c < 3; c++) begin
        for (int k = 0; k <= 4; k++) begin
          if (grant_count[c][k]) begin
            rotation[c]    <= rotation_next[c][k];
            ask_lane[c]    <= ask_lane_next[c][k];
            last_grants[c] <= 3'(k);
          end
        end
        data_out[c]   <= data_out[c] + 8'(last_grants[c]) - 8'(data_taken[c]);
        data_limit[c] <= data_limit[c] + 12'(last_grants[c]);
      end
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
