// ---------------------------------------------------------------------------
// fab_arb.sv
// Four ports onto two fabric channels
// ---------------------------------------------------------------------------
module fab_arb
  import ozieri_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 check_en,
  input  logic                 test_mode,

  input  logic [3:0]           disp_valid,
  output logic [3:0]           disp_ready,
  input  logic [3:0]           disp_sop,
  input  logic [3:0]           disp_eop,
  input  logic [3:0][1:0]      disp_class,
  input  logic [3:0][255:0]    disp_hdr,
  input  logic [3:0][511:0]    disp_data,
  input  logic [3:0][6:0]      disp_dw_len,
  output logic [3:0]           disp_crd_p,
  output logic [3:0]           disp_crd_np,
  output logic [3:0]           disp_crd_cpl,
  input  logic [3:0][1:0]      disp_need_p,
  input  logic [3:0][1:0]      disp_need_np,
  input  logic [3:0][1:0]      disp_need_cpl,
  input  logic [3:0]           cfg_enable,

  input  logic [1:0]           fab_crd_p,
  input  logic [1:0]           fab_crd_np,
  input  logic [1:0]           fab_crd_cpl,
  output logic [1:0][2:0][7:0] fab_credits,

  input  logic [3:0]           tag_bank_busy,
  output logic [1:0]           lookup_valid,
  output logic [1:0][9:0]      lookup_tag,

  output logic [1:0]           chan_valid,
  output logic [1:0]           chan_sop,
  output logic [1:0]           chan_eop,
  output logic [1:0][1:0]      chan_class,
  output logic [1:0][1:0]      chan_port,
  output logic [1:0][255:0]    chan_hdr,
  output logic [1:0][511:0]    chan_data,
  output logic [1:0][6:0]      chan_dw_len,
  output logic [1:0][7:0]      chan_pseq,
  output logic [1:0][7:0]      chan_cseq,
  output logic [1:0][7:0]      chan_plast
);

  // -------------------------------------------------------------------------
  // Sizes
  // -------------------------------------------------------------------------
  localparam int PORTS    = 4;
  localparam int CHANNELS = 2;
  localparam int CLASSES  = 3;
  localparam int SLOTS    = 2;
  localparam int SOURCES  = 3;

  // Inputs that loops index are copied to arrays, because four-state
  // simulators reject variable indices into packed two-dimensional ports
  logic [1:0] in_class [PORTS];
  logic [1:0] in_bank  [PORTS];

  for (genvar port = 0; port < PORTS; port++) begin : gen_input
    assign in_class[port] = disp_class[port];
    assign in_bank[port]  = disp_hdr[port][57:56];
  end

  // -------------------------------------------------------------------------
  // Port buffers
  // -------------------------------------------------------------------------
  // Two beats a port. disp_ready is a register, so the second slot takes
  // the beat that the port may send in the cycle after the first one filled.
  logic [PORTS-1:0] accept;
  logic [PORTS-1:0] wr_ptr_q;
  logic [PORTS-1:0] rd_ptr_q;
  logic [1:0]       count_q [PORTS];
  logic [PORTS-1:0] ready_q;
  logic [PORTS-1:0] consumed;
  logic [PORTS-1:0] consumed_q;

  logic [SLOTS-1:0] slot_sop    [PORTS];
  logic [SLOTS-1:0] slot_eop    [PORTS];
  logic [1:0]       slot_class  [PORTS][SLOTS];
  logic [255:0]     slot_hdr    [PORTS][SLOTS];
  logic [511:0]     slot_data   [PORTS][SLOTS];
  logic [6:0]       slot_dw_len [PORTS][SLOTS];

  assign accept     = disp_valid & ready_q;
  assign disp_ready = ready_q;

  for (genvar port = 0; port < PORTS; port++) begin : gen_port
    for (genvar slot = 0; slot < SLOTS; slot++) begin : gen_slot
      logic         slot_clk;
      logic         sop_q;
      logic         eop_q;
      logic [1:0]   class_q;
      logic [255:0] hdr_q;
      logic [511:0] data_q;
      logic [6:0]   dw_len_q;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (accept[port] && wr_ptr_q[port] == 1'(slot)),
        .test_enable (test_mode),
        .gated_clk   (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        sop_q    <= disp_sop[port];
        eop_q    <= disp_eop[port];
        class_q  <= disp_class[port];
        hdr_q    <= disp_hdr[port];
        data_q   <= disp_data[port];
        dw_len_q <= disp_dw_len[port];
      end

      assign slot_sop[port][slot]    = sop_q;
      assign slot_eop[port][slot]    = eop_q;
      assign slot_class[port][slot]  = class_q;
      assign slot_hdr[port][slot]    = hdr_q;
      assign slot_data[port][slot]   = data_q;
      assign slot_dw_len[port][slot] = dw_len_q;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        wr_ptr_q[port] <= 1'b0;
        rd_ptr_q[port] <= 1'b0;
        count_q[port]  <= 2'd0;
        ready_q[port]  <= 1'b0;
      end else begin
        logic [1:0] next_count;
        next_count      = count_q[port] + 2'(accept[port]) - 2'(consumed[port]);
        wr_ptr_q[port] <= wr_ptr_q[port] ^ accept[port];
        rd_ptr_q[port] <= rd_ptr_q[port] ^ consumed[port];
        count_q[port]  <= next_count;
        ready_q[port]  <= next_count != 2'd2;
      end
    end
  end

  // Head of each buffer, registered from the look-ahead below
  logic [PORTS-1:0] head_sop_q;
  logic [PORTS-1:0] head_eop_q;
  logic [1:0]       head_class_q [PORTS];
  logic [1:0]       head_bank_q  [PORTS];

  // -------------------------------------------------------------------------
  // Grants in effect
  // -------------------------------------------------------------------------
  // Arbitration runs one cycle ahead, so the wide beat mux is steered by
  // registers. grant_q is the port each channel reads this cycle and
  // hit_q the same choice down to the slot.
  logic [PORTS-1:0]    grant_q [CHANNELS];
  logic [SLOTS-1:0]    hit_q   [CHANNELS][PORTS];
  logic [CHANNELS-1:0] start_q;
  logic [CHANNELS-1:0] grant_valid;
  logic [1:0]          grant_port    [CHANNELS];
  logic [CHANNELS-1:0] granted_sop;
  logic [CHANNELS-1:0] granted_eop;
  logic [1:0]          granted_class [CHANNELS];
  logic [9:0]          granted_tag   [CHANNELS];

  always_comb begin
    for (int channel = 0; channel < CHANNELS; channel++) begin
      grant_valid[channel]   = grant_q[channel] != '0;
      grant_port[channel]    = '0;
      granted_sop[channel]   = 1'b0;
      granted_eop[channel]   = 1'b0;
      granted_class[channel] = '0;
      granted_tag[channel]   = '0;
      for (int port = 0; port < PORTS; port++) begin
        grant_port[channel]    = grant_port[channel] | ({2{grant_q[channel][port]}} & 2'(port));
        granted_eop[channel]   = granted_eop[channel] | (grant_q[channel][port] & head_eop_q[port]);
        granted_class[channel] = granted_class[channel] | ({2{grant_q[channel][port]}} & head_class_q[port]);
        // A completion's Tag[9:0] is header byte 6 bits 1:0, then byte 7
        for (int slot = 0; slot < SLOTS; slot++) begin
          logic hit;
          hit                  = hit_q[channel][port][slot];
          granted_sop[channel] = granted_sop[channel] | (hit & slot_sop[port][slot]);
          granted_tag[channel] = granted_tag[channel]
                               | ({10{hit}} & {slot_hdr[port][slot][49:48], slot_hdr[port][slot][63:56]});
        end
      end
    end
  end

  // The beat that leaves each buffer this cycle. It equals grant_q[0] |
  // grant_q[1], kept in a register of its own: grant_q also steers the
  // channel fields and the sequence numbers, and its buffer tree took about
  // 150 ps of the arbitration path at placement (top run 24).
  assign consumed = consumed_q;

  // Tag lookups start as the beat moves to the channel register, so the bank
  // data is ready one cycle later, together with the beat
  for (genvar channel = 0; channel < CHANNELS; channel++) begin : gen_lookup
    assign lookup_valid[channel] = start_q[channel] && granted_class[channel] == CLASS_CPL;
    assign lookup_tag[channel]   = granted_tag[channel];
  end

  // -------------------------------------------------------------------------
  // Fabric credits
  // -------------------------------------------------------------------------
  // credit_q counts what each channel's ring stop has granted and no packet
  // has used yet. spare_q is the part of both channels together that is not
  // lent to a port. Credits lent plus first beats waiting in the buffers plus
  // spare_q equal the credits held on both channels, so every packet that a
  // port picks finds a credit.
  logic [CLASSES-1:0] credit_in_q   [CHANNELS];
  logic [7:0]         credit_q      [CHANNELS][CLASSES];
  logic [CLASSES-1:0] credit_one_q  [CHANNELS];
  logic [CLASSES-1:0] credit_take   [CHANNELS];
  logic [CLASSES-1:0] credit_take_q [CHANNELS];
  logic [3:0]         credit_free   [CHANNELS];
  logic [8:0]         spare_q       [CLASSES];
  logic [CLASSES-1:0] spare_ok_q;
  logic [CLASSES-1:0] spare_two_q;
  logic [1:0]         need_q        [PORTS][CLASSES];
  logic [1:0]         lent_q        [PORTS][CLASSES];
  logic [1:0]         lend_rr_q     [CLASSES];
  logic [CLASSES-1:0] lend_go;
  logic [1:0]         lend_port     [CLASSES];
  logic [CLASSES-1:0] lend_q        [PORTS];
  logic [PORTS-1:0]   enable_q;

  // A packet takes its credit when it is picked, a cycle before it moves,
  // so the flag seen by the next pick is already up to date. The count
  // itself follows a cycle later from the registered take, and the late
  // take only selects between two flags prepared from registers.
  for (genvar channel = 0; channel < CHANNELS; channel++) begin : gen_channel_credit
    assign credit_free[channel] = {1'b0, credit_one_q[channel] | credit_in_q[channel]};

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit_in_q[channel]   <= '0;
        credit_take_q[channel] <= '0;
        credit_one_q[channel]  <= '0;
        for (int class_index = 0; class_index < CLASSES; class_index++) begin
          credit_q[channel][class_index] <= '0;
        end
      end else begin
        credit_in_q[channel]   <= {fab_crd_cpl[channel], fab_crd_np[channel], fab_crd_p[channel]};
        credit_take_q[channel] <= credit_take[channel];
        for (int class_index = 0; class_index < CLASSES; class_index++) begin
          logic [7:0] next_count;
          next_count = credit_q[channel][class_index] + 8'(credit_in_q[channel][class_index])
                     - 8'(credit_take_q[channel][class_index]);
          credit_q[channel][class_index] <= next_count;
          if (credit_take[channel][class_index]) begin
            credit_one_q[channel][class_index] <= next_count > 8'd1;
          end else begin
            credit_one_q[channel][class_index] <= next_count != 8'd0;
          end
        end
      end
    end

    for (genvar class_index = 0; class_index < CLASSES; class_index++) begin : gen_class
      assign fab_credits[channel][class_index] = credit_q[channel][class_index];
    end
  end

  // Waiting TLPs reported by the ports
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int port = 0; port < PORTS; port++) begin
        for (int class_index = 0; class_index < CLASSES; class_index++) begin
          need_q[port][class_index] <= '0;
        end
      end
    end else begin
      for (int port = 0; port < PORTS; port++) begin
        need_q[port][CLASS_P]   <= disp_need_p[port];
        need_q[port][CLASS_NP]  <= disp_need_np[port];
        need_q[port][CLASS_CPL] <= disp_need_cpl[port];
      end
    end
  end

  // Lending, one port a class each cycle. A port is lent a credit for each
  // TLP of the class waiting in its window, up to two. An enabled port is
  // also lent up to two ahead of its traffic while two are spare, so a
  // second TLP finds a credit while the first one's is still counted. A
  // credit lent ahead can sit for good at a port that never receives its
  // class, so the last spare credit is kept for ports that wait.
  //
  // Ahead lending reads cfg_enable through a local register, so it follows
  // a change one cycle late. The source register is placed beside the APB
  // block, and its wire to the spare flags missed setup by 202 ps at
  // placement (top run 39).
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_q <= '0;
    end else begin
      enable_q <= cfg_enable;
    end
  end

  always_comb begin
    for (int class_index = 0; class_index < CLASSES; class_index++) begin
      lend_go[class_index]   = 1'b0;
      lend_port[class_index] = '0;
      for (int offset = 0; offset < PORTS; offset++) begin
        logic [1:0] port;
        logic       wanted;
        logic       ahead_of_traffic;
        port             = lend_rr_q[class_index] + 2'(offset);
        wanted           = lent_q[port][class_index] < need_q[port][class_index];
        ahead_of_traffic = spare_two_q[class_index] && enable_q[port] && lent_q[port][class_index] < 2'd2;
        if (!lend_go[class_index] && spare_ok_q[class_index] && (wanted || ahead_of_traffic)) begin
          lend_go[class_index]   = 1'b1;
          lend_port[class_index] = port;
        end
      end
    end
  end

  for (genvar class_index = 0; class_index < CLASSES; class_index++) begin : gen_lend
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        spare_q[class_index]     <= '0;
        spare_ok_q[class_index]  <= 1'b0;
        spare_two_q[class_index] <= 1'b0;
        lend_rr_q[class_index]   <= '0;
        for (int port = 0; port < PORTS; port++) begin
          lend_q[port][class_index] <= 1'b0;
          lent_q[port][class_index] <= '0;
        end
      end else begin
        logic [8:0] keep;
        keep = spare_q[class_index] + 9'(credit_in_q[0][class_index]) + 9'(credit_in_q[1][class_index]);
        spare_q[class_index] <= keep - 9'(lend_go[class_index]);

        // The late lend only selects between flags prepared from registers
        if (lend_go[class_index]) begin
          spare_ok_q[class_index]  <= keep > 9'd1;
          spare_two_q[class_index] <= keep > 9'd2;
        end else begin
          spare_ok_q[class_index]  <= keep != 9'd0;
          spare_two_q[class_index] <= keep > 9'd1;
        end

        if (lend_go[class_index]) begin
          lend_rr_q[class_index] <= lend_port[class_index] + 2'd1;
        end
        for (int port = 0; port < PORTS; port++) begin
          logic lend;
          logic used;
          lend = lend_go[class_index] && lend_port[class_index] == 2'(port);
          used = accept[port] && disp_sop[port] && in_class[port] == 2'(class_index);
          lend_q[port][class_index] <= lend;
          lent_q[port][class_index] <= lent_q[port][class_index] + 2'(lend) - 2'(used);
        end
      end
    end
  end

  for (genvar port = 0; port < PORTS; port++) begin : gen_lend_out
    assign disp_crd_p[port]   = lend_q[port][CLASS_P];
    assign disp_crd_np[port]  = lend_q[port][CLASS_NP];
    assign disp_crd_cpl[port] = lend_q[port][CLASS_CPL];
  end

  // -------------------------------------------------------------------------
  // Next-cycle heads and channels
  // -------------------------------------------------------------------------
  // The next head of a port is its current head, its second slot when the
  // head leaves now, or the beat arriving now. Each source is judged from
  // registers and inputs alone, and this cycle's grants only choose among
  // them, which keeps them off the long path.
  logic [SOURCES-1:0]  source           [PORTS];
  logic [SOURCES-1:0]  source_sop       [PORTS];
  logic [SOURCES-1:0]  source_eop       [PORTS];
  logic [1:0]          source_class     [PORTS][SOURCES];
  logic [1:0]          source_bank      [PORTS][SOURCES];
  logic [SOURCES-1:0]  source_fit       [PORTS][CHANNELS];
  logic [PORTS-1:0]    next_valid;
  logic [PORTS-1:0]    next_sop;
  logic [PORTS-1:0]    next_eop;
  logic [1:0]          next_class       [PORTS];
  logic [1:0]          next_bank        [PORTS];
  logic [3:0]          next_cpl_bank    [PORTS];
  logic [3:0]          arrival_cpl_bank [PORTS];
  logic [PORTS-1:0]    next_slot;
  logic [CHANNELS-1:0] busy_q;
  logic [PORTS-1:0]    owner_q          [CHANNELS];
  logic [CHANNELS-1:0] next_busy;
  logic [PORTS-1:0]    next_owner       [CHANNELS];

  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      source[port][0] = count_q[port] != 2'd0 && !consumed[port];
      source[port][1] = count_q[port] == 2'd2 && consumed[port];
      source[port][2] = !source[port][0] && !source[port][1] && accept[port];

      source_sop[port][0]   = head_sop_q[port];
      source_eop[port][0]   = head_eop_q[port];
      source_class[port][0] = head_class_q[port];
      source_bank[port][0]  = head_bank_q[port];
      source_sop[port][1]   = slot_sop[port][!rd_ptr_q[port]];
      source_eop[port][1]   = slot_eop[port][!rd_ptr_q[port]];
      source_class[port][1] = slot_class[port][!rd_ptr_q[port]];
      source_bank[port][1]  = slot_hdr[port][!rd_ptr_q[port]][57:56];
      source_sop[port][2]   = disp_sop[port];
      source_eop[port][2]   = disp_eop[port];
      source_class[port][2] = in_class[port];
      source_bank[port][2]  = in_bank[port];

      for (int index = 0; index < SOURCES; index++) begin
        logic start_ok;
        start_ok = source_sop[port][index]
                && !(source_class[port][index] == CLASS_CPL && tag_bank_busy[source_bank[port][index]]);
        for (int channel = 0; channel < CHANNELS; channel++) begin
          source_fit[port][channel][index] = start_ok && credit_free[channel][source_class[port][index]];
        end
      end

      next_valid[port]    = source[port] != '0;
      next_sop[port]      = 1'b0;
      next_eop[port]      = 1'b0;
      next_class[port]    = '0;
      next_bank[port]     = '0;
      next_cpl_bank[port] = '0;
      for (int index = 0; index < SOURCES; index++) begin
        next_sop[port]   = next_sop[port] | (source[port][index] & source_sop[port][index]);
        next_eop[port]   = next_eop[port] | (source[port][index] & source_eop[port][index]);
        next_class[port] = next_class[port] | ({2{source[port][index]}} & source_class[port][index]);
        next_bank[port]  = next_bank[port] | ({2{source[port][index]}} & source_bank[port][index]);
        if (index < 2 && source[port][index] && source_class[port][index] == CLASS_CPL) begin
          next_cpl_bank[port][source_bank[port][index]] = 1'b1;
        end
      end
      arrival_cpl_bank[port] = '0;
      if (in_class[port] == CLASS_CPL) begin
        arrival_cpl_bank[port][in_bank[port]] = 1'b1;
      end
      next_slot[port] = rd_ptr_q[port] ^ consumed[port];
    end

    for (int channel = 0; channel < CHANNELS; channel++) begin
      next_busy[channel]  = grant_valid[channel] ? !granted_eop[channel] : busy_q[channel];
      next_owner[channel] = grant_valid[channel] ? grant_q[channel] : owner_q[channel];
    end
  end

  // -------------------------------------------------------------------------
  // Joint arbitration
  // -------------------------------------------------------------------------
  // Channel 0 takes the first port in round-robin order whose stored head
  // fits it. Channel 1 takes the first port that fits it among the others,
  // leaving out a completion for the same tag bank. The second choice is
  // prepared for every possible channel 0 pick, so a port never wins both.
  //
  // A beat arriving now joins only when its port's packet ends now, and
  // only on that channel when no stored head fits it. A port that streams
  // keeps going without a lost cycle, and the inputs stay off the
  // round-robin logic. Any other arriving first beat competes from the next
  // cycle.
  logic [PORTS-1:0]    rr_q;
  logic [PORTS-1:0]    ahead       [PORTS];
  logic [CHANNELS-1:0] fit         [PORTS];
  logic [PORTS-1:0]    bank_clash  [PORTS];
  logic [PORTS-1:0]    other_pick  [PORTS+1];
  logic [PORTS-1:0]    pick        [CHANNELS];
  logic [CHANNELS-1:0] stored_free;
  logic [3:0]          stored_bank;
  logic [PORTS-1:0]    ending      [CHANNELS];
  logic [3:0]          ending_bank [CHANNELS];
  logic [PORTS-1:0]    stay        [CHANNELS];
  logic [PORTS-1:0]    grant_next  [CHANNELS];
  logic [CHANNELS-1:0] start_next;

  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      for (int channel = 0; channel < CHANNELS; channel++) begin
        fit[port][channel] = !next_busy[channel]
                          && (source[port][1:0] & source_fit[port][channel][1:0]) != '0;
      end
      for (int other = 0; other < PORTS; other++) begin
        bank_clash[port][other] = (next_cpl_bank[port] & next_cpl_bank[other]) != 4'd0;
        // ahead[port][other]: other comes before port in the order that
        // starts at the pointer
        ahead[port][other] = 1'b0;
        for (int start = 0; start < PORTS; start++) begin
          if ((other - start + PORTS) % PORTS < (port - start + PORTS) % PORTS) begin
            ahead[port][other] = ahead[port][other] | rr_q[start];
          end
        end
      end
    end

    pick[0] = '0;
    for (int port = 0; port < PORTS; port++) begin
      logic earlier;
      earlier = 1'b0;
      for (int other = 0; other < PORTS; other++) begin
        earlier = earlier | (ahead[port][other] & fit[other][0]);
      end
      pick[0][port] = fit[port][0] && !earlier;
    end

    // other_pick[lead]: channel 1's choice when channel 0 takes lead, and
    // other_pick[PORTS] when channel 0 takes nothing
    for (int lead = 0; lead <= PORTS; lead++) begin
      logic [PORTS-1:0] request;
      for (int port = 0; port < PORTS; port++) begin
        request[port] = fit[port][1];
        if (lead < PORTS) begin
          request[port] = request[port] && port != lead && !bank_clash[lead][port];
        end
      end
      for (int port = 0; port < PORTS; port++) begin
        other_pick[lead][port] = request[port] && (request & ahead[port]) == '0;
      end
    end

    pick[1] = pick[0] == '0 ? other_pick[PORTS] : '0;
    for (int lead = 0; lead < PORTS; lead++) begin
      if (pick[0][lead]) begin
        pick[1] = other_pick[lead];
      end
    end

    // Arrivals that keep their port's channel: channel c goes to the beat
    // arriving from the port whose packet ends on c now, when no stored head
    // fits c. A completion among them waits when a stored candidate or the
    // other arrival uses its tag bank. These tests need the fits alone, so
    // they run beside the round-robin logic.
    stored_bank = '0;
    for (int port = 0; port < PORTS; port++) begin
      if (fit[port] != '0) begin
        stored_bank = stored_bank | next_cpl_bank[port];
      end
    end
    for (int channel = 0; channel < CHANNELS; channel++) begin
      logic stored_fit;
      stored_fit = 1'b0;
      ending_bank[channel] = '0;
      for (int port = 0; port < PORTS; port++) begin
        stored_fit = stored_fit | fit[port][channel];
        ending[channel][port] = grant_q[channel][port] && granted_eop[channel] && source[port][2];
        if (ending[channel][port]) begin
          ending_bank[channel] = ending_bank[channel] | arrival_cpl_bank[port];
        end
      end
      stored_free[channel] = !next_busy[channel] && !stored_fit;
    end
    for (int channel = 0; channel < CHANNELS; channel++) begin
      for (int port = 0; port < PORTS; port++) begin
        logic [3:0] taken_banks;
        taken_banks = channel == 0 ? stored_bank : (stored_bank | ending_bank[0]);
        stay[channel][port] = ending[channel][port] && stored_free[channel] && source_fit[port][channel][2]
                           && (arrival_cpl_bank[port] & taken_banks) == 4'd0;
      end
    end

    for (int channel = 0; channel < CHANNELS; channel++) begin
      logic [PORTS-1:0] chosen;
      chosen              = pick[channel] | stay[channel];
      start_next[channel] = !next_busy[channel] && chosen != '0;
      grant_next[channel] = next_busy[channel] ? (next_owner[channel] & next_valid) : chosen;

      // Credits go with the pick. A stored head's class is ready early and
      // an arriving beat's comes from the pins, so neither waits for chosen.
      for (int class_index = 0; class_index < CLASSES; class_index++) begin
        credit_take[channel][class_index] = 1'b0;
        for (int port = 0; port < PORTS; port++) begin
          credit_take[channel][class_index] = credit_take[channel][class_index]
            | (pick[channel][port] && !next_busy[channel] && next_class[port] == 2'(class_index))
            | (stay[channel][port] && in_class[port] == 2'(class_index));
        end
      end
    end
  end

  // The pointer moves past the later of the two ports that started this
  // cycle. It follows the picks a cycle late, which keeps it off the long
  // path and still shares the channels evenly.
  logic [PORTS-1:0] started;
  logic [PORTS-1:0] later_start;

  always_comb begin
    started     = ({PORTS{start_q[0]}} & grant_q[0]) | ({PORTS{start_q[1]}} & grant_q[1]);
    later_start = '0;
    for (int port = 0; port < PORTS; port++) begin
      logic [PORTS-1:0] behind;
      behind = ~ahead[port];
      behind[port] = 1'b0;
      later_start[port] = started[port] && (started & behind) == '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_q    <= '0;
      busy_q     <= '0;
      consumed_q <= '0;
      rr_q    <= 4'b0001;
      for (int channel = 0; channel < CHANNELS; channel++) begin
        grant_q[channel] <= '0;
        owner_q[channel] <= '0;
        for (int port = 0; port < PORTS; port++) begin
          hit_q[channel][port] <= '0;
        end
      end
    end else begin
      start_q    <= start_next;
      busy_q     <= next_busy;
      consumed_q <= grant_next[0] | grant_next[1];
      for (int channel = 0; channel < CHANNELS; channel++) begin
        grant_q[channel] <= grant_next[channel];
        owner_q[channel] <= next_owner[channel];
        for (int port = 0; port < PORTS; port++) begin
          for (int slot = 0; slot < SLOTS; slot++) begin
            hit_q[channel][port][slot] <= grant_next[channel][port] && next_slot[port] == 1'(slot);
          end
        end
      end
      if (started != '0) begin
        rr_q <= {later_start[PORTS-2:0], later_start[PORTS-1]};
      end
    end
  end

  always_ff @(posedge clk) begin
    head_sop_q <= next_sop;
    head_eop_q <= next_eop;
    for (int port = 0; port < PORTS; port++) begin
      head_class_q[port] <= next_class[port];
      head_bank_q[port]  <= next_bank[port];
    end
  end

  // -------------------------------------------------------------------------
  // Sequence numbers
  // -------------------------------------------------------------------------
  // Posted packets and completions are numbered per source port from zero.
  // posted_last_q starts at 255, the number before the first posted packet.
  logic [7:0] posted_next_q [PORTS];
  logic [7:0] posted_last_q [PORTS];
  logic [7:0] cpl_next_q    [PORTS];

  for (genvar port = 0; port < PORTS; port++) begin : gen_sequence
    logic posted_start;
    logic cpl_start;

    always_comb begin
      posted_start = 1'b0;
      cpl_start    = 1'b0;
      for (int channel = 0; channel < CHANNELS; channel++) begin
        posted_start = posted_start
                     | (start_q[channel] && grant_q[channel][port] && granted_class[channel] == CLASS_P);
        cpl_start    = cpl_start
                     | (start_q[channel] && grant_q[channel][port] && granted_class[channel] == CLASS_CPL);
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        posted_next_q[port] <= 8'd0;
        posted_last_q[port] <= 8'd255;
        cpl_next_q[port]    <= 8'd0;
      end else begin
        if (posted_start) begin
          posted_next_q[port] <= posted_next_q[port] + 8'd1;
          posted_last_q[port] <= posted_next_q[port];
        end
        if (cpl_start) begin
          cpl_next_q[port] <= cpl_next_q[port] + 8'd1;
        end
      end
    end
  end

  // -------------------------------------------------------------------------
  // Port beats
  // -------------------------------------------------------------------------
  // Each port's read slot is chosen in its own port stage, over its
  // partition, and only that beat crosses to the channel multiplexers. The
  // beat nets are kept through synthesis: mapped freely, the eight-slot
  // multiplexer mixed slots of different ports in one cell, and those
  // cells drew both ports' slot outputs along the partitions' north edge
  // (top runs 23 to 25). The selects are inverted copies of rd_ptr_q and
  // grant_q, so that synthesis does not merge them back into the registers
  // that the arbitration reads.
  (* keep *) logic [255:0] port_hdr    [PORTS];
  (* keep *) logic [511:0] port_data   [PORTS];
  (* keep *) logic [6:0]   port_dw_len [PORTS];
  logic [PORTS-1:0] read_slot_n_q;
  logic [PORTS-1:0] select_n_q [CHANNELS];

  for (genvar port = 0; port < PORTS; port++) begin : gen_port_beat
    assign port_hdr[port]    = read_slot_n_q[port] ? slot_hdr[port][0] : slot_hdr[port][1];
    assign port_data[port]   = read_slot_n_q[port] ? slot_data[port][0] : slot_data[port][1];
    assign port_dw_len[port] = read_slot_n_q[port] ? slot_dw_len[port][0] : slot_dw_len[port][1];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_slot_n_q <= '1;
      for (int channel = 0; channel < CHANNELS; channel++) begin
        select_n_q[channel] <= '1;
      end
    end else begin
      read_slot_n_q <= ~next_slot;
      for (int channel = 0; channel < CHANNELS; channel++) begin
        select_n_q[channel] <= ~grant_next[channel];
      end
    end
  end

  // -------------------------------------------------------------------------
  // Channel register
  // -------------------------------------------------------------------------
  for (genvar channel = 0; channel < CHANNELS; channel++) begin : gen_channel
    logic         valid_q;
    logic         sop_q;
    logic         eop_q;
    logic [1:0]   class_q;
    logic [1:0]   owner_class_q;
    logic [1:0]   port_q;
    logic [255:0] hdr_q;
    logic [511:0] data_q;
    logic [6:0]   dw_len_q;
    logic [7:0]   pseq_q;
    logic [7:0]   cseq_q;
    logic [7:0]   plast_q;
    logic [255:0] next_hdr;
    logic [511:0] next_data;
    logic [6:0]   next_dw_len;
    logic [7:0]   next_pseq;
    logic [7:0]   next_cseq;
    logic [7:0]   next_plast;

    // Beat mux from the four ports' read slots, one-hot AND-OR
    always_comb begin
      next_hdr    = '0;
      next_data   = '0;
      next_dw_len = '0;
      for (int port = 0; port < PORTS; port++) begin
        logic select;
        select      = !select_n_q[channel][port];
        next_hdr    = next_hdr | ({256{select}} & port_hdr[port]);
        next_data   = next_data | ({512{select}} & port_data[port]);
        next_dw_len = next_dw_len | ({7{select}} & port_dw_len[port]);
      end
    end

    // Packet fields, taken at the first beat
    always_comb begin
      next_pseq  = '0;
      next_cseq  = '0;
      next_plast = '0;
      if (start_q[channel]) begin
        if (granted_class[channel] == CLASS_P) begin
          next_pseq = posted_next_q[grant_port[channel]];
        end else begin
          next_plast = posted_last_q[grant_port[channel]];
        end
        if (granted_class[channel] == CLASS_CPL) begin
          next_cseq = cpl_next_q[grant_port[channel]];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_q       <= 1'b0;
        owner_class_q <= '0;
      end else begin
        valid_q <= grant_valid[channel];
        if (start_q[channel]) begin
          owner_class_q <= granted_class[channel];
        end
      end
    end

    always_ff @(posedge clk) begin
      sop_q    <= granted_sop[channel];
      eop_q    <= granted_eop[channel];
      class_q  <= start_q[channel] ? granted_class[channel] : owner_class_q;
      port_q   <= grant_port[channel];
      hdr_q    <= next_hdr;
      data_q   <= next_data;
      dw_len_q <= next_dw_len;
      pseq_q   <= next_pseq;
      cseq_q   <= next_cseq;
      plast_q  <= next_plast;
    end

    assign chan_valid[channel]  = valid_q;
    assign chan_sop[channel]    = sop_q;
    assign chan_eop[channel]    = eop_q;
    assign chan_class[channel]  = class_q;
    assign chan_port[channel]   = port_q;
    assign chan_hdr[channel]    = hdr_q;
    assign chan_data[channel]   = data_q;
    assign chan_dw_len[channel] = dw_len_q;
    assign chan_pseq[channel]   = pseq_q;
    assign chan_cseq[channel]   = cseq_q;
    assign chan_plast[channel]  = plast_q;
  end

  // -------------------------------------------------------------------------
  // Checks
  // -------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst_n && check_en) begin
      consumed_is_granted : assert (consumed_q == (grant_q[0] | grant_q[1]));
      read_slot_is_head   : assert (read_slot_n_q == ~rd_ptr_q);
      select_is_grant     : assert (select_n_q[0] == ~grant_q[0] && select_n_q[1] == ~grant_q[1]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && check_en) begin
      one_port_one_channel : assert ((grant_q[0] & grant_q[1]) == '0
                                     && (!busy_q[0] || !busy_q[1] || owner_q[0] != owner_q[1]));
    end
  end

  for (genvar channel = 0; channel < CHANNELS; channel++) begin : gen_channel_check
    // A started packet carries on with the owner's beats, never a new first beat
    always_ff @(posedge clk) begin
      if (rst_n && check_en) begin
        packet_continues : assert (!grant_valid[channel] || start_q[channel] == granted_sop[channel]);
      end
    end
  end

  for (genvar port = 0; port < PORTS; port++) begin : gen_port_check
    // A first beat waiting at a buffer head always finds a credit of its
    // class on some channel, so it waits for a free channel at most, never
    // for credit. A beat moving now has taken its credit already.
    always_ff @(posedge clk) begin
      if (rst_n && check_en) begin
        picked_never_refused : assert (
          !(count_q[port] != 2'd0 && slot_sop[port][rd_ptr_q[port]] && !consumed[port])
          || credit_free[0][slot_class[port][rd_ptr_q[port]]]
          || credit_free[1][slot_class[port][rd_ptr_q[port]]]);

        first_beat_on_lent_credit : assert (
          !(accept[port] && disp_sop[port])
          || (in_class[port] != 2'd3 && lent_q[port][in_class[port]] != 2'd0));
      end
    end

    // A credit pulse that no waiting TLP asked for was lent ahead, which
    // needs the port enabled two cycles before the pulse
    for (genvar class_index = 0; class_index < CLASSES; class_index++) begin : gen_class_check
      ahead_lend_follows_enable : assert property (
        @(posedge clk) disable iff (!rst_n || !check_en)
        lend_q[port][class_index] && $past(lent_q[port][class_index]) >= $past(need_q[port][class_index])
        |-> $past(cfg_enable[port], 2)
      );
    end
  end

endmodule
