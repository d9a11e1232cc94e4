// ---------------------------------------------------------------------------
// ozieri_pkg.sv
// Shared constants for the receive transaction layer
// ---------------------------------------------------------------------------
package ozieri_pkg;

  // Traffic classes
  localparam logic [1:0] CLASS_P   = 2'd0;
  localparam logic [1:0] CLASS_NP  = 2'd1;
  localparam logic [1:0] CLASS_CPL = 2'd2;

  // Flit and beat geometry
  localparam int BEAT_BYTES      = 64;
  localparam int BEAT_DW         = 16;
  localparam int LAST_BEAT_DW    = 11;
  localparam int FLIT_TLP_DW     = 59;

  // Header store
  localparam int HDR_SLOTS       = 128;
  localparam int HDR_MAX_DW      = 8;
  localparam int STAGING_DEPTH   = 25;

  // Data store
  localparam int LANES           = 4;
  localparam int LANE_ROWS       = 128;
  localparam int DATA_CELLS      = 512;
  localparam int MAX_PAYLOAD_DW  = 64;

  // Header credit policy
  localparam int HDR_RESERVE_P   = 8;
  localparam int HDR_RESERVE_NP  = 4;
  localparam int HDR_RESERVE_CPL = 8;
  localparam int HDR_MAX_P       = 56;
  localparam int HDR_MAX_NP      = 24;
  localparam int HDR_MAX_CPL     = 48;

  // Data credit policy, rows per lane
  localparam int ROW_RESERVE_P   = 8;
  localparam int ROW_RESERVE_NP  = 2;
  localparam int ROW_RESERVE_CPL = 8;
  localparam int DATA_OUT_CAP_P   = 192;
  localparam int DATA_OUT_CAP_NP  = 32;
  localparam int DATA_OUT_CAP_CPL = 192;

  // Window caps
  localparam int WINDOW_NP_CAP   = 12;

endpackage
