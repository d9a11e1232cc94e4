// ---------------------------------------------------------------------------
// cpl_route.sv
// Completion routing through the tag table
// ---------------------------------------------------------------------------
module cpl_route
  import ozieri_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 check_en,
  input  logic                 scan_en,

  input  logic                 tagw_ready,
  input  logic                 tagw_valid,
  input  logic [9:0]           tagw_tag,
  input  logic [63:0]          tagw_data,
  output logic [3:0]           tag_bank_busy,
  input  logic [1:0]           lookup_valid,
  input  logic [1:0][9:0]      lookup_tag,

  input  logic [1:0]           chan_valid,
  input  logic [1:0]           chan_sop,
  input  logic [1:0]           chan_eop,
  input  logic [1:0][1:0]      chan_class,
  input  logic [1:0][1:0]      chan_port,
  input  logic [1:0][255:0]    chan_hdr,
  input  logic [1:0][511:0]    chan_data,
  input  logic [1:0][6:0]      chan_dw_len,
  input  logic [1:0][7:0]      chan_pseq,
  input  logic [1:0][7:0]      chan_cseq,
  input  logic [1:0][7:0]      chan_plast,

  output logic [1:0]           fab_valid,
  output logic [1:0]           fab_sop,
  output logic [1:0]           fab_eop,
  output logic [1:0][1:0]      fab_class,
  output logic [1:0][1:0]      fab_port,
  output logic [1:0][255:0]    fab_hdr,
  output logic [1:0][511:0]    fab_data,
  output logic [1:0][6:0]      fab_dw_len,
  output logic [1:0][7:0]      fab_pseq,
  output logic [1:0][7:0]      fab_cseq,
  output logic [1:0][7:0]      fab_plast,
  output logic [1:0][63:0]     fab_route
);

  localparam int CHANNELS = 2;
  localparam int BANKS    = 4;

  // -------------------------------------------------------------------------
  // Tag writes
  // -------------------------------------------------------------------------
  // Writes reach the bank two cycles after the pins. The arbiter decides a
  // cycle ahead, so the first stage tells it which bank is taken in the
  // cycle that it is deciding for. That bank is decoded before the register
  // and held one-hot, because the decode behind write_tag_q added about
  // 385 ps of wire to the arbitration at placement (top run 39).
  logic        write_valid_q;
  logic [9:0]  write_tag_q;
  logic [63:0] write_data_q;
  logic        bank_write_valid_q;
  logic [9:0]  bank_write_tag_q;
  logic [63:0] bank_write_data_q;
  logic [3:0]  busy_bank_q;
  logic        write_accept;

  assign write_accept = tagw_valid & tagw_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid_q      <= 1'b0;
      bank_write_valid_q <= 1'b0;
      busy_bank_q        <= '0;
    end else begin
      write_valid_q      <= write_accept;
      bank_write_valid_q <= write_valid_q;
      for (int bank = 0; bank < BANKS; bank++) begin
        busy_bank_q[bank] <= write_accept && tagw_tag[1:0] == 2'(bank);
      end
    end
  end

  always_ff @(posedge clk) begin
    write_tag_q       <= tagw_tag;
    write_data_q      <= tagw_data;
    bank_write_tag_q  <= write_tag_q;
    bank_write_data_q <= write_data_q;
  end

  assign tag_bank_busy = busy_bank_q;

  // The busy bank is the one that write_valid_q and write_tag_q name
  always_ff @(posedge clk) begin
    if (rst_n && check_en) begin
      busy_is_write_bank : assert (busy_bank_q == (write_valid_q ? 4'(1) << write_tag_q[1:0] : 4'd0));
    end
  end

  // -------------------------------------------------------------------------
  // Tag banks
  // -------------------------------------------------------------------------
  // Tag[1:0] picks the bank and Tag[9:2] the row
  logic [1:0]          lookup_bank [CHANNELS];
  logic [7:0]          lookup_row  [CHANNELS];
  logic [BANKS-1:0]    bank_write;
  logic [CHANNELS-1:0] bank_read [BANKS];
  logic [63:0]         bank_data [BANKS];

  for (genvar channel = 0; channel < CHANNELS; channel++) begin : gen_lookup
    assign lookup_bank[channel] = lookup_tag[channel][1:0];
    assign lookup_row[channel]  = lookup_tag[channel][9:2];
  end

  for (genvar bank = 0; bank < BANKS; bank++) begin : gen_bank
    logic [7:0] row;

    always_comb begin
      bank_write[bank] = bank_write_valid_q && bank_write_tag_q[1:0] == 2'(bank);
      for (int channel = 0; channel < CHANNELS; channel++) begin
        bank_read[bank][channel] = lookup_valid[channel] && lookup_bank[channel] == 2'(bank);
      end
      if (bank_write[bank]) begin
        row = bank_write_tag_q[9:2];
      end else if (bank_read[bank][0]) begin
        row = lookup_row[0];
      end else begin
        row = lookup_row[1];
      end
    end

    sram_tag_256x64 u_sram (
      .clk     (clk),
      .hold    (scan_en),
      .ce      (bank_write[bank] || bank_read[bank] != 2'b00),
      .we      (bank_write[bank]),
      .addr    (row),
      .wr_data (bank_write_data_q),
      .rd_data (bank_data[bank])
    );

    // The arbiter keeps a lookup off a bank that is written, and the two
    // picks off one bank
    always_ff @(posedge clk) begin
      if (rst_n && check_en) begin
        one_access_per_bank : assert (!(bank_write[bank] && bank_read[bank] != 2'b00)
                                      && bank_read[bank] != 2'b11);
      end
    end
  end

  // -------------------------------------------------------------------------
  // Lookup stage and fabric output register
  // -------------------------------------------------------------------------
  // The beat spends the lookup cycle in the arbiter's channel register while
  // the bank reads, so every class leaves in the order the arbiter sent it.
  // The wide fields of the output register are held inverted. The kit's flops
  // have only an inverted output, so the copy from the channel register and
  // the drive to the pins then need no inverter on either side.
  for (genvar channel = 0; channel < CHANNELS; channel++) begin : gen_channel
    logic         stage_lookup_q;
    logic [1:0]   stage_bank_q;
    logic         out_valid_q;
    logic         out_sop_q;
    logic         out_eop_q;
    logic [1:0]   out_class_q;
    logic [1:0]   out_port_q;
    logic [255:0] out_hdr_n_q;
    logic [511:0] out_data_n_q;
    logic [6:0]   out_dw_len_q;
    logic [7:0]   out_pseq_q;
    logic [7:0]   out_cseq_q;
    logic [7:0]   out_plast_q;
    logic [63:0]  out_route_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        stage_lookup_q <= 1'b0;
        out_valid_q    <= 1'b0;
      end else begin
        stage_lookup_q <= lookup_valid[channel];
        out_valid_q    <= chan_valid[channel];
      end
    end

    always_ff @(posedge clk) begin
      stage_bank_q <= lookup_bank[channel];
      out_sop_q    <= chan_sop[channel];
      out_eop_q    <= chan_eop[channel];
      out_class_q  <= chan_class[channel];
      out_port_q   <= chan_port[channel];
      out_hdr_n_q  <= ~chan_hdr[channel];
      out_data_n_q <= ~chan_data[channel];
      out_dw_len_q <= chan_dw_len[channel];
      out_pseq_q   <= chan_pseq[channel];
      out_cseq_q   <= chan_cseq[channel];
      out_plast_q  <= chan_plast[channel];
      out_route_q  <= stage_lookup_q ? bank_data[stage_bank_q] : '0;
    end

    assign fab_valid[channel]  = out_valid_q;
    assign fab_sop[channel]    = out_sop_q;
    assign fab_eop[channel]    = out_eop_q;
    assign fab_class[channel]  = out_class_q;
    assign fab_port[channel]   = out_port_q;
    assign fab_hdr[channel]    = ~out_hdr_n_q;
    assign fab_data[channel]   = ~out_data_n_q;
    assign fab_dw_len[channel] = out_dw_len_q;
    assign fab_pseq[channel]   = out_pseq_q;
    assign fab_cseq[channel]   = out_cseq_q;
    assign fab_plast[channel]  = out_plast_q;
    assign fab_route[channel]  = out_route_q;
  end

endmodule
