// ---------------------------------------------------------------------------
// ring_stop.sv
// Fabric receiver with in-order delivery and credit return
// ---------------------------------------------------------------------------
package ring_stop_pkg;
  import ref_model_pkg::*;

  class ring_entry;
    tlp_item tlp;
    int      channel;
    int      cls;
    int      port;
    int      pseq;
    int      cseq;
    int      plast;
    bit      complete;
    longint  complete_cycle;
  endclass

  class ring_stop;
    ref_model  model;

    // credits granted at fab_ready, per channel and class
    int        initial_credits [NUM_CHANNELS][3];

    // controls: credits not returned, or delivery held, per channel and class,
    // and withheld credits let through one at a time per class
    bit        grant_enable [NUM_CHANNELS][3];
    bit        hold         [NUM_CHANNELS][3];
    int        released     [3];

    // packets being received
    bit        open         [NUM_CHANNELS];
    int        open_port    [NUM_CHANNELS];
    int        open_class   [NUM_CHANNELS];
    int        open_beats   [NUM_CHANNELS];
    ring_entry open_entry   [NUM_CHANNELS];

    // buffers and credits
    ring_entry buffer       [NUM_CHANNELS][$];
    int        to_return    [NUM_CHANNELS][3];
    int        given        [NUM_CHANNELS][3];
    int        received     [NUM_CHANNELS][3];
    bit        running;

    // delivery order state per source port
    int        done_pseq    [NUM_PORTS];
    int        want_cseq    [NUM_PORTS];

    function new(ref_model scoreboard, int credits);
      model   = scoreboard;
      running = 0;
      for (int j = 0; j < NUM_CHANNELS; j++)
        for (int c = 0; c < 3; c++) begin
          initial_credits[j][c] = credits;
          grant_enable[j][c]    = 1;
          hold[j][c]            = 0;
        end
      stop();
    endfunction

    // =======================================================================
    // Restart from fab_ready
    // =======================================================================
    function void stop();
      for (int j = 0; j < NUM_CHANNELS; j++) begin
        open[j]       = 0;
        open_port[j]  = -1;
        open_class[j] = -1;
        open_beats[j] = 0;
        open_entry[j] = null;
        buffer[j].delete();
        for (int c = 0; c < 3; c++) begin
          to_return[j][c] = 0;
          given[j][c]     = 0;
          received[j][c]  = 0;
        end
      end
      for (int c = 0; c < 3; c++)
        released[c] = 0;
      for (int k = 0; k < NUM_PORTS; k++) begin
        done_pseq[k] = 255;
        want_cseq[k] = 0;
      end
    endfunction

    // One credit of a withheld class, on the first channel that owes one
    function void return_one(int cls);
      released[cls]++;
    endfunction

    function void start();
      stop();
      for (int j = 0; j < NUM_CHANNELS; j++)
        for (int c = 0; c < 3; c++)
          to_return[j][c] = initial_credits[j][c];
      model.restart();
    endfunction

    function int held_count();
      return buffer[0].size() + buffer[1].size();
    endfunction

    // =======================================================================
    // Receive one beat of channel j
    // =======================================================================
    function void receive(int j, fab_beat_t b);
      ring_entry e;

      if (!b.valid)
        return;
      if (b.sop) begin
        if (open[j])
          model.fail($sformatf("channel %0d: sop inside an open packet of port %0d", j, open_port[j]));
        e         = new();
        e.tlp     = model.on_emit(j, b);
        e.channel = j;
        e.cls     = b.cls;
        e.port    = b.port;
        e.pseq    = b.pseq;
        e.cseq    = b.cseq;
        e.plast   = b.plast;
        e.complete = 0;
        if (b.cls < 0 || b.cls > 2) begin
          model.fail($sformatf("channel %0d: class %0d", j, b.cls));
          e.cls = CLASS_P;
        end
        received[j][e.cls]++;
        if (received[j][e.cls] > given[j][e.cls])
          model.fail($sformatf("channel %0d: %s TLP sent without a fabric credit (%0d sent, %0d credits)",
                               j, class_name(e.cls), received[j][e.cls], given[j][e.cls]));
        open[j]       = 1;
        open_port[j]  = b.port;
        open_class[j] = b.cls;
        open_beats[j] = 0;
        open_entry[j] = e;
        buffer[j].push_back(e);
      end
      else if (!open[j]) begin
        model.fail($sformatf("channel %0d: beat outside a packet", j));
        return;
      end
      else begin
        if (b.port != open_port[j] || b.cls != open_class[j])
          model.fail($sformatf("channel %0d: port %0d class %0d on a later beat of a port %0d class %0d TLP",
                               j, b.port, b.cls, open_port[j], open_class[j]));
        if (b.route != 0)
          model.fail($sformatf("channel %0d: route not zero on a later beat", j));
      end
      if (b.eop != (open_beats[j] + 1 == ((open_entry[j].tlp != null) ? model.beats_of(open_entry[j].tlp) : open_beats[j] + 1)))
        model.fail($sformatf("channel %0d: eop %0d on beat %0d", j, b.eop, open_beats[j]));

      if (open_entry[j].tlp != null)
        model.on_data(j, open_entry[j].tlp, open_beats[j], b.data);
      open_beats[j]++;
      if (b.eop) begin
        e = open_entry[j];
        if (e.tlp != null && open_beats[j] != model.beats_of(e.tlp))
          model.fail($sformatf("channel %0d: %0d beats, expected %0d: %s",
                               j, open_beats[j], model.beats_of(e.tlp), e.tlp.describe()));
        e.complete       = 1;
        e.complete_cycle = model.cycle;
        open[j]          = 0;
        open_entry[j]    = null;
      end
    endfunction

    // =======================================================================
    // Delivery rules of the ring stop
    // =======================================================================
    function bit posted_done(int port, int plast);
      return 8'(done_pseq[port] - plast) < 8'd128;
    endfunction

    function bit deliverable(ring_entry e);
      if (!e.complete || e.complete_cycle >= model.cycle || hold[e.channel][e.cls])
        return 0;
      case (e.cls)
        CLASS_P:  return e.pseq == (done_pseq[e.port] + 1) % 256;
        CLASS_NP: return posted_done(e.port, e.plast);
        default:  return e.cseq == want_cseq[e.port] && posted_done(e.port, e.plast);
      endcase
    endfunction

    function void deliver(int j, int i);
      ring_entry e;
      e = buffer[j][i];
      buffer[j].delete(i);
      if (e.tlp != null)
        model.on_deliver(e.tlp);
      case (e.cls)
        CLASS_P:   done_pseq[e.port] = e.pseq;
        CLASS_CPL: want_cseq[e.port] = (e.cseq + 1) % 256;
        default: ;
      endcase
      to_return[j][e.cls]++;
    endfunction

    // =======================================================================
    // One cycle
    // =======================================================================
    function void step(bit fab_ready, fab_beat_t beats[NUM_CHANNELS], output bit credit[NUM_CHANNELS][3]);
      for (int j = 0; j < NUM_CHANNELS; j++)
        for (int c = 0; c < 3; c++)
          credit[j][c] = 0;

      // fabric restarts from fab_ready
      if (!fab_ready) begin
        if (running)
          stop();
        running = 0;
        for (int j = 0; j < NUM_CHANNELS; j++)
          if (beats[j].valid && model.cycle >= model.quiet_from)
            model.fail($sformatf("channel %0d: valid beat while fab_ready is low", j));
        return;
      end
      if (!running) begin
        running = 1;
        start();
      end

      // one beat path per port
      if (beats[0].valid && beats[0].sop && beats[1].valid && beats[1].sop && beats[0].port == beats[1].port)
        model.fail($sformatf("port %0d granted both channels", beats[0].port));
      for (int j = 0; j < NUM_CHANNELS; j++)
        receive(j, beats[j]);
      if (open[0] && open[1] && open_port[0] == open_port[1])
        model.fail($sformatf("port %0d has packets open on both channels", open_port[0]));

      // deliver at most one TLP a channel
      for (int j = 0; j < NUM_CHANNELS; j++)
        foreach (buffer[j][i])
          if (deliverable(buffer[j][i])) begin
            deliver(j, i);
            break;
          end

      // return credits, one pulse a cycle per class
      for (int j = 0; j < NUM_CHANNELS; j++)
        for (int c = 0; c < 3; c++)
          if ((grant_enable[j][c] || released[c] > 0) && to_return[j][c] > 0) begin
            if (!grant_enable[j][c])
              released[c]--;
            credit[j][c] = 1;
            to_return[j][c]--;
            given[j][c]++;
          end
    endfunction
  endclass

endpackage
