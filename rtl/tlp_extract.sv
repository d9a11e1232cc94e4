// ---------------------------------------------------------------------------
// tlp_extract.sv
// TLP boundaries, header records and payload cells
// ---------------------------------------------------------------------------
module tlp_extract (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                check_en,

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
  output logic [5:0][3:0]     rec_hdr_dw,
  output logic [5:0][1:0]     rec_class,
  output logic [5:0][8:0]     rec_cells,
  output logic [5:0]          rec_malformed,
  output logic [5:0][2:0]     rec_last_cell,

  output logic [511:0]        hdr_data,
  output logic [15:0]         hdr_mask,
  output logic [15:0][3:0]    hdr_rank,
  output logic [4:0]          hdr_count
);

  // ===========================================================================
  // Stage 1: bounds and reach at every position
  // ===========================================================================
  logic                scan_valid;
  logic                scan_short;
  logic                scan_next_short;
  logic [511:0]        scan_data;
  logic [15:0]         scan_stored;
  logic [15:0]         scan_exit;
  logic [15:0][10:0]   scan_rest;
  logic [15:0][4:0]    scan_pay_start;
  logic [15:0][6:0]    scan_pay_end;
  logic [15:0]         scan_record;
  logic [15:0][2:0]    scan_last_slot;
  logic [15:0][3:0]    scan_hdr_keep;
  logic [15:0][2:0]    scan_cells;
  logic [15:0][1:0]    scan_class;
  logic [15:0]         scan_malformed;
  logic [15:0][15:0]   scan_reach;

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
    .scan_stored     (scan_stored),
    .scan_exit       (scan_exit),
    .scan_rest       (scan_rest),
    .scan_pay_start  (scan_pay_start),
    .scan_pay_end    (scan_pay_end),
    .scan_record     (scan_record),
    .scan_last_slot  (scan_last_slot),
    .scan_hdr_keep   (scan_hdr_keep),
    .scan_cells      (scan_cells),
    .scan_class      (scan_class),
    .scan_malformed  (scan_malformed),
    .scan_reach      (scan_reach)
  );

  // ===========================================================================
  // Stage 2: starts, open TLP, cells, records and header DWs
  // ===========================================================================
  logic [4:0]          walk_cell_valid;
  logic [4:0][1:0]     walk_cell_offset;
  logic [4:0][3:0]     walk_cell_keep;
  logic [4:0]          walk_cell_first;
  logic [4:0]          walk_cell_last;
  logic [4:0]          walk_cell_drop;
  logic [4:0][1:0]     walk_cell_class;
  logic [4:0]          walk_record;
  logic [4:0][2:0]     walk_record_slot;
  logic [4:0][3:0]     walk_record_keep;
  logic [4:0][2:0]     walk_record_cells;
  logic [4:0][1:0]     walk_record_class;
  logic [4:0]          walk_record_malformed;
  logic                walk_cont_record;
  logic [2:0]          walk_cont_slot;
  logic [3:0]          walk_cont_keep;
  logic [8:0]          walk_cont_cells;
  logic [1:0]          walk_cont_class;
  logic                walk_cont_malformed;
  logic [15:0]         walk_hdr_mask;
  logic [15:0][3:0]    walk_hdr_rank;
  logic [4:0]          walk_hdr_count;

  tlp_walk u_walk (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .check_en              (check_en),
    .scan_valid            (scan_valid),
    .scan_short            (scan_short),
    .scan_next_short       (scan_next_short),
    .scan_data             (scan_data),
    .scan_stored           (scan_stored),
    .scan_exit             (scan_exit),
    .scan_rest             (scan_rest),
    .scan_pay_start        (scan_pay_start),
    .scan_pay_end          (scan_pay_end),
    .scan_record           (scan_record),
    .scan_last_slot        (scan_last_slot),
    .scan_hdr_keep         (scan_hdr_keep),
    .scan_cells            (scan_cells),
    .scan_class            (scan_class),
    .scan_malformed        (scan_malformed),
    .scan_reach            (scan_reach),
    .walk_cell_valid       (walk_cell_valid),
    .walk_cell_offset      (walk_cell_offset),
    .walk_cell_keep        (walk_cell_keep),
    .walk_cell_first       (walk_cell_first),
    .walk_cell_last        (walk_cell_last),
    .walk_cell_drop        (walk_cell_drop),
    .walk_cell_class       (walk_cell_class),
    .walk_record           (walk_record),
    .walk_record_slot      (walk_record_slot),
    .walk_record_keep      (walk_record_keep),
    .walk_record_cells     (walk_record_cells),
    .walk_record_class     (walk_record_class),
    .walk_record_malformed (walk_record_malformed),
    .walk_cont_record      (walk_cont_record),
    .walk_cont_slot        (walk_cont_slot),
    .walk_cont_keep        (walk_cont_keep),
    .walk_cont_cells       (walk_cont_cells),
    .walk_cont_class       (walk_cont_class),
    .walk_cont_malformed   (walk_cont_malformed),
    .walk_hdr_mask         (walk_hdr_mask),
    .walk_hdr_rank         (walk_hdr_rank),
    .walk_hdr_count        (walk_hdr_count)
  );

  tlp_emit u_emit (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .scan_valid            (scan_valid),
    .scan_short            (scan_short),
    .scan_data             (scan_data),
    .walk_cell_valid       (walk_cell_valid),
    .walk_cell_offset      (walk_cell_offset),
    .walk_cell_keep        (walk_cell_keep),
    .walk_cell_first       (walk_cell_first),
    .walk_cell_last        (walk_cell_last),
    .walk_cell_drop        (walk_cell_drop),
    .walk_cell_class       (walk_cell_class),
    .walk_record           (walk_record),
    .walk_record_slot      (walk_record_slot),
    .walk_record_keep      (walk_record_keep),
    .walk_record_cells     (walk_record_cells),
    .walk_record_class     (walk_record_class),
    .walk_record_malformed (walk_record_malformed),
    .walk_cont_record      (walk_cont_record),
    .walk_cont_slot        (walk_cont_slot),
    .walk_cont_keep        (walk_cont_keep),
    .walk_cont_cells       (walk_cont_cells),
    .walk_cont_class       (walk_cont_class),
    .walk_cont_malformed   (walk_cont_malformed),
    .walk_hdr_mask         (walk_hdr_mask),
    .walk_hdr_rank         (walk_hdr_rank),
    .walk_hdr_count        (walk_hdr_count),
    .cell_valid            (cell_valid),
    .cell_class            (cell_class),
    .cell_data             (cell_data),
    .cell_drop             (cell_drop),
    .cell_first            (cell_first),
    .cell_last             (cell_last),
    .rec_valid             (rec_valid),
    .rec_hdr_dw            (rec_hdr_dw),
    .rec_class             (rec_class),
    .rec_cells             (rec_cells),
    .rec_malformed         (rec_malformed),
    .rec_last_cell         (rec_last_cell),
    .hdr_data              (hdr_data),
    .hdr_mask              (hdr_mask),
    .hdr_rank              (hdr_rank),
    .hdr_count             (hdr_count)
  );

endmodule
