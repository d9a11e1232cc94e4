// ---------------------------------------------------------------------------
// link_partner.sv
// Flit-layer model packing TLPs into flits within credits
// ---------------------------------------------------------------------------
package link_partner_pkg;
  import ref_model_pkg::*;

  // cycles without a TLP of the port on the fabric before its usage is counted
  localparam int QUIET_CYCLES = 40;

  // longest flow-control loop that +fc_loop may set
  localparam int LOOP_MAX = 128;

  class link_partner;
    ref_model     model;
    rng           random;
    int           port;

    // controls
    bit           idle_flits;
    bit           strict_order;
    bit           junk_while_down;
    bit           check_caps;
    int           lookahead;
    int           loop_cycles;

    // TLP bytes committed to the stream, and the TLPs they belong to
    byte unsigned stream[$];
    tlp_item      stream_tlps[$];
    longint       stream_ends[$];
    longint       bytes_committed;
    longint       bytes_driven;
    tlp_item      flit_tlps[$];

    // flit position
    bit           in_flit;
    int           beat;
    bit           down;
    longint       flits_sent;
    longint       up_cycle;
    longint       first_beat_cycle;

    // credits consumed, and the limits as seen one loop latency late
    bit [7:0]     used_hdr      [3];
    bit [11:0]    used_data     [3];
    bit [7:0]     seen_hdr      [LOOP_MAX][3];
    bit [11:0]    seen_data     [LOOP_MAX][3];
    bit [7:0]     last_hdr      [3];
    bit [11:0]    last_data     [3];
    longint       limits_moved;
    int           history_index;

    function new(ref_model scoreboard, rng random_source, int port_number);
      model            = scoreboard;
      random           = random_source;
      port             = port_number;
      idle_flits       = 0;
      strict_order     = 0;
      junk_while_down  = 0;
      check_caps       = 1;
      lookahead        = 64;
      loop_cycles      = FC_LOOP_CYCLES;
      in_flit          = 0;
      beat             = 0;
      down             = 1;
      flits_sent       = 0;
      up_cycle         = -1;
      first_beat_cycle = -1;
      link_reset();
    endfunction

    // =======================================================================
    // Link down: drop the stream and start credits over
    // =======================================================================
    function void link_reset();
      stream.delete();
      stream_tlps.delete();
      stream_ends.delete();
      flit_tlps.delete();
      bytes_committed = 0;
      bytes_driven    = 0;
      in_flit         = 0;
      beat            = 0;
      history_index   = 0;
      limits_moved    = model.cycle;
      for (int c = 0; c < 3; c++) begin
        used_hdr[c]  = 0;
        used_data[c] = 0;
        last_hdr[c]  = 0;
        last_data[c] = 0;
        for (int d = 0; d < LOOP_MAX; d++) begin
          seen_hdr[d][c]  = 0;
          seen_data[d][c] = 0;
        end
      end
    endfunction

    function bit idle();
      return !in_flit && stream.size() == 0 && model.pending[port].size() == 0;
    endfunction

    // =======================================================================
    // Credit check against the late view of the limits
    // =======================================================================
    // A difference of half the counter range or more is a deficit.
    function bit credits_cover(tlp_item x, int slot);
      bit [7:0]  hdr_left;
      bit [11:0] data_left;
      int        c;

      if (x.is_nop || x.overdraw)
        return 1;
      c         = x.charge_class;
      hdr_left  = seen_hdr[slot][c] - (used_hdr[c] + 8'd1);
      data_left = seen_data[slot][c] - (used_data[c] + 12'(x.data_cells));
      return (hdr_left < 8'd128) && (data_left < 12'd2048);
    endfunction

    function void charge(tlp_item x);
      if (x.is_nop)
        return;
      x.first_cell = int'(used_data[x.charge_class]);
      used_hdr[x.charge_class]  += 8'd1;
      used_data[x.charge_class] += 12'(x.data_cells);
    endfunction

    // Next TLP to start: the oldest that has credit and may pass every
    // older one still waiting, so a blocked class holds up no other.
    function tlp_item take(int slot);
      tlp_item x;
      int      depth;
      bit      clear;

      depth = model.pending[port].size();
      if (depth > lookahead)
        depth = lookahead;
      for (int i = 0; i < depth; i++) begin
        x = model.pending[port][i];
        if (x.is_nop) begin
          if (i == 0) begin
            model.pending[port].delete(0);
            return x;
          end
          return null;
        end
        if (credits_cover(x, slot)) begin
          clear = 1;
          for (int j = 0; j < i; j++)
            if (x.malformed || model.pending[port][j].malformed || !may_pass(x, model.pending[port][j]))
              clear = 0;
          if (clear) begin
            model.pending[port].delete(i);
            return x;
          end
        end
        if (strict_order)
          return null;
      end
      return null;
    endfunction

    function void commit(tlp_item x);
      charge(x);
      model.on_sent(x);
      foreach (x.image[b])
        stream.push_back(x.image[b]);
      bytes_committed += x.image.size();
      if (!x.is_nop) begin
        stream_tlps.push_back(x);
        stream_ends.push_back(bytes_committed);
      end
    endfunction

    // =======================================================================
    // Limit checks: never lower, never above the cap
    // =======================================================================
    function void check_limits(bit [7:0] limit_hdr[3], bit [11:0] limit_data[3]);
      bit [7:0]  hdr_room;
      bit [11:0] data_room;

      for (int c = 0; c < 3; c++) begin
        if (limit_hdr[c] != last_hdr[c] || limit_data[c] != last_data[c])
          limits_moved = model.cycle;
        if (8'(limit_hdr[c] - last_hdr[c]) >= 8'd128)
          model.fail($sformatf("port %0d: %s header limit fell from %0d to %0d",
                               port, class_name(c), last_hdr[c], limit_hdr[c]));
        if (12'(limit_data[c] - last_data[c]) >= 12'd2048)
          model.fail($sformatf("port %0d: %s data limit fell from %0d to %0d",
                               port, class_name(c), last_data[c], limit_data[c]));
        else if (12'(limit_data[c] - last_data[c]) > 12'd4)
          model.fail($sformatf("port %0d: %s data limit rose by %0d in one cycle",
                               port, class_name(c), 12'(limit_data[c] - last_data[c])));
        last_hdr[c]  = limit_hdr[c];
        last_data[c] = limit_data[c];
        if (check_caps) begin
          hdr_room  = limit_hdr[c] - used_hdr[c];
          data_room = limit_data[c] - used_data[c];
          if (hdr_room > HDR_CAP[c])
            model.fail($sformatf("port %0d: %0d %s header credits outstanding, cap %0d",
                                 port, hdr_room, class_name(c), HDR_CAP[c]));
          if (data_room > DATA_CAP[c])
            model.fail($sformatf("port %0d: %0d %s data credits outstanding, cap %0d",
                                 port, data_room, class_name(c), DATA_CAP[c]));
        end
      end
    endfunction

    // =======================================================================
    // Lane usage: cells stored and credits held, within every lane's rows
    // =======================================================================
    // Cell n of a class since reset, counted in credits, lands in lane n mod
    // 4, and the credits held are the next ones of the class in the same
    // rotation. The block frees a TLP's rows when the top takes its last
    // beat, before its header is on the fabric, so the count is made only
    // once no TLP of the port has come out for a while and none can be
    // waiting in the top. A TLP picked after such a pause can still be in
    // the top when its credits are granted again, so the limits must have
    // stood still for as long as well.
    function void check_usage(bit [7:0] limit_hdr[3], bit [11:0] limit_data[3]);
      int usage   [3][LANES];
      int headers [3];
      int total;
      int shared;
      int held;
      tlp_item x;

      if (down || !check_caps || model.unchecked[port] || model.link_down ||
          model.cycle - model.last_emit[port] < QUIET_CYCLES ||
          model.cycle - limits_moved < QUIET_CYCLES)
        return;
      for (int c = 0; c < 3; c++) begin
        headers[c] = int'(8'(limit_hdr[c] - used_hdr[c]));
        held       = int'(12'(limit_data[c] - used_data[c]));
        for (int l = 0; l < LANES; l++)
          usage[c][l] = held / LANES + (((l - int'(used_data[c])) % LANES + LANES) % LANES < held % LANES);
      end
      foreach (model.in_flight[port][i]) begin
        x = model.in_flight[port][i];
        headers[x.cls]++;
        for (int l = 0; l < LANES; l++)
          usage[x.cls][l] += x.data_cells / LANES +
                             (((l - x.first_cell) % LANES + LANES) % LANES < x.data_cells % LANES);
      end

      total = 0;
      for (int c = 0; c < 3; c++) begin
        total += headers[c];
        if (headers[c] > HDR_MAX[c])
          model.fail($sformatf("port %0d: %0d %s headers stored or outstanding, maximum %0d",
                               port, headers[c], class_name(c), HDR_MAX[c]));
      end
      if (total > HDR_SLOTS)
        model.fail($sformatf("port %0d: %0d headers stored or outstanding, %0d slots", port, total, HDR_SLOTS));
      for (int l = 0; l < LANES; l++) begin
        total  = 0;
        shared = 0;
        for (int c = 0; c < 3; c++) begin
          total += usage[c][l];
          if (usage[c][l] > ROW_RESERVE[c])
            shared += usage[c][l] - ROW_RESERVE[c];
        end
        if (total > LANE_ROWS || shared > LANE_SHARED_ROWS)
          model.fail($sformatf("port %0d lane %0d: P %0d NP %0d CPL %0d rows stored or granted, %0d shared",
                               port, l, usage[0][l], usage[1][l], usage[2][l], shared));
      end
    endfunction

    // Credits the partner holds now, by the current limits
    function int room_hdr(int c, bit [7:0] limit);
      return int'(8'(limit - used_hdr[c]));
    endfunction

    function int room_data(int c, bit [11:0] limit);
      return int'(12'(limit - used_data[c]));
    endfunction

    // =======================================================================
    // One cycle: read fc_ready and the limits, drive one beat or none
    // =======================================================================
    function void step(bit ready, bit [7:0] limit_hdr[3], bit [11:0] limit_data[3],
                       output bit valid, output bit [511:0] data);
      int     slot;
      int     need;
      int     count;
      tlp_item x;

      valid = 0;
      data  = 0;

      // link down: core reset or fc_ready low
      if (!ready || model.link_down) begin
        if (!down)
          link_reset();
        down = 1;
        if (junk_while_down && !ready) begin
          valid = 1;
          for (int w = 0; w < 16; w++)
            data[32*w +: 32] = JUNK_DW;
        end
        return;
      end
      if (down) begin
        down             = 0;
        up_cycle         = model.cycle;
        first_beat_cycle = -1;
        link_reset();
      end
      check_limits(limit_hdr, limit_data);

      // late view: this slot was written loop_cycles cycles ago
      slot = history_index;

      // start a flit only with something to send
      if (!in_flit) begin
        bit start;
        start = idle_flits || stream.size() > 0;
        if (!start && model.pending[port].size() > 0) begin
          x = model.pending[port][0];
          start = 1;
          if (!x.is_nop && !credits_cover(x, slot)) begin
            start = 0;
            for (int i = 1; i < model.pending[port].size() && i < lookahead; i++)
              if (credits_cover(model.pending[port][i], slot))
                start = 1;
          end
        end
        if (start) begin
          in_flit = 1;
          beat    = 0;
        end
      end

      if (in_flit) begin
        need = (beat == 3) ? 44 : 64;
        while (stream.size() < need) begin
          x = take(slot);
          if (x == null)
            break;
          commit(x);
        end
        count = (stream.size() < need) ? stream.size() : need;
        for (int b = 0; b < count; b++)
          data[8*b +: 8] = stream.pop_front();

        // NOP padding is zero DWs; beat 3 ends with DLP, CRC and ECC junk
        if (beat == 3)
          for (int b = 44; b < 64; b++)
            data[8*b +: 8] = random.next_byte();
        valid = 1;
        if (first_beat_cycle < 0)
          first_beat_cycle = model.cycle;
        bytes_driven += count;
        if (model.window_open)
          model.port_bytes[port] += count;
        while (stream_ends.size() > 0 && stream_ends[0] <= bytes_driven) begin
          stream_tlps[0].end_beat_cycle = model.cycle;
          flit_tlps.push_back(stream_tlps.pop_front());
          void'(stream_ends.pop_front());
        end
        if (beat == 3) begin
          foreach (flit_tlps[i])
            flit_tlps[i].last_beat_cycle = model.cycle;
          flit_tlps.delete();
          in_flit = 0;
          flits_sent++;
        end
        beat++;
      end

      // record the limits for use one loop latency later
      for (int c = 0; c < 3; c++) begin
        seen_hdr[history_index][c]  = limit_hdr[c];
        seen_data[history_index][c] = limit_data[c];
      end
      history_index = (history_index + 1) % loop_cycles;
    endfunction
  endclass

endpackage
