// ---------------------------------------------------------------------------
// tlp_extract.sv
// TLP boundaries, header records and payload cells
// ---------------------------------------------------------------------------
module tlp_extract (
  input  logic                clk,
  input  logic                rst_n,

  input  logic                beat_valid,
  input  logic [1:0]          beat_num,
  input  logic [511:0]        beat_data,

  output logic [4:0]          cell_valid,
  output logic [4:0][1:0]     cell_class,
  output logic [4:0][127:0]   cell_data,
  output logic [4:0]          cell_drop,
  output logic [4:0]          cell_first,
  output logic [4:0]          cell_last,

  output logic [5:0]          rec_valid,
  output logic [5:0][255:0]   rec_hdr,
  output logic [5:0][3:0]     rec_hdr_dw,
  output logic [5:0][1:0]     rec_class,
  output logic [5:0]          rec_ro,
  output logic [5:0]          rec_ido,
  output logic [5:0][15:0]    rec_id,
  output logic [5:0][6:0]     rec_dw_len,
  output logic [5:0][4:0]     rec_cells,
  output logic [5:0]          rec_malformed,
  output logic [5:0][2:0]     rec_last_cell
);

  // ===========================================================================
  // Stage 1: bounds and reach at every position
  // ===========================================================================
  logic                scan_valid;
  logic                scan_short;
  logic                scan_next_short;
  logic [511:0]        scan_data;
  logic [15:0]         scan_nop;
  logic [15:0]         scan_exit;
  logic [15:0][10:0]   scan_rest;
  logic [15:0][4:0]    scan_pay_start;
  logic [15:0][6:0]    scan_pay_end;
  logic [15:0]         scan_record;
  logic [15:0][2:0]    scan_last_slot;
  logic [15:0][3:0]    scan_hdr_keep;
  logic [15:0][6:0]    scan_dw_len;
  logic [15:0][1:0]    scan_class;
  logic [15:0]         scan_ro;
  logic [15:0]         scan_ido;
  logic [15:0]         scan_malformed;
  logic [15:0][15:0]   scan_reach;
  logic [15:0][15:0]   scan_jump;

  tlp_scan u_scan (
    .clk             (clk),
    .rst_n           (rst_n),
    .beat_valid      (beat_valid),
    .beat_num        (beat_num),
    .beat_data       (beat_data),
    .scan_valid      (scan_valid),
    .scan_short      (scan_short),
    .scan_next_short (scan_next_short),
    .scan_data       (scan_data),
    .scan_nop        (scan_nop),
    .scan_exit       (scan_exit),
    .scan_rest       (scan_rest),
    .scan_pay_start  (scan_pay_start),
    .scan_pay_end    (scan_pay_end),
    .scan_record     (scan_record),
    .scan_last_slot  (scan_last_slot),
    .scan_hdr_keep   (scan_hdr_keep),
    .scan_dw_len     (scan_dw_len),
    .scan_class      (scan_class),
    .scan_ro         (scan_ro),
    .scan_ido        (scan_ido),
    .scan_malformed  (scan_malformed),
    .scan_reach      (scan_reach),
    .scan_jump       (scan_jump)
  );

  // ===========================================================================
  // Stage 2: starts, open TLP, cells and records
  // ===========================================================================
  logic [18:0]         walk_cell_start;
  logic [18:0]         walk_cell_first;
  logic [18:0]         walk_cell_last;
  logic [18:0]         walk_cell_drop;
  logic [18:0][1:0]    walk_cell_class;
  logic [18:0]         walk_payload;
  logic [15:0]         walk_window;
  logic [4:0]          walk_record;
  logic [4:0][2:0]     walk_record_slot;
  logic [4:0][3:0]     walk_record_keep;
  logic [4:0][6:0]     walk_record_dw_len;
  logic [4:0][1:0]     walk_record_class;
  logic [4:0]          walk_record_ro;
  logic [4:0]          walk_record_ido;
  logic [4:0]          walk_record_malformed;
  logic                walk_cont_record;
  logic [2:0]          walk_cont_slot;
  logic [3:0]          walk_held;
  logic                walk_capture;
  logic [5:0]          walk_capture_group;

  tlp_walk u_walk (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .scan_valid            (scan_valid),
    .scan_short            (scan_short),
    .scan_next_short       (scan_next_short),
    .scan_nop              (scan_nop),
    .scan_exit             (scan_exit),
    .scan_rest             (scan_rest),
    .scan_pay_start        (scan_pay_start),
    .scan_pay_end          (scan_pay_end),
    .scan_record           (scan_record),
    .scan_last_slot        (scan_last_slot),
    .scan_hdr_keep         (scan_hdr_keep),
    .scan_dw_len           (scan_dw_len),
    .scan_class            (scan_class),
    .scan_ro               (scan_ro),
    .scan_ido              (scan_ido),
    .scan_malformed        (scan_malformed),
    .scan_reach            (scan_reach),
    .scan_jump             (scan_jump),
    .walk_cell_start       (walk_cell_start),
    .walk_cell_first       (walk_cell_first),
    .walk_cell_last        (walk_cell_last),
    .walk_cell_drop        (walk_cell_drop),
    .walk_cell_class       (walk_cell_class),
    .walk_payload          (walk_payload),
    .walk_window           (walk_window),
    .walk_record           (walk_record),
    .walk_record_slot      (walk_record_slot),
    .walk_record_keep      (walk_record_keep),
    .walk_record_dw_len    (walk_record_dw_len),
    .walk_record_class     (walk_record_class),
    .walk_record_ro        (walk_record_ro),
    .walk_record_ido       (walk_record_ido),
    .walk_record_malformed (walk_record_malformed),
    .walk_cont_record      (walk_cont_record),
    .walk_cont_slot        (walk_cont_slot),
    .walk_held             (walk_held),
    .walk_capture          (walk_capture),
    .walk_capture_group    (walk_capture_group)
  );

  tlp_emit u_emit (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .scan_valid            (scan_valid),
    .scan_short            (scan_short),
    .scan_data             (scan_data),
    .scan_hdr_keep         (scan_hdr_keep),
    .walk_cell_start       (walk_cell_start),
    .walk_cell_first       (walk_cell_first),
    .walk_cell_last        (walk_cell_last),
    .walk_cell_drop        (walk_cell_drop),
    .walk_cell_class       (walk_cell_class),
    .walk_payload          (walk_payload),
    .walk_window           (walk_window),
    .walk_record           (walk_record),
    .walk_record_slot      (walk_record_slot),
    .walk_record_keep      (walk_record_keep),
    .walk_record_dw_len    (walk_record_dw_len),
    .walk_record_class     (walk_record_class),
    .walk_record_ro        (walk_record_ro),
    .walk_record_ido       (walk_record_ido),
    .walk_record_malformed (walk_record_malformed),
    .walk_cont_record      (walk_cont_record),
    .walk_cont_slot        (walk_cont_slot),
    .walk_held             (walk_held),
    .walk_capture          (walk_capture),
    .walk_capture_group    (walk_capture_group),
    .cell_valid            (cell_valid),
    .cell_class            (cell_class),
    .cell_data             (cell_data),
    .cell_drop             (cell_drop),
    .cell_first            (cell_first),
    .cell_last             (cell_last),
    .rec_valid             (rec_valid),
    .rec_hdr               (rec_hdr),
    .rec_hdr_dw            (rec_hdr_dw),
    .rec_class             (rec_class),
    .rec_ro                (rec_ro),
    .rec_ido               (rec_ido),
    .rec_id                (rec_id),
    .rec_dw_len            (rec_dw_len),
    .rec_cells             (rec_cells),
    .rec_malformed         (rec_malformed),
    .rec_last_cell         (rec_last_cell)
  );

endmodule
