// ---------------------------------------------------------------------------
// ow_entries.sv
// Window entries, pass and age relations, pick
// ---------------------------------------------------------------------------
module ow_entries
  import ozieri_pkg::*;
#(
  parameter int DEPTH = 16
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          check_en,
  input  logic                          test_mode,

  // Entry decision, at most one class a cycle
  input  logic                          enter_p,
  input  logic                          enter_np,
  input  logic                          enter_cpl,

  // Head of each class for the pass relation
  input  logic                          p_ro,
  input  logic                          p_ido,
  input  logic [15:0]                   p_id,
  input  logic                          np_ido,
  input  logic [15:0]                   np_id,
  input  logic                          cpl_ro,
  input  logic                          cpl_ido,
  input  logic [15:0]                   cpl_id,

  // Fields of the entering TLP
  input  logic [15:0]                   enter_id,
  input  logic [6:0]                    enter_slot,
  input  logic [1:0]                    enter_lane,
  input  logic [LANES-1:0][6:0]         enter_row,
  input  logic [6:0]                    enter_dw_len,
  input  logic [4:0]                    enter_cells,
  input  logic [4:0]                    enter_wait_np,
  input  logic [5:0]                    enter_wait_cpl,

  // Fabric credits lent by the top, and dispatch back-pressure
  input  logic                          credit_p,
  input  logic                          credit_np,
  input  logic                          credit_cpl,
  input  logic                          busy,

  output logic                          space,
  output logic                          space_np,
  output logic                          space_cpl,
  output logic                          idle,

  output logic                          pick_valid,
  output logic [6:0]                    pick_slot,
  output logic [1:0]                    pick_class,
  output logic [1:0]                    pick_lane,
  output logic [LANES-1:0][6:0]         pick_row,
  output logic [6:0]                    pick_dw_len,
  output logic [4:0]                    pick_cells,

  // Entries of each class, counted up to two
  output logic [1:0]                    need_p,
  output logic [1:0]                    need_np,
  output logic [1:0]                    need_cpl
);

  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam int INDEX_BITS = $clog2(DEPTH);
  localparam int PAIRS      = DEPTH * (DEPTH - 1) / 2;

  // Bit of the pair (a, b), a < b, in the packed relation vectors
  function automatic int pair(input int a, input int b);
    pair = a * (2 * DEPTH - a - 1) / 2 + (b - a - 1);
  endfunction

  function automatic logic [INDEX_BITS-1:0] advance(input logic [INDEX_BITS-1:0] index);
    advance = (index == INDEX_BITS'(DEPTH - 1)) ? '0 : index + 1'b1;
  endfunction

  function automatic logic [DEPTH-1:0] one_hot(input logic [INDEX_BITS-1:0] index);
    one_hot        = '0;
    one_hot[index] = 1'b1;
  endfunction

  // ===========================================================================
  // Entry state
  // ===========================================================================
  logic [DEPTH-1:0]                 valid;
  logic [DEPTH-1:0]                 is_p;
  logic [DEPTH-1:0]                 is_np;
  logic [DEPTH-1:0]                 is_cpl;
  logic [DEPTH-1:0][15:0]           id;
  logic [DEPTH-1:0][6:0]            slot;
  logic [DEPTH-1:0][1:0]            lane;
  logic [DEPTH-1:0][LANES-1:0][6:0] row;
  logic [DEPTH-1:0][6:0]            dw_len;
  logic [DEPTH-1:0][4:0]            cells;
  logic [DEPTH-1:0][4:0]            wait_np;
  logic [DEPTH-1:0][5:0]            wait_cpl;

  // older[pair(a,b)]: a arrived before b. blocker[i][j]: j is present,
  // arrived before i, and i may not pass it. Keeping the presence in the
  // matrix, cleared by the pick, keeps the valid fan-out off the pick loop.
  logic [PAIRS-1:0]                 older;
  logic [DEPTH-1:0][DEPTH-1:0]      blocker;

  logic                             enter_valid;
  logic [DEPTH-1:0]                 place;
  logic [DEPTH-1:0]                 pick;
  logic                             pick_any;
  logic                             pick_p;
  logic                             pick_np;
  logic                             pick_cpl;

  assign enter_valid = enter_p | enter_np | enter_cpl;

  // ===========================================================================
  // Free entries
  // ===========================================================================
  // Entries freed by picks are kept in a list, and the next one to use is
  // held as a one-hot register. A search of the valid bits for a free entry
  // would sit on the valid-to-pick loop.
  logic [DEPTH-1:0][INDEX_BITS-1:0] free_list;
  logic [INDEX_BITS-1:0]            free_second;
  logic [INDEX_BITS-1:0]            free_tail;
  logic [COUNT_BITS-1:0]            free_count;
  logic [DEPTH-1:0]                 free_next;
  logic                             freed;
  logic [INDEX_BITS-1:0]            freed_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 0; k < DEPTH; k++)
        free_list[k] <= INDEX_BITS'(k);
      free_second <= INDEX_BITS'(1);
      free_tail   <= '0;
      free_count  <= COUNT_BITS'(DEPTH);
      free_next   <= DEPTH'(1);
      space       <= 1'b1;
      idle        <= 1'b1;
      freed       <= 1'b0;
    end else begin
      if (freed) begin
        free_list[free_tail] <= freed_index;
        free_tail            <= advance(free_tail);
      end
      if (enter_valid)
        free_second <= advance(free_second);
      if (enter_valid && free_count > COUNT_BITS'(1))
        free_next <= one_hot(free_list[free_second]);
      else if (freed && (free_count == '0 || (free_count == COUNT_BITS'(1) && enter_valid)))
        free_next <= one_hot(freed_index);
      free_count <= free_count + COUNT_BITS'(freed) - COUNT_BITS'(enter_valid);
      space      <= free_count + COUNT_BITS'(freed) != COUNT_BITS'(enter_valid);
      idle       <= free_count == COUNT_BITS'(DEPTH) && !enter_valid && !pick_any;
      freed      <= pick_any;
    end
  end

  always_ff @(posedge clk) begin
    freed_index <= '0;
    for (int i = 0; i < DEPTH; i++)
      if (pick[i])
        freed_index <= INDEX_BITS'(i);
  end

  assign place = enter_valid ? free_next : '0;

  // ===========================================================================
  // Relations of the entering TLP to the entries present
  // ===========================================================================
  // Worked out for the head of every class at once, from registers and
  // arrival inputs, so that the entry decision only selects among them.
  // An entry arrived before a non-posted or completion head unless it
  // entered ahead of it, in which case its count of older waiting TLPs of
  // that class is still nonzero. Every entry arrived before a posted head.
  logic [2:0][DEPTH-1:0] earlier;
  logic [2:0][DEPTH-1:0] held;
  logic [DEPTH-1:0]      enter_earlier;
  logic [DEPTH-1:0]      enter_held;

  always_comb begin
    for (int j = 0; j < DEPTH; j++) begin
      earlier[0][j] = 1'b1;
      earlier[1][j] = wait_np[j] == 5'd0;
      earlier[2][j] = wait_cpl[j] == 6'd0;

      held[0][j] = valid[j] & is_p[j] & ~(p_ro | (p_ido & id[j] != p_id));
      held[1][j] = valid[j] & earlier[1][j] & is_p[j] & ~(np_ido & id[j] != np_id);
      held[2][j] = valid[j] & earlier[2][j] &
                   ((is_p[j] & ~(cpl_ro | (cpl_ido & id[j] != cpl_id))) | is_cpl[j]);

      enter_earlier[j] = (enter_p & earlier[0][j]) | (enter_np & earlier[1][j]) |
                         (enter_cpl & earlier[2][j]);
      enter_held[j]    = (enter_p & held[0][j]) | (enter_np & held[1][j]) |
                         (enter_cpl & held[2][j]);
    end
  end

  always_ff @(posedge clk) begin
    for (int a = 0; a < DEPTH; a++) begin
      for (int b = a + 1; b < DEPTH; b++) begin
        if (place[b])
          older[pair(a, b)] <= enter_earlier[a];
        else if (place[a])
          older[pair(a, b)] <= ~enter_earlier[b];
      end
    end
  end

  // A new entry never blocks the entries already present, so its column is
  // already clear: it was cleared by the pick that freed the entry.
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      for (int j = 0; j < DEPTH; j++) begin
        if (i != j) begin
          blocker[i][j] <= ~pick[j] & (place[i] ? enter_held[j] : blocker[i][j]);
        end
      end
    end
  end

  // ===========================================================================
  // Entry fields
  // ===========================================================================
  // Fields change only when a TLP takes the entry, so each entry has its own
  // clock gate instead of a hold multiplexer on every bit.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic                  entry_clk;
    logic [2:0]            class_q;
    logic [15:0]           id_q;
    logic [6:0]            slot_q;
    logic [1:0]            lane_q;
    logic [LANES-1:0][6:0] row_q;
    logic [6:0]            dw_len_q;
    logic [4:0]            cells_q;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (place[i]),
      .test_enable (test_mode),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      class_q  <= {enter_cpl, enter_np, enter_p};
      id_q     <= enter_id;
      slot_q   <= enter_slot;
      lane_q   <= enter_lane;
      row_q    <= enter_row;
      dw_len_q <= enter_dw_len;
      cells_q  <= enter_cells;
    end

    assign is_p[i]   = class_q[0];
    assign is_np[i]  = class_q[1];
    assign is_cpl[i] = class_q[2];
    assign id[i]     = id_q;
    assign slot[i]   = slot_q;
    assign lane[i]   = lane_q;
    assign row[i]    = row_q;
    assign dw_len[i] = dw_len_q;
    assign cells[i]  = cells_q;
  end

  // Older waiting TLPs still to enter, counted down as they come in
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (place[i]) begin
        wait_np[i]  <= enter_wait_np;
        wait_cpl[i] <= enter_wait_cpl;
      end else begin
        if (enter_np && wait_np[i] != 5'd0)
          wait_np[i] <= wait_np[i] - 5'd1;
        if (enter_cpl && wait_cpl[i] != 6'd0)
          wait_cpl[i] <= wait_cpl[i] - 6'd1;
      end
    end
  end

  // ===========================================================================
  // Eligibility and pick
  // ===========================================================================
  logic             credit_ok_p;
  logic             credit_ok_np;
  logic             credit_ok_cpl;
  logic [DEPTH-1:0] blocked;
  logic [DEPTH-1:0] eligible;
  logic [DEPTH-1:0] beaten;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      blocked[i] = 1'b0;
      for (int j = 0; j < DEPTH; j++)
        if (i != j)
          blocked[i] = blocked[i] | blocker[i][j];
      eligible[i] = valid[i] & ~blocked[i] &
                    ((is_p[i] & credit_ok_p) | (is_np[i] & credit_ok_np) |
                     (is_cpl[i] & credit_ok_cpl));
    end
  end

  // Oldest eligible entry wins
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      beaten[i] = 1'b0;
      for (int j = 0; j < i; j++)
        beaten[i] = beaten[i] | (eligible[j] & older[pair(j, i)]);
      for (int j = i + 1; j < DEPTH; j++)
        beaten[i] = beaten[i] | (eligible[j] & ~older[pair(i, j)]);
      pick[i] = eligible[i] & ~beaten[i] & ~busy;
    end
  end

  assign pick_any = |pick;
  assign pick_p   = |(pick & is_p);
  assign pick_np  = |(pick & is_np);
  assign pick_cpl = |(pick & is_cpl);

  // ===========================================================================
  // Valid bits and lent credits
  // ===========================================================================
  logic [1:0] credit_count_p;
  logic [1:0] credit_count_np;
  logic [1:0] credit_count_cpl;

  // The counts after this cycle's lending are ready early, and the pick only
  // selects between them and one less.
  logic [1:0] credit_lent_p;
  logic [1:0] credit_lent_np;
  logic [1:0] credit_lent_cpl;

  assign credit_lent_p   = credit_count_p   + 2'(credit_p);
  assign credit_lent_np  = credit_count_np  + 2'(credit_np);
  assign credit_lent_cpl = credit_count_cpl + 2'(credit_cpl);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid            <= '0;
      credit_count_p   <= 2'd0;
      credit_count_np  <= 2'd0;
      credit_count_cpl <= 2'd0;
      credit_ok_p      <= 1'b0;
      credit_ok_np     <= 1'b0;
      credit_ok_cpl    <= 1'b0;
    end else begin
      valid            <= (valid & ~pick) | place;
      credit_count_p   <= pick_p   ? credit_lent_p   - 2'd1 : credit_lent_p;
      credit_count_np  <= pick_np  ? credit_lent_np  - 2'd1 : credit_lent_np;
      credit_count_cpl <= pick_cpl ? credit_lent_cpl - 2'd1 : credit_lent_cpl;
      credit_ok_p      <= pick_p   ? credit_lent_p   > 2'd1 : credit_lent_p   != 2'd0;
      credit_ok_np     <= pick_np  ? credit_lent_np  > 2'd1 : credit_lent_np  != 2'd0;
      credit_ok_cpl    <= pick_cpl ? credit_lent_cpl > 2'd1 : credit_lent_cpl != 2'd0;
    end
  end

  // ===========================================================================
  // Entries by class
  // ===========================================================================
  // The top lends fabric credits against these counts. They are taken from
  // the valid bits, so they change two cycles after a pick or an entry.
  logic [2:0][DEPTH-1:0] class_valid;
  logic [2:0]            class_one;
  logic [2:0]            class_two;

  assign class_valid[0] = valid & is_p;
  assign class_valid[1] = valid & is_np;
  assign class_valid[2] = valid & is_cpl;

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      class_one[c] = 1'b0;
      class_two[c] = 1'b0;
      for (int i = 0; i < DEPTH; i++) begin
        class_two[c] = class_two[c] | (class_one[c] & class_valid[c][i]);
        class_one[c] = class_one[c] | class_valid[c][i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      need_p   <= 2'd0;
      need_np  <= 2'd0;
      need_cpl <= 2'd0;
    end else begin
      need_p   <= {class_two[0], class_one[0] & ~class_two[0]};
      need_np  <= {class_two[1], class_one[1] & ~class_two[1]};
      need_cpl <= {class_two[2], class_one[2] & ~class_two[2]};
    end
  end

  // ===========================================================================
  // Class caps
  // ===========================================================================
  // The counts move by at most one a cycle. Each one and its cap flag are
  // prepared for one less, the same and one more from the registers alone,
  // and the entry and the registered pick only select among them. A pick is
  // counted a cycle late, which keeps the counts and cap flags out of the
  // pick loop. A count is then one high for a cycle at most, so the caps
  // still hold and an entry can only be held back by a cycle.
  localparam int NP_CPL_CAP = DEPTH - 1;

  logic [COUNT_BITS-1:0] count_np;
  logic [COUNT_BITS-1:0] count_np_cpl;
  logic [2:0][COUNT_BITS-1:0] np_step;
  logic [2:0][COUNT_BITS-1:0] np_cpl_step;
  logic [2:0]            np_under;
  logic [2:0]            np_cpl_under;
  logic [1:0]            np_move;
  logic [1:0]            np_cpl_move;
  logic                  picked_np;
  logic                  picked_np_cpl;

  always_comb begin
    for (int d = 0; d < 3; d++) begin
      np_step[d]      = count_np + COUNT_BITS'(d) - 1'b1;
      np_cpl_step[d]  = count_np_cpl + COUNT_BITS'(d) - 1'b1;
      np_under[d]     = np_step[d] < COUNT_BITS'(WINDOW_NP_CAP);
      np_cpl_under[d] = np_cpl_step[d] < COUNT_BITS'(NP_CPL_CAP);
    end
    np_move     = 2'd1 + 2'(enter_np) - 2'(picked_np);
    np_cpl_move = 2'd1 + 2'(enter_np | enter_cpl) - 2'(picked_np_cpl);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      picked_np     <= 1'b0;
      picked_np_cpl <= 1'b0;
      count_np      <= '0;
      count_np_cpl  <= '0;
      space_np      <= 1'b1;
      space_cpl     <= 1'b1;
    end else begin
      picked_np     <= pick_np;
      picked_np_cpl <= pick_np | pick_cpl;
      count_np      <= np_step[np_move];
      count_np_cpl  <= np_cpl_step[np_cpl_move];
      space_cpl     <= np_cpl_under[np_cpl_move];
      space_np      <= np_cpl_under[np_cpl_move] && np_under[np_move];
    end
  end

  // ===========================================================================
  // Pick register
  // ===========================================================================
  logic [6:0]            sel_slot;
  logic [1:0]            sel_class;
  logic [1:0]            sel_lane;
  logic [LANES-1:0][6:0] sel_row;
  logic [6:0]            sel_dw_len;
  logic [4:0]            sel_cells;

  always_comb begin
    sel_slot   = '0;
    sel_lane   = '0;
    sel_row    = '0;
    sel_dw_len = '0;
    sel_cells  = '0;
    for (int i = 0; i < DEPTH; i++) begin
      sel_slot   = sel_slot   | ({7{pick[i]}} & slot[i]);
      sel_lane   = sel_lane   | ({2{pick[i]}} & lane[i]);
      sel_row    = sel_row    | ({LANES * 7{pick[i]}} & row[i]);
      sel_dw_len = sel_dw_len | ({7{pick[i]}} & dw_len[i]);
      sel_cells  = sel_cells  | ({5{pick[i]}} & cells[i]);
    end
    sel_class = pick_np ? CLASS_NP : (pick_cpl ? CLASS_CPL : CLASS_P);
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      pick_valid <= 1'b0;
    else
      pick_valid <= pick_any;
  end

  always_ff @(posedge clk) begin
    if (pick_any) begin
      pick_slot   <= sel_slot;
      pick_class  <= sel_class;
      pick_lane   <= sel_lane;
      pick_row    <= sel_row;
      pick_dw_len <= sel_dw_len;
      pick_cells  <= sel_cells;
    end
  end

  // ===========================================================================
  // Checks
  // ===========================================================================
  // A lent credit count never exceeds the two the top may lend
  always_ff @(posedge clk) begin
    if (rst_n && check_en) begin
      assert ((pick & (pick - 1'b1)) == '0);
      assert ((place & valid) == '0);
      assert (!enter_valid || space);
      assert (32'(enter_p) + 32'(enter_np) + 32'(enter_cpl) <= 1);
      assert (credit_count_p   != 2'd3);
      assert (credit_count_np  != 2'd3);
      assert (credit_count_cpl != 2'd3);
    end
  end

endmodule
