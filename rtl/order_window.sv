// ---------------------------------------------------------------------------
// order_window.sv
// TLP ordering window with pass matrix
// ---------------------------------------------------------------------------
module order_window
  import ozieri_pkg::*;
#(
  parameter int WINDOW_DEPTH = 16
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         check_en,
  input  logic                         test_mode,

  // Arrivals from hdr_store, index 0 older
  input  logic [1:0]                   arr_valid,
  input  logic [1:0][6:0]              arr_slot,
  input  logic [1:0][1:0]              arr_class,
  input  logic [1:0]                   arr_ro,
  input  logic [1:0]                   arr_ido,
  input  logic [1:0][15:0]             arr_id,
  input  logic [1:0][1:0]              arr_lane,
  input  logic [1:0][LANES-1:0][6:0]   arr_row,
  input  logic [1:0][6:0]              arr_dw_len,
  input  logic [1:0][4:0]              arr_cells,

  // Fabric credits lent by the top
  input  logic                         disp_crd_p,
  input  logic                         disp_crd_np,
  input  logic                         disp_crd_cpl,

  // Picks to dispatch
  input  logic                         disp_busy,
  output logic                         pick_valid,
  output logic [6:0]                   pick_slot,
  output logic [1:0]                   pick_class,
  output logic [1:0]                   pick_lane,
  output logic [LANES-1:0][6:0]        pick_row,
  output logic [6:0]                   pick_dw_len,
  output logic [4:0]                   pick_cells,

  // Waiting TLPs by class, for the top's lending
  output logic [1:0]                   need_p,
  output logic [1:0]                   need_np,
  output logic [1:0]                   need_cpl,

  output logic                         window_empty
);

  // Queue depths are the class usage maxima, the most a class can store
  localparam int DEPTH_P   = HDR_MAX_P;
  localparam int DEPTH_NP  = HDR_MAX_NP;
  localparam int DEPTH_CPL = HDR_MAX_CPL;

  typedef struct packed {
    logic                  ido;
    logic [15:0]           id;
    logic [6:0]            slot;
    logic [1:0]            lane;
    logic [LANES-1:0][6:0] row;
    logic [6:0]            dw_len;
  } tlp_t;

  // RO matters only for posted TLPs and completions
  typedef struct packed {
    logic ro;
    tlp_t tlp;
  } record_t;

  // Queued records carry marks: the arrival counts of the other classes
  // when the record arrived.
  typedef struct packed {
    logic [5:0] cpl_mark;
    logic [4:0] np_mark;
    record_t    record;
  } p_entry_t;

  typedef struct packed {
    logic [5:0] cpl_mark;
    tlp_t       tlp;
  } np_entry_t;

  typedef struct packed {
    logic [4:0] np_mark;
    record_t    record;
  } cpl_entry_t;

  // ===========================================================================
  // Arrival records
  // ===========================================================================
  logic [4:0]          np_arrived;
  logic [5:0]          cpl_arrived;
  logic [4:0]          np_entered;
  logic [5:0]          cpl_entered;

  logic [1:0]          arr_is_p;
  logic [1:0]          arr_is_np;
  logic [1:0]          arr_is_cpl;
  record_t [1:0]       arr_record;
  logic [1:0][4:0]     arr_np_mark;
  logic [1:0][5:0]     arr_cpl_mark;
  p_entry_t [1:0]      arr_p;
  np_entry_t [1:0]     arr_np;
  cpl_entry_t [1:0]    arr_cpl;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      arr_is_p[k]   = arr_valid[k] && arr_class[k] == CLASS_P;
      arr_is_np[k]  = arr_valid[k] && arr_class[k] == CLASS_NP;
      arr_is_cpl[k] = arr_valid[k] && arr_class[k] == CLASS_CPL;

      arr_record[k].ro         = arr_ro[k];
      arr_record[k].tlp.ido    = arr_ido[k];
      arr_record[k].tlp.id     = arr_id[k];
      arr_record[k].tlp.slot   = arr_slot[k];
      arr_record[k].tlp.lane   = arr_lane[k];
      arr_record[k].tlp.row    = arr_row[k];
      arr_record[k].tlp.dw_len = arr_dw_len[k];
    end

    arr_np_mark[0]  = np_arrived;
    arr_np_mark[1]  = np_arrived + 5'(arr_is_np[0]);
    arr_cpl_mark[0] = cpl_arrived;
    arr_cpl_mark[1] = cpl_arrived + 6'(arr_is_cpl[0]);

    for (int k = 0; k < 2; k++) begin
      arr_p[k]   = '{cpl_mark: arr_cpl_mark[k], np_mark: arr_np_mark[k], record: arr_record[k]};
      arr_np[k]  = '{cpl_mark: arr_cpl_mark[k], tlp: arr_record[k].tlp};
      arr_cpl[k] = '{np_mark: arr_np_mark[k], record: arr_record[k]};
    end
  end

  // ===========================================================================
  // Queue heads, or this cycle's first arrival of a class with an empty queue
  // ===========================================================================
  logic             p_queued;
  logic             np_queued;
  logic             cpl_queued;
  record_t          p_head;
  tlp_t             np_head;
  record_t          cpl_head;
  record_t          p_second_record;
  tlp_t             np_second_record;
  record_t          cpl_second_record;
  logic [10:0]      p_second;
  logic [5:0]       np_second;
  logic [4:0]       cpl_second;
  logic             p_second_stale;
  logic             np_second_stale;
  logic             cpl_second_stale;
  logic [5:0]       p_count;
  logic [4:0]       np_count;
  logic [5:0]       cpl_count;

  logic             p_ready;
  logic             np_ready;
  logic             cpl_ready;
  logic             p_late;
  logic             np_late;
  logic             cpl_late;
  record_t          p_next;
  tlp_t             np_next;
  record_t          cpl_next;

  assign p_ready   = p_queued   | (|arr_is_p);
  assign np_ready  = np_queued  | (|arr_is_np);
  assign cpl_ready = cpl_queued | (|arr_is_cpl);

  // Candidate taken from the second arrival of the cycle
  assign p_late   = !arr_is_p[0];
  assign np_late  = !arr_is_np[0];
  assign cpl_late = !arr_is_cpl[0];

  assign p_next   = p_queued   ? p_head   : arr_record[p_late];
  assign np_next  = np_queued  ? np_head  : arr_record[np_late].tlp;
  assign cpl_next = cpl_queued ? cpl_head : arr_record[cpl_late];

  // ===========================================================================
  // Older waiting TLPs of another class
  // ===========================================================================
  // A queued head's counts are kept in registers. For a new arrival they are
  // the other queues' lengths, plus one when the other arrival of the cycle
  // came first.
  logic [4:0] p_head_wait_np;
  logic [5:0] p_head_wait_cpl;
  logic [5:0] np_head_wait_cpl;
  logic [4:0] cpl_head_wait_np;
  logic       p_head_np_ahead;
  logic       p_head_cpl_ahead;
  logic       np_head_cpl_ahead;
  logic       cpl_head_np_ahead;

  logic [4:0] p_wait_np;
  logic [5:0] p_wait_cpl;
  logic [5:0] np_wait_cpl;
  logic [4:0] cpl_wait_np;
  logic       p_np_ahead;
  logic       p_cpl_ahead;
  logic       cpl_np_ahead;

  always_comb begin
    if (p_queued) begin
      p_wait_np   = p_head_wait_np;
      p_wait_cpl  = p_head_wait_cpl;
      p_np_ahead  = p_head_np_ahead;
      p_cpl_ahead = p_head_cpl_ahead;
    end else begin
      p_wait_np   = np_count  + 5'(p_late & arr_is_np[0]);
      p_wait_cpl  = cpl_count + 6'(p_late & arr_is_cpl[0]);
      p_np_ahead  = np_queued  | (p_late & arr_is_np[0]);
      p_cpl_ahead = cpl_queued | (p_late & arr_is_cpl[0]);
    end

    if (np_queued)
      np_wait_cpl = np_head_wait_cpl;
    else
      np_wait_cpl = cpl_count + 6'(np_late & arr_is_cpl[0]);

    if (cpl_queued) begin
      cpl_wait_np  = cpl_head_wait_np;
      cpl_np_ahead = cpl_head_np_ahead;
    end else begin
      cpl_wait_np  = np_count + 5'(cpl_late & arr_is_np[0]);
      cpl_np_ahead = np_queued | (cpl_late & arr_is_np[0]);
    end
  end

  // ===========================================================================
  // Entry decision, one TLP a cycle
  // ===========================================================================
  // A non-posted or completion head never enters ahead of an older waiting
  // posted TLP. Otherwise the older of the non-posted and completion heads
  // goes first, and a posted head takes the entry when neither may enter.
  logic space;
  logic space_np;
  logic space_cpl;
  logic entries_idle;
  logic np_may;
  logic cpl_may;
  logic enter_p;
  logic enter_np;
  logic enter_cpl;

  assign np_may    = np_ready  && space && space_np  && (!p_ready || p_np_ahead);
  assign cpl_may   = cpl_ready && space && space_cpl && (!p_ready || p_cpl_ahead);
  assign enter_np  = np_may && (!cpl_may || cpl_np_ahead);
  assign enter_cpl = cpl_may && !enter_np;
  assign enter_p   = p_ready && space && !np_may && !cpl_may;

  // ===========================================================================
  // Arrival queues
  // ===========================================================================
  logic [1:0]            arrivals_p;
  logic [1:0]            arrivals_np;
  logic [1:0]            arrivals_cpl;
  p_entry_t [1:0]        push_p;
  np_entry_t [1:0]       push_np;
  cpl_entry_t [1:0]      push_cpl;
  logic                  bypass_p;
  logic                  bypass_np;
  logic                  bypass_cpl;

  // An arrival that enters at once is not queued
  assign bypass_p   = enter_p   && !p_queued;
  assign bypass_np  = enter_np  && !np_queued;
  assign bypass_cpl = enter_cpl && !cpl_queued;

  assign arrivals_p   = 2'(arr_is_p[0])   + 2'(arr_is_p[1]);
  assign arrivals_np  = 2'(arr_is_np[0])  + 2'(arr_is_np[1]);
  assign arrivals_cpl = 2'(arr_is_cpl[0]) + 2'(arr_is_cpl[1]);

  assign push_p[0]   = (bypass_p   || !arr_is_p[0])   ? arr_p[1]   : arr_p[0];
  assign push_p[1]   = arr_p[1];
  assign push_np[0]  = (bypass_np  || !arr_is_np[0])  ? arr_np[1]  : arr_np[0];
  assign push_np[1]  = arr_np[1];
  assign push_cpl[0] = (bypass_cpl || !arr_is_cpl[0]) ? arr_cpl[1] : arr_cpl[0];
  assign push_cpl[1] = arr_cpl[1];

  // Posted and completion marks never go stale, so only a check reads their
  // flags. No younger TLP of another class enters while a posted TLP waits.
  // A completion waits behind an older posted TLP or for the joint cap, and
  // either holds a younger non-posted TLP back too; when both may enter, the
  // older goes first.
  ow_queue #(
    .DEPTH      (DEPTH_P),
    .WIDTH      ($bits(p_entry_t)),
    .MARKS      (11),
    .MARK_BITS  (6),
    .MARK_LIMIT (DEPTH_CPL)
  ) u_queue_p (
    .clk              (clk),
    .rst_n            (rst_n),
    .check_en         (check_en),
    .test_mode        (test_mode),
    .arrivals         (arrivals_p),
    .enter            (enter_p),
    .push_data        (push_p),
    .mark_entered     (cpl_entered),
    .mark_step        (enter_cpl),
    .head_valid       (p_queued),
    .second_record    (p_second_record),
    .second_marks     (p_second),
    .second_stale     (p_second_stale),
    .count            (p_count)
  );

  ow_queue #(
    .DEPTH      (DEPTH_NP),
    .WIDTH      ($bits(np_entry_t)),
    .MARKS      (6),
    .MARK_BITS  (6),
    .MARK_LIMIT (DEPTH_CPL)
  ) u_queue_np (
    .clk              (clk),
    .rst_n            (rst_n),
    .check_en         (check_en),
    .test_mode        (test_mode),
    .arrivals         (arrivals_np),
    .enter            (enter_np),
    .push_data        (push_np),
    .mark_entered     (cpl_entered),
    .mark_step        (enter_cpl),
    .head_valid       (np_queued),
    .second_record    (np_second_record),
    .second_marks     (np_second),
    .second_stale     (np_second_stale),
    .count            (np_count)
  );

  ow_queue #(
    .DEPTH      (DEPTH_CPL),
    .WIDTH      ($bits(cpl_entry_t)),
    .MARKS      (5),
    .MARK_BITS  (5),
    .MARK_LIMIT (DEPTH_NP)
  ) u_queue_cpl (
    .clk              (clk),
    .rst_n            (rst_n),
    .check_en         (check_en),
    .test_mode        (test_mode),
    .arrivals         (arrivals_cpl),
    .enter            (enter_cpl),
    .push_data        (push_cpl),
    .mark_entered     (np_entered),
    .mark_step        (enter_np),
    .head_valid       (cpl_queued),
    .second_record    (cpl_second_record),
    .second_marks     (cpl_second),
    .second_stale     (cpl_second_stale),
    .count            (cpl_count)
  );

  // ===========================================================================
  // Arrival and entry counts, head counts
  // ===========================================================================
  // A head's count is the number of older TLPs of the other class still
  // waiting. For the record after a queued head it is its mark less the
  // other class's entered count: below zero, or stale, it is zero. For an
  // arrival it is the other queue's length, plus one when the other arrival
  // of the cycle came first, less one when the other class enters now.
  function automatic logic [5:0] count_left(input logic [5:0] left, input logic stale,
                                            input logic [5:0] limit);
    count_left = (stale || left > limit) ? 6'd0 : left;
  endfunction

  logic [4:0]           p_queue_np;
  logic [5:0]           p_queue_cpl;
  logic [5:0]           np_queue_cpl;
  logic [4:0]           cpl_queue_np;
  logic [1:0][1:0][5:0] arr_np_left;
  logic [1:0][1:0][5:0] arr_cpl_left;

  always_comb begin
    logic [5:0] left;
    p_queue_np   = p_second[4:0] - np_entered;
    p_queue_cpl  = p_second[10:5] - cpl_entered;
    np_queue_cpl = count_left(np_second - cpl_entered, np_second_stale, 6'(DEPTH_CPL));
    cpl_queue_np = cpl_second - np_entered;
    for (int k = 0; k < 2; k++) begin
      for (int step = 0; step < 2; step++) begin
        left = 6'(np_count) + 6'(k == 1 && arr_is_np[0]);
        arr_np_left[k][step]  = (step == 1 && left != 6'd0) ? left - 6'd1 : left;
        left = cpl_count + 6'(k == 1 && arr_is_cpl[0]);
        arr_cpl_left[k][step] = (step == 1 && left != 6'd0) ? left - 6'd1 : left;
      end
    end
  end

  // ===========================================================================
  // Heads for the next cycle
  // ===========================================================================
  // Every head register takes one of a few values prepared from registers
  // and arrivals: for its own class entering, for the other class of its
  // count entering, and for neither. The entry decision only selects.
  // An entering queued head is followed by the record after it, or by the
  // first arrival of its class when it was alone. An entering arrival is
  // followed by the second arrival when both are of its class. A class with
  // an empty queue takes its first arrival as head.
  logic            p_first;
  logic            np_first;
  logic            cpl_first;
  record_t         p_head_enter;
  record_t         p_head_stay;
  tlp_t            np_head_enter;
  tlp_t            np_head_stay;
  record_t         cpl_head_enter;
  record_t         cpl_head_stay;
  logic [4:0]      p_np_enter;
  logic [4:0]      p_np_other;
  logic [4:0]      p_np_stay;
  logic [5:0]      p_cpl_enter;
  logic [5:0]      p_cpl_other;
  logic [5:0]      p_cpl_stay;
  logic [5:0]      np_cpl_enter;
  logic [5:0]      np_cpl_other;
  logic [5:0]      np_cpl_stay;
  logic [4:0]      cpl_np_enter;
  logic [4:0]      cpl_np_other;
  logic [4:0]      cpl_np_stay;

  assign p_first   = !arr_is_p[0];
  assign np_first  = !arr_is_np[0];
  assign cpl_first = !arr_is_cpl[0];

  always_comb begin
    p_head_enter   = p_queued ? (p_count > 6'd1 ? p_second_record : arr_record[p_first]) : arr_record[1];
    p_head_stay    = p_queued ? p_head : arr_record[p_first];
    np_head_enter  = np_queued ? (np_count > 5'd1 ? np_second_record : arr_record[np_first].tlp)
                               : arr_record[1].tlp;
    np_head_stay   = np_queued ? np_head : arr_record[np_first].tlp;
    cpl_head_enter = cpl_queued ? (cpl_count > 6'd1 ? cpl_second_record : arr_record[cpl_first])
                                : arr_record[1];
    cpl_head_stay  = cpl_queued ? cpl_head : arr_record[cpl_first];

    p_np_enter   = p_queued ? (p_count > 6'd1 ? p_queue_np : 5'(arr_np_left[p_first][0]))
                            : 5'(arr_np_left[1][0]);
    p_np_other   = p_queued ? p_head_wait_np - 5'(p_head_np_ahead) : 5'(arr_np_left[p_first][1]);
    p_np_stay    = p_queued ? p_head_wait_np : 5'(arr_np_left[p_first][0]);

    p_cpl_enter  = p_queued ? (p_count > 6'd1 ? p_queue_cpl : arr_cpl_left[p_first][0])
                            : arr_cpl_left[1][0];
    p_cpl_other  = p_queued ? p_head_wait_cpl - 6'(p_head_cpl_ahead) : arr_cpl_left[p_first][1];
    p_cpl_stay   = p_queued ? p_head_wait_cpl : arr_cpl_left[p_first][0];

    np_cpl_enter = np_queued ? (np_count > 5'd1 ? np_queue_cpl : arr_cpl_left[np_first][0])
                             : arr_cpl_left[1][0];
    np_cpl_other = np_queued ? np_head_wait_cpl - 6'(np_head_cpl_ahead) : arr_cpl_left[np_first][1];
    np_cpl_stay  = np_queued ? np_head_wait_cpl : arr_cpl_left[np_first][0];

    cpl_np_enter = cpl_queued ? (cpl_count > 6'd1 ? cpl_queue_np : 5'(arr_np_left[cpl_first][0]))
                              : 5'(arr_np_left[1][0]);
    cpl_np_other = cpl_queued ? cpl_head_wait_np - 5'(cpl_head_np_ahead)
                              : 5'(arr_np_left[cpl_first][1]);
    cpl_np_stay  = cpl_queued ? cpl_head_wait_np : 5'(arr_np_left[cpl_first][0]);
  end

  always_ff @(posedge clk) begin
    p_head   <= enter_p   ? p_head_enter   : p_head_stay;
    np_head  <= enter_np  ? np_head_enter  : np_head_stay;
    cpl_head <= enter_cpl ? cpl_head_enter : cpl_head_stay;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      np_arrived        <= '0;
      cpl_arrived       <= '0;
      np_entered        <= '0;
      cpl_entered       <= '0;
      p_head_wait_np    <= '0;
      p_head_wait_cpl   <= '0;
      np_head_wait_cpl  <= '0;
      cpl_head_wait_np  <= '0;
      p_head_np_ahead   <= 1'b0;
      p_head_cpl_ahead  <= 1'b0;
      np_head_cpl_ahead <= 1'b0;
      cpl_head_np_ahead <= 1'b0;
    end else begin
      np_arrived  <= arr_np_mark[1] + 5'(arr_is_np[1]);
      cpl_arrived <= arr_cpl_mark[1] + 6'(arr_is_cpl[1]);
      np_entered  <= np_entered + 5'(enter_np);
      cpl_entered <= cpl_entered + 6'(enter_cpl);

      p_head_wait_np    <= enter_p ? p_np_enter : (enter_np ? p_np_other : p_np_stay);
      p_head_np_ahead   <= enter_p ? p_np_enter != '0 : (enter_np ? p_np_other != '0 : p_np_stay != '0);
      p_head_wait_cpl   <= enter_p ? p_cpl_enter : (enter_cpl ? p_cpl_other : p_cpl_stay);
      p_head_cpl_ahead  <= enter_p ? p_cpl_enter != '0 : (enter_cpl ? p_cpl_other != '0 : p_cpl_stay != '0);
      np_head_wait_cpl  <= enter_np ? np_cpl_enter : (enter_cpl ? np_cpl_other : np_cpl_stay);
      np_head_cpl_ahead <= enter_np ? np_cpl_enter != '0 : (enter_cpl ? np_cpl_other != '0 : np_cpl_stay != '0);
      cpl_head_wait_np  <= enter_cpl ? cpl_np_enter : (enter_np ? cpl_np_other : cpl_np_stay);
      cpl_head_np_ahead <= enter_cpl ? cpl_np_enter != '0 : (enter_np ? cpl_np_other != '0 : cpl_np_stay != '0);
    end
  end

  // ===========================================================================
  // Entries
  // ===========================================================================
  logic [15:0]           enter_id;
  logic [6:0]            enter_slot;
  logic [1:0]            enter_lane;
  logic [LANES-1:0][6:0] enter_row;
  logic [6:0]            enter_dw_len;
  logic [4:0]            enter_wait_np;
  logic [5:0]            enter_wait_cpl;
  logic [4:0]            enter_cells;

  // Whole cells of the payload, ceil(dw_len / 4), for each head ahead of the
  // entry decision
  function automatic logic [4:0] cells_of(input logic [6:0] dw_len);
    cells_of = dw_len[6:2] + 5'(dw_len[1:0] != 2'd0);
  endfunction

  always_comb begin
    if (enter_np) begin
      enter_id       = np_next.id;
      enter_slot     = np_next.slot;
      enter_lane     = np_next.lane;
      enter_row      = np_next.row;
      enter_dw_len   = np_next.dw_len;
      enter_cells    = cells_of(np_next.dw_len);
      enter_wait_np  = 5'd0;
      enter_wait_cpl = np_wait_cpl;
    end else if (enter_cpl) begin
      enter_id       = cpl_next.tlp.id;
      enter_slot     = cpl_next.tlp.slot;
      enter_lane     = cpl_next.tlp.lane;
      enter_row      = cpl_next.tlp.row;
      enter_dw_len   = cpl_next.tlp.dw_len;
      enter_cells    = cells_of(cpl_next.tlp.dw_len);
      enter_wait_np  = cpl_wait_np;
      enter_wait_cpl = 6'd0;
    end else begin
      enter_id       = p_next.tlp.id;
      enter_slot     = p_next.tlp.slot;
      enter_lane     = p_next.tlp.lane;
      enter_row      = p_next.tlp.row;
      enter_dw_len   = p_next.tlp.dw_len;
      enter_cells    = cells_of(p_next.tlp.dw_len);
      enter_wait_np  = p_wait_np;
      enter_wait_cpl = p_wait_cpl;
    end
  end

  ow_entries #(
    .DEPTH (WINDOW_DEPTH)
  ) u_entries (
    .clk            (clk),
    .rst_n          (rst_n),
    .check_en       (check_en),
    .test_mode      (test_mode),
    .enter_p        (enter_p),
    .enter_np       (enter_np),
    .enter_cpl      (enter_cpl),
    .p_ro           (p_next.ro),
    .p_ido          (p_next.tlp.ido),
    .p_id           (p_next.tlp.id),
    .np_ido         (np_next.ido),
    .np_id          (np_next.id),
    .cpl_ro         (cpl_next.ro),
    .cpl_ido        (cpl_next.tlp.ido),
    .cpl_id         (cpl_next.tlp.id),
    .enter_id       (enter_id),
    .enter_slot     (enter_slot),
    .enter_lane     (enter_lane),
    .enter_row      (enter_row),
    .enter_dw_len   (enter_dw_len),
    .enter_cells    (enter_cells),
    .enter_wait_np  (enter_wait_np),
    .enter_wait_cpl (enter_wait_cpl),
    .credit_p       (disp_crd_p),
    .credit_np      (disp_crd_np),
    .credit_cpl     (disp_crd_cpl),
    .busy           (disp_busy),
    .space          (space),
    .space_np       (space_np),
    .space_cpl      (space_cpl),
    .idle           (entries_idle),
    .pick_valid     (pick_valid),
    .pick_slot      (pick_slot),
    .pick_class     (pick_class),
    .pick_lane      (pick_lane),
    .pick_row       (pick_row),
    .pick_dw_len    (pick_dw_len),
    .pick_cells     (pick_cells),
    .need_p         (need_p),
    .need_np        (need_np),
    .need_cpl       (need_cpl)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      window_empty <= 1'b1;
    else
      window_empty <= p_count == '0 && np_count == '0 && cpl_count == '0 &&
                      arr_valid == 2'b00 && entries_idle;
  end

  // ===========================================================================
  // Checks
  // ===========================================================================
  // Cells are kept as the payload DW count rounded up to whole cells
  always_ff @(posedge clk) begin
    if (rst_n && check_en) begin
      for (int k = 0; k < 2; k++) begin
        if (arr_valid[k]) begin
          assert (arr_class[k] != 2'd3);
          assert (arr_cells[k] == 5'((7'(arr_dw_len[k]) + 7'd3) >> 2));
        end
      end
      assert (!(arr_valid[1] && !arr_valid[0]));
      assert (!(enter_p && p_queued && p_count > 6'd1 && p_second_stale));
      assert (!(enter_cpl && cpl_queued && cpl_count > 6'd1 && cpl_second_stale));
    end
  end

endmodule
