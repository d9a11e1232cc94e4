// ---------------------------------------------------------------------------
// ow_queue.sv
// Arrival queue of one class, clock-gated places
// ---------------------------------------------------------------------------
module ow_queue #(
  parameter int DEPTH      = 56,
  parameter int WIDTH      = 73,
  parameter int MARKS      = 11,
  parameter int MARK_BITS  = 6,
  parameter int MARK_LIMIT = 48
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          check_en,
  input  logic                          test_mode,

  // Arrivals of this class this cycle, and whether the class enters the
  // window: its head leaves, or its first arrival goes straight in
  input  logic [1:0]                    arrivals,
  input  logic                          enter,
  input  logic [1:0][WIDTH-1:0]         push_data,

  // Records carry MARKS bits of marks at the top. The top MARK_BITS of them
  // are compared with the count of the other class's entries.
  input  logic [MARK_BITS-1:0]          mark_entered,
  input  logic                          mark_step,

  output logic                          head_valid,
  output logic [WIDTH-MARKS-1:0]        second_record,
  output logic [MARKS-1:0]              second_marks,
  output logic                          second_stale,
  output logic [$clog2(DEPTH+1)-1:0]    count
);

  localparam int PTR_BITS   = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [DEPTH-1:0][WIDTH-1:0] store;
  logic [DEPTH-1:0]            store_write;
  logic [1:0][WIDTH-1:0]       bank_data;
  logic [PTR_BITS-1:0]         second_ptr;
  logic [PTR_BITS-1:0]         wr_ptr;
  logic [PTR_BITS-1:0]         wr_ptr_second;
  logic                        pop;
  logic [1:0]                  push_count;
  logic [COUNT_BITS-1:0]       count_stay;
  logic [COUNT_BITS-1:0]       count_enter;

  function automatic logic [PTR_BITS-1:0] advance(input logic [PTR_BITS-1:0] ptr);
    advance = (ptr == PTR_BITS'(DEPTH - 1)) ? '0 : ptr + 1'b1;
  endfunction

  assign wr_ptr_second = advance(wr_ptr);

  assign pop        = enter && head_valid;
  assign push_count = arrivals - 2'(enter && !head_valid);

  // ===========================================================================
  // Storage
  // ===========================================================================
  // Even and odd places form two banks. DEPTH is even, so the two records
  // pushed in one cycle always fall in different banks, and each bank has a
  // single write source: every place is then a clock-gated register with no
  // multiplexer in front of it.
  assign bank_data[0] = wr_ptr[0] ? push_data[1] : push_data[0];
  assign bank_data[1] = wr_ptr[0] ? push_data[0] : push_data[1];

  always_comb begin
    for (int p = 0; p < DEPTH; p++)
      store_write[p] = (push_count != 2'd0 && wr_ptr == PTR_BITS'(p)) ||
                       (push_count == 2'd2 && wr_ptr_second == PTR_BITS'(p));
  end

  for (genvar p = 0; p < DEPTH; p++) begin : g_place
    logic             place_clk;
    logic [WIDTH-1:0] place_data;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (store_write[p]),
      .test_enable (test_mode),
      .gated_clk   (place_clk)
    );

    always_ff @(posedge place_clk) begin
      place_data <= bank_data[p % 2];
    end

    assign store[p] = place_data;
  end

  // ===========================================================================
  // Stale marks
  // ===========================================================================
  // A record's mark less the other class's entered count is the number of
  // older TLPs of that class still waiting. Younger ones of that class may
  // enter first, so the difference keeps falling below zero and would wrap
  // into the valid range. A record is marked stale, meaning none older are
  // left, one step before that happens.
  logic [DEPTH-1:0] stale;
  logic [DEPTH-1:0] stale_now;

  always_comb begin
    for (int p = 0; p < DEPTH; p++)
      stale_now[p] = stale[p] ||
                     (mark_step && store[p][WIDTH-1 -: MARK_BITS] - mark_entered ==
                                   MARK_BITS'(MARK_LIMIT + 1));
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      stale <= '0;
    else
      stale <= stale_now & ~store_write;
  end

  // ===========================================================================
  // Pointers and count
  // ===========================================================================
  // Whether the head leaves or the first arrival goes straight in, an
  // entry takes one record off the count, so the count is prepared both ways
  // and the entry decision only selects.
  assign count_stay  = count + COUNT_BITS'(arrivals);
  assign count_enter = count_stay - 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_ptr <= PTR_BITS'(1);
      wr_ptr     <= '0;
      count      <= '0;
      head_valid <= 1'b0;
    end else begin
      if (pop)
        second_ptr <= advance(second_ptr);
      case (push_count)
        2'd1:    wr_ptr <= wr_ptr_second;
        2'd2:    wr_ptr <= advance(wr_ptr_second);
        default: wr_ptr <= wr_ptr;
      endcase
      count      <= enter ? count_enter : count_stay;
      head_valid <= enter ? count_enter != '0 : count_stay != '0;
    end
  end

  // ===========================================================================
  // Record after the head
  // ===========================================================================
  // order_window keeps the head in flops. The record after it does not
  // depend on this cycle's entry, so it is ready before the entry decision.
  assign second_record = store[second_ptr][WIDTH-MARKS-1:0];
  assign second_marks  = store[second_ptr][WIDTH-1 -: MARKS];
  assign second_stale  = stale[second_ptr];

  // ===========================================================================
  // Checks
  // ===========================================================================
  always_ff @(posedge clk) begin
    if (rst_n && check_en) begin
      assert (!enter || head_valid || arrivals != 2'd0);
    end
  end

endmodule
