// ---------------------------------------------------------------------------
// cp_lane.sv
// Row usage of one data lane by class
// ---------------------------------------------------------------------------
module cp_lane
  import ozieri_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  input  logic [2:0]          grant,
  input  logic [2:0][6:0]     release_rows,
  input  logic                check_en,

  output logic [2:0]          below_reserve,
  output logic [3:1]          shared_room
);

  localparam int SHARED_ROWS = LANE_ROWS - ROW_RESERVE_P - ROW_RESERVE_NP - ROW_RESERVE_CPL;

  localparam logic [7:0] RESERVE [3] = '{8'(ROW_RESERVE_P), 8'(ROW_RESERVE_NP), 8'(ROW_RESERVE_CPL)};

  // Usage: rows held plus credits granted for this lane and not yet arrived
  logic [2:0][7:0] usage;
  logic [2:0][7:0] usage_left;
  logic [2:0][6:0] shared_part;
  logic [7:0]      shared_used;
  logic [2:0]      shared_take;
  logic [6:1]      shared_fits;

  // ===========================================================================
  // Usage by class
  // ===========================================================================
  // Returns were counted a cycle earlier, so the part of the update that does
  // not depend on this cycle's grant is ready before the grant is.
  logic [2:0][7:0] usage_more;
  logic [2:0][6:0] shared_left;
  logic [2:0][6:0] shared_more;

  // The part of the usage above the reserve is kept in its own register, so
  // the sum of shared rows starts from flops.
  always_comb begin
    for (int c = 0; c < 3; c++) begin
      usage_left[c]  = usage[c] - 8'(release_rows[c]);
      usage_more[c]  = usage_left[c] + 8'd1;
      shared_left[c] = usage_left[c] < RESERVE[c] ? 7'd0 : 7'(usage_left[c] - RESERVE[c]);
      shared_more[c] = usage_more[c] < RESERVE[c] ? 7'd0 : 7'(usage_more[c] - RESERVE[c]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      usage         <= '0;
      shared_part   <= '0;
      below_reserve <= 3'b111;
    end else begin
      for (int c = 0; c < 3; c++) begin
        usage[c]         <= grant[c] ? usage_more[c] : usage_left[c];
        shared_part[c]   <= grant[c] ? shared_more[c] : shared_left[c];
        below_reserve[c] <= grant[c] ? usage_more[c] < RESERVE[c] : usage_left[c] < RESERVE[c];
      end
    end
  end

  // ===========================================================================
  // Shared rows
  // ===========================================================================
  // The check for the next cycle takes this cycle's usage and grants and
  // leaves this cycle's returns for the cycle after, which can only make it
  // stricter. shared_room[m] says m more shared rows may be granted.
  always_comb begin
    shared_used = 8'(shared_part[0]) + 8'(shared_part[1]) + 8'(shared_part[2]);
    shared_take = grant & ~below_reserve;
    for (int j = 1; j <= 6; j++)
      shared_fits[j] = shared_used <= 8'(SHARED_ROWS - j);
  end

  // shared_fits[m + n] for n shared grants, written without the count
  always_ff @(posedge clk) begin
    if (!rst_n)
      shared_room <= 3'b111;
    else
      for (int m = 1; m <= 3; m++)
        shared_room[m] <= shared_fits[m + 3] ||
                          (shared_fits[m + 2] && !(&shared_take)) ||
                          (shared_fits[m + 1] && !((shared_take[0] && shared_take[1]) ||
                                                   (shared_take[0] && shared_take[2]) ||
                                                   (shared_take[1] && shared_take[2]))) ||
                          (shared_fits[m] && !(|shared_take));
  end

  // ===========================================================================
  // Checks
  // ===========================================================================
  // Off once the link partner has overrun its credits
  always_ff @(posedge clk) begin
    if (rst_n && check_en) begin
      assert (shared_used <= 8'(SHARED_ROWS));
      assert (9'(usage[0]) + 9'(usage[1]) + 9'(usage[2]) <= 9'(LANE_ROWS));
      for (int c = 0; c < 3; c++)
        assert (usage[c] >= 8'(release_rows[c]));
    end
  end

endmodule
