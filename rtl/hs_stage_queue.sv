// ---------------------------------------------------------------------------
// hs_stage_queue.sv
// Header staging queue, six pushes and two pops
// ---------------------------------------------------------------------------
module hs_stage_queue
  import ozieri_pkg::*;
#(
  parameter int DEPTH     = STAGING_DEPTH,
  parameter int DATA_BITS = 288,
  parameter int LATE_BITS = 30
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           check_en,
  input  logic                           test_mode,

  input  logic [5:0]                     push_valid,
  input  logic [5:0][DATA_BITS-1:0]      push_data,
  input  logic [5:0][LATE_BITS-1:0]      late_data,

  input  logic [1:0]                     pop_count,
  output logic [1:0]                     ready_count,
  output logic [1:0][DATA_BITS-1:0]      head_data,
  output logic [1:0][LATE_BITS-1:0]      popped_late
);

  // Records go round-robin over six banks, so each bank takes at most one
  // push a cycle and each entry loads from its bank input alone.
  localparam int BANKS      = 6;
  localparam int ROWS       = (DEPTH + BANKS - 1) / BANKS;
  localparam int CAPACITY   = BANKS * ROWS;
  localparam int COUNT_BITS = $clog2(CAPACITY + 1);

  logic [BANKS-1:0][ROWS-1:0][DATA_BITS-1:0] entry_data;
  logic [BANKS-1:0][ROWS-1:0][LATE_BITS-1:0] entry_late;

  logic [5:0][BANKS-1:0]           push_rank;
  logic [2:0]                      push_count;
  logic [2:0]                      push_turn;
  logic [BANKS-1:0][5:0]           bank_select;
  logic [BANKS-1:0]                bank_write;
  logic [BANKS-1:0][DATA_BITS-1:0] bank_data;

  logic [BANKS-1:0][5:0]           pending_select;
  logic [BANKS-1:0]                pending_write;
  logic [BANKS-1:0][ROWS-1:0]      pending_row;
  logic [BANKS-1:0][5:0]           late_select;
  logic [BANKS-1:0]                late_write;
  logic [BANKS-1:0][ROWS-1:0]      late_row;
  logic [BANKS-1:0][LATE_BITS-1:0] bank_late;

  logic [BANKS-1:0]                write_bank;
  logic [BANKS-1:0]                read_bank;
  logic [BANKS-1:0][ROWS-1:0]      write_row;
  logic [BANKS-1:0][ROWS-1:0]      read_row;
  logic [COUNT_BITS-1:0]           occupancy;
  logic [COUNT_BITS-1:0]           occupancy_next;

  logic [BANKS-1:0][DATA_BITS-1:0] bank_head_data;
  logic [BANKS-1:0]                bank_popped;
  logic [1:0][BANKS-1:0]           popped_bank;
  logic [1:0][ROWS-1:0]            popped_row;

  // ===========================================================================
  // Push crossbar
  // ===========================================================================
  // One-hot count of valid records ahead
  always_comb begin
    push_count = '0;
    for (int k = 0; k < 6; k++) begin
      push_rank[k] = 6'd1 << push_count;
      push_count   = push_count + {2'd0, push_valid[k]};
    end
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_data[b] = '0;
      for (int k = 0; k < 6; k++) begin
        bank_select[b][k] = 1'b0;
        for (int r = 0; r <= k; r++) begin
          if (push_rank[k][r] && write_bank[(b - r + BANKS) % BANKS])
            bank_select[b][k] = push_valid[k];
        end
        if (bank_select[b][k])
          bank_data[b] = bank_data[b] | push_data[k];
      end
      bank_write[b] = |bank_select[b];
    end
  end

  // ===========================================================================
  // Entries
  // ===========================================================================
  // Descriptor fields land two cycles after their record, in the same entry
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_write  <= '0;
      pending_select <= '0;
      late_write     <= '0;
      late_select    <= '0;
    end else begin
      pending_write  <= bank_write;
      pending_select <= bank_select;
      late_write     <= pending_write;
      late_select    <= pending_select;
    end
  end

  always_ff @(posedge clk) begin
    pending_row <= write_row;
    late_row    <= pending_row;
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_late[b] = '0;
      for (int k = 0; k < 6; k++) begin
        if (late_select[b][k])
          bank_late[b] = bank_late[b] | late_data[k];
      end
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    for (genvar r = 0; r < ROWS; r++) begin : g_row
      logic                 data_clk;
      logic                 late_clk;
      logic [DATA_BITS-1:0] data_q;
      logic [LATE_BITS-1:0] late_q;

      clock_gate u_data_gate (
        .clk         (clk),
        .enable      (bank_write[b] & write_row[b][r]),
        .test_enable (test_mode),
        .gated_clk   (data_clk)
      );

      clock_gate u_late_gate (
        .clk         (clk),
        .enable      (late_write[b] & late_row[b][r]),
        .test_enable (test_mode),
        .gated_clk   (late_clk)
      );

      always_ff @(posedge data_clk) begin
        data_q <= bank_data[b];
      end

      always_ff @(posedge late_clk) begin
        late_q <= bank_late[b];
      end

      assign entry_data[b][r] = data_q;
      assign entry_late[b][r] = late_q;
    end
  end

  // ===========================================================================
  // Pop side
  // ===========================================================================
  // A record can leave the cycle after its push. Its descriptor fields are
  // read one cycle after the pop, from the bank input when they land in
  // that same cycle.
  assign ready_count = (occupancy >= COUNT_BITS'(2)) ? 2'd2 : occupancy[1:0];

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_head_data[b] = '0;
      for (int r = 0; r < ROWS; r++) begin
        if (read_row[b][r])
          bank_head_data[b] = bank_head_data[b] | entry_data[b][r];
      end
    end
  end

  always_comb begin
    head_data = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (read_bank[b])
        head_data[0] = head_data[0] | bank_head_data[b];
      if (read_bank[(b + BANKS - 1) % BANKS])
        head_data[1] = head_data[1] | bank_head_data[b];
    end
  end

  always_ff @(posedge clk) begin
    popped_bank[0] <= read_bank;
    popped_bank[1] <= {read_bank[BANKS-2:0], read_bank[BANKS-1]};
    popped_row[0]  <= '0;
    popped_row[1]  <= '0;
    for (int b = 0; b < BANKS; b++) begin
      if (read_bank[b])
        popped_row[0] <= read_row[b];
      if (read_bank[(b + BANKS - 1) % BANKS])
        popped_row[1] <= read_row[b];
    end
  end

  // The entry itself, or the bank input when it is written in this cycle
  always_comb begin
    for (int a = 0; a < 2; a++) begin
      logic [LATE_BITS-1:0] stored;
      logic [LATE_BITS-1:0] landing;
      logic                 lands;

      stored  = '0;
      landing = '0;
      lands   = 1'b0;
      for (int b = 0; b < BANKS; b++) begin
        for (int r = 0; r < ROWS; r++) begin
          if (popped_bank[a][b] && popped_row[a][r])
            stored = stored | entry_late[b][r];
        end
        if (popped_bank[a][b]) begin
          landing = landing | bank_late[b];
          lands   = lands | (late_write[b] && (late_row[b] & popped_row[a]) != '0);
        end
      end
      popped_late[a] = lands ? landing : stored;
    end
  end

  // ===========================================================================
  // Pointers and counts
  // ===========================================================================
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_popped[b] = (pop_count != 2'd0 && read_bank[b])
                    || (pop_count == 2'd2 && read_bank[(b + BANKS - 1) % BANKS]);
    end
  end

  assign push_turn = (push_count == 3'(BANKS)) ? 3'd0 : push_count;

  assign occupancy_next = occupancy + COUNT_BITS'(push_count) - COUNT_BITS'(pop_count);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_bank <= BANKS'(1);
      read_bank  <= BANKS'(1);
      occupancy  <= '0;
      for (int b = 0; b < BANKS; b++) begin
        write_row[b] <= ROWS'(1);
        read_row[b]  <= ROWS'(1);
      end
    end else begin
      write_bank <= (write_bank << push_turn) | (write_bank >> (BANKS - int'(push_turn)));
      read_bank  <= (read_bank << pop_count) | (read_bank >> (BANKS - int'(pop_count)));
      occupancy  <= occupancy_next;
      for (int b = 0; b < BANKS; b++) begin
        if (bank_write[b])
          write_row[b] <= {write_row[b][ROWS-2:0], write_row[b][ROWS-1]};
        if (bank_popped[b])
          read_row[b] <= {read_row[b][ROWS-2:0], read_row[b][ROWS-1]};
      end
    end
  end

  // An overflow loses headers whose credits the partner used legally
  always_ff @(posedge clk) begin
    if (rst_n && check_en) begin
      assert (occupancy_next <= COUNT_BITS'(CAPACITY));
      assert (pop_count <= ready_count);
    end
  end

endmodule
