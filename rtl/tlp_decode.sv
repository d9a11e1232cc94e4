// ---------------------------------------------------------------------------
// tlp_decode.sv
// Flit-mode TLP DW0 field decode
// ---------------------------------------------------------------------------
module tlp_decode (
  input  logic [31:0]  dw0,

  output logic         nop,
  output logic [3:0]   hdr_dw,
  output logic         trailer,
  output logic [10:0]  data_dw,
  output logic [6:0]   payload_dw,
  output logic [15:0]  tlp_dw_hot,
  output logic [1:0]   tlp_class,
  output logic         malformed
);

  logic [7:0]   tlp_type;
  logic [4:0]   ohc;
  logic [2:0]   trailer_size;
  logic [9:0]   length;
  logic [5:0]   unused_fields;

  logic         known_p;
  logic         known_np;
  logic         known_cpl;
  logic [2:0]   ohc_dw;
  logic         oversize;
  logic [7:0]   ohc_hot;
  logic [12:0]  fixed_hot;
  logic [12:0]  data_hot;

  // Fields
  assign tlp_type     = dw0[7:0];
  assign ohc          = dw0[12:8];
  assign trailer_size = dw0[23:21];
  assign length       = {dw0[17:16], dw0[31:24]};

  // Traffic class and attributes play no part here
  assign unused_fields = {dw0[20:18], dw0[15:13]};

  // Type classes
  assign nop       = tlp_type == 8'h00;
  assign known_np  = tlp_type == 8'h02 || tlp_type == 8'h03 || tlp_type == 8'h04 || tlp_type == 8'h05
                  || tlp_type == 8'h20 || tlp_type == 8'h42 || tlp_type == 8'h44 || tlp_type == 8'h45;
  assign known_cpl = tlp_type == 8'h0a || tlp_type == 8'h0b || tlp_type == 8'h4a || tlp_type == 8'h4b;
  assign known_p   = tlp_type == 8'h40 || tlp_type == 8'h60
                  || tlp_type[7:3] == 5'b00110 || tlp_type[7:3] == 5'b01110;

  // Reserved types are charged as posted, since the class of a type that the
  // partner should never send cannot be known.
  assign tlp_class = known_cpl ? 2'd2 : known_np ? 2'd1 : 2'd0;

  // Lengths
  always_comb begin
    case (ohc[4:3])
      2'b00:   ohc_dw = 3'd0;
      2'b01:   ohc_dw = 3'd1;
      2'b10:   ohc_dw = 3'd2;
      default: ohc_dw = 3'd4;
    endcase
    ohc_dw = ohc_dw + {2'd0, ohc[0]} + {2'd0, ohc[1]} + {2'd0, ohc[2]};
  end

  assign hdr_dw   = (tlp_type[5] ? 4'd4 : 4'd3) + {1'b0, ohc_dw};
  assign trailer  = trailer_size == 3'b001;
  assign data_dw  = !tlp_type[6] ? 11'd0 : length == 10'd0 ? 11'd1024 : {1'b0, length};
  assign oversize = data_dw > 11'd64;

  // An oversize payload is capped at 64 DW here, which still reaches past
  // the beat. tlp_walk follows the full length once the TLP leaves the beat.
  assign payload_dw = oversize ? 7'd64 : data_dw[6:0];

  // Short TLP length, one-hot
  // The sum of header, trailer and payload is formed as a one-hot
  // convolution, which is shallower than an adder.
  always_comb begin
    ohc_hot = '0;
    ohc_hot[ohc_dw] = 1'b1;

    fixed_hot = '0;
    for (int x = 0; x < 8; x++) begin
      fixed_hot[x+3] = fixed_hot[x+3] | (ohc_hot[x] && !tlp_type[5] && !trailer);
      fixed_hot[x+4] = fixed_hot[x+4] | (ohc_hot[x] && (tlp_type[5] != trailer));
      fixed_hot[x+5] = fixed_hot[x+5] | (ohc_hot[x] && tlp_type[5] && trailer);
    end

    data_hot = '0;
    if (!tlp_type[6])
      data_hot[0] = 1'b1;
    else if (length[9:4] == 6'd0 && length[3:0] != 4'd0 && length[3:0] < 4'd13)
      data_hot[length[3:0]] = 1'b1;

    tlp_dw_hot = '0;
    if (nop)
      tlp_dw_hot[1] = 1'b1;
    else begin
      for (int x = 3; x < 13; x++)
        for (int y = 0; x + y < 16; y++)
          tlp_dw_hot[x+y] = tlp_dw_hot[x+y] | (fixed_hot[x] && data_hot[y]);
    end
  end

  // Checks
  assign malformed = !nop && (!(known_p || known_np || known_cpl) || hdr_dw > 4'd8 || oversize
                              || trailer_size[2:1] != 2'b00);

endmodule
