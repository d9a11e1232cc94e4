// ---------------------------------------------------------------------------
// ds_lane.sv
// One 16-byte lane with carry, bank pair and chain
// ---------------------------------------------------------------------------
module ds_lane
  import ozieri_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  sram_hold,

  input  logic [3:0]            take_hot,
  output logic [2:0][6:0]       free_row,
  output logic [2:0]            free_count,

  input  logic [2:0][4:0]       stage_pick,
  input  logic [4:0][127:0]     stage_data,
  input  logic [4:0]            cell_link,
  input  logic [6:0]            last_row,

  input  logic                  rd_en,
  input  logic [6:0]            rd_row,
  output logic [127:0]          rd_data,
  output logic [6:0]            next_row
);

  typedef struct packed {
    logic [6:0]   row;
    logic [6:0]   prev;
    logic         link;
    logic [127:0] data;
  } cell_t;

  logic [2:0]      new_valid;
  cell_t [2:0]     new_cell;

  logic [1:0]      carry_valid;
  cell_t [1:0]     carry;
  logic [1:0]      carry_valid_next;
  cell_t [1:0]     carry_next;

  logic            wr_en;
  cell_t           head;

  logic            chain_wr_en;
  logic [6:0]      chain_wr_row;
  logic [6:0]      chain_wr_next;
  logic [6:0]      table_next;

  // ===========================================================================
  // Cells that arrived last cycle, in rank order
  // ===========================================================================
  // The rank-k cell of the lane takes prefetched row k. A linked cell
  // follows the lane's previous cell of the cycle when it has one, because
  // a TLP's cells are contiguous, and otherwise the open TLP's last row
  // here. Row and link pointer therefore come straight from flops.
  always_comb begin
    for (int k = 0; k < 3; k++) begin
      new_cell[k].row  = free_row[k];
      new_cell[k].prev = (k == 0) ? last_row : free_row[(k + 2) % 3];
      new_cell[k].link = |(stage_pick[k] & cell_link);
      new_cell[k].data = '0;
      for (int j = 0; j < 5; j++) begin
        if (stage_pick[k][j])
          new_cell[k].data = new_cell[k].data | stage_data[j];
      end
      new_valid[k] = |stage_pick[k];
    end
  end

  // ===========================================================================
  // Carry registers
  // ===========================================================================
  // The oldest pending cell is written. At most two stay behind, since a
  // lane receives at most k+2 cells in any k cycles.
  assign wr_en = carry_valid[0] | new_valid[0];
  assign head  = carry_valid[0] ? carry[0] : new_cell[0];

  always_comb begin
    case (carry_valid)
      2'b11: begin
        carry_valid_next = {new_valid[0], 1'b1};
        carry_next       = {new_cell[0], carry[1]};
      end
      2'b01: begin
        carry_valid_next = new_valid[1:0];
        carry_next       = {new_cell[1], new_cell[0]};
      end
      default: begin
        carry_valid_next = new_valid[2:1];
        carry_next       = {new_cell[2], new_cell[1]};
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      carry_valid <= 2'b00;
    else
      carry_valid <= carry_valid_next;
  end

  always_ff @(posedge clk) begin
    carry <= carry_next;
  end

  // ===========================================================================
  // Bank pair
  // ===========================================================================
  sram_data_128x64 u_bank_low (
    .clk     (clk),
    .hold    (sram_hold),
    .wr_en   (wr_en),
    .wr_addr (head.row),
    .wr_data (head.data[63:0]),
    .rd_en   (rd_en),
    .rd_addr (rd_row),
    .rd_data (rd_data[63:0])
  );

  sram_data_128x64 u_bank_high (
    .clk     (clk),
    .hold    (sram_hold),
    .wr_en   (wr_en),
    .wr_addr (head.row),
    .wr_data (head.data[127:64]),
    .rd_en   (rd_en),
    .rd_addr (rd_row),
    .rd_data (rd_data[127:64])
  );

  // ===========================================================================
  // Chain pointers and free rows
  // ===========================================================================
  // The chain write lands one cycle after the bank write, to keep the TLP
  // tracking off the 896 enables. A read of the predecessor row in that
  // cycle takes the pointer from the pending write.
  always_ff @(posedge clk) begin
    if (!rst_n)
      chain_wr_en <= 1'b0;
    else
      chain_wr_en <= wr_en & head.link;
  end

  always_ff @(posedge clk) begin
    chain_wr_row  <= head.prev;
    chain_wr_next <= head.row;
  end

  ds_chain_table u_chain (
    .clk     (clk),
    .wr_en   (chain_wr_en),
    .wr_row  (chain_wr_row),
    .wr_next (chain_wr_next),
    .rd_row  (rd_row),
    .rd_next (table_next)
  );

  assign next_row = (chain_wr_en && chain_wr_row == rd_row) ? chain_wr_next : table_next;

  ds_free_rows u_free (
    .clk        (clk),
    .rst_n      (rst_n),
    .take_hot   (take_hot),
    .free_en    (rd_en),
    .free_row   (rd_row),
    .row        (free_row),
    .row_count  (free_count)
  );

  // ===========================================================================
  // Checks
  // ===========================================================================
  // A read must not reach a row whose cell is still waiting, because the
  // bank would return the old contents.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(carry_valid[1] && new_valid[1]));
      assert (!(carry_valid[0] && new_valid[2]));
      if (rd_en) begin
        for (int c = 0; c < 2; c++)
          assert (!(carry_valid[c] && carry[c].row == rd_row));
        for (int k = 0; k < 3; k++)
          assert (!(new_valid[k] && new_cell[k].row == rd_row));
      end
    end
  end

endmodule
