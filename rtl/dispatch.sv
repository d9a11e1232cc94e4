// ---------------------------------------------------------------------------
// dispatch.sv
// Header and cell reads, lane rotation, beats out
// ---------------------------------------------------------------------------
module dispatch
  import ozieri_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          check_en,
  input  logic                          test_mode,

  // Picks from order_window
  input  logic                          pick_valid,
  input  logic [6:0]                    pick_slot,
  input  logic [1:0]                    pick_class,
  input  logic [1:0]                    pick_lane,
  input  logic [LANES-1:0][6:0]         pick_row,
  input  logic [6:0]                    pick_dw_len,
  input  logic [4:0]                    pick_cells,
  output logic                          disp_busy,

  // Header slot reads
  output logic                          hdr_rd_req,
  output logic [6:0]                    hdr_rd_slot,
  input  logic                          hdr_rd_grant,
  input  logic                          hdr_rd_valid,
  input  logic [255:0]                  hdr_rd_data,

  // Row reads, one per lane
  output logic [LANES-1:0]              rd_en,
  output logic [LANES-1:0][6:0]         rd_row,
  input  logic [LANES-1:0][127:0]       rd_data,
  input  logic [LANES-1:0][6:0]         next_row,

  // Beats to the top
  output logic                          disp_valid,
  input  logic                          disp_ready,
  output logic                          disp_sop,
  output logic                          disp_eop,
  output logic [1:0]                    disp_class,
  output logic [255:0]                  disp_hdr,
  output logic [511:0]                  disp_data,
  output logic [6:0]                    disp_dw_len,

  // Credit returns
  output logic                          rel_valid,
  output logic [1:0]                    rel_class,
  output logic [4:0]                    rel_cells,
  output logic [1:0]                    rel_lane,

  output logic                          idle
);

  localparam int TLP_SLOTS = 4;

  typedef struct packed {
    logic [6:0]             slot;
    logic [1:0]             class_id;
    logic [1:0]             lane;
    logic [LANES-1:0][6:0]  row;
    logic [LANES-1:0][2:0]  rows_left;
    logic [6:0]             dw_len;
    logic [4:0]             cells;
  } tlp_t;

  typedef struct packed {
    logic         sop;
    logic         eop;
    logic [1:0]   class_id;
    logic [6:0]   dw_len;
    logic [4:0]   cells;
    logic [1:0]   lane;
  } beat_t;

  // Rows of a TLP in each lane: cells / 4, plus one in the first cells mod 4
  // lanes of its rotation
  function automatic logic [LANES-1:0][2:0] lane_rows(input logic [4:0] cells,
                                                     input logic [1:0] lane);
    for (int l = 0; l < LANES; l++)
      lane_rows[l] = cells[4:2] + 3'((2'(l) - lane) < cells[1:0]);
  endfunction

  // ===========================================================================
  // Picked TLPs
  // ===========================================================================
  // Picks wait here in order. The first ones have their header read already
  // (fetched), which must happen at least a cycle before their first beat.
  tlp_t [TLP_SLOTS-1:0] tlps;
  tlp_t                 pick_tlp;
  logic [1:0]           tlp_rd;
  logic [1:0]           tlp_wr;
  logic [2:0]           tlp_count;
  logic [2:0]           tlp_count_next;
  logic [2:0]           fetched;
  logic [1:0]           fetch_index;
  logic                 fetch_bypass;
  logic                 fetch_want;
  logic                 start;

  assign pick_tlp = '{slot: pick_slot, class_id: pick_class, lane: pick_lane, row: pick_row,
                      rows_left: lane_rows(pick_cells, pick_lane), dw_len: pick_dw_len,
                      cells: pick_cells};

  always_ff @(posedge clk) begin
    if (pick_valid)
      tlps[tlp_wr] <= pick_tlp;
  end

  // ===========================================================================
  // Header reads
  // ===========================================================================
  // At most two headers wait for their first beat. A read is made only when
  // there is room for it whatever the top does in the meantime, so the
  // request never depends on disp_ready.
  logic [1:0]           hdr_count;
  logic                 hdr_landing;
  logic                 hdr_room;
  logic [1:0][255:0]    hdr_queue;
  logic                 hdr_rd;
  logic                 hdr_wr;

  assign fetch_index  = tlp_rd + fetched[1:0];
  assign fetch_bypass = fetched == tlp_count;
  assign fetch_want   = !fetch_bypass || pick_valid;
  assign hdr_room     = 2'(hdr_count) - 2'(hdr_landing) + 2'(hdr_rd_valid) <= 2'd1;

  assign hdr_rd_req  = fetch_want && hdr_room;
  assign hdr_rd_slot = fetch_bypass ? pick_slot : tlps[fetch_index].slot;

  for (genvar h = 0; h < 2; h++) begin : g_hdr
    logic         hdr_clk;
    logic [255:0] hdr_q;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (hdr_rd_valid && hdr_wr == 1'(h)),
      .test_enable (test_mode),
      .gated_clk   (hdr_clk)
    );

    always_ff @(posedge hdr_clk) begin
      hdr_q <= hdr_rd_data;
    end

    assign hdr_queue[h] = hdr_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hdr_count <= '0;
      hdr_rd    <= 1'b0;
      hdr_wr    <= 1'b0;
    end else begin
      hdr_count <= hdr_count + 2'(hdr_rd_valid) - 2'(hdr_landing);
      if (hdr_landing)
        hdr_rd <= ~hdr_rd;
      if (hdr_rd_valid)
        hdr_wr <= ~hdr_wr;
    end
  end

  // ===========================================================================
  // Beat issue
  // ===========================================================================
  // Each beat reads one row in every lane that still holds a cell of the
  // TLP. A beat is issued only when the output register and the two skid
  // entries can hold it even if the top takes nothing, so the read enables
  // and the row state never wait for disp_ready.
  logic                       cur_active;
  logic [1:0]                 cur_class;
  logic [1:0]                 cur_lane;
  logic [6:0]                 cur_dw_len;
  logic [4:0]                 cur_cells;

  logic                       land_valid;
  beat_t                      land;
  logic [LANES-1:0]           land_read;

  logic                       out_valid;
  logic [1:0]                 skid_count;
  logic                       take;
  logic                       room;
  logic                       can_issue;
  logic                       issue;
  logic                       pop;
  logic                       active_next;
  logic [1:0]                 head_index;
  tlp_t                       head_next;
  logic [LANES-1:0][6:0]      read_row;
  logic [LANES-1:0][2:0]      rows_left;
  logic [LANES-1:0]           lane_read;
  logic                       last_beat;
  beat_t                      issue_beat;

  assign take      = out_valid && disp_ready;
  assign room      = 2'(out_valid) + skid_count + 2'(land_valid) <= 2'd2;
  assign start     = !cur_active && tlp_count != '0 && fetched != '0;
  assign can_issue = cur_active || start;
  assign issue     = can_issue && room;
  assign pop       = issue && start;

  always_comb begin
    last_beat = 1'b1;
    for (int l = 0; l < LANES; l++) begin
      lane_read[l] = rows_left[l] != 3'd0;
      rd_en[l]     = issue && lane_read[l];
      last_beat    = last_beat && rows_left[l] <= 3'd1;
    end
  end

  assign rd_row = read_row;

  assign issue_beat = '{sop: start, eop: last_beat,
                        class_id: cur_active ? cur_class  : tlps[tlp_rd].class_id,
                        dw_len:   cur_active ? cur_dw_len : tlps[tlp_rd].dw_len,
                        cells:    cur_active ? cur_cells  : tlps[tlp_rd].cells,
                        lane:     cur_active ? cur_lane   : tlps[tlp_rd].lane};

  // Rows of the next read
  // Between TLPs the registers follow the oldest picked TLP, taken from the
  // pick itself when it is written in this cycle, so a first beat reads from
  // registers and the row chain lookup never follows the slot multiplexer.
  assign active_next = issue ? !last_beat : cur_active;
  assign head_index  = tlp_rd + 2'(pop);
  assign head_next   = (pick_valid && tlp_wr == head_index) ? pick_tlp : tlps[head_index];

  always_ff @(posedge clk) begin
    if (!active_next) begin
      read_row  <= head_next.row;
      rows_left <= head_next.rows_left;
    end else if (issue) begin
      for (int l = 0; l < LANES; l++) begin
        rows_left[l] <= rows_left[l] - 3'(lane_read[l]);
        if (lane_read[l])
          read_row[l] <= next_row[l];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cur_active <= 1'b0;
      land_valid <= 1'b0;
    end else begin
      cur_active <= active_next;
      land_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      land      <= issue_beat;
      land_read <= lane_read;
    end
    if (pop) begin
      cur_class  <= tlps[tlp_rd].class_id;
      cur_lane   <= tlps[tlp_rd].lane;
      cur_dw_len <= tlps[tlp_rd].dw_len;
      cur_cells  <= tlps[tlp_rd].cells;
    end
  end

  // ===========================================================================
  // Picked TLP bookkeeping
  // ===========================================================================
  assign tlp_count_next = tlp_count + 3'(pick_valid) - 3'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tlp_rd    <= '0;
      tlp_wr    <= '0;
      tlp_count <= '0;
      fetched   <= '0;
      disp_busy <= 1'b0;
    end else begin
      if (pick_valid)
        tlp_wr <= tlp_wr + 2'd1;
      if (pop)
        tlp_rd <= tlp_rd + 2'd1;
      tlp_count <= tlp_count_next;
      fetched   <= fetched + 3'(hdr_rd_grant) - 3'(pop);
      // A pick made while not busy arrives a cycle later, and one more may
      // be made in the cycle that sees busy rise.
      disp_busy <= tlp_count_next + 3'(!disp_busy) >= 3'(TLP_SLOTS);
    end
  end

  // ===========================================================================
  // Lane rotation
  // ===========================================================================
  // Cell k of a beat comes from lane (lane of cell 0 + k) mod 4. Lanes not
  // read for this beat give zero, so bytes past the payload are zero.
  logic [511:0] land_data;

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      land_data[128*k +: 128] = '0;
      for (int l = 0; l < LANES; l++)
        if (2'(l) == land.lane + 2'(k) && land_read[l])
          land_data[128*k +: 128] = land_data[128*k +: 128] | rd_data[l];
    end
  end

  assign hdr_landing = land_valid && land.sop;

  // ===========================================================================
  // Output register and skid entries
  // ===========================================================================
  // A beat read in one cycle lands in the next. It goes to the output
  // register when that is free, else to the two-entry skid queue, which
  // refills the output in order. disp_ready reaches only the loads below.
  beat_t                out_beat;
  logic [255:0]         out_hdr;
  logic [511:0]         out_data;
  beat_t [1:0]          skid_beat;
  logic [1:0][255:0]    skid_hdr;
  logic [1:0][511:0]    skid_data;
  logic                 skid_rd;
  logic                 skid_wr;
  logic                 out_load;
  logic                 out_from_skid;
  logic                 skid_load;
  logic                 skid_pop;

  assign out_from_skid = skid_count != 2'd0;
  assign out_load      = take ? (out_from_skid || land_valid) : (!out_valid && land_valid);
  assign skid_load     = land_valid && (out_from_skid || (out_valid && !take));
  assign skid_pop      = take && out_from_skid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid  <= 1'b0;
      skid_count <= '0;
      skid_rd    <= 1'b0;
      skid_wr    <= 1'b0;
    end else begin
      out_valid  <= out_load || (out_valid && !take);
      skid_count <= skid_count + 2'(skid_load) - 2'(skid_pop);
      if (skid_load)
        skid_wr <= ~skid_wr;
      if (skid_pop)
        skid_rd <= ~skid_rd;
    end
  end

  // Payload and header parts have their own gates: the header part loads
  // only with a first beat.
  logic out_clk;
  logic out_hdr_clk;

  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load),
    .test_enable (test_mode),
    .gated_clk   (out_clk)
  );

  clock_gate u_out_hdr_gate (
    .clk         (clk),
    .enable      (out_load && (out_from_skid ? skid_beat[skid_rd].sop : land.sop)),
    .test_enable (test_mode),
    .gated_clk   (out_hdr_clk)
  );

  always_ff @(posedge out_clk) begin
    out_beat <= out_from_skid ? skid_beat[skid_rd] : land;
    out_data <= out_from_skid ? skid_data[skid_rd] : land_data;
  end

  always_ff @(posedge out_hdr_clk) begin
    out_hdr <= out_from_skid ? skid_hdr[skid_rd] : hdr_queue[hdr_rd];
  end

  for (genvar e = 0; e < 2; e++) begin : g_skid
    logic skid_clk;
    logic skid_hdr_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (skid_load && skid_wr == 1'(e)),
      .test_enable (test_mode),
      .gated_clk   (skid_clk)
    );

    clock_gate u_hdr_gate (
      .clk         (clk),
      .enable      (skid_load && skid_wr == 1'(e) && land.sop),
      .test_enable (test_mode),
      .gated_clk   (skid_hdr_clk)
    );

    always_ff @(posedge skid_clk) begin
      skid_beat[e] <= land;
      skid_data[e] <= land_data;
    end

    always_ff @(posedge skid_hdr_clk) begin
      skid_hdr[e] <= hdr_queue[hdr_rd];
    end
  end

  assign disp_valid  = out_valid;
  assign disp_sop    = out_beat.sop;
  assign disp_eop    = out_beat.eop;
  assign disp_class  = out_beat.class_id;
  assign disp_hdr    = out_hdr;
  assign disp_data   = out_data;
  assign disp_dw_len = out_beat.dw_len;

  // ===========================================================================
  // Credit returns
  // ===========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n)
      rel_valid <= 1'b0;
    else
      rel_valid <= take && out_beat.eop;
  end

  // The fields follow the output beat in every cycle and count only with
  // rel_valid, so disp_ready reaches no more than the one flop.
  always_ff @(posedge clk) begin
    rel_class <= out_beat.class_id;
    rel_cells <= out_beat.cells;
    rel_lane  <= out_beat.lane;
  end

  // Nothing picked, read or waiting at the output after this cycle
  always_ff @(posedge clk) begin
    if (!rst_n)
      idle <= 1'b1;
    else
      idle <= tlp_count_next == '0 && !issue && !cur_active && !out_load &&
              !(out_valid && !take) && skid_count + 2'(skid_load) - 2'(skid_pop) == '0;
  end

  // ===========================================================================
  // Checks
  // ===========================================================================
  always_ff @(posedge clk) begin
    if (rst_n && check_en) begin
      assert (!(pick_valid && tlp_count == 3'(TLP_SLOTS)));
      assert (!(hdr_rd_valid && hdr_count == 2'd2));
      assert (!(land_valid && out_valid && skid_count == 2'd2));
      assert (out_valid || skid_count == '0);
      assert (!hdr_landing || hdr_count != '0 || hdr_rd_valid);
      assert (fetched <= tlp_count);
    end
  end

endmodule
