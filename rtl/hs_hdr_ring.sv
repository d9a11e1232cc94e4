// ---------------------------------------------------------------------------
// hs_hdr_ring.sv
// Header DW ring, one beat in and two headers out
// ---------------------------------------------------------------------------
module hs_hdr_ring #(
  parameter int ROWS = 10
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  check_en,
  input  logic                  test_mode,

  // Header DWs of one beat, each with its order among them
  input  logic [511:0]          wr_data,
  input  logic [15:0]           wr_mask,
  input  logic [15:0][3:0]      wr_rank,
  input  logic [4:0]            wr_count,

  // Oldest two headers, zero past their length, a cycle after the pop
  input  logic [1:0][3:0]       rd_keep,
  input  logic [1:0]            rd_count,
  output logic [1:0][255:0]     rd_hdr
);

  localparam int ROW_BITS = $clog2(ROWS);
  localparam int CAPACITY = 16 * ROWS;

  logic [ROWS-1:0][15:0][31:0]  entry;

  logic [15:0][31:0]            word;
  logic [15:0][15:0]            column_select;
  logic [15:0]                  column_write;
  logic [15:0][31:0]            column_data;
  logic [15:0][ROW_BITS-1:0]    column_row;

  logic [ROW_BITS-1:0]          tail_row;
  logic [ROW_BITS-1:0]          tail_row_next;
  logic [3:0]                   tail_col;
  logic [ROW_BITS-1:0]          head_row;
  logic [ROW_BITS-1:0]          head_row_next;
  logic [3:0]                   head_col;

  logic [15:0][31:0]            window_col;
  logic [15:0][31:0]            window_q;
  logic [1:0][3:0]              keep_q;
  logic [1:0][3:0]              start_col;
  logic [1:0][3:0]              start_col_q;
  logic [1:0][7:0]              upper_q;
  logic [1:0][7:0][31:0]        folded;
  logic [1:0][7:0][31:0]        rotate_1;
  logic [1:0][7:0][31:0]        rotate_2;
  logic [1:0][7:0][31:0]        aligned;
  logic [4:0]                   advance;
  logic [8:0]                   used;

  function automatic logic [ROW_BITS-1:0] next_row(logic [ROW_BITS-1:0] row);
    return (row == ROW_BITS'(ROWS - 1)) ? '0 : row + 1'b1;
  endfunction

  assign word          = wr_data;
  assign tail_row_next = next_row(tail_row);
  assign head_row_next = next_row(head_row);

  // ===========================================================================
  // Write: DW of rank k to ring place tail + k
  // ===========================================================================
  always_comb begin
    for (int c = 0; c < 16; c++) begin
      column_data[c] = '0;
      for (int i = 0; i < 16; i++) begin
        column_select[c][i] = wr_mask[i] && 4'(tail_col + wr_rank[i]) == 4'(c);
        if (column_select[c][i])
          column_data[c] = column_data[c] | word[i];
      end
      column_write[c] = |column_select[c];
      column_row[c]   = (4'(c) >= tail_col) ? tail_row : tail_row_next;
    end
  end

  for (genvar r = 0; r < ROWS; r++) begin : g_row
    for (genvar c = 0; c < 16; c++) begin : g_col
      logic        dw_clk;
      logic [31:0] dw_q;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (column_write[c] && column_row[c] == ROW_BITS'(r)),
        .test_enable (test_mode),
        .gated_clk   (dw_clk)
      );

      always_ff @(posedge dw_clk) begin
        dw_q <= column_data[c];
      end

      assign entry[r][c] = dw_q;
    end
  end

  // ===========================================================================
  // Read: sixteen DW from the head, as two headers
  // ===========================================================================
  // Columns at and after the head column come from the head row, the others
  // from the row after it.
  always_comb begin
    for (int c = 0; c < 16; c++) begin
      window_col[c] = '0;
      for (int r = 0; r < ROWS; r++) begin
        if (((4'(c) >= head_col) ? head_row : head_row_next) == ROW_BITS'(r))
          window_col[c] = window_col[c] | entry[r][c];
      end
    end
  end

  // The columns are registered, so the macro write takes place in the cycle
  // after the pop. A read of the ring and the alignment ahead of the macro
  // inputs do not fit one cycle.
  // Eight DW from a start column hold each column index modulo 8 once, so
  // each header is folded to eight columns and rotated by three bits only.
  // Start columns and fold selects are registered with the columns, which
  // keeps their adder and compares off the header fields.
  assign start_col[0] = head_col;
  assign start_col[1] = head_col + rd_keep[0];

  always_ff @(posedge clk) begin
    window_q    <= window_col;
    keep_q      <= rd_keep;
    start_col_q <= start_col;
    for (int h = 0; h < 2; h++)
      for (int j = 0; j < 8; j++)
        upper_q[h][j] <= 4'(4'(j) - start_col[h]) >= 4'd8;
  end

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      for (int j = 0; j < 8; j++)
        folded[h][j] = upper_q[h][j] ? window_q[j+8] : window_q[j];
      for (int d = 0; d < 8; d++)
        rotate_1[h][d] = start_col_q[h][0] ? folded[h][(d + 1) % 8] : folded[h][d];
      for (int d = 0; d < 8; d++)
        rotate_2[h][d] = start_col_q[h][1] ? rotate_1[h][(d + 2) % 8] : rotate_1[h][d];
      for (int d = 0; d < 8; d++)
        aligned[h][d] = start_col_q[h][2] ? rotate_2[h][(d + 4) % 8] : rotate_2[h][d];
      for (int d = 0; d < 8; d++)
        rd_hdr[h][32*d +: 32] = (4'(d) < keep_q[h]) ? aligned[h][d] : '0;
    end
  end

  // ===========================================================================
  // Pointers
  // ===========================================================================
  always_comb begin
    advance = '0;
    if (rd_count != 2'd0)
      advance = advance + {1'b0, rd_keep[0]};
    if (rd_count == 2'd2)
      advance = advance + {1'b0, rd_keep[1]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail_row <= '0;
      tail_col <= '0;
      head_row <= '0;
      head_col <= '0;
    end else begin
      tail_col <= 4'(tail_col + wr_count);
      if ({1'b0, tail_col} + wr_count >= 5'd16)
        tail_row <= tail_row_next;
      head_col <= 4'(head_col + advance);
      if ({1'b0, head_col} + advance >= 5'd16)
        head_row <= head_row_next;
    end
  end

  // An overflow loses headers whose credits the partner used legally
  always_ff @(posedge clk) begin
    if (!rst_n)
      used <= '0;
    else
      used <= used + {4'd0, wr_count} - {4'd0, advance};
  end

  // The DWs read in a cycle are free for the write at its end
  always_ff @(posedge clk) begin
    if (rst_n && check_en) begin
      assert ({4'd0, advance} <= used);
      assert (used - {4'd0, advance} + {4'd0, wr_count} <= 9'(CAPACITY));
    end
  end

endmodule
