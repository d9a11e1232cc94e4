// ---------------------------------------------------------------------------
// tlp_factory.sv
// Builds directed and random flit-mode TLPs
// ---------------------------------------------------------------------------
package tlp_factory_pkg;
  import ref_model_pkg::*;

  // =========================================================================
  // Type codes
  // =========================================================================
  localparam byte unsigned T_NOP     = 8'h00;
  localparam byte unsigned T_MRD32   = 8'h03;
  localparam byte unsigned T_MRD64   = 8'h20;
  localparam byte unsigned T_MWR32   = 8'h40;
  localparam byte unsigned T_MWR64   = 8'h60;
  localparam byte unsigned T_IORD    = 8'h02;
  localparam byte unsigned T_IOWR    = 8'h42;
  localparam byte unsigned T_CFGRD0  = 8'h04;
  localparam byte unsigned T_CFGRD1  = 8'h05;
  localparam byte unsigned T_CFGWR0  = 8'h44;
  localparam byte unsigned T_CFGWR1  = 8'h45;
  localparam byte unsigned T_CPL     = 8'h0A;
  localparam byte unsigned T_CPLD    = 8'h4A;
  localparam byte unsigned T_CPLLK   = 8'h0B;
  localparam byte unsigned T_CPLDLK  = 8'h4B;
  localparam byte unsigned T_MSG     = 8'h30;
  localparam byte unsigned T_MSGD    = 8'h70;

  // Types outside the table, three without payload and three with
  localparam byte unsigned RESERVED_TYPES [6] = '{8'h01, 8'h21, 8'h38, 8'h41, 8'h61, 8'h7C};

  // OHC field values
  localparam int OHC_A  = 5'b00001;
  localparam int OHC_B  = 5'b00010;
  localparam int OHC_C  = 5'b00100;
  localparam int OHC_E1 = 5'b01000;
  localparam int OHC_E2 = 5'b10000;
  localparam int OHC_E4 = 5'b11000;

  // Attr field values
  localparam int ATTR_NS  = 3'b001;
  localparam int ATTR_RO  = 3'b010;
  localparam int ATTR_IDO = 3'b100;

  // Traffic profiles
  typedef enum int {
    PROFILE_WORKLOAD,
    PROFILE_MIXED,
    PROFILE_SHORT,
    PROFILE_MINIMUM,
    PROFILE_ONE_DW,
    PROFILE_POSTED
  } profile_e;

  class tlp_factory;
    rng       random;
    ref_model model;
    int       requester_ids[4];
    int       completer_ids[4];

    function new(rng random_source, ref_model scoreboard);
      random           = random_source;
      model            = scoreboard;
      requester_ids[0] = 16'h0100;
      requester_ids[1] = 16'h0108;
      requester_ids[2] = 16'h0200;
      requester_ids[3] = 16'h0311;
      completer_ids[0] = 16'h0800;
      completer_ids[1] = 16'h0100;
      completer_ids[2] = 16'h0A10;
      completer_ids[3] = 16'h0200;
    endfunction

    // =======================================================================
    // One TLP from its fields
    // =======================================================================
    function tlp_item build(byte unsigned kind, int length, int ohc = 0, int ts = 0, int attr = 0,
                            int tc = 0, int id = 16'h0100, int tag = 0, int completer = 16'h0800);
      tlp_item      x;
      int           fill;
      byte unsigned b1;
      byte unsigned b2;

      x  = new();
      b1 = {tc[2:0], ohc[4:0]};
      b2 = {ts[2:0], attr[2:0], length[9:8]};
      x.image.push_back(kind);
      x.image.push_back(b1);
      x.image.push_back(b2);
      x.image.push_back(length[7:0]);
      decode(x);
      if (x.is_nop)
        return x;

      // base header, OHC, payload and trailer
      fill = 4 * (x.hdr_dw + x.dw_len + x.trailer_dw) - 4;
      for (int b = 0; b < fill; b++)
        x.image.push_back(random.next_byte());

      // identifiers
      x.tag      = tag;
      x.image[4] = byte'(id >> 8);
      x.image[5] = byte'(id);
      x.image[6] = {x.image[6][7:6], 2'(tag >> 12), 4'(tag >> 8)};
      x.image[7] = byte'(tag);
      if (x.cls == CLASS_CPL) begin
        x.image[8] = byte'(completer >> 8);
        x.image[9] = byte'(completer);
        x.id       = completer;
      end
      else begin
        x.id = id;
      end

      // a reserved type is charged as posted, as the block counts it
      x.charge_class = x.known ? x.cls : CLASS_P;
      return x;
    endfunction

    function tlp_item nop(int dw);
      tlp_item x;
      x        = new();
      x.is_nop = 1;
      x.kind   = T_NOP;
      repeat (4 * dw)
        x.image.push_back(8'h00);
      return x;
    endfunction

    function tlp_item completion(byte unsigned kind, int length, int attr = 0);
      return build(kind, length, 0, 0, attr, 0, pick_requester(), pick_tag(), pick_completer());
    endfunction

    // =======================================================================
    // Random fields
    // =======================================================================
    function int pick_requester();
      return requester_ids[random.below(4)];
    endfunction

    function int pick_completer();
      return completer_ids[random.below(4)];
    endfunction

    function int pick_tag();
      if (model.tag_pool.size() == 0)
        return 0;
      return model.tag_pool[random.below(model.tag_pool.size())];
    endfunction

    function int pick_attr(int relaxed_percent);
      int attr;
      attr = 0;
      if (random.chance(relaxed_percent))
        attr |= ATTR_RO;
      if (random.chance(relaxed_percent))
        attr |= ATTR_IDO;
      if (random.chance(20))
        attr |= ATTR_NS;
      return attr;
    endfunction

    // OHC that keeps the header at eight DW or less
    function int pick_ohc(int base_dw);
      int ohc;
      int extra;
      if (random.chance(60))
        return 0;
      forever begin
        ohc   = random.below(32);
        extra = ohc[0] + ohc[1] + ohc[2];
        case (ohc[4:3])
          2'b01: extra += 1;
          2'b10: extra += 2;
          2'b11: extra += 4;
          default: ;
        endcase
        if (base_dw + extra <= MAX_HDR_DW)
          return ohc;
      end
    endfunction

    function int pick_length(int longest);
      case (random.below(4))
        0:       return random.range(1, 4);
        1:       return random.range(1, 16);
        default: return random.range(1, longest);
      endcase
    endfunction

    // =======================================================================
    // Random TLP of a profile
    // =======================================================================
    function tlp_item random_tlp(profile_e profile);
      int          pick;
      byte unsigned kind;
      int          length;
      int          base_dw;
      int          attr;

      case (profile)
        PROFILE_WORKLOAD: begin
          pick = random.below(10);
          if (pick < 4)
            return build(T_MWR64, 64, 0, 0, 0, 0, pick_requester());
          if (pick < 6)
            return build(T_MRD64, 32, 0, 0, 0, 0, pick_requester(), random.below(1024));
          return completion(T_CPLD, 32);
        end

        PROFILE_POSTED:
          return build(T_MWR64, 64, 0, 0, 0, 0, pick_requester());

        PROFILE_ONE_DW: begin
          pick = random.below(3);
          if (pick == 0)
            return build(T_MWR32, 1, 0, 0, 0, 0, pick_requester());
          if (pick == 1)
            return build(T_CFGWR0, 1, 0, 0, 0, 0, pick_requester(), random.below(1024));
          return completion(T_CPLD, 1);
        end

        PROFILE_MINIMUM: begin
          pick = random.below(3);
          if (pick == 0)
            return build(T_MRD32, 1, 0, 0, 0, 0, pick_requester(), random.below(1024));
          if (pick == 1)
            return completion(T_CPL, 0);
          return build(T_MSG, 0, 0, 0, 0, 0, pick_requester());
        end

        default: begin
          pick = random.below(17);
          case (pick)
            0, 1, 2: kind = T_MWR32;
            3, 4:    kind = T_MWR64;
            5, 6:    kind = T_MRD32;
            7:       kind = T_MRD64;
            8:       kind = random.chance(50) ? T_IORD : T_IOWR;
            9:       kind = random.chance(50) ? (random.chance(50) ? T_CFGRD0 : T_CFGRD1)
                                               : (random.chance(50) ? T_CFGWR0 : T_CFGWR1);
            10, 11:  kind = T_CPLD;
            12:      kind = random.chance(50) ? T_CPL : T_CPLLK;
            13:      kind = T_CPLDLK;
            14:      kind = T_MSG + byte'(random.below(8));
            15:      kind = T_MSGD + byte'(random.below(8));
            default: kind = T_CPLD;
          endcase
          base_dw = kind[5] ? 4 : 3;
          if (kind == T_IOWR || kind == T_CFGWR0 || kind == T_CFGWR1)
            length = 1;
          else
            length = pick_length((profile == PROFILE_SHORT) ? 8 : MAX_PAYLOAD_DW);
          attr = pick_attr(30);
          if (kind == T_CPL || kind == T_CPLD || kind == T_CPLLK || kind == T_CPLDLK)
            return build(kind, length, pick_ohc(3), random.chance(20) ? 1 : 0, attr,
                         random.below(8), pick_requester(), pick_tag(), pick_completer());
          return build(kind, length, pick_ohc(base_dw), random.chance(20) ? 1 : 0, attr,
                       random.below(8), pick_requester(), random.below(16384));
        end
      endcase
    endfunction
  endclass

endpackage
