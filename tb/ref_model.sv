// ---------------------------------------------------------------------------
// ref_model.sv
// TLP records, ordering rules and fabric scoreboard
// ---------------------------------------------------------------------------
package ref_model_pkg;

  // =========================================================================
  // Sizes and limits
  // =========================================================================
  localparam int NUM_PORTS      = 4;
  localparam int NUM_CHANNELS   = 2;
  localparam int CLASS_P        = 0;
  localparam int CLASS_NP       = 1;
  localparam int CLASS_CPL      = 2;
  localparam int CLASS_NONE     = -1;
  localparam int TAG_ENTRIES    = 1024;
  localparam int MAX_HDR_DW     = 8;
  localparam int MAX_PAYLOAD_DW = 64;
  localparam int FC_LOOP_CYCLES = 48;
  localparam int FLIT_TLP_BYTES = 236;
  localparam int TAG_WRITE_DELAY = 5;

  // One-DW MWr32 pattern that the partner drives while fc_ready is low. None
  // of it may come out of the fabric.
  localparam bit [31:0] JUNK_DW = 32'h0100_0040;

  // per-class outstanding caps: P, NP, CPL
  localparam int HDR_CAP  [3] = '{12, 6, 12};
  localparam int DATA_CAP [3] = '{192, 32, 192};

  // data reserves in credits over the four lanes, and shared rows per lane
  localparam int DATA_RESERVE [3] = '{32, 8, 32};
  localparam int ROW_RESERVE  [3] = '{8, 2, 8};
  localparam int LANES            = 4;
  localparam int LANE_ROWS        = 128;
  localparam int LANE_SHARED_ROWS = 110;

  // header slots a class may use, stored and outstanding
  localparam int HDR_MAX  [3] = '{56, 24, 48};
  localparam int HDR_SLOTS    = 128;

  // Header credits a class may hold outstanding under cfg_hdr_cap
  function automatic int hdr_class_cap(int cls, int cap);
    int clipped;
    int share;
    clipped = (cap > 30) ? 30 : cap;
    if (clipped == 0)
      return 0;
    share = (cls == CLASS_NP) ? clipped / 5 : 2 * clipped / 5;
    return (share < 1) ? 1 : share;
  endfunction

  // TLP life cycle
  typedef enum int {
    TLP_PENDING,
    TLP_SENT,
    TLP_EMITTED,
    TLP_DELIVERED,
    TLP_DROPPED,
    TLP_LOST
  } tlp_state_e;

  // One beat of one fabric channel, as seen at the pins
  typedef struct {
    bit         valid;
    bit         sop;
    bit         eop;
    int         cls;
    int         port;
    int         dw_len;
    int         pseq;
    int         cseq;
    int         plast;
    bit [255:0] hdr;
    bit [511:0] data;
    bit [63:0]  route;
  } fab_beat_t;

  // =========================================================================
  // Random numbers
  // =========================================================================
  // Own generator, so that a run repeats whatever seeds the simulator gets.
  class rng;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0)
        state = 1;
    endfunction

    function longint unsigned next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state;
    endfunction

    // 0 .. n-1
    function int below(int n);
      if (n <= 1)
        return 0;
      return int'(next() % longint'(n));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function byte unsigned next_byte();
      return byte'(next() >> 24);
    endfunction
  endclass

  // =========================================================================
  // TLP record
  // =========================================================================
  class tlp_item;
    int           port;
    int           serial;
    int           arrival;
    bit           is_nop;
    byte unsigned image[$];

    // decoded from DW0
    byte unsigned kind;
    bit           known;
    bit           has_data;
    int           cls;
    int           base_dw;
    int           ohc_dw;
    int           hdr_dw;
    int           dw_len;
    int           trailer_dw;
    bit           malformed;
    bit           ro;
    bit           ido;
    int           id;
    int           tag;

    // credits the link partner charges, and the class's cell count before
    // this TLP, whose low bits give the lane of its first cell
    int           charge_class;
    int           data_cells;
    int           first_cell;

    tlp_state_e   state;
    longint       sent_cycle;
    longint       last_beat_cycle;
    longint       end_beat_cycle;
    longint       emit_cycle;
    int           channel;
    bit           timed;
    bit           overdraw;
    string        note;

    function new();
      port            = 0;
      serial          = 0;
      arrival         = -1;
      is_nop          = 0;
      kind            = 0;
      known           = 0;
      has_data        = 0;
      cls             = CLASS_NONE;
      base_dw         = 0;
      ohc_dw          = 0;
      hdr_dw          = 0;
      dw_len          = 0;
      trailer_dw      = 0;
      malformed       = 0;
      ro              = 0;
      ido             = 0;
      id              = 0;
      tag             = 0;
      charge_class    = CLASS_NONE;
      data_cells      = 0;
      first_cell      = 0;
      state           = TLP_PENDING;
      sent_cycle      = -1;
      last_beat_cycle = -1;
      end_beat_cycle  = -1;
      emit_cycle      = -1;
      channel         = -1;
      timed           = 0;
      overdraw        = 0;
      note            = "";
    endfunction

    function int total_dw();
      return image.size() / 4;
    endfunction

    function int serial_offset();
      return (base_dw == 3) ? 10 : 14;
    endfunction

    function string describe();
      if (is_nop)
        return $sformatf("NOP x%0d", image.size() / 4);
      return $sformatf("port %0d serial %0d type %02h class %0d hdr %0d DW len %0d DW arrival %0d%s",
                       port, serial, kind, cls, hdr_dw, dw_len, arrival,
                       (note != "") ? {" (", note, ")"} : "");
    endfunction
  endclass

  // =========================================================================
  // Type table and length rule
  // =========================================================================
  function automatic void type_info(input byte unsigned kind, output bit known, output int cls,
                                    output bit has_data, output int base_dw);
    known    = 1;
    cls      = CLASS_NONE;
    has_data = kind[6];
    base_dw  = kind[5] ? 4 : 3;
    case (kind)
      8'h03, 8'h02, 8'h04, 8'h05: begin cls = CLASS_NP;  base_dw = 3; end
      8'h20:                      begin cls = CLASS_NP;  base_dw = 4; end
      8'h42, 8'h44, 8'h45:        begin cls = CLASS_NP;  base_dw = 3; end
      8'h40:                      begin cls = CLASS_P;   base_dw = 3; end
      8'h60:                      begin cls = CLASS_P;   base_dw = 4; end
      8'h0A, 8'h0B, 8'h4A, 8'h4B: begin cls = CLASS_CPL; base_dw = 3; end
      default: begin
        if (kind >= 8'h30 && kind <= 8'h37) begin
          cls     = CLASS_P;
          base_dw = 4;
        end
        else if (kind >= 8'h70 && kind <= 8'h77) begin
          cls     = CLASS_P;
          base_dw = 4;
        end
        else begin
          known = 0;
        end
      end
    endcase
  endfunction

  // Fill the decoded fields of a record from the first DW of its image.
  function automatic void decode(tlp_item x);
    byte unsigned b1;
    byte unsigned b2;
    int           ohc;
    int           ts;
    int           length;

    x.kind = x.image[0];
    if (x.kind == 8'h00) begin
      x.is_nop = 1;
      return;
    end
    b1     = x.image[1];
    b2     = x.image[2];
    ohc    = b1[4:0];
    ts     = b2[7:5];
    length = {b2[1:0], x.image[3]};
    type_info(x.kind, x.known, x.cls, x.has_data, x.base_dw);

    x.ohc_dw = ohc[0] + ohc[1] + ohc[2];
    case (ohc[4:3])
      2'b01: x.ohc_dw += 1;
      2'b10: x.ohc_dw += 2;
      2'b11: x.ohc_dw += 4;
      default: ;
    endcase
    x.hdr_dw     = x.base_dw + x.ohc_dw;
    x.dw_len     = x.has_data ? ((length == 0) ? 1024 : length) : 0;
    x.trailer_dw = (ts == 1) ? 1 : 0;
    x.ido        = b2[4];
    x.ro         = b2[3];
    x.malformed  = !x.known || (x.hdr_dw > MAX_HDR_DW) || (x.dw_len > MAX_PAYLOAD_DW) || (ts > 1);
    x.data_cells = (x.dw_len + 3) / 4;
  endfunction

  // =========================================================================
  // Ordering table: may the later TLP pass the earlier one
  // =========================================================================
  function automatic bit may_pass(tlp_item later, tlp_item earlier);
    bit relaxed;
    bit id_based;

    relaxed  = later.ro;
    id_based = later.ido && (later.id != earlier.id);
    case (later.cls)
      CLASS_P:   return (earlier.cls != CLASS_P) || relaxed || id_based;
      CLASS_NP:  return (earlier.cls != CLASS_P) || id_based;
      CLASS_CPL: begin
        if (earlier.cls == CLASS_NP)
          return 1;
        if (earlier.cls == CLASS_CPL)
          return 0;
        return relaxed || id_based;
      end
      default:   return 1;
    endcase
  endfunction

  function automatic string class_name(int cls);
    case (cls)
      CLASS_P:   return "P";
      CLASS_NP:  return "NP";
      CLASS_CPL: return "CPL";
      default:   return "none";
    endcase
  endfunction

  // =========================================================================
  // Scoreboard
  // =========================================================================
  class ref_model;
    longint          cycle;
    int              errors;
    int              reported;
    string           test_name;

    // TLPs by port: waiting at the partner, in the DUT, not yet delivered
    tlp_item         pending     [NUM_PORTS][$];
    tlp_item         in_flight   [NUM_PORTS][$];
    tlp_item         undelivered [NUM_PORTS][$];
    tlp_item         by_key      [int];
    int              next_serial [NUM_PORTS];
    int              next_arrival[NUM_PORTS];

    // link state seen by the partners and the ring stop
    bit              link_down;
    bit              unchecked   [NUM_PORTS];
    longint          quiet_from;

    // tag table mirror, with the cycle of each write
    bit [63:0]       tag_entry   [TAG_ENTRIES];
    bit [63:0]       tag_values  [TAG_ENTRIES][$];
    longint          tag_cycles  [TAG_ENTRIES][$];
    int              tag_pool[$];

    // sequence numbers expected at the fabric output
    int              next_pseq   [NUM_PORTS];
    int              last_pseq   [NUM_PORTS];
    int              next_cseq   [NUM_PORTS];

    // counts
    int              sent        [NUM_PORTS];
    int              emitted     [NUM_PORTS];
    int              delivered   [NUM_PORTS];
    int              malformed   [NUM_PORTS];
    int              lost;
    longint          last_emit   [NUM_PORTS];

    // latency and throughput
    int              latency_worst;
    int              latency_samples;
    bit              window_open;
    longint          window_start;
    longint          window_cycles;
    longint          port_bytes  [NUM_PORTS];
    longint          fabric_bytes;
    longint          fabric_share[NUM_PORTS];

    function new(string name);
      test_name       = name;
      cycle           = 0;
      errors          = 0;
      reported        = 0;
      link_down       = 0;
      quiet_from      = -1;
      lost            = 0;
      latency_worst   = -1;
      latency_samples = 0;
      window_open     = 0;
      window_start    = 0;
      window_cycles   = 0;
      fabric_bytes    = 0;
      for (int k = 0; k < NUM_PORTS; k++) begin
        unchecked[k]    = 0;
        next_serial[k]  = 0;
        next_arrival[k] = 0;
        sent[k]         = 0;
        emitted[k]      = 0;
        delivered[k]    = 0;
        malformed[k]    = 0;
        port_bytes[k]   = 0;
        fabric_share[k] = 0;
        last_emit[k]    = 0;
      end
      for (int t = 0; t < TAG_ENTRIES; t++) begin
        tag_entry[t] = 0;
      end
      restart();
    endfunction

    // ---------------------------------------------------------------------
    // Reporting
    // ---------------------------------------------------------------------
    // A run that has failed this often has nothing more to tell, so it
    // stops, which also keeps runs with a mutant short.
    function void fail(string message);
      errors++;
      if (reported < 25) begin
        $display("BENCH FAIL [cycle %0d] %s", cycle, message);
        reported++;
      end
      if (errors >= 200) begin
        $display("BENCH FAIL %s: stopped after %0d failed checks", test_name, errors);
        $finish;
      end
    endfunction

    function void note(string message);
      $display("[cycle %0d] %s", cycle, message);
    endfunction

    // ---------------------------------------------------------------------
    // Link partner side
    // ---------------------------------------------------------------------
    function void enqueue(int port, tlp_item x);
      x.port = port;
      if (!x.is_nop) begin
        x.serial = next_serial[port];
        next_serial[port]++;
        x.image[x.serial_offset()]     = byte'(x.serial >> 8);
        x.image[x.serial_offset() + 1] = byte'(x.serial);
        by_key[port * 65536 + x.serial] = x;
      end
      pending[port].push_back(x);
    endfunction

    function void on_sent(tlp_item x);
      x.arrival    = next_arrival[x.port];
      x.sent_cycle = cycle;
      next_arrival[x.port]++;
      if (x.is_nop) begin
        x.state = TLP_DROPPED;
        return;
      end
      sent[x.port]++;
      if (x.malformed) begin
        x.state = TLP_DROPPED;
        malformed[x.port]++;
        return;
      end
      x.state = TLP_SENT;
      in_flight[x.port].push_back(x);
      undelivered[x.port].push_back(x);
    endfunction

    // ---------------------------------------------------------------------
    // Tag table
    // ---------------------------------------------------------------------
    function void tag_write(int tag, bit [63:0] value);
      tag_entry[tag] = value;
      tag_values[tag].push_back(value);
      tag_cycles[tag].push_back(cycle);
      if (tag_values[tag].size() > 4) begin
        void'(tag_values[tag].pop_front());
        void'(tag_cycles[tag].pop_front());
      end
    endfunction

    // A write in cycle t is seen by completions leaving in cycle t + 5 or later.
    function bit tag_route(int tag, output bit [63:0] value);
      for (int i = tag_values[tag].size() - 1; i >= 0; i--)
        if (tag_cycles[tag][i] + TAG_WRITE_DELAY <= cycle) begin
          value = tag_values[tag][i];
          return 1;
        end
      value = 0;
      return 0;
    endfunction

    // ---------------------------------------------------------------------
    // Fabric output: header beat
    // ---------------------------------------------------------------------
    function tlp_item on_emit(int channel, fab_beat_t beat);
      tlp_item      x;
      byte unsigned kind;
      bit           known;
      int           cls;
      bit           has_data;
      int           base_dw;
      int           offset;
      int           serial;
      int           position;
      bit [63:0]    route;

      if (beat.hdr[63:0] == {JUNK_DW, JUNK_DW}) begin
        fail($sformatf("channel %0d: port %0d sent a TLP made of beats driven while fc_ready was low",
                       channel, beat.port));
        return null;
      end
      kind = beat.hdr[7:0];
      type_info(kind, known, cls, has_data, base_dw);
      offset = (base_dw == 3) ? 10 : 14;
      serial = {beat.hdr[8*offset +: 8], beat.hdr[8*(offset+1) +: 8]};
      if (!known || !by_key.exists(beat.port * 65536 + serial)) begin
        fail($sformatf("channel %0d: unknown TLP from port %0d, header %064h", channel, beat.port, beat.hdr));
        return null;
      end
      x = by_key[beat.port * 65536 + serial];

      // a port whose partner overdrew is not judged until its reset
      if (unchecked[x.port])
        return null;

      // state
      case (x.state)
        TLP_SENT: ;
        TLP_LOST: begin
          fail($sformatf("channel %0d: TLP sent before the core reset came out after it: %s", channel, x.describe()));
          return null;
        end
        TLP_PENDING: begin
          fail($sformatf("channel %0d: TLP on the fabric before the partner sent it: %s", channel, x.describe()));
          return null;
        end
        default: begin
          fail($sformatf("channel %0d: TLP emitted twice: %s", channel, x.describe()));
          return null;
        end
      endcase

      // fields
      if (beat.cls != x.cls)
        fail($sformatf("channel %0d: class %0d, expected %0d: %s", channel, beat.cls, x.cls, x.describe()));
      if (beat.dw_len != x.dw_len)
        fail($sformatf("channel %0d: dw_len %0d, expected %0d: %s", channel, beat.dw_len, x.dw_len, x.describe()));
      for (int b = 0; b < 32; b++) begin
        byte unsigned expected;
        expected = (b < 4 * x.hdr_dw) ? x.image[b] : 8'h00;
        if (beat.hdr[8*b +: 8] != expected) begin
          fail($sformatf("channel %0d: header byte %0d is %02h, expected %02h: %s",
                         channel, b, beat.hdr[8*b +: 8], expected, x.describe()));
          break;
        end
      end
      route = 0;
      if (x.cls == CLASS_CPL && !tag_route(x.tag % TAG_ENTRIES, route))
        fail($sformatf("bench: completion uses tag %0d that was never written", x.tag));
      if (beat.route != route)
        fail($sformatf("channel %0d: route %016h, expected %016h (tag %0d): %s",
                       channel, beat.route, route, x.tag, x.describe()));

      // order against earlier arrivals still inside
      position = -1;
      foreach (in_flight[x.port][i]) begin
        if (in_flight[x.port][i] == x) begin
          position = i;
          break;
        end
        if (!may_pass(x, in_flight[x.port][i]))
          fail($sformatf("order: %s left ahead of earlier %s", x.describe(), in_flight[x.port][i].describe()));
      end
      if (position >= 0)
        in_flight[x.port].delete(position);

      // sequence numbers, zero where they do not apply
      case (x.cls)
        CLASS_P: begin
          if (beat.pseq != next_pseq[x.port])
            fail($sformatf("pseq %0d, expected %0d: %s", beat.pseq, next_pseq[x.port], x.describe()));
          if (beat.cseq != 0 || beat.plast != 0)
            fail($sformatf("cseq %0d plast %0d on a posted TLP: %s", beat.cseq, beat.plast, x.describe()));
          last_pseq[x.port] = beat.pseq;
          next_pseq[x.port] = (beat.pseq + 1) % 256;
        end
        CLASS_NP: begin
          if (beat.plast != last_pseq[x.port])
            fail($sformatf("plast %0d, expected %0d: %s", beat.plast, last_pseq[x.port], x.describe()));
          if (beat.pseq != 0 || beat.cseq != 0)
            fail($sformatf("pseq %0d cseq %0d on a non-posted TLP: %s", beat.pseq, beat.cseq, x.describe()));
        end
        default: begin
          if (beat.cseq != next_cseq[x.port])
            fail($sformatf("cseq %0d, expected %0d: %s", beat.cseq, next_cseq[x.port], x.describe()));
          if (beat.plast != last_pseq[x.port])
            fail($sformatf("plast %0d, expected %0d: %s", beat.plast, last_pseq[x.port], x.describe()));
          if (beat.pseq != 0)
            fail($sformatf("pseq %0d on a completion: %s", beat.pseq, x.describe()));
          next_cseq[x.port] = (beat.cseq + 1) % 256;
        end
      endcase

      x.state           = TLP_EMITTED;
      x.emit_cycle      = cycle;
      x.channel         = channel;
      last_emit[x.port] = cycle;
      emitted[x.port]++;
      if (x.timed) begin
        int latency;
        latency = int'(cycle - x.last_beat_cycle);
        latency_samples++;
        if (latency > latency_worst)
          latency_worst = latency;
      end
      if (window_open) begin
        fabric_bytes          += 4 * x.hdr_dw;
        fabric_share[x.port] += 4 * x.hdr_dw;
      end
      return x;
    endfunction

    // ---------------------------------------------------------------------
    // Fabric output: payload beats
    // ---------------------------------------------------------------------
    function void on_data(int channel, tlp_item x, int beat_index, bit [511:0] data);
      int first;
      int count;

      first = 64 * beat_index;
      count = 4 * x.dw_len - first;
      if (count > 64)
        count = 64;
      if (count < 0)
        count = 0;
      if (window_open) begin
        fabric_bytes          += count;
        fabric_share[x.port] += count;
      end
      for (int b = 0; b < 64; b++) begin
        byte unsigned expected;
        expected = (b < count) ? x.image[4 * x.hdr_dw + first + b] : 8'h00;
        if (data[8*b +: 8] != expected) begin
          fail($sformatf("channel %0d: payload byte %0d is %02h, expected %02h: %s",
                         channel, first + b, data[8*b +: 8], expected, x.describe()));
          return;
        end
      end
    endfunction

    function int beats_of(tlp_item x);
      return (x.dw_len <= 16) ? 1 : (x.dw_len + 15) / 16;
    endfunction

    // ---------------------------------------------------------------------
    // Ring stop delivery
    // ---------------------------------------------------------------------
    function void on_deliver(tlp_item x);
      int position;

      position = -1;
      foreach (undelivered[x.port][i]) begin
        if (undelivered[x.port][i] == x) begin
          position = i;
          break;
        end
        if (!may_pass(x, undelivered[x.port][i]))
          fail($sformatf("delivery order: %s delivered ahead of earlier %s",
                         x.describe(), undelivered[x.port][i].describe()));
      end
      if (position >= 0)
        undelivered[x.port].delete(position);
      x.state = TLP_DELIVERED;
      delivered[x.port]++;
    endfunction

    // ---------------------------------------------------------------------
    // Core reset: everything inside may be lost, nothing may come back
    // ---------------------------------------------------------------------
    function void core_reset_begin(longint grace_cycles);
      link_down  = 1;
      quiet_from = cycle + grace_cycles;
      for (int k = 0; k < NUM_PORTS; k++) begin
        foreach (undelivered[k][i]) begin
          if (undelivered[k][i].state == TLP_SENT) begin
            undelivered[k][i].state = TLP_LOST;
            lost++;
          end
        end
        in_flight[k].delete();
        undelivered[k].delete();
        malformed[k] = 0;
      end
    endfunction

    function void restart();
      for (int k = 0; k < NUM_PORTS; k++) begin
        next_pseq[k] = 0;
        last_pseq[k] = 255;
        next_cseq[k] = 0;
      end
    endfunction

    // ---------------------------------------------------------------------
    // Queries
    // ---------------------------------------------------------------------
    function int inside_count();
      int n;
      n = 0;
      for (int k = 0; k < NUM_PORTS; k++)
        n += pending[k].size() + undelivered[k].size();
      return n;
    endfunction

    function void report_stuck(int limit);
      int shown;
      shown = 0;
      for (int k = 0; k < NUM_PORTS; k++) begin
        if (pending[k].size() > 0)
          fail($sformatf("port %0d: %0d TLPs never sent, first %s", k, pending[k].size(), pending[k][0].describe()));
        foreach (undelivered[k][i]) begin
          if (shown < limit) begin
            fail($sformatf("not delivered (state %s): %s", undelivered[k][i].state.name(), undelivered[k][i].describe()));
            shown++;
          end
        end
      end
    endfunction

    function void open_window();
      window_open  = 1;
      window_start = cycle;
      fabric_bytes = 0;
      for (int k = 0; k < NUM_PORTS; k++) begin
        port_bytes[k]   = 0;
        fabric_share[k] = 0;
      end
    endfunction

    function void close_window();
      window_open   = 0;
      window_cycles = cycle - window_start;
    endfunction
  endclass

endpackage
