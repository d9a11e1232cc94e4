// ---------------------------------------------------------------------------
// hdr_store.sv
// Header slots in two macros behind a staging ring
// ---------------------------------------------------------------------------
module hdr_store
  import ozieri_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         check_en,
  input  logic                         test_mode,
  input  logic                         sram_hold,

  // Header records and header DWs from tlp_extract
  input  logic [5:0]                   rec_valid,
  input  logic [5:0][3:0]              rec_hdr_dw,
  input  logic [5:0][8:0]              rec_cells,
  input  logic [5:0]                   rec_malformed,
  input  logic [5:0][2:0]              rec_last_cell,
  input  logic [511:0]                 hdr_data,
  input  logic [15:0]                  hdr_mask,
  input  logic [15:0][3:0]             hdr_rank,
  input  logic [4:0]                   hdr_count,

  // Descriptors from data_store, two cycles after the cells
  input  logic [4:0]                   desc_valid,
  input  logic [4:0][1:0]              desc_lane,
  input  logic [4:0][LANES-1:0][6:0]   desc_row,

  // Arrivals to order_window
  output logic [1:0]                   arr_valid,
  output logic [1:0][6:0]              arr_slot,
  output logic [1:0][1:0]              arr_class,
  output logic [1:0]                   arr_ro,
  output logic [1:0]                   arr_ido,
  output logic [1:0][15:0]             arr_id,
  output logic [1:0][1:0]              arr_lane,
  output logic [1:0][LANES-1:0][6:0]   arr_row,
  output logic [1:0][6:0]              arr_dw_len,
  output logic [1:0][4:0]              arr_cells,

  // Header reads from dispatch
  input  logic                         hdr_rd_req,
  input  logic [6:0]                   hdr_rd_slot,
  output logic                         hdr_rd_grant,
  output logic                         hdr_rd_valid,
  output logic [255:0]                 hdr_rd_data,

  output logic [7:0]                   sts_hdr_used
);

  // ===========================================================================
  // Staging sizes
  // ===========================================================================
  // The worst case is the cap of 30 outstanding header credits spent in one
  // burst while all free slots lie in one macro, so that one header is
  // written a cycle, the first in the second cycle after its beat. With w
  // headers written, w + 1 beats have entered, at most 30 - w TLPs wait, and
  // the open TLP may have written up to 8 header DW before the burst.
  //
  // Records: the 30th record cannot come before the sixth beat (91 DW hold
  // 30 minimum TLPs of 3 DW), and 5 records are written by then, so 25 wait.
  //
  // Ring: n beats hold at most 16 n - 5 floor(n / 4) DW, and every written
  // header took at least 3 DW away, so the DW waiting are at most
  // min(8 (30 - w), 8 + 16 (w + 1) - 5 floor((w + 1) / 4) - 3 w), which
  // peaks at 152 for w = 11. A search over bursts of 3-DW and 8-DW headers
  // reaches 146. Ten rows of 16 DW hold 160.
  localparam int RECORD_DEPTH = 25;
  localparam int RING_ROWS    = 10;

  typedef struct packed {
    logic [1:0]   class_id;
    logic         ro;
    logic         ido;
    logic [15:0]  id;
    logic [6:0]   dw_len;
    logic [4:0]   cells;
  } info_t;

  typedef struct packed {
    logic [1:0]            lane;
    logic [LANES-1:0][6:0] row;
  } place_t;

  logic [5:0]           push_valid;
  logic [1:0][5:0][2:0] last_cell_delay;
  logic [1:0][5:0]      has_cells_delay;
  place_t [5:0]         late_place;

  logic [1:0]          ready_count;
  logic [1:0][3:0]     head_keep;
  place_t [1:0]        popped_place;
  logic [1:0][255:0]   head_hdr;
  info_t [1:0]         head_info;

  logic [1:0]          slot_avail;
  logic [1:0][5:0]     slot_row;
  logic [1:0][6:0]     slot_free;
  logic                prefer_second;

  logic                pop_two;
  logic                pop_one;
  logic [1:0]          pop_count;
  logic                first_macro;
  logic [1:0]          slot_take;
  logic [1:0]          macro_write;
  logic [1:0][5:0]     write_row;
  logic                write_two;
  logic [1:0]          macro_read;
  logic [1:0]          macro_ce;
  logic [1:0][5:0]     macro_addr;
  logic [1:0][255:0]   macro_wr_data;
  logic [1:0][255:0]   macro_rd_data;
  logic                read_macro;

  logic [1:0]          popped_valid;
  logic [1:0][6:0]     popped_slot;

  // ===========================================================================
  // Records into the staging queue
  // ===========================================================================
  // Malformed records take no slot and never reach the window
  assign push_valid = rec_valid & ~rec_malformed;

  // Lane and rows come from the descriptor of the record's last cell, two
  // cycles after the record
  always_ff @(posedge clk) begin
    last_cell_delay[0] <= rec_last_cell;
    last_cell_delay[1] <= last_cell_delay[0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      has_cells_delay <= '0;
    end else begin
      for (int k = 0; k < 6; k++)
        has_cells_delay[0][k] <= push_valid[k] && rec_cells[k] != 9'd0;
      has_cells_delay[1] <= has_cells_delay[0];
    end
  end

  always_comb begin
    for (int k = 0; k < 6; k++) begin
      late_place[k] = '0;
      for (int j = 0; j < 5; j++) begin
        if (has_cells_delay[1][k] && last_cell_delay[1][k] == 3'(j))
          late_place[k] = {desc_lane[j], desc_row[j]};
      end
    end
  end

  hs_stage_queue #(
    .DEPTH     (RECORD_DEPTH),
    .DATA_BITS (4),
    .LATE_BITS ($bits(place_t))
  ) u_queue (
    .clk         (clk),
    .rst_n       (rst_n),
    .check_en    (check_en),
    .test_mode   (test_mode),
    .push_valid  (push_valid),
    .push_data   (rec_hdr_dw),
    .late_data   (late_place),
    .pop_count   (pop_count),
    .ready_count (ready_count),
    .head_data   (head_keep),
    .popped_late (popped_place)
  );

  // ===========================================================================
  // Header DWs, in stream order
  // ===========================================================================
  hs_hdr_ring #(
    .ROWS (RING_ROWS)
  ) u_ring (
    .clk       (clk),
    .rst_n     (rst_n),
    .check_en  (check_en),
    .test_mode (test_mode),
    .wr_data   (hdr_data),
    .wr_mask   (hdr_mask),
    .wr_rank   (hdr_rank),
    .wr_count  (hdr_count),
    .rd_keep   (head_keep),
    .rd_count  (pop_count),
    .rd_hdr    (head_hdr)
  );

  // Window fields from the header itself
  // Only well-formed TLPs are stored, so the type is one of the known ones
  // and Length is at most 64.
  always_comb begin
    for (int a = 0; a < 2; a++) begin
      logic [7:0]  tlp_type;
      logic        completion;
      logic        non_posted;
      logic [15:0] id_bytes;

      tlp_type   = head_hdr[a][7:0];
      completion = tlp_type == 8'h0a || tlp_type == 8'h0b || tlp_type == 8'h4a || tlp_type == 8'h4b;
      non_posted = tlp_type == 8'h02 || tlp_type == 8'h03 || tlp_type == 8'h04 || tlp_type == 8'h05
                || tlp_type == 8'h20 || tlp_type == 8'h42 || tlp_type == 8'h44 || tlp_type == 8'h45;

      // Requester ID in header bytes 4-5, completer ID in bytes 8-9
      id_bytes = completion ? head_hdr[a][79:64] : head_hdr[a][47:32];

      head_info[a].class_id = completion ? CLASS_CPL : non_posted ? CLASS_NP : CLASS_P;
      head_info[a].ro       = head_hdr[a][19];
      head_info[a].ido      = head_hdr[a][20];
      head_info[a].id       = {id_bytes[7:0], id_bytes[15:8]};
      head_info[a].dw_len   = tlp_type[6] ? head_hdr[a][30:24] : 7'd0;
      head_info[a].cells    = 5'((head_info[a].dw_len + 7'd3) >> 2);
    end
  end

  // ===========================================================================
  // Slot lists, one per macro
  // ===========================================================================
  for (genvar m = 0; m < 2; m++) begin : g_slots
    hs_slot_list u_slots (
      .clk        (clk),
      .rst_n      (rst_n),
      .check_en   (check_en),
      .alloc      (slot_take[m]),
      .free_en    (macro_read[m]),
      .free_row   (hdr_rd_slot[6:1]),
      .avail      (slot_avail[m]),
      .row        (slot_row[m]),
      .free_slots (slot_free[m])
    );
  end

  // The balance choice may lag a cycle, so it is registered to keep the
  // count compare off the grant path
  always_ff @(posedge clk) begin
    if (!rst_n)
      prefer_second <= 1'b0;
    else
      prefer_second <= slot_free[1] > slot_free[0];
  end

  // ===========================================================================
  // Macro writes
  // ===========================================================================
  // Two records pop only when both macros have a free row. A single record
  // goes to the macro with more free rows, to keep both macros writable.
  assign pop_two     = ready_count == 2'd2 && slot_avail[0] && slot_avail[1];
  assign pop_one     = ready_count != 2'd0 && (slot_avail[0] || slot_avail[1]);
  assign pop_count   = pop_two ? 2'd2 : {1'b0, pop_one};
  assign first_macro = pop_two ? 1'b0 : (&slot_avail ? prefer_second : slot_avail[1]);

  assign slot_take[0] = pop_one && !first_macro;
  assign slot_take[1] = pop_two || (pop_one && first_macro);

  // Headers leave the ring a cycle after the pop, and the rows taken at the
  // pop are written then.
  always_ff @(posedge clk) begin
    if (!rst_n)
      macro_write <= 2'b00;
    else
      macro_write <= slot_take;
  end

  always_ff @(posedge clk) begin
    write_row <= slot_row;
    write_two <= pop_two;
  end

  assign macro_wr_data[0] = head_hdr[0];
  assign macro_wr_data[1] = write_two ? head_hdr[1] : head_hdr[0];

  // ===========================================================================
  // Dispatch reads, after writes
  // ===========================================================================
  assign hdr_rd_grant  = hdr_rd_req && !macro_write[hdr_rd_slot[0]];
  assign macro_read[0] = hdr_rd_grant && !hdr_rd_slot[0];
  assign macro_read[1] = hdr_rd_grant && hdr_rd_slot[0];

  for (genvar m = 0; m < 2; m++) begin : g_macro
    assign macro_ce[m]   = macro_write[m] | macro_read[m];
    assign macro_addr[m] = macro_write[m] ? write_row[m] : hdr_rd_slot[6:1];

    sram_hdr_64x256 u_macro (
      .clk     (clk),
      .hold    (sram_hold),
      .ce      (macro_ce[m]),
      .we      (macro_write[m]),
      .addr    (macro_addr[m]),
      .wr_data (macro_wr_data[m]),
      .rd_data (macro_rd_data[m])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      hdr_rd_valid <= 1'b0;
    else
      hdr_rd_valid <= hdr_rd_grant;
  end

  always_ff @(posedge clk) begin
    if (hdr_rd_grant)
      read_macro <= hdr_rd_slot[0];
  end

  assign hdr_rd_data = read_macro ? macro_rd_data[1] : macro_rd_data[0];

  // ===========================================================================
  // Arrivals to the window
  // ===========================================================================
  // Arrivals leave in the cycle after the macro write, three after the last
  // cell, so no data read can reach a cell still held in a lane carry.
  always_ff @(posedge clk) begin
    if (!rst_n)
      popped_valid <= 2'b00;
    else
      popped_valid <= {pop_two, pop_one};
  end

  always_ff @(posedge clk) begin
    popped_slot[0] <= {slot_row[first_macro], first_macro};
    popped_slot[1] <= {slot_row[1], 1'b1};
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      arr_valid <= 2'b00;
    else
      arr_valid <= popped_valid;
  end

  always_ff @(posedge clk) begin
    for (int a = 0; a < 2; a++) begin
      arr_slot[a]   <= popped_slot[a];
      arr_class[a]  <= head_info[a].class_id;
      arr_ro[a]     <= head_info[a].ro;
      arr_ido[a]    <= head_info[a].ido;
      arr_id[a]     <= head_info[a].id;
      arr_dw_len[a] <= head_info[a].dw_len;
      arr_cells[a]  <= head_info[a].cells;
      arr_lane[a]   <= popped_place[a].lane;
      arr_row[a]    <= popped_place[a].row;
    end
  end

  // ===========================================================================
  // Slots in use
  // ===========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n)
      sts_hdr_used <= '0;
    else
      sts_hdr_used <= sts_hdr_used + {6'd0, pop_count} - {7'd0, hdr_rd_grant};
  end

  // Every record with cells has a descriptor two cycles later
  always_ff @(posedge clk) begin
    if (rst_n && check_en) begin
      for (int k = 0; k < 6; k++) begin
        if (has_cells_delay[1][k])
          assert (desc_valid[last_cell_delay[1][k]]);
      end
    end
  end

endmodule
