// ---------------------------------------------------------------------------
// rx_port.sv
// One x8 receive port, the hardened partition
// ---------------------------------------------------------------------------
module rx_port
  import ozieri_pkg::*;
#(
  parameter int WINDOW_DEPTH = 16
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          test_mode,
  input  logic          scan_en,
  input  logic [15:0]   scan_in,
  output logic [15:0]   scan_out,

  // Flit layer
  input  logic          flit_valid,
  input  logic [511:0]  flit_data,
  output logic          fc_ready,
  output logic [7:0]    fc_ph,
  output logic [7:0]    fc_nph,
  output logic [7:0]    fc_cplh,
  output logic [11:0]   fc_pd,
  output logic [11:0]   fc_npd,
  output logic [11:0]   fc_cpld,

  // TLPs to the top
  output logic          disp_valid,
  input  logic          disp_ready,
  output logic          disp_sop,
  output logic          disp_eop,
  output logic [1:0]    disp_class,
  output logic [255:0]  disp_hdr,
  output logic [511:0]  disp_data,
  output logic [6:0]    disp_dw_len,
  input  logic          disp_crd_p,
  input  logic          disp_crd_np,
  input  logic          disp_crd_cpl,
  output logic [1:0]    disp_need_p,
  output logic [1:0]    disp_need_np,
  output logic [1:0]    disp_need_cpl,

  // Configuration and status
  input  logic          cfg_enable,
  input  logic [5:0]    cfg_hdr_cap,
  output logic [15:0]   sts_malformed,
  output logic          sts_overflow,
  output logic [7:0]    sts_hdr_used,
  output logic [9:0]    sts_data_used,
  output logic          sts_idle
);

  // Chains are stitched by the flow
  assign scan_out = '0;

  // ===========================================================================
  // Reset tree
  // ===========================================================================
  // rst_n is registered once next to its pin and once more for each unit,
  // so no unit's reset load hangs on the pin. The copies have the same input
  // and are kept apart explicitly, since synthesis would merge them into one
  // flop. Units leave reset two edges after the pin. fc_ready and disp_valid
  // are gated by the first stage, so they still fall one edge after the pin.
  typedef enum int {
    UNIT_FLIT, UNIT_EXTRACT, UNIT_DATA, UNIT_HDR, UNIT_CREDIT, UNIT_WINDOW,
    UNIT_DISPATCH, UNIT_CSR, UNITS
  } unit_t;

  logic             pin_rst_n_q;
  logic [UNITS-1:0] unit_rst_n;

  (* keep *)
  always_ff @(posedge clk) begin
    pin_rst_n_q <= rst_n;
  end

  for (genvar u = 0; u < UNITS; u++) begin : g_reset
    (* keep *)
    always_ff @(posedge clk) begin
      unit_rst_n[u] <= pin_rst_n_q;
    end
  end

  logic credit_ready;
  logic dispatch_valid;

  assign fc_ready   = credit_ready && pin_rst_n_q;
  assign disp_valid = dispatch_valid && pin_rst_n_q;

  // ===========================================================================
  // Check arming
  // ===========================================================================
  // Scan data leaves every invariant open, so the functional checks stay off
  // in test mode and come back with the first functional reset after it.
  // The flag rises on the edge at which the unit resets fall.
  logic check_armed_q;
  logic check_en;

  always_ff @(posedge clk) begin
    if (test_mode) begin
      check_armed_q <= 1'b0;
    end else if (!pin_rst_n_q) begin
      check_armed_q <= 1'b1;
    end
  end

  assign check_en = check_armed_q && !test_mode;

  // ===========================================================================
  // Beats and TLP boundaries
  // ===========================================================================
  logic                       beat_valid;
  logic [1:0]                 beat_num;
  logic [511:0]               beat_data;

  logic [4:0]                 cell_valid;
  logic [4:0][1:0]            cell_class;
  logic [4:0][127:0]          cell_data;
  logic [4:0]                 cell_drop;
  logic [4:0]                 cell_first;
  logic [4:0]                 cell_last;

  logic [5:0]                 rec_valid;
  logic [5:0][3:0]            rec_hdr_dw;
  logic [5:0][1:0]            rec_class;
  logic [5:0][8:0]            rec_cells;
  logic [5:0]                 rec_malformed;
  logic [5:0][2:0]            rec_last_cell;

  logic [511:0]               hdr_data;
  logic [15:0]                hdr_mask;
  logic [15:0][3:0]           hdr_rank;
  logic [4:0]                 hdr_count;

  flit_rx u_flit_rx (
    .clk        (clk),
    .rst_n      (unit_rst_n[UNIT_FLIT]),
    .flit_valid (flit_valid),
    .flit_data  (flit_data),
    .ready      (fc_ready),
    .beat_valid (beat_valid),
    .beat_num   (beat_num),
    .beat_data  (beat_data)
  );

  tlp_extract u_tlp_extract (
    .clk           (clk),
    .rst_n         (unit_rst_n[UNIT_EXTRACT]),
    .check_en      (check_en),
    .beat_valid    (beat_valid),
    .beat_num      (beat_num),
    .beat_data     (beat_data),
    .cell_valid    (cell_valid),
    .cell_class    (cell_class),
    .cell_data     (cell_data),
    .cell_drop     (cell_drop),
    .cell_first    (cell_first),
    .cell_last     (cell_last),
    .rec_valid     (rec_valid),
    .rec_hdr_dw    (rec_hdr_dw),
    .rec_class     (rec_class),
    .rec_cells     (rec_cells),
    .rec_malformed (rec_malformed),
    .rec_last_cell (rec_last_cell),
    .hdr_data      (hdr_data),
    .hdr_mask      (hdr_mask),
    .hdr_rank      (hdr_rank),
    .hdr_count     (hdr_count)
  );

  // ===========================================================================
  // Storage
  // ===========================================================================
  logic [4:0]                 desc_valid;
  logic [4:0][1:0]            desc_lane;
  logic [4:0][LANES-1:0][6:0] desc_row;

  logic [LANES-1:0]           rd_en;
  logic [LANES-1:0][6:0]      rd_row;
  logic [LANES-1:0][127:0]    rd_data;
  logic [LANES-1:0][6:0]      next_row;
  logic [9:0]                 data_used;

  logic [1:0]                 arr_valid;
  logic [1:0][6:0]            arr_slot;
  logic [1:0][1:0]            arr_class;
  logic [1:0]                 arr_ro;
  logic [1:0]                 arr_ido;
  logic [1:0][15:0]           arr_id;
  logic [1:0][1:0]            arr_lane;
  logic [1:0][LANES-1:0][6:0] arr_row;
  logic [1:0][6:0]            arr_dw_len;
  logic [1:0][4:0]            arr_cells;

  logic                       hdr_rd_req;
  logic [6:0]                 hdr_rd_slot;
  logic                       hdr_rd_grant;
  logic                       hdr_rd_valid;
  logic [255:0]               hdr_rd_data;
  logic [7:0]                 hdr_used;

  // Macro enables are held off while scan_en is asserted, so shifting never
  // reaches a memory
  data_store u_data_store (
    .clk           (clk),
    .rst_n         (unit_rst_n[UNIT_DATA]),
    .check_en      (check_en),
    .test_mode     (test_mode),
    .sram_hold     (scan_en),
    .cell_valid    (cell_valid),
    .cell_class    (cell_class),
    .cell_data     (cell_data),
    .cell_drop     (cell_drop),
    .cell_first    (cell_first),
    .cell_last     (cell_last),
    .desc_valid    (desc_valid),
    .desc_lane     (desc_lane),
    .desc_row      (desc_row),
    .rd_en         (rd_en),
    .rd_row        (rd_row),
    .rd_data       (rd_data),
    .next_row      (next_row),
    .sts_data_used (data_used)
  );

  hdr_store u_hdr_store (
    .clk           (clk),
    .rst_n         (unit_rst_n[UNIT_HDR]),
    .check_en      (check_en),
    .test_mode     (test_mode),
    .sram_hold     (scan_en),
    .rec_valid     (rec_valid),
    .rec_hdr_dw    (rec_hdr_dw),
    .rec_cells     (rec_cells),
    .rec_malformed (rec_malformed),
    .rec_last_cell (rec_last_cell),
    .hdr_data      (hdr_data),
    .hdr_mask      (hdr_mask),
    .hdr_rank      (hdr_rank),
    .hdr_count     (hdr_count),
    .desc_valid    (desc_valid),
    .desc_lane     (desc_lane),
    .desc_row      (desc_row),
    .arr_valid     (arr_valid),
    .arr_slot      (arr_slot),
    .arr_class     (arr_class),
    .arr_ro        (arr_ro),
    .arr_ido       (arr_ido),
    .arr_id        (arr_id),
    .arr_lane      (arr_lane),
    .arr_row       (arr_row),
    .arr_dw_len    (arr_dw_len),
    .arr_cells     (arr_cells),
    .hdr_rd_req    (hdr_rd_req),
    .hdr_rd_slot   (hdr_rd_slot),
    .hdr_rd_grant  (hdr_rd_grant),
    .hdr_rd_valid  (hdr_rd_valid),
    .hdr_rd_data   (hdr_rd_data),
    .sts_hdr_used  (hdr_used)
  );

  // ===========================================================================
  // Credits
  // ===========================================================================
  logic       cfg_enable_q;
  logic [5:0] cfg_hdr_cap_q;
  logic       rel_valid;
  logic [1:0] rel_class;
  logic [4:0] rel_cells;
  logic [1:0] rel_lane;
  logic       overflow;
  logic       stored_empty;

  credit_pool u_credit_pool (
    .clk           (clk),
    .rst_n         (unit_rst_n[UNIT_CREDIT]),
    .check_en      (check_en),
    .cfg_enable    (cfg_enable_q),
    .cfg_hdr_cap   (cfg_hdr_cap_q),
    .rec_valid     (rec_valid),
    .rec_class     (rec_class),
    .rec_cells     (rec_cells),
    .rec_malformed (rec_malformed),
    .rel_valid     (rel_valid),
    .rel_class     (rel_class),
    .rel_cells     (rel_cells),
    .rel_lane      (rel_lane),
    .fc_ready      (credit_ready),
    .fc_ph         (fc_ph),
    .fc_nph        (fc_nph),
    .fc_cplh       (fc_cplh),
    .fc_pd         (fc_pd),
    .fc_npd        (fc_npd),
    .fc_cpld       (fc_cpld),
    .sts_overflow  (overflow),
    .stored_empty  (stored_empty)
  );

  // ===========================================================================
  // Ordering and dispatch
  // ===========================================================================
  logic                  pick_valid;
  logic [6:0]            pick_slot;
  logic [1:0]            pick_class;
  logic [1:0]            pick_lane;
  logic [LANES-1:0][6:0] pick_row;
  logic [6:0]            pick_dw_len;
  logic [4:0]            pick_cells;
  logic                  disp_busy;
  logic                  window_empty;
  logic                  dispatch_idle;

  order_window #(
    .WINDOW_DEPTH (WINDOW_DEPTH)
  ) u_order_window (
    .clk          (clk),
    .rst_n        (unit_rst_n[UNIT_WINDOW]),
    .check_en     (check_en),
    .test_mode    (test_mode),
    .arr_valid    (arr_valid),
    .arr_slot     (arr_slot),
    .arr_class    (arr_class),
    .arr_ro       (arr_ro),
    .arr_ido      (arr_ido),
    .arr_id       (arr_id),
    .arr_lane     (arr_lane),
    .arr_row      (arr_row),
    .arr_dw_len   (arr_dw_len),
    .arr_cells    (arr_cells),
    .disp_crd_p   (disp_crd_p),
    .disp_crd_np  (disp_crd_np),
    .disp_crd_cpl (disp_crd_cpl),
    .disp_busy    (disp_busy),
    .pick_valid   (pick_valid),
    .pick_slot    (pick_slot),
    .pick_class   (pick_class),
    .pick_lane    (pick_lane),
    .pick_row     (pick_row),
    .pick_dw_len  (pick_dw_len),
    .pick_cells   (pick_cells),
    .need_p       (disp_need_p),
    .need_np      (disp_need_np),
    .need_cpl     (disp_need_cpl),
    .window_empty (window_empty)
  );

  dispatch u_dispatch (
    .clk          (clk),
    .rst_n        (unit_rst_n[UNIT_DISPATCH]),
    .check_en     (check_en),
    .test_mode    (test_mode),
    .pick_valid   (pick_valid),
    .pick_slot    (pick_slot),
    .pick_class   (pick_class),
    .pick_lane    (pick_lane),
    .pick_row     (pick_row),
    .pick_dw_len  (pick_dw_len),
    .pick_cells   (pick_cells),
    .disp_busy    (disp_busy),
    .hdr_rd_req   (hdr_rd_req),
    .hdr_rd_slot  (hdr_rd_slot),
    .hdr_rd_grant (hdr_rd_grant),
    .hdr_rd_valid (hdr_rd_valid),
    .hdr_rd_data  (hdr_rd_data),
    .rd_en        (rd_en),
    .rd_row       (rd_row),
    .rd_data      (rd_data),
    .next_row     (next_row),
    .disp_valid   (dispatch_valid),
    .disp_ready   (disp_ready),
    .disp_sop     (disp_sop),
    .disp_eop     (disp_eop),
    .disp_class   (disp_class),
    .disp_hdr     (disp_hdr),
    .disp_data    (disp_data),
    .disp_dw_len  (disp_dw_len),
    .rel_valid    (rel_valid),
    .rel_class    (rel_class),
    .rel_cells    (rel_cells),
    .rel_lane     (rel_lane),
    .idle         (dispatch_idle)
  );

  // ===========================================================================
  // Configuration and status
  // ===========================================================================
  port_csr u_port_csr (
    .clk           (clk),
    .rst_n         (unit_rst_n[UNIT_CSR]),
    .cfg_enable    (cfg_enable),
    .cfg_hdr_cap   (cfg_hdr_cap),
    .enable        (cfg_enable_q),
    .hdr_cap       (cfg_hdr_cap_q),
    .flit_valid    (flit_valid),
    .rec_valid     (rec_valid),
    .rec_malformed (rec_malformed),
    .overflow      (overflow),
    .hdr_used      (hdr_used),
    .data_used     (data_used),
    .stored_empty  (stored_empty),
    .window_empty  (window_empty),
    .dispatch_idle (dispatch_idle),
    .sts_malformed (sts_malformed),
    .sts_overflow  (sts_overflow),
    .sts_hdr_used  (sts_hdr_used),
    .sts_data_used (sts_data_used),
    .sts_idle      (sts_idle)
  );

endmodule
