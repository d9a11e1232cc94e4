// ---------------------------------------------------------------------------
// port_csr.sv
// Port configuration in, status registers out
// ---------------------------------------------------------------------------
module port_csr (
  input  logic         clk,
  input  logic         rst_n,

  // Configuration from the top
  input  logic         cfg_enable,
  input  logic [5:0]   cfg_hdr_cap,
  output logic         enable,
  output logic [5:0]   hdr_cap,

  // Status sources
  input  logic         flit_valid,
  input  logic [5:0]   rec_valid,
  input  logic [5:0]   rec_malformed,
  input  logic         overflow,
  input  logic [7:0]   hdr_used,
  input  logic [9:0]   data_used,
  input  logic         stored_empty,
  input  logic         window_empty,
  input  logic         dispatch_idle,

  // Status to the top
  output logic [15:0]  sts_malformed,
  output logic         sts_overflow,
  output logic [7:0]   sts_hdr_used,
  output logic [9:0]   sts_data_used,
  output logic         sts_idle
);

  // Cycles a beat needs to become a header record: input register and the
  // two extract stages, plus one for the record count
  localparam int BEAT_DRAIN = 5;

  // ===========================================================================
  // Configuration
  // ===========================================================================
  // The top drives these from synchronizers, so they change rarely and are
  // registered once here.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable  <= 1'b0;
      hdr_cap <= 6'd30;
    end else begin
      enable  <= cfg_enable;
      hdr_cap <= cfg_hdr_cap;
    end
  end

  // ===========================================================================
  // Malformed TLPs, saturating
  // ===========================================================================
  logic [2:0]  malformed_seen;
  logic [16:0] malformed_sum;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      malformed_seen <= '0;
      sts_malformed  <= '0;
    end else begin
      malformed_seen <= 3'(rec_valid[0] & rec_malformed[0]) + 3'(rec_valid[1] & rec_malformed[1]) +
                        3'(rec_valid[2] & rec_malformed[2]) + 3'(rec_valid[3] & rec_malformed[3]) +
                        3'(rec_valid[4] & rec_malformed[4]) + 3'(rec_valid[5] & rec_malformed[5]);
      sts_malformed  <= malformed_sum[16] ? 16'hffff : malformed_sum[15:0];
    end
  end

  assign malformed_sum = {1'b0, sts_malformed} + 17'(malformed_seen);

  // ===========================================================================
  // Occupancy and idle
  // ===========================================================================
  // A beat still in the input register or the extract stages holds no
  // record yet, so recent beats count as work in flight.
  logic [BEAT_DRAIN-1:0] beat_history;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_history  <= '0;
      sts_overflow  <= 1'b0;
      sts_hdr_used  <= '0;
      sts_data_used <= '0;
      sts_idle      <= 1'b1;
    end else begin
      beat_history  <= {beat_history[BEAT_DRAIN-2:0], flit_valid};
      sts_overflow  <= overflow;
      sts_hdr_used  <= hdr_used;
      sts_data_used <= data_used;
      sts_idle      <= beat_history == '0 && stored_empty && window_empty && dispatch_idle;
    end
  end

endmodule
