// ---------------------------------------------------------------------------
// tag_writer.sv
// Transmit-side model writing the completion tag table
// ---------------------------------------------------------------------------
package tag_writer_pkg;
  import ref_model_pkg::*;

  class tag_writer;
    ref_model  model;
    rng        random;
    int        tags[$];
    bit [63:0] values[$];
    bit        junk_while_down;
    int        junk_tag;
    int        accepted;
    longint    first_accept_cycle;
    longint    ready_rise_cycle;
    bit        ready_before;

    function new(ref_model scoreboard, rng random_source);
      model              = scoreboard;
      random             = random_source;
      junk_while_down    = 0;
      junk_tag           = 0;
      accepted           = 0;
      first_accept_cycle = -1;
      ready_rise_cycle   = -1;
      ready_before       = 0;
    endfunction

    function void write(int tag, bit [63:0] value);
      tags.push_back(tag);
      values.push_back(value);
    endfunction

    function void write_random(int tag);
      write(tag, {random.next()});
    endfunction

    function bit busy();
      return tags.size() > 0;
    endfunction

    // A write is taken in the cycle in which tagw_ready is high, so the
    // mirror is updated when it is driven.
    function void step(bit ready, output bit valid, output bit [9:0] tag, output bit [63:0] value);
      valid = 0;
      tag   = 0;
      value = 0;
      if (ready && !ready_before) begin
        ready_rise_cycle   = model.cycle;
        first_accept_cycle = -1;
      end
      ready_before = ready;

      if (ready && !model.link_down && tags.size() > 0) begin
        valid = 1;
        tag   = 10'(tags.pop_front());
        value = values.pop_front();
        model.tag_write(tag, value);
        accepted++;
        if (first_accept_cycle < 0)
          first_accept_cycle = model.cycle;
        return;
      end

      // a write the table must ignore
      if (!ready && junk_while_down) begin
        valid = 1;
        tag   = 10'(junk_tag);
        value = ~model.tag_entry[junk_tag];
      end
    endfunction
  endclass

endpackage
