// ---------------------------------------------------------------------------
// ozieri_tl_tb.sv
// Self-checking top-level testbench of ozieri_tl
// ---------------------------------------------------------------------------
module ozieri_tl_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import ref_model_pkg::*;
  import tlp_factory_pkg::*;
  import link_partner_pkg::*;
  import ring_stop_pkg::*;
  import tag_writer_pkg::*;

  // =========================================================================
  // Bench constants
  // =========================================================================
  localparam real    PCLK_PERIOD_NS   = 10.0;
  localparam int     SETTLE_CYCLES    = 8;
  localparam int     RESET_CYCLES     = 16;
  localparam int     RESET_GRACE      = 4;
  localparam int     FABRIC_CREDITS   = 8;
  localparam int     READY_TIMEOUT    = 64;
  localparam int     WINDOW_DEPTH     = 16;
  localparam int     WINDOW_NP_CAP    = 12;
  localparam int     CREDIT_TO_FABRIC = 20;   // fabric credit pulse to the first beat of a TLP waiting for it
  localparam int     TAKEN_TO_FABRIC  = 3;    // last beat taken from an idle port to the same beat on an idle channel
  localparam int     ARRIVAL_TO_LIMIT = 5;    // TLP's last beat at flit_ to the first rise of its data limit at the cap
  localparam int     IDLE_LATENCY     = 16;   // last flit beat at the top input to the header at the fabric output

  // APB register map
  localparam bit [11:0] REG_ID          = 12'h000;
  localparam bit [11:0] REG_SCRATCH     = 12'h004;
  localparam bit [11:0] REG_CORE        = 12'h008;
  localparam bit [11:0] REG_PORT_CFG    = 12'h010;
  localparam bit [11:0] REG_PORT_STS    = 12'h020;
  localparam bit [11:0] REG_MALFORMED   = 12'h030;
  localparam bit [11:0] REG_FAB_CREDITS = 12'h040;
  localparam bit [11:0] REG_UNMAPPED    = 12'h0FC;
  localparam bit [31:0] ID_VALUE        = 32'h4F5A_0100;
  localparam int        CFG_ENABLE      = 0;
  localparam int        CFG_CAP_LSB     = 8;
  localparam int        STS_IDLE        = 0;
  localparam int        STS_OVERFLOW    = 1;
  localparam int        STS_HDR_LSB     = 8;
  localparam int        STS_DATA_LSB    = 16;
  localparam int        HDR_CAP_RESET   = 30;

  // ring-stop holds
  typedef enum int {
    HOLD_NONE,
    HOLD_RANDOM,
    HOLD_CHANNEL0
  } hold_mode_e;

  // edges from rst_n rising to each ready output
  localparam int        FAB_READY_EDGE  = 4;
  localparam int        PORT_READY_EDGE = 6;

  // =========================================================================
  // DUT connections
  // =========================================================================
  logic         clk;
  logic         rst_n;
  logic         pclk;
  logic         presetn;
  logic         test_mode;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;
  logic         scan_phase;

  logic         flit_valid [NUM_PORTS];
  logic [511:0] flit_data  [NUM_PORTS];
  logic         fc_ready   [NUM_PORTS];
  logic [7:0]   fc_ph      [NUM_PORTS];
  logic [7:0]   fc_nph     [NUM_PORTS];
  logic [7:0]   fc_cplh    [NUM_PORTS];
  logic [11:0]  fc_pd      [NUM_PORTS];
  logic [11:0]  fc_npd     [NUM_PORTS];
  logic [11:0]  fc_cpld    [NUM_PORTS];

  logic         fab_valid  [NUM_CHANNELS];
  logic         fab_sop    [NUM_CHANNELS];
  logic         fab_eop    [NUM_CHANNELS];
  logic [1:0]   fab_class  [NUM_CHANNELS];
  logic [1:0]   fab_port   [NUM_CHANNELS];
  logic [255:0] fab_hdr    [NUM_CHANNELS];
  logic [511:0] fab_data   [NUM_CHANNELS];
  logic [6:0]   fab_dw_len [NUM_CHANNELS];
  logic [7:0]   fab_pseq   [NUM_CHANNELS];
  logic [7:0]   fab_cseq   [NUM_CHANNELS];
  logic [7:0]   fab_plast  [NUM_CHANNELS];
  logic [63:0]  fab_route  [NUM_CHANNELS];
  logic         fab_crd_p  [NUM_CHANNELS];
  logic         fab_crd_np [NUM_CHANNELS];
  logic         fab_crd_cpl[NUM_CHANNELS];
  logic         fab_ready;

  logic         tagw_valid;
  logic [9:0]   tagw_tag;
  logic [63:0]  tagw_data;
  logic         tagw_ready;

  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;

  ozieri_tl dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .pclk           (pclk),
    .presetn        (presetn),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .scan_phase     (scan_phase),
    .flit_p0_valid  (flit_valid[0]),
    .flit_p0_data   (flit_data[0]),
    .flit_p1_valid  (flit_valid[1]),
    .flit_p1_data   (flit_data[1]),
    .flit_p2_valid  (flit_valid[2]),
    .flit_p2_data   (flit_data[2]),
    .flit_p3_valid  (flit_valid[3]),
    .flit_p3_data   (flit_data[3]),
    .fc_p0_ready    (fc_ready[0]),
    .fc_p0_ph       (fc_ph[0]),
    .fc_p0_nph      (fc_nph[0]),
    .fc_p0_cplh     (fc_cplh[0]),
    .fc_p0_pd       (fc_pd[0]),
    .fc_p0_npd      (fc_npd[0]),
    .fc_p0_cpld     (fc_cpld[0]),
    .fc_p1_ready    (fc_ready[1]),
    .fc_p1_ph       (fc_ph[1]),
    .fc_p1_nph      (fc_nph[1]),
    .fc_p1_cplh     (fc_cplh[1]),
    .fc_p1_pd       (fc_pd[1]),
    .fc_p1_npd      (fc_npd[1]),
    .fc_p1_cpld     (fc_cpld[1]),
    .fc_p2_ready    (fc_ready[2]),
    .fc_p2_ph       (fc_ph[2]),
    .fc_p2_nph      (fc_nph[2]),
    .fc_p2_cplh     (fc_cplh[2]),
    .fc_p2_pd       (fc_pd[2]),
    .fc_p2_npd      (fc_npd[2]),
    .fc_p2_cpld     (fc_cpld[2]),
    .fc_p3_ready    (fc_ready[3]),
    .fc_p3_ph       (fc_ph[3]),
    .fc_p3_nph      (fc_nph[3]),
    .fc_p3_cplh     (fc_cplh[3]),
    .fc_p3_pd       (fc_pd[3]),
    .fc_p3_npd      (fc_npd[3]),
    .fc_p3_cpld     (fc_cpld[3]),
    .fab_c0_valid   (fab_valid[0]),
    .fab_c0_sop     (fab_sop[0]),
    .fab_c0_eop     (fab_eop[0]),
    .fab_c0_class   (fab_class[0]),
    .fab_c0_port    (fab_port[0]),
    .fab_c0_hdr     (fab_hdr[0]),
    .fab_c0_data    (fab_data[0]),
    .fab_c0_dw_len  (fab_dw_len[0]),
    .fab_c0_pseq    (fab_pseq[0]),
    .fab_c0_cseq    (fab_cseq[0]),
    .fab_c0_plast   (fab_plast[0]),
    .fab_c0_route   (fab_route[0]),
    .fab_c0_crd_p   (fab_crd_p[0]),
    .fab_c0_crd_np  (fab_crd_np[0]),
    .fab_c0_crd_cpl (fab_crd_cpl[0]),
    .fab_c1_valid   (fab_valid[1]),
    .fab_c1_sop     (fab_sop[1]),
    .fab_c1_eop     (fab_eop[1]),
    .fab_c1_class   (fab_class[1]),
    .fab_c1_port    (fab_port[1]),
    .fab_c1_hdr     (fab_hdr[1]),
    .fab_c1_data    (fab_data[1]),
    .fab_c1_dw_len  (fab_dw_len[1]),
    .fab_c1_pseq    (fab_pseq[1]),
    .fab_c1_cseq    (fab_cseq[1]),
    .fab_c1_plast   (fab_plast[1]),
    .fab_c1_route   (fab_route[1]),
    .fab_c1_crd_p   (fab_crd_p[1]),
    .fab_c1_crd_np  (fab_crd_np[1]),
    .fab_c1_crd_cpl (fab_crd_cpl[1]),
    .fab_ready      (fab_ready),
    .tagw_valid     (tagw_valid),
    .tagw_tag       (tagw_tag),
    .tagw_data      (tagw_data),
    .tagw_ready     (tagw_ready),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr)
  );

  apb_driver u_apb (
    .pclk    (pclk),
    .psel    (apb_psel),
    .penable (apb_penable),
    .pwrite  (apb_pwrite),
    .paddr   (apb_paddr),
    .pwdata  (apb_pwdata),
    .prdata  (apb_prdata),
    .pready  (apb_pready),
    .pslverr (apb_pslverr)
  );

  // =========================================================================
  // Bench state
  // =========================================================================
  string       test_name;
  int          seed;
  real         period_ns;
  real         run_period_ns;
  real         prologue_ns;
  real         drive_delay;

  ref_model    model;
  rng          random;
  tlp_factory  factory;
  link_partner partner [NUM_PORTS];
  ring_stop    ring;
  tag_writer   tags;

  bit          stepping;
  bit          clocks_running;
  bit          finished;
  longint      clock_count;
  longint      watchdog_cycles;
  longint      watchdog_base;
  int          loop_cycles;
  bit          core_reset_pin;
  bit          reset_fault_seen;
  int          generate_left   [NUM_PORTS];
  profile_e    generate_profile[NUM_PORTS];
  bit          port_enabled    [NUM_PORTS];
  hold_mode_e  hold_mode;
  bit          fc_ready_before [NUM_PORTS];
  bit          fab_ready_before;
  bit          tagw_ready_before;
  longint      release_cycle;
  bit [63:0]   last_port_bits  [NUM_PORTS];
  bit [2047:0] last_top_bits;
  int          train_port;
  longint      train_first;
  longint      train_last;
  int          train_beats;
  int          trace_port;
  int          trace_class;
  bit [11:0]   trace_limit     [longint];

  // =========================================================================
  // Clocks
  // =========================================================================
  // +prologue_ns=P runs the core clock at P ns through reset and
  // configuration, and at period_ns from test mode on (enter_test_mode).
  // The shift workload takes the shift period there, so that the
  // partitions' clock never runs faster than the shift mode's period.
  initial begin
    clk = 0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    run_period_ns = period_ns;
    if ($value$plusargs("prologue_ns=%f", prologue_ns))
      period_ns = prologue_ns;
    else
      prologue_ns = 0.0;
    drive_delay = period_ns / 10.0;
    forever begin
      #(period_ns / 2.0);
      if (clocks_running || clk)
        clk = ~clk;
    end
  end

  initial begin
    pclk = 0;
    #(PCLK_PERIOD_NS / 4.0);
    forever begin
      #(PCLK_PERIOD_NS / 2.0);
      if (clocks_running || pclk)
        pclk = ~pclk;
    end
  end

  // =========================================================================
  // Cycle step
  // =========================================================================
  // Everything is driven a tenth of a period after the rising edge from the
  // outputs of that cycle, so a valid and its ready are judged in the same
  // cycle, as the DUT sees them.
  always @(posedge clk) begin
    #(drive_delay);
    if (stepping)
      step();
  end

  // watchdog on raw clock edges, so it also covers the scan run
  always @(posedge clk) begin
    clock_count++;
    if (clock_count - watchdog_base > watchdog_cycles && !finished) begin
      model.fail($sformatf("watchdog: run still going after %0d cycles", watchdog_cycles));
      finish_run();
    end
  end

  task automatic step();
    fab_beat_t beats  [NUM_CHANNELS];
    bit        credit [NUM_CHANNELS][3];
    bit [7:0]  limit_hdr  [3];
    bit [11:0] limit_data [3];
    bit        valid;
    bit [511:0] data;
    bit [9:0]  tag;
    bit [63:0] value;

    model.cycle++;
    if (model.cycle < SETTLE_CYCLES)
      return;

    // ready outputs rise on their edges after the release
    for (int k = 0; k < NUM_PORTS; k++) begin
      if (fc_ready[k] && !fc_ready_before[k])
        check_rise($sformatf("fc_p%0d_ready", k), PORT_READY_EDGE);
      fc_ready_before[k] = fc_ready[k];
    end
    if (fab_ready && !fab_ready_before)
      check_rise("fab_ready", FAB_READY_EDGE);
    if (tagw_ready && !tagw_ready_before)
      check_rise("tagw_ready", FAB_READY_EDGE);
    fab_ready_before  = fab_ready;
    tagw_ready_before = tagw_ready;

    // nothing accepted while the core is in reset
    if (core_reset_pin && model.cycle >= model.quiet_from)
      check_quiet_in_reset();

    // fabric
    for (int j = 0; j < NUM_CHANNELS; j++) begin
      beats[j].valid  = fab_valid[j];
      beats[j].sop    = fab_sop[j];
      beats[j].eop    = fab_eop[j];
      beats[j].cls    = fab_class[j];
      beats[j].port   = fab_port[j];
      beats[j].dw_len = fab_dw_len[j];
      beats[j].pseq   = fab_pseq[j];
      beats[j].cseq   = fab_cseq[j];
      beats[j].plast  = fab_plast[j];
      beats[j].hdr    = fab_hdr[j];
      beats[j].data   = fab_data[j];
      beats[j].route  = fab_route[j];
    end
    for (int j = 0; j < NUM_CHANNELS; j++)
      if (fab_valid[j] && fab_port[j] == train_port) begin
        if (train_beats == 0)
          train_first = model.cycle;
        train_last = model.cycle;
        train_beats++;
      end
    if (trace_port >= 0)
      trace_limit[model.cycle] = data_limit(trace_port, trace_class);
    schedule_holds();
    ring.step(fab_ready && !model.link_down, beats, credit);
    for (int j = 0; j < NUM_CHANNELS; j++) begin
      fab_crd_p[j]   = credit[j][CLASS_P];
      fab_crd_np[j]  = credit[j][CLASS_NP];
      fab_crd_cpl[j] = credit[j][CLASS_CPL];
    end

    // traffic sources and link partners
    for (int k = 0; k < NUM_PORTS; k++) begin
      while (generate_left[k] > 0 && model.pending[k].size() < 24) begin
        model.enqueue(k, factory.random_tlp(generate_profile[k]));
        generate_left[k]--;
      end
      limit_hdr[CLASS_P]    = fc_ph[k];
      limit_hdr[CLASS_NP]   = fc_nph[k];
      limit_hdr[CLASS_CPL]  = fc_cplh[k];
      limit_data[CLASS_P]   = fc_pd[k];
      limit_data[CLASS_NP]  = fc_npd[k];
      limit_data[CLASS_CPL] = fc_cpld[k];
      partner[k].step(fc_ready[k], limit_hdr, limit_data, valid, data);
      partner[k].check_usage(limit_hdr, limit_data);
      flit_valid[k] = valid;
      flit_data[k]  = data;
    end

    // tag table writes
    tags.step(tagw_ready, valid, tag, value);
    tagw_valid = valid;
    tagw_tag   = tag;
    tagw_data  = value;
  endtask

  function automatic void check_rise(string name, int edge_number);
    if (release_cycle >= 0 && model.cycle != release_cycle + edge_number)
      model.fail($sformatf("%s rose %0d edges after rst_n, expected %0d", name, model.cycle - release_cycle,
                           edge_number));
  endfunction

  task automatic check_quiet_in_reset();
    if (reset_fault_seen)
      return;
    for (int k = 0; k < NUM_PORTS; k++) begin
      if (fc_ready[k])
        fail_once($sformatf("fc_p%0d_ready high while the core is in reset", k));
      if (fc_ph[k] != 0 || fc_nph[k] != 0 || fc_cplh[k] != 0 || fc_pd[k] != 0 || fc_npd[k] != 0 || fc_cpld[k] != 0)
        fail_once($sformatf("fc_p%0d limits not zero while the core is in reset", k));
    end
    if (fab_ready)
      fail_once("fab_ready high while the core is in reset");
    if (tagw_ready)
      fail_once("tagw_ready high while the core is in reset");
    for (int j = 0; j < NUM_CHANNELS; j++)
      if (fab_valid[j])
        fail_once($sformatf("fab_c%0d_valid high while the core is in reset", j));
  endtask

  function automatic void fail_once(string message);
    model.fail(message);
    reset_fault_seen = 1;
  endfunction

  // Random holds, or channel 0 stalled: delivery held, then credits withheld
  function automatic void schedule_holds();
    int j;
    int c;
    int phase;

    case (hold_mode)
      HOLD_RANDOM: begin
        if (model.cycle % 48 == 0) begin
          j = random.below(NUM_CHANNELS);
          c = random.below(3);
          ring.hold[j][c] = !ring.hold[j][c];
          if (random.chance(25))
            for (int i = 0; i < NUM_CHANNELS; i++)
              for (int n = 0; n < 3; n++)
                ring.hold[i][n] = 0;
        end
      end
      HOLD_CHANNEL0: begin
        phase = int'((model.cycle / 300) % 4);
        for (int n = 0; n < 3; n++) begin
          ring.hold[0][n]         = (phase == 0);
          ring.grant_enable[0][n] = (phase != 2);
        end
      end
      default: ;
    endcase
  endfunction

  // =========================================================================
  // Helpers
  // =========================================================================
  task automatic wait_cycles(int count);
    repeat (count)
      @(posedge clk);
  endtask

  function automatic bit quiet();
    if (model.inside_count() != 0 || ring.held_count() != 0)
      return 0;
    for (int k = 0; k < NUM_PORTS; k++)
      if (!partner[k].idle())
        return 0;
    return 1;
  endfunction

  task automatic drain(int timeout, string what);
    int waited;
    for (int k = 0; k < NUM_PORTS; k++)
      generate_left[k] = 0;
    waited = 0;
    while (!quiet()) begin
      @(posedge clk);
      waited++;
      if (waited > timeout) begin
        model.fail($sformatf("%s: traffic still inside after %0d cycles", what, timeout));
        model.report_stuck(6);
        return;
      end
    end
  endtask

  task automatic wait_emitted(tlp_item x, int timeout, string what);
    int waited;
    waited = 0;
    while (x.state == TLP_PENDING || x.state == TLP_SENT) begin
      @(posedge clk);
      waited++;
      if (waited > timeout) begin
        model.fail($sformatf("%s: not on the fabric after %0d cycles: %s", what, timeout, x.describe()));
        return;
      end
    end
  endtask

  task automatic wait_ready(int timeout);
    int  waited;
    bit  all_up;
    waited = 0;
    forever begin
      all_up = fab_ready && tagw_ready;
      for (int k = 0; k < NUM_PORTS; k++)
        all_up &= fc_ready[k];
      if (all_up)
        return;
      @(posedge clk);
      waited++;
      if (waited > timeout) begin
        model.fail($sformatf("ready outputs not high %0d cycles after reset", timeout));
        return;
      end
    end
  endtask

  function automatic tlp_item send(int port, tlp_item x);
    model.enqueue(port, x);
    return x;
  endfunction

  function automatic bit generating();
    for (int k = 0; k < NUM_PORTS; k++)
      if (generate_left[k] > 0)
        return 1;
    return 0;
  endfunction

  function automatic void start_traffic(int port, profile_e profile, int count);
    generate_profile[port] = profile;
    generate_left[port]    = count;
  endfunction

  // Limits of a port by class, and the credits its partner holds
  function automatic bit [7:0] hdr_limit(int port, int cls);
    return (cls == CLASS_P) ? fc_ph[port] : (cls == CLASS_NP) ? fc_nph[port] : fc_cplh[port];
  endfunction

  function automatic bit [11:0] data_limit(int port, int cls);
    return (cls == CLASS_P) ? fc_pd[port] : (cls == CLASS_NP) ? fc_npd[port] : fc_cpld[port];
  endfunction

  function automatic int header_room(int port, int cls);
    return partner[port].room_hdr(cls, hdr_limit(port, cls));
  endfunction

  function automatic int data_room(int port, int cls);
    return partner[port].room_data(cls, data_limit(port, cls));
  endfunction

  // ---------------------------------------------------------------------
  // APB
  // ---------------------------------------------------------------------
  function automatic bit [11:0] port_reg(bit [11:0] base, int index);
    return base + 12'(4 * index);
  endfunction

  function automatic bit [31:0] port_cfg(bit enable, int cap);
    return (32'(cap) << CFG_CAP_LSB) | (32'(enable) << CFG_ENABLE);
  endfunction

  // The APB port has no wait states outside its reset.
  task automatic apb_access(bit write, bit [11:0] address, bit [31:0] value, output bit [31:0] read_value,
                            input bit expect_error = 0, input bit may_wait = 0);
    bit error;
    bit timeout;
    if (write)
      u_apb.write(address, value, error, timeout);
    else
      u_apb.read(address, read_value, error, timeout);
    if (timeout)
      model.fail($sformatf("APB %s %03h: no pready", write ? "write" : "read", address));
    else if (error != expect_error)
      model.fail($sformatf("APB %s %03h: pslverr %0d, expected %0d", write ? "write" : "read", address,
                           error, expect_error));
    if (!may_wait && u_apb.last_wait != 0)
      model.fail($sformatf("APB %s %03h: %0d wait states", write ? "write" : "read", address, u_apb.last_wait));
  endtask

  task automatic apb_write(bit [11:0] address, bit [31:0] value);
    bit [31:0] unused;
    apb_access(1, address, value, unused);
  endtask

  task automatic apb_read(bit [11:0] address, output bit [31:0] value);
    apb_access(0, address, 0, value);
  endtask

  task automatic enable_port(int port, bit enable);
    apb_write(port_reg(REG_PORT_CFG, port), port_cfg(enable, HDR_CAP_RESET));
    port_enabled[port] = enable;
  endtask

  // Status is a snapshot up to 8 pclk cycles old, so the caller lets it
  // settle first.
  task automatic check_port_status(int port, int malformed_expected, string what);
    bit [31:0] value;
    apb_read(port_reg(REG_MALFORMED, port), value);
    if (value != malformed_expected)
      model.fail($sformatf("%s: port %0d MALFORMED %0d, expected %0d", what, port, value, malformed_expected));
    apb_read(port_reg(REG_PORT_STS, port), value);
    if (value[STS_OVERFLOW])
      model.fail($sformatf("%s: port %0d sts_overflow set", what, port));
    if (!value[STS_IDLE])
      model.fail($sformatf("%s: port %0d sts_idle low with nothing inside", what, port));
    if (value[STS_HDR_LSB +: 8] != 0 || value[STS_DATA_LSB +: 10] != 0)
      model.fail($sformatf("%s: port %0d sts_hdr_used %0d sts_data_used %0d with nothing inside",
                           what, port, value[STS_HDR_LSB +: 8], value[STS_DATA_LSB +: 10]));
  endtask

  // While a class is blocked and nothing moves, the slots and cells in use
  // are those of the TLPs still inside.
  task automatic check_port_usage(string what);
    bit [31:0] value;
    int        headers;
    int        cells;
    wait_cycles(200);
    repeat (10)
      @(posedge pclk);
    for (int k = 0; k < NUM_PORTS; k++) begin
      headers = model.in_flight[k].size();
      cells   = 0;
      foreach (model.in_flight[k][i])
        cells += model.in_flight[k][i].data_cells;
      apb_read(port_reg(REG_PORT_STS, k), value);
      if (value[STS_HDR_LSB +: 8] != headers || value[STS_DATA_LSB +: 10] != cells || value[STS_IDLE] != (headers == 0))
        model.fail($sformatf("%s: port %0d sts_hdr_used %0d sts_data_used %0d sts_idle %0d, expected %0d %0d %0d",
                             what, k, value[STS_HDR_LSB +: 8], value[STS_DATA_LSB +: 10], value[STS_IDLE],
                             headers, cells, headers == 0));
    end
  endtask

  // FAB_CREDITS never shows more credits than the ring stop has out.
  task automatic check_fabric_credits(string what);
    bit [31:0] value;
    for (int j = 0; j < NUM_CHANNELS; j++) begin
      apb_read(port_reg(REG_FAB_CREDITS, j), value);
      for (int c = 0; c < 3; c++)
        if (value[8*c +: 8] > ring.given[j][c] - ring.received[j][c])
          model.fail($sformatf("%s: FAB_CREDITS of channel %0d shows %0d %s credits, the ring stop lent %0d",
                               what, j, value[8*c +: 8], class_name(c), ring.given[j][c] - ring.received[j][c]));
    end
  endtask

  // ---------------------------------------------------------------------
  // Credits back home: every class of every enabled port at its cap
  // ---------------------------------------------------------------------
  task automatic check_credits_home(string what);
    int room;
    wait_cycles(FC_LOOP_CYCLES + 64);
    for (int k = 0; k < NUM_PORTS; k++) begin
      if (!port_enabled[k])
        continue;
      for (int c = 0; c < 3; c++) begin
        room = header_room(k, c);
        if (room != HDR_CAP[c])
          model.fail($sformatf("%s: port %0d holds %0d %s header credits when idle, expected %0d",
                               what, k, room, class_name(c), HDR_CAP[c]));
        room = data_room(k, c);
        if (room != DATA_CAP[c])
          model.fail($sformatf("%s: port %0d holds %0d %s data credits when idle, expected %0d",
                               what, k, room, class_name(c), DATA_CAP[c]));
      end
    end
  endtask

  task automatic check_idle(string what);
    drain(6000, what);
    check_credits_home(what);
    repeat (10)
      @(posedge pclk);
    for (int k = 0; k < NUM_PORTS; k++)
      if (port_enabled[k])
        check_port_status(k, model.malformed[k], what);
  endtask

  // ---------------------------------------------------------------------
  // Tags
  // ---------------------------------------------------------------------
  // Tags in a fixed order that covers all ten index bits early; the first
  // ones are the pool that completions use, the rest are spares.
  function automatic int tag_order(int n);
    return (n * 389 + 17) % TAG_ENTRIES;
  endfunction

  function automatic int spare_tag(int n);
    return tag_order(model.tag_pool.size() + n);
  endfunction

  function automatic int pool_tag(int n);
    return model.tag_pool[n % model.tag_pool.size()];
  endfunction

  task automatic load_tags(int count);
    int waited;
    for (int n = 0; n < count; n++) begin
      tags.write_random(tag_order(n));
      model.tag_pool.push_back(tag_order(n));
    end
    waited = 0;
    while (tags.busy()) begin
      @(posedge clk);
      waited++;
      if (waited > 4 * count + 100) begin
        model.fail("tag writes not taken");
        return;
      end
    end
  endtask

  // =========================================================================
  // Reset
  // =========================================================================
  task automatic reset_all();
    rst_n     = 0;
    presetn   = 0;
    test_mode = 0;
    scan_en   = 0;
    scan_in   = 0;
    repeat (4)
      @(posedge pclk);
    // The design's own assertions start once the reset has reached every
    // register. From a random start the core reset synchronizer can read
    // released at the first edge, with its own state still random.
    $asserton(0, dut);
    #1;
    presetn = 1;
    wait_cycles(RESET_CYCLES);
    #(period_ns * 0.3);
    rst_n          = 1;
    core_reset_pin = 0;
    release_cycle  = model.cycle;
    wait_ready(READY_TIMEOUT);
  endtask

  // Core reset alone, asserted and released between clock edges
  task automatic pulse_core_reset(int cycles);
    #(period_ns * 0.3);
    rst_n            = 0;
    core_reset_pin   = 1;
    reset_fault_seen = 0;
    model.core_reset_begin(RESET_GRACE);
    wait_cycles(cycles);
    #(period_ns * 0.3);
    rst_n           = 1;
    core_reset_pin  = 0;
    model.link_down = 0;
    release_cycle   = model.cycle;
    wait_ready(READY_TIMEOUT);
  endtask

  task automatic configure();
    for (int k = 0; k < NUM_PORTS; k++)
      enable_port(k, 1);
  endtask

  // =========================================================================
  // Finish
  // =========================================================================
  function automatic void finish_run();
    finished = 1;
    for (int k = 0; k < NUM_PORTS; k++)
      $display("port %0d: %0d TLPs sent, %0d delivered, %0d malformed", k, model.sent[k], model.delivered[k],
               model.malformed[k]);
    if (model.lost > 0)
      $display("%0d TLPs inside at the core reset", model.lost);
    $display("FIGURE cycles %0d", model.cycle);
    if (model.errors == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL %s: %0d checks failed", test_name, model.errors);
    end
    $finish;
  endfunction

  // =========================================================================
  // Test: directed TLPs of every type, one at a time into empty queues
  // =========================================================================
  task automatic run_directed();
    tlp_item x;
    tlp_item group[$];
    int      port;
    int      cases;
    bit [63:0] fresh;

    watchdog_cycles = 9000;
    load_tags(64);
    single_posted_credits();

    // one of every type, with OHC and trailer variants
    group.push_back(factory.build(T_MRD32,  1));
    group.push_back(factory.build(T_MRD64, 16, OHC_A));
    group.push_back(factory.build(T_MRD64,  4, OHC_E4));
    group.push_back(factory.build(T_MWR32,  1));
    group.push_back(factory.build(T_MWR32, 16));
    group.push_back(factory.build(T_MWR32, 17, OHC_E1));
    group.push_back(factory.build(T_MWR64, 64));
    group.push_back(factory.build(T_MWR64, 33, 0, 1));
    group.push_back(factory.build(T_MWR64,  2, 0, 0, ATTR_RO | ATTR_IDO | ATTR_NS, 7));
    group.push_back(factory.build(T_IORD,   1));
    group.push_back(factory.build(T_IOWR,   1));
    group.push_back(factory.build(T_CFGRD0, 1));
    group.push_back(factory.build(T_CFGRD1, 1, OHC_B));
    group.push_back(factory.build(T_CFGWR0, 1));
    group.push_back(factory.build(T_CFGWR1, 1, 0, 1));
    group.push_back(factory.build(T_CPL,    0, 0, 0, 0, 0, 16'h0100, pool_tag(3)));
    group.push_back(factory.build(T_CPLD,   1, 0, 0, 0, 0, 16'h0100, pool_tag(4)));
    group.push_back(factory.build(T_CPLD,  32, OHC_C, 0, 0, 0, 16'h0100, pool_tag(5)));
    group.push_back(factory.build(T_CPLD,  64, OHC_E4, 0, 0, 0, 16'h0100, pool_tag(6)));
    group.push_back(factory.build(T_CPLLK,  0, 0, 0, 0, 0, 16'h0100, pool_tag(7)));
    group.push_back(factory.build(T_CPLDLK, 8, 0, 1, 0, 0, 16'h0100, pool_tag(8)));
    group.push_back(factory.build(T_MSG,    0));
    group.push_back(factory.build(T_MSG + 8'd5, 0, OHC_E2));
    group.push_back(factory.build(T_MSGD,   4));
    group.push_back(factory.build(T_MSGD + 8'd7, 64, OHC_A | OHC_B | OHC_C | OHC_E1));
    group.push_back(factory.build(T_MWR32, 64, OHC_E4 | OHC_A));
    cases = group.size();
    for (int i = 0; i < cases; i++) begin
      port    = i % NUM_PORTS;
      x       = send(port, group[i]);
      x.timed = 1;
      wait_emitted(x, 400, "single TLP");
      drain(400, "single TLP");
      wait_cycles(8);
    end

    // Two reads at one port, in one flit and in the next, the first early and
    // late in its flit. The second finds the port's second ahead credit, so
    // both keep the empty-queue latency.
    partner[0].strict_order = 1;
    begin
      int      padding [4][2] = '{'{0, 0}, '{45, 0}, '{0, 55}, '{45, 7}};
      int      flit_gap [4]   = '{0, 0, 4, 4};
      tlp_item first;
      tlp_item second;
      tlp_item pair [2];
      for (int i = 0; i < 4; i++) begin
        if (padding[i][0] > 0)
          void'(send(0, factory.nop(padding[i][0])));
        first = send(0, factory.build(T_MRD64, 1));
        if (padding[i][1] > 0)
          void'(send(0, factory.nop(padding[i][1])));
        second = send(0, factory.build(T_MRD64, 1));
        pair = '{first, second};
        wait_emitted(second, 400, "second of two reads");
        drain(400, "two reads");
        wait_cycles(8);
        if (second.last_beat_cycle - first.last_beat_cycle != flit_gap[i])
          model.fail($sformatf("bench: two reads %0d cycles apart, expected %0d",
                               second.last_beat_cycle - first.last_beat_cycle, flit_gap[i]));
        foreach (pair[j]) begin
          int latency;
          latency = int'(pair[j].emit_cycle - pair[j].last_beat_cycle);
          model.note($sformatf("port 0: read %0d of two, flit gap %0d, latency %0d cycles", j + 1, flit_gap[i],
                               latency));
          if (latency > IDLE_LATENCY)
            model.fail($sformatf("port 0: read %0d of two, flit gap %0d, latency %0d cycles, expected at most %0d",
                                 j + 1, flit_gap[i], latency, IDLE_LATENCY));
        end
      end
    end
    partner[0].strict_order = 0;

    // one beat completes five cells, two of them in one lane
    for (port = 0; port < NUM_PORTS; port++) begin
      partner[port].strict_order = 1;
      void'(send(port, factory.nop(10)));
      x      = send(port, factory.build(T_MWR32, 5));
      x.note = "20-byte payload across a beat";
      for (int i = 0; i < 3; i++)
        void'(send(port, factory.build(T_MWR32, 1)));
      drain(400, "five cells in one beat");
      partner[port].strict_order = 0;
    end

    // Writes gathered while posted credits are withheld leave one beat a
    // cycle, with no idle cycle between them
    withhold(CLASS_P, 1);
    begin
      tlp_item train[$];
      tlp_item held;
      use_up(3, CLASS_P, 64, held);
      train.push_back(held);
      for (int i = 0; i < 8; i++)
        train.push_back(send(3, factory.build(T_MWR64, 64)));
      foreach (train[i])
        wait_sent(train[i], 600, "train of writes");
      wait_cycles(60);
      train_port  = 3;
      train_beats = 0;
      withhold(CLASS_P, 0);
      foreach (train[i])
        wait_emitted(train[i], 400, "train of writes");
      wait_cycles(8);
      train_port = -1;
      if (train_last - train_first + 1 != train_beats)
        model.fail($sformatf("port 3: %0d beats of a train of writes took %0d cycles on the fabric", train_beats,
                             train_last - train_first + 1));
    end

    // a tag rewritten while idle takes effect, and the index is the low ten bits
    fresh = {random.next()};
    tags.write(pool_tag(2), fresh);
    wait_cycles(4);
    x = send(1, factory.build(T_CPLD, 2, 0, 0, 0, 0, 16'h0100, pool_tag(2)));
    x = send(2, factory.build(T_CPLD, 3, 0, 0, 0, 0, 16'h0100, 14'h2C00 | pool_tag(2)));
    x.note = "tag bits above the table index";
    drain(400, "tag rewrite");

    // the same types back to back across flit boundaries
    for (int i = 0; i < 3 * cases; i++)
      void'(send(i % 2, factory.random_tlp(PROFILE_MIXED)));
    drain(2000, "back to back");

    // A lower header cap takes effect in each class once its credits return
    apb_write(port_reg(REG_PORT_CFG, 3), port_cfg(1, 10));
    repeat (6)
      @(posedge pclk);
    wait_cycles(8);
    begin
      int held [3];
      held[CLASS_P]   = partner[3].room_hdr(CLASS_P, fc_ph[3]);
      held[CLASS_NP]  = partner[3].room_hdr(CLASS_NP, fc_nph[3]);
      held[CLASS_CPL] = partner[3].room_hdr(CLASS_CPL, fc_cplh[3]);
      for (int i = 0; i < held[CLASS_P]; i++)
        void'(send(3, factory.build(T_MWR32, 1)));
      for (int i = 0; i < held[CLASS_NP]; i++)
        void'(send(3, factory.build(T_MRD32, 1)));
      for (int i = 0; i < held[CLASS_CPL]; i++)
        void'(send(3, factory.completion(T_CPL, 0)));
      drain(2000, "header cap 10");
      wait_cycles(FC_LOOP_CYCLES + 64);
      for (int c = 0; c < 3; c++)
        if (header_room(3, c) != hdr_class_cap(c, 10))
          model.fail($sformatf("port 3 holds %0d %s header credits with cfg_hdr_cap 10, expected %0d",
                               header_room(3, c), class_name(c), hdr_class_cap(c, 10)));
    end
    apb_write(port_reg(REG_PORT_CFG, 3), port_cfg(1, HDR_CAP_RESET));
    check_idle("directed");
    check_fabric_credits("directed");

    if (model.latency_samples != cases)
      model.fail($sformatf("latency measured on %0d of %0d TLPs", model.latency_samples, cases));
    $display("FIGURE idle_latency_cycles %0d", model.latency_worst);
  endtask

  // =========================================================================
  // Directed: posted fabric credits one at a time
  // =========================================================================
  // Port 0 is left with no posted credit and an empty window, so that every
  // posted pick waits for a credit that the ring stop returns by hand.
  task automatic single_posted_credits();
    tlp_item held;
    tlp_item first;
    tlp_item second;
    tlp_item write;
    tlp_item other;
    longint  returned;

    // empty window, no posted credit
    withhold(CLASS_P, 1);
    use_up(0, CLASS_P, 1, held);
    ring.return_one(CLASS_P);
    wait_emitted(held, 100, "posted write on a single credit");
    wait_cycles(16);

    // The first write is picked in the cycle the second one enters, which
    // must not leave the second one waiting for the entry just freed.
    ring.return_one(CLASS_P);
    wait_cycles(16);
    first  = send(0, factory.build(T_MWR32, 1));
    second = send(0, factory.build(T_MWR32, 1));
    wait_emitted(first, 100, "first of two writes in one beat");
    if (second.sent_cycle != first.sent_cycle)
      model.fail("bench: the two writes were not sent in one beat");
    wait_cycles(100);
    check_inside({second}, "second write with no posted credit");
    ring.return_one(CLASS_P);
    returned = model.cycle;
    wait_emitted(second, CREDIT_TO_FABRIC, "second write after its credit");
    model.note($sformatf("second write on the fabric %0d cycles after its credit", second.emit_cycle - returned));

    // write and plain completion in one beat
    write = send(0, factory.build(T_MWR32, 1));
    other = send(0, factory.build(T_CPLD, 1, 0, 0, 0, 0, 16'h0100, pool_tag(10)));
    wait_cycles(200);
    if (other.sent_cycle != write.sent_cycle)
      model.fail("bench: the write and the completion were not sent in one beat");
    check_inside({write, other}, "write without a posted credit and the completion in its beat");
    ring.return_one(CLASS_P);
    wait_emitted(write, 100, "write of a write and completion beat");
    wait_emitted(other, 100, "completion of a write and completion beat");

    // plain completion arriving behind a write that has no credit
    write = send(0, factory.build(T_MWR32, 2));
    wait_cycles(100);
    other = send(0, factory.build(T_CPL, 0, 0, 0, 0, 0, 16'h0100, pool_tag(11)));
    wait_cycles(200);
    check_inside({write, other}, "completion with a credit behind a write without one");
    ring.return_one(CLASS_P);
    wait_emitted(write, 100, "write held for its credit");
    wait_emitted(other, 100, "completion behind the held write");

    withhold(CLASS_P, 0);
    drain(400, "single posted credits");
  endtask

  // =========================================================================
  // Test: malformed TLPs dropped, counted and credited back
  // =========================================================================
  task automatic malformed_sequence(int port);
    tlp_item bad[$];
    tlp_item x;

    // header over eight DW
    bad.push_back(factory.build(T_MRD64, 1, OHC_A | OHC_B | OHC_C | OHC_E4));
    bad.push_back(factory.build(T_MWR32, 4, OHC_E4 | OHC_A | OHC_B));
    bad.push_back(factory.build(T_CPLD,  2, OHC_E4 | OHC_A | OHC_B | OHC_C, 0, 0, 0, 16'h0100, pool_tag(1)));

    // payload over 64 DW
    bad.push_back(factory.build(T_MWR32, 65));
    bad.push_back(factory.build(T_MWR64, 100));
    bad.push_back(factory.build(T_CPLD,  80, 0, 0, 0, 0, 16'h0100, pool_tag(2)));
    bad.push_back(factory.build(T_MSGD + 8'd2, 66));

    // trailer size other than none or one DW
    bad.push_back(factory.build(T_MWR32, 3, 0, 2));
    bad.push_back(factory.build(T_MRD32, 1, 0, 7));
    bad.push_back(factory.build(T_CPLD,  5, 0, 4, 0, 0, 16'h0100, pool_tag(3)));
    bad.push_back(factory.build(T_MSGD,  2, 0, 3));

    // reserved types, with and without data, last
    bad.push_back(factory.build(8'h01, 0));
    bad.push_back(factory.build(8'h21, 0));
    bad.push_back(factory.build(8'h0C, 0));
    bad.push_back(factory.build(8'h41, 3));
    bad.push_back(factory.build(8'h61, 2));

    partner[port].strict_order = 1;
    foreach (bad[i]) begin
      if (!bad[i].malformed)
        model.fail($sformatf("bench: case %0d is not malformed: %s", i, bad[i].describe()));
      void'(send(port, factory.build(T_MWR32, 2)));
      x = send(port, bad[i]);
      void'(send(port, factory.build(T_CPLD, 3, 0, 0, 0, 0, 16'h0100, pool_tag(9))));
      void'(send(port, factory.build(T_MRD32, 1)));
    end
  endtask

  task automatic wait_partner_idle(int port, int timeout, string what);
    int waited;
    waited = 0;
    while (!partner[port].idle()) begin
      @(posedge clk);
      waited++;
      if (waited > timeout) begin
        model.fail($sformatf("%s: port %0d partner still busy after %0d cycles", what, port, timeout));
        return;
      end
    end
  endtask

  // Every kind of malformed TLP, and every type the block knows, with its
  // first DW in every DW of a beat, on every port. The partner is idle
  // before each case, so the NOPs ahead of the TLP set its place in beat 0
  // of a new flit. The reserved types that differ from a known request or
  // completion only in the header size bit (type bit 5) go through every
  // place too, since taking one for its neighbour moves every later TLP
  // boundary of the stream.
  localparam byte unsigned KNOWN_TYPES [16] = '{T_MRD32, T_MRD64, T_IORD, T_IOWR, T_CFGRD0, T_CFGRD1, T_CFGWR0,
                                               T_CFGWR1, T_MWR32, T_MWR64, T_MSG + 8'd3, T_MSGD + 8'd6, T_CPL,
                                               T_CPLLK, T_CPLD, T_CPLDLK};
  localparam byte unsigned SIZE_BIT_TYPES [11] = '{8'h22, 8'h23, 8'h24, 8'h25, 8'h62, 8'h64, 8'h65, 8'h2A, 8'h2B,
                                                  8'h6A, 8'h6B};
  localparam int           POSITION_KINDS      = 4 + 16 + 11;

  function automatic bit malformed_kind(int kind);
    return kind < 4 || kind >= 20;
  endfunction

  function automatic tlp_item position_case(int kind, int position);
    byte unsigned t;
    case (kind)
      0: return factory.build(RESERVED_TYPES[position % 6], (position % 6 >= 3) ? 2 : 0);
      1: return factory.build((position % 2) ? T_CPLD : T_MRD64, 1, OHC_A | OHC_B | OHC_E4, 0, 0, 0, 16'h0100,
                              pool_tag(position));
      2: return factory.build((position % 3 == 0) ? T_CFGWR0 : (position % 3 == 1) ? T_MWR64 : T_CPLD,
                              65 + position, 0, 0, 0, 0, 16'h0100, pool_tag(position));
      3: return factory.build((position % 2) ? T_MRD32 : T_MWR32, 2, 0, 2 + position % 6);
      default: begin
        t = (kind < 20) ? KNOWN_TYPES[kind - 4] : SIZE_BIT_TYPES[kind - 20];
        return factory.build(t, t[6] ? 1 + position % 3 : 1, 0, 0, 0, 0, 16'h0100, pool_tag(position));
      end
    endcase
  endfunction

  task automatic type_positions(int port);
    tlp_item x;
    for (int position = 0; position < 16; position++) begin
      for (int kind = 0; kind < POSITION_KINDS; kind++) begin
        wait_partner_idle(port, 400, "types at every position");
        if (position > 0)
          void'(send(port, factory.nop(position)));
        x = position_case(kind, position);
        if (x.malformed != malformed_kind(kind))
          model.fail($sformatf("bench: position case %0d/%0d: %s", position, kind, x.describe()));
        void'(send(port, x));
      end
    end
    wait_partner_idle(port, 400, "types at every position");
  endtask

  // Oversize payloads of every class, with OHC and trailers, at most the
  // data outstanding cap of the class so that the partner can send them
  // within its credits
  function automatic tlp_item oversize_tlp(int cls, int length);
    byte unsigned kind;
    int           ohc;
    case (cls)
      CLASS_NP: kind = (length % 3 == 0) ? T_IOWR : (length % 3 == 1) ? T_CFGWR0 : T_CFGWR1;
      CLASS_P:  kind = (length % 3 == 0) ? T_MWR32 : (length % 3 == 1) ? T_MWR64 : T_MSGD + 8'(length % 8);
      default:  kind = (length % 2 == 0) ? T_CPLD : T_CPLDLK;
    endcase
    ohc = (length % 2 == 0) ? OHC_A | OHC_E2 : OHC_C;
    return factory.build(kind, length, ohc, length % 2, factory.pick_attr(30), random.below(8),
                         factory.pick_requester(), (cls == CLASS_CPL) ? factory.pick_tag() : random.below(16384),
                         factory.pick_completer());
  endfunction

  task automatic oversize_among_traffic();
    int longest;
    int length;
    for (int k = 1; k < NUM_PORTS; k++)
      start_traffic(k, PROFILE_MIXED, 60);
    for (int n = 0; n < 9; n++) begin
      for (int k = 1; k < NUM_PORTS; k++) begin
        int cls;
        cls     = (n + k) % 3;
        longest = DATA_CAP[cls] * 4;
        length  = (n < 3) ? longest : random.range(65, longest);
        void'(send(k, oversize_tlp(cls, length)));
      end
      wait_cycles(30);
    end
    while (generating())
      wait_cycles(16);
    check_idle("oversize malformed among traffic");
  endtask

  task automatic run_malformed();
    watchdog_cycles = 9000;
    load_tags(16);
    fork
      type_positions(0);
      type_positions(1);
      type_positions(2);
      type_positions(3);
    join
    malformed_sequence(1);
    malformed_sequence(3);
    drain(4000, "malformed");
    oversize_among_traffic();

    // One TLP beyond the credits sets the sticky overflow flag, which only a
    // core reset clears. Posted fabric credits are withheld first, so the
    // posted class reaches its maximum and no credit comes back meanwhile.
    withhold(CLASS_P, 1);
    for (int i = 0; i < 80; i++)
      void'(send(0, factory.build(T_MWR32, 1)));
    wait_cycles(400);
    if (model.pending[0].size() == 0)
      model.fail("bench: the posted class of port 0 never ran out of credits");
    else begin
      model.pending[0][0].overdraw = 1;
      partner[0].check_caps        = 0;
      model.unchecked[0]           = 1;
    end
    wait_cycles(100);
    check_register(port_reg(REG_PORT_STS, 0), 32'h1 << STS_OVERFLOW, 32'h1 << STS_OVERFLOW,
                   "PORT_STS of the port whose partner overdrew");
    check_register(port_reg(REG_PORT_STS, 1), 32'h0, 32'h1 << STS_OVERFLOW, "PORT_STS of a port within credits");

    // A payload that needs more data credits than the outstanding cap of
    // its class can never be within the limits, so it sets sts_overflow
    // on its own: non-posted 50 cells of 32, completion 256 of 192 (Length
    // 0) and posted 200 of 192.
    for (int k = 1; k < NUM_PORTS; k++) begin
      tlp_item x;
      case (k)
        1:       x = factory.build(T_CFGWR0, 200, OHC_A, 1);
        2:       x = factory.build(T_CPLD, 1024, 0, 0, 0, 0, 16'h0100, pool_tag(k));
        default: x = factory.build(T_MWR64, 800, OHC_E1, 1);
      endcase
      if (x.data_cells <= DATA_CAP[x.cls])
        model.fail($sformatf("bench: %s fits the data outstanding cap", x.describe()));
      x.overdraw           = 1;
      partner[k].check_caps = 0;
      model.unchecked[k]    = 1;
      void'(send(k, x));
    end
    for (int k = 1; k < NUM_PORTS; k++)
      wait_partner_idle(k, 400, "payload over the outstanding cap");
    wait_cycles(20);
    for (int k = 1; k < NUM_PORTS; k++)
      check_register(port_reg(REG_PORT_STS, k), 32'h1 << STS_OVERFLOW, 32'h1 << STS_OVERFLOW,
                     $sformatf("PORT_STS of port %0d after a payload over its class cap", k));
    withhold(CLASS_P, 0);
    pulse_core_reset(10);
    for (int k = 0; k < NUM_PORTS; k++) begin
      partner[k].check_caps = 1;
      model.unchecked[k]    = 0;
      model.pending[k].delete();
    end
    repeat (10)
      @(posedge pclk);
    for (int k = 0; k < NUM_PORTS; k++)
      check_register(port_reg(REG_PORT_STS, k), 32'h0, 32'h1 << STS_OVERFLOW, "PORT_STS after the core reset");
    wait_cycles(200);
    check_idle("after the overflow reset");
  endtask

  // =========================================================================
  // Test: random traffic of every class on four ports
  // =========================================================================
  task automatic run_random();
    watchdog_cycles = 6000;
    load_tags(256);
    start_traffic(0, PROFILE_MIXED, 260);
    start_traffic(1, PROFILE_MIXED, 260);
    start_traffic(2, PROFILE_SHORT, 400);
    start_traffic(3, PROFILE_MIXED, 200);
    partner[3].idle_flits = 1;
    hold_mode = HOLD_RANDOM;

    // tag writes while traffic runs, to spare entries and to those in use
    while (generating()) begin
      wait_cycles(8);
      if (random.chance(50))
        tags.write_random(spare_tag(random.below(TAG_ENTRIES - model.tag_pool.size())));
      else
        tags.write_random(pool_tag(random.below(model.tag_pool.size())));
    end
    hold_mode = HOLD_NONE;
    for (int j = 0; j < NUM_CHANNELS; j++)
      for (int c = 0; c < 3; c++)
        ring.hold[j][c] = 0;
    partner[3].idle_flits = 0;
    check_idle("random");
  endtask

  // =========================================================================
  // Test: blocked classes never stop posted traffic
  // =========================================================================
  function automatic void withhold(int cls, bit withheld);
    for (int j = 0; j < NUM_CHANNELS; j++)
      ring.grant_enable[j][cls] = !withheld;
  endfunction

  function automatic void withhold_all(bit withheld);
    for (int c = 0; c < 3; c++)
      withhold(c, withheld);
  endfunction

  // Use up the fabric credits of a withheld class, those lent to the ports
  // included, so that no TLP of the class can leave. A spared port keeps any
  // credit lent to it ahead of its traffic.
  task automatic soak(int cls, int spared = -1);
    for (int k = 0; k < NUM_PORTS; k++) begin
      if (k == spared)
        continue;
      for (int i = 0; i < 2 * FABRIC_CREDITS; i++)
        case (cls)
          CLASS_P:  void'(send(k, factory.build(T_MWR32, 1)));
          CLASS_NP: void'(send(k, factory.build(T_MRD32, 1)));
          default:  void'(send(k, factory.completion(T_CPL, 0)));
        endcase
    end
    wait_cycles(200);
  endtask

  // ---------------------------------------------------------------------
  // Fabric credits of one port used up
  // ---------------------------------------------------------------------
  function automatic tlp_item class_tlp(int cls, int dw);
    case (cls)
      CLASS_P:  return factory.build(T_MWR32, dw);
      CLASS_NP: return factory.build(T_MRD32, dw);
      default:  return factory.completion((dw == 0) ? T_CPL : T_CPLD, dw);
    endcase
  endfunction

  task automatic wait_sent(tlp_item x, int timeout, string what);
    int waited;
    waited = 0;
    while (x.state == TLP_PENDING) begin
      @(posedge clk);
      waited++;
      if (waited > timeout) begin
        model.fail($sformatf("%s: partner never sent %s", what, x.describe()));
        return;
      end
    end
  endtask

  // TLPs of a withheld class go one at a time until one stays inside. The
  // port then holds no lent credit of the class and the top has none spare,
  // while the other ports keep any credit lent to them ahead of traffic.
  task automatic use_up(int port, int cls, int dw, output tlp_item held);
    tlp_item x;
    int      waited;

    x = null;
    for (int n = 0; n < 4 * FABRIC_CREDITS; n++) begin
      x = send(port, class_tlp(cls, dw));
      wait_sent(x, 600, "fabric credits used up");
      waited = 0;
      while (x.state == TLP_SENT && waited < 100) begin
        @(posedge clk);
        waited++;
      end
      if (x.state == TLP_SENT) begin
        held = x;
        return;
      end
    end
    model.fail($sformatf("bench: port %0d never ran out of %s fabric credits", port, class_name(cls)));
    held = x;
  endtask

  function automatic void check_inside(tlp_item group[$], string what);
    foreach (group[i])
      if (group[i].state != TLP_SENT)
        model.fail($sformatf("%s: left the block: %s", what, group[i].describe()));
  endfunction

  task automatic run_np_block();
    tlp_item write;
    tlp_item other;
    tlp_item reads[$];

    watchdog_cycles = 15000;
    load_tags(64);
    read_before_later_completion(1);
    reads_in_arrival_order();

    // read then write at one port: the write leaves while the read waits
    withhold(CLASS_NP, 1);
    soak(CLASS_NP);
    reads.push_back(send(0, factory.build(T_MRD32, 1)));
    write = send(0, factory.build(T_MWR32, 8));
    wait_emitted(write, 600, "write behind a blocked read");
    if (reads[0].state == TLP_EMITTED || reads[0].state == TLP_DELIVERED)
      model.fail($sformatf("read left without a fabric credit: %s", reads[0].describe()));

    // 40 reads, then a write and a completion
    for (int i = 0; i < 40; i++)
      void'(send(1, factory.build(T_MRD64, 8)));
    write = send(1, factory.build(T_MWR64, 16));
    other = send(1, factory.completion(T_CPLD, 16));
    wait_emitted(write, 1500, "write behind 40 blocked reads");
    wait_emitted(other, 1500, "completion behind 40 blocked reads");
    check_port_usage("reads blocked");
    withhold(CLASS_NP, 0);
    drain(4000, "reads released");

    // 40 completions, then a write and a read. The read can arrive behind
    // more blocked completions than the joint cap lets in, and a read never
    // enters ahead of an older waiting completion, so only the write must
    // leave while they are blocked.
    withhold(CLASS_CPL, 1);
    soak(CLASS_CPL);
    for (int i = 0; i < 40; i++)
      void'(send(2, factory.completion(T_CPLD, 8)));
    write = send(2, factory.build(T_MWR32, 16));
    other = send(2, factory.build(T_MRD32, 1));
    wait_emitted(write, 1500, "write behind 40 blocked completions");
    withhold(CLASS_CPL, 0);
    wait_emitted(other, 1500, "read behind 40 completions once released");
    drain(4000, "completions released");
    read_beside_completions(2);
    full_window_writes(0);
    completions_past_capped_reads(1);
    completions_before_write();

    // 20 reads and 12 completions fill their window caps, then a write
    withhold(CLASS_NP, 1);
    withhold(CLASS_CPL, 1);
    soak(CLASS_NP);
    soak(CLASS_CPL);
    for (int i = 0; i < 20; i++)
      void'(send(3, factory.build(T_MRD32, 2)));
    for (int i = 0; i < 12; i++)
      void'(send(3, factory.completion(T_CPLD, 4)));
    wait_cycles(300);
    write = send(3, factory.build(T_MWR32, 4));
    wait_emitted(write, 1500, "write behind 20 reads and 12 completions");
    withhold(CLASS_NP, 0);
    withhold(CLASS_CPL, 0);
    check_idle("np_block");
  endtask

  // Reads and completions at both window caps leave one entry, which every
  // write then takes in turn. One completion more than the joint cap waits
  // in its queue, and the writes must enter ahead of it.
  task automatic full_window_writes(int port);
    tlp_item held;
    tlp_item waiting[$];
    tlp_item writes[$];

    withhold(CLASS_NP, 1);
    withhold(CLASS_CPL, 1);
    use_up(port, CLASS_NP, 1, held);
    waiting.push_back(held);
    use_up(port, CLASS_CPL, 4, held);
    waiting.push_back(held);
    for (int i = 1; i < WINDOW_NP_CAP; i++)
      waiting.push_back(send(port, factory.build(T_MRD32, 1)));
    for (int i = 0; i < WINDOW_DEPTH - 1 - WINDOW_NP_CAP; i++)
      waiting.push_back(send(port, factory.completion(T_CPLD, 4)));
    foreach (waiting[i])
      wait_sent(waiting[i], 1500, "reads and completions for a full window");
    wait_cycles(100);

    // writes through the last entry
    writes.push_back(send(port, factory.build(T_MWR32, 4)));
    for (int i = 0; i < 6; i++)
      writes.push_back(send(port, factory.build(T_MWR64, 64)));
    foreach (writes[i])
      wait_emitted(writes[i], 1500, "write through the last free window entry");
    check_inside(waiting, "reads and completions without fabric credits");
    check_port_usage("window full of reads and completions");
    withhold(CLASS_NP, 0);
    withhold(CLASS_CPL, 0);
    drain(4000, "full window released");
  endtask

  // Reads and completions at the joint cap, eight completions more waiting
  // in their queue, and then a write that takes the last entry ahead of
  // them. With posted credits withheld, every completion must still leave,
  // because each arrived before the write. Runs on the four ports at once.
  tlp_item older_completions [NUM_PORTS][$];
  tlp_item blocked_reads     [NUM_PORTS][$];

  task automatic fill_joint_cap(int port, int waiting);
    tlp_item held;

    use_up(port, CLASS_NP, 1, held);
    blocked_reads[port].push_back(held);
    use_up(port, CLASS_CPL, 4, held);
    older_completions[port].push_back(held);
    for (int i = 1; i < WINDOW_NP_CAP; i++)
      blocked_reads[port].push_back(send(port, factory.build(T_MRD32, 1)));
    for (int i = 1; i < WINDOW_DEPTH - 1 - WINDOW_NP_CAP + waiting; i++)
      older_completions[port].push_back(send(port, factory.completion(T_CPLD, 4)));
    foreach (older_completions[port][i])
      wait_sent(older_completions[port][i], 1500, "completions beyond the joint cap");
  endtask

  task automatic write_in_last_entry(int port);
    tlp_item held;
    tlp_item write;

    use_up(port, CLASS_P, 2, held);
    write = send(port, factory.build(T_MWR32, 2));
    wait_sent(write, 600, "write behind the last entry");
  endtask

  task automatic wait_group_emitted(tlp_item group[$], int timeout, string what);
    foreach (group[i])
      wait_emitted(group[i], timeout, what);
  endtask

  task automatic completions_before_write();
    for (int k = 0; k < NUM_PORTS; k++) begin
      older_completions[k].delete();
      blocked_reads[k].delete();
    end
    withhold(CLASS_NP, 1);
    withhold(CLASS_CPL, 1);
    fork
      fill_joint_cap(0, 8);
      fill_joint_cap(1, 8);
      fill_joint_cap(2, 8);
      fill_joint_cap(3, 8);
    join
    wait_cycles(100);
    withhold(CLASS_P, 1);
    fork
      write_in_last_entry(0);
      write_in_last_entry(1);
      write_in_last_entry(2);
      write_in_last_entry(3);
    join
    wait_cycles(100);
    withhold(CLASS_CPL, 0);
    fork
      wait_group_emitted(older_completions[0], 1500, "completion older than a write without a credit");
      wait_group_emitted(older_completions[1], 1500, "completion older than a write without a credit");
      wait_group_emitted(older_completions[2], 1500, "completion older than a write without a credit");
      wait_group_emitted(older_completions[3], 1500, "completion older than a write without a credit");
    join
    for (int k = 0; k < NUM_PORTS; k++)
      check_inside(blocked_reads[k], "reads without fabric credits");
    withhold(CLASS_NP, 0);
    withhold(CLASS_P, 0);
    drain(4000, "completions before a write released");
  endtask

  // Blocked completions one below the joint cap leave an entry for a read,
  // which must leave past them.
  task automatic read_beside_completions(int port);
    tlp_item held;
    tlp_item read;
    tlp_item completions[$];

    withhold(CLASS_CPL, 1);
    use_up(port, CLASS_CPL, 8, held);
    completions.push_back(held);
    for (int i = 1; i < WINDOW_DEPTH - 2; i++)
      completions.push_back(send(port, factory.completion(T_CPLD, 8)));
    foreach (completions[i])
      wait_sent(completions[i], 1500, "completions below the joint cap");
    wait_cycles(100);

    read = send(port, factory.build(T_MRD32, 1));
    wait_emitted(read, 600, "read beside completions below the joint cap");
    check_inside(completions, "completions without fabric credits");
    withhold(CLASS_CPL, 0);
    drain(4000, "completions below the joint cap released");
  endtask

  // Reads beyond their window cap wait in the arrival queue, and later
  // completions must enter past them.
  task automatic completions_past_capped_reads(int port);
    tlp_item held;
    tlp_item reads[$];
    tlp_item completions[$];

    withhold(CLASS_NP, 1);
    use_up(port, CLASS_NP, 1, held);
    reads.push_back(held);
    for (int i = 0; i < WINDOW_NP_CAP + 1; i++)
      reads.push_back(send(port, factory.build(T_MRD32, 1)));
    foreach (reads[i])
      wait_sent(reads[i], 1500, "reads over their window cap");
    wait_cycles(100);

    // completions past the waiting reads
    for (int i = 0; i < 8; i++)
      completions.push_back(send(port, factory.completion(T_CPLD, 8)));
    foreach (completions[i])
      wait_emitted(completions[i], 1000, "completion behind reads held by their cap");
    check_inside(reads, "reads without fabric credits");
    withhold(CLASS_NP, 0);
    drain(4000, "capped reads released");
  endtask

  // =========================================================================
  // Oldest eligible entry first
  // =========================================================================
  // A credit of a withheld class that the ring stop returns by hand reaches
  // the one port that holds none, since every other port keeps its two.
  // The TLP that use_up leaves inside goes out on it, so afterwards the
  // port holds neither a TLP nor a credit of the class.
  task automatic empty_class(int port, int cls);
    tlp_item held;

    use_up(port, cls, (cls == CLASS_CPL) ? 0 : 1, held);
    ring.return_one(cls);
    wait_emitted(held, 100, "held TLP on a returned credit");
  endtask

  // The next TLP of the group to reach the fabric must be its oldest
  tlp_item oldest_group[$];

  task automatic oldest_leaves(string what);
    int waited;
    int first;

    waited = 0;
    first  = -1;
    while (first < 0) begin
      foreach (oldest_group[i])
        if (first < 0 && oldest_group[i].state != TLP_SENT)
          first = i;
      if (first < 0) begin
        @(posedge clk);
        waited++;
        if (waited > 100) begin
          model.fail($sformatf("%s: nothing left 100 cycles after a credit: %s", what, oldest_group[0].describe()));
          return;
        end
      end
    end
    if (first != 0)
      model.fail($sformatf("%s: %s left ahead of the older %s", what, oldest_group[first].describe(),
                           oldest_group[0].describe()));
    oldest_group.delete(first);
  endtask

  function automatic void check_emit_order(tlp_item group[$], string what);
    for (int i = 1; i < group.size(); i++)
      if (group[i].emit_cycle <= group[i - 1].emit_cycle)
        model.fail($sformatf("%s: %s left in cycle %0d, not after the older %s in cycle %0d", what,
                             group[i].describe(), group[i].emit_cycle, group[i - 1].describe(),
                             group[i - 1].emit_cycle));
  endfunction

  // Six reads and then three completions arrive in one burst while neither
  // class holds a fabric credit. The reads come faster than one entry a
  // cycle, so the later ones still wait in their queue when the completions
  // arrive. Read credits returned one at a time let all reads but the last
  // out, oldest first. A read credit and a completion credit returned in
  // the same cycle then make the last read and the first completion
  // eligible together, and the read arrived first.
  task automatic read_before_later_completion(int port);
    tlp_item completions[$];
    tlp_item last;

    withhold(CLASS_NP, 1);
    withhold(CLASS_CPL, 1);
    empty_class(port, CLASS_NP);
    empty_class(port, CLASS_CPL);
    wait_cycles(FC_LOOP_CYCLES + 16);

    oldest_group.delete();
    for (int i = 0; i < HDR_CAP[CLASS_NP]; i++)
      oldest_group.push_back(send(port, factory.build(T_MRD32, 1)));
    for (int i = 0; i < 3; i++)
      completions.push_back(send(port, factory.completion(T_CPL, 0)));
    foreach (completions[i])
      wait_sent(completions[i], 200, "reads and completions in one burst");
    if (completions[0].sent_cycle - oldest_group[0].sent_cycle > 3)
      model.fail("bench: the reads and completions did not arrive in one burst");
    wait_cycles(40);

    while (oldest_group.size() > 1) begin
      ring.return_one(CLASS_NP);
      oldest_leaves("read on a single credit");
    end
    last = oldest_group[0];
    ring.return_one(CLASS_NP);
    ring.return_one(CLASS_CPL);
    wait_emitted(last, 100, "read with a completion eligible beside it");
    wait_emitted(completions[0], 100, "completion with a read eligible beside it");
    if (completions[0].emit_cycle < last.emit_cycle)
      model.fail($sformatf("oldest eligible first: %s left ahead of the older %s", completions[0].describe(),
                           last.describe()));
    withhold(CLASS_NP, 0);
    withhold(CLASS_CPL, 0);
    drain(400, "read before a later completion");
  endtask

  // Reads are spread over the window between writes that leave at once.
  // The writes free their entries in turn, so once the free entries have
  // gone round, later reads take entries below those of earlier reads. In
  // the round without writes the reads come in pairs faster than they can
  // enter. Every read is eligible once its port holds a read credit, so the
  // reads of each port must leave in arrival order.
  tlp_item spread[NUM_PORTS][$];

  task automatic spread_reads(int port, int gap);
    partner[port].strict_order = 1;
    for (int i = 0; i < WINDOW_NP_CAP; i++) begin
      spread[port].push_back(send(port, factory.build(T_MRD32, 1)));
      for (int n = 0; n < gap; n++)
        void'(send(port, factory.build(T_MWR32, 1)));
    end
    wait_partner_idle(port, 1500, "reads spread between writes");
    partner[port].strict_order = 0;
  endtask

  task automatic reads_in_arrival_order();
    for (int gap = 0; gap <= 3; gap++) begin
      withhold(CLASS_NP, 1);
      for (int k = 0; k < NUM_PORTS; k++)
        spread[k].delete();
      fork
        spread_reads(0, gap);
        spread_reads(1, gap);
        spread_reads(2, gap);
        spread_reads(3, gap);
      join
      wait_cycles(40);
      withhold(CLASS_NP, 0);
      drain(1000, "reads spread between writes");
      for (int k = 0; k < NUM_PORTS; k++)
        check_emit_order(spread[k], "oldest eligible first");
    end
  endtask

  // =========================================================================
  // Test: lane imbalance while completions are blocked
  // =========================================================================
  task automatic alternate_blocked(int port, int cpl_dw, int write_dw, int pairs, string what);
    tlp_item held;
    tlp_item writes[$];

    use_up(port, CLASS_CPL, cpl_dw, held);
    for (int i = 0; i < pairs; i++) begin
      void'(send(port, factory.completion(T_CPLD, cpl_dw)));
      writes.push_back(send(port, factory.build(T_MWR32, write_dw)));
    end
    foreach (writes[i])
      wait_emitted(writes[i], 3000, what);
  endtask

  // Cycles until a data limit has not moved for two flow-control loops
  task automatic wait_data_limit_still(int port, int cls, int timeout, string what);
    bit [11:0] last;
    bit [11:0] now;
    int        still;
    int        waited;

    still  = 0;
    waited = 0;
    last   = data_limit(port, cls);
    while (still < 2 * FC_LOOP_CYCLES) begin
      @(posedge clk);
      now = data_limit(port, cls);
      still = (now == last) ? still + 1 : 0;
      last  = now;
      waited++;
      if (waited > timeout) begin
        model.fail($sformatf("%s: %s data limit of port %0d still rising after %0d cycles",
                             what, class_name(cls), port, timeout));
        return;
      end
    end
  endtask

  function automatic int count_inside(tlp_item group[$]);
    int n;
    n = 0;
    foreach (group[i])
      if (group[i].state == TLP_SENT)
        n++;
    return n;
  endfunction

  // Shared rows in use at a port, from the cells of the TLPs inside and the
  // credits its partner holds. Every class here moves in whole 256-byte TLPs
  // and multiples of four credits, so each lane holds a quarter.
  function automatic int shared_cells_used(int port);
    int usage [3];
    int shared;

    for (int c = 0; c < 3; c++)
      usage[c] = data_room(port, c);
    foreach (model.in_flight[port][i])
      usage[model.in_flight[port][i].cls] += model.in_flight[port][i].data_cells;
    shared = 0;
    for (int c = 0; c < 3; c++)
      if (usage[c] > DATA_RESERVE[c])
        shared += usage[c] - DATA_RESERVE[c];
    return shared;
  endfunction

  // The shared rows are all in use when the blocked class has taken them
  // from idle lanes. Rows that come back unevenly may leave a class's next
  // lane full while another lane has a row, so there only the bound holds.
  task automatic check_shared_rows_used(int port, tlp_item blocked[$], string what, bit all_taken = 1);
    int shared;

    shared = shared_cells_used(port);
    model.note($sformatf("%s: %0d TLPs blocked, %0d posted and %0d completion data credits held, %0d shared rows a lane in use",
                         what, count_inside(blocked), partner[port].room_data(CLASS_P, fc_pd[port]),
                         partner[port].room_data(CLASS_CPL, fc_cpld[port]), shared / LANES));
    if (shared > LANES * LANE_SHARED_ROWS)
      model.fail($sformatf("%s: port %0d granted %0d shared cells, the lanes have %0d",
                           what, port, shared, LANES * LANE_SHARED_ROWS));
    else if (all_taken && shared < LANES * LANE_SHARED_ROWS)
      model.fail($sformatf("bench: %s: grants stopped with %0d of %0d shared cells in use",
                           what, shared, LANES * LANE_SHARED_ROWS));
  endtask

  // Blocked 256-byte completions take the shared rows of every lane until
  // their data limit stops. 256-byte writes must then still drain, and as
  // they do the completions take the shared rows the writes give back, so
  // the writes end on their reserve.
  // 256-byte TLPs of a blocked class, until its data limit stops with the
  // shared rows of every lane taken
  task automatic take_shared_rows(int port, int cls, int count, ref tlp_item blocked[$], input string what);
    tlp_item held;

    use_up(port, cls, 64, held);
    blocked.push_back(held);
    for (int i = 0; i < count; i++)
      blocked.push_back(send(port, fill_tlp(cls, 16)));
    wait_data_limit_still(port, cls, 4000, what);
    check_shared_rows_used(port, blocked, what);
  endtask

  task automatic shared_rows_taken(int port);
    tlp_item   completions[$];
    tlp_item   writes[$];
    bit [11:0] posted_before;
    int        held_posted;

    take_shared_rows(port, CLASS_CPL, 40, completions, "blocked completions");

    // writes on the posted reserve
    posted_before = fc_pd[port];
    for (int i = 0; i < 24; i++)
      writes.push_back(send(port, factory.build(T_MWR64, 64)));
    foreach (writes[i])
      wait_emitted(writes[i], 3000, "256-byte write with the shared rows taken");
    wait_data_limit_still(port, CLASS_CPL, 4000, "blocked completions after the writes");
    check_shared_rows_used(port, completions, "blocked completions after 24 writes");
    held_posted = partner[port].room_data(CLASS_P, fc_pd[port]);
    model.note($sformatf("posted data limit of port %0d advanced %0d while 24 writes took %0d",
                         port, 12'(fc_pd[port] - posted_before), 24 * 16));
    if (held_posted < DATA_RESERVE[CLASS_P])
      model.fail($sformatf("port %0d holds %0d posted data credits with the shared rows taken, reserve %0d",
                           port, held_posted, DATA_RESERVE[CLASS_P]));
  endtask

  // Blocked 256-byte writes take every shared row. Completions with RO and
  // configuration writes with IDO may pass them, and must drain on their
  // own reserves. The 48 one-cell writes take the non-posted rotation
  // round every lane many times over.
  //
  // Writes beyond the window would wait in their arrival queue, and no
  // younger TLP of another class enters ahead of them, so at most one
  // write less than the window depth goes first. The posted credits that
  // the partner then holds unused take the rest of the shared rows. The
  // remaining writes follow once the others have drained, and take the
  // rows that the others gave back.
  task automatic posted_rows_taken(int port);
    tlp_item writes[$];
    tlp_item others[$];
    int      first;

    first = (WINDOW_DEPTH - 2 < 32) ? WINDOW_DEPTH - 2 : 32;
    take_shared_rows(port, CLASS_P, first, writes, "blocked writes");

    // completions and non-posted writes on their reserves
    for (int i = 0; i < 48; i++) begin
      if (i % 2 == 0)
        others.push_back(send(port, factory.completion(T_CPLD, 64, ATTR_RO)));
      others.push_back(send(port, factory.build((i % 2) ? T_CFGWR0 : T_IOWR, 1, 0, 0, ATTR_IDO, 0, 16'h0A10)));
    end
    foreach (others[i])
      wait_emitted(others[i], 3000, "completion or non-posted write with the shared rows taken by writes");

    for (int i = first; i < 32; i++)
      writes.push_back(send(port, fill_tlp(CLASS_P, 16)));
    wait_data_limit_still(port, CLASS_P, 4000, "blocked writes after the others drained");
    check_shared_rows_used(port, writes, "blocked writes after the completions and non-posted writes", 0);
  endtask

  // Blocked 256-byte non-posted writes, more than the partner can send,
  // take the shared rows that completions give back as they leave, until
  // the completions run on their own reserve. Completions pass requests at
  // entry and at the pick, so this holds at every window depth.
  task automatic request_rows_taken(int port);
    tlp_item writes[$];
    tlp_item completions[$];

    take_shared_rows(port, CLASS_NP, 32, writes, "blocked non-posted writes");
    for (int i = 0; i < 64; i++)
      completions.push_back(send(port, factory.completion(T_CPLD, 64)));
    foreach (completions[i])
      wait_emitted(completions[i], 3000, "completion with the shared rows taken by non-posted writes");
    wait_data_limit_still(port, CLASS_NP, 4000, "blocked non-posted writes after the completions");
    check_shared_rows_used(port, writes, "blocked non-posted writes after the completions", 0);
  endtask

  // Every class blocked until no data credit is left. The three classes
  // race for the shared rows, and the last credits that the partner holds
  // go on TLPs of exactly their size, so that every row of every lane
  // holds a cell.
  function automatic tlp_item fill_tlp(int cls, int cells);
    case (cls)
      CLASS_P:  return factory.build(T_MWR64, 4 * cells, 0, 0, ATTR_RO);
      CLASS_NP: return factory.build(T_CFGWR0, 4 * cells, 0, 0, ATTR_IDO, 0, 16'h0A10);
      default:  return factory.completion(T_CPLD, 4 * cells, ATTR_RO);
    endcase
  endfunction

  // Keeps one TLP a class waiting at the partner while the partner holds
  // credits for one more, until it holds less than that in every class and
  // the limits have stopped: data credits in 256-byte TLPs, or header
  // credits in TLPs without payload.
  task automatic feed_blocked(int port, bit by_header);
    int      still;
    int      room;
    int      limit;
    int      last_limit [3];

    still = 0;
    for (int c = 0; c < 3; c++)
      last_limit[c] = -1;
    while (still < 2 * FC_LOOP_CYCLES) begin
      @(posedge clk);
      still++;
      for (int c = 0; c < 3; c++) begin
        limit = by_header ? int'(hdr_limit(port, c)) : int'(data_limit(port, c));
        room  = by_header ? header_room(port, c) : data_room(port, c);
        if (limit != last_limit[c] || room >= (by_header ? 1 : 16))
          still = 0;
        last_limit[c] = limit;
      end
      if (model.pending[port].size() != 0)
        still = 0;
      else
        for (int c = 0; c < 3; c++) begin
          if (by_header)
            for (int i = 0; i < header_room(port, c); i++)
              void'(send(port, (c == CLASS_P) ? factory.build(T_MSG + 8'(i % 8), 0) : class_tlp(c, 0)));
          else if (data_room(port, c) >= 16)
            void'(send(port, fill_tlp(c, 16)));
        end
    end
  endtask

  task automatic every_row_used(int port);
    tlp_item held;
    int      room;
    int      cells;

    use_up(port, CLASS_NP, 1, held);
    use_up(port, CLASS_P, 64, held);
    use_up(port, CLASS_CPL, 64, held);
    feed_blocked(port, 0);
    wait_partner_idle(port, 1000, "every row used");

    // the last credits, each on a TLP of its size
    for (int c = 0; c < 3; c++) begin
      room = data_room(port, c);
      if (room > 0)
        void'(send(port, fill_tlp(c, room)));
    end
    wait_partner_idle(port, 1000, "every row used");
    cells = 0;
    foreach (model.in_flight[port][i])
      cells += model.in_flight[port][i].data_cells;
    model.note($sformatf("port %0d: %0d TLPs and %0d cells stored with every class blocked", port,
                         model.in_flight[port].size(), cells));
    for (int c = 0; c < 3; c++)
      if (data_room(port, c) != 0)
        model.fail($sformatf("bench: port %0d still holds %0d %s data credits with every row in use", port,
                             data_room(port, c), class_name(c)));
    if (cells > LANES * LANE_ROWS)
      model.fail($sformatf("port %0d granted data credits for %0d cells, the store has %0d", port, cells,
                           LANES * LANE_ROWS));
  endtask

  // Each phase runs its cases on the four ports at once
  task automatic run_lanes();
    watchdog_cycles = 12000;
    load_tags(64);

    // completions blocked
    withhold(CLASS_CPL, 1);
    fork
      alternate_blocked(0, 20, 12, 64, "80-byte completions and 48-byte writes");
      alternate_blocked(1, 4, 12, 96, "one-cell completions and three-cell writes");
      shared_rows_taken(2);
      shared_rows_taken(3);
    join
    check_port_usage("completions blocked");
    withhold(CLASS_CPL, 0);
    drain(4000, "completions released");

    // posted writes blocked
    withhold(CLASS_P, 1);
    fork
      posted_rows_taken(0);
      posted_rows_taken(1);
      posted_rows_taken(2);
      posted_rows_taken(3);
    join
    withhold(CLASS_P, 0);
    drain(4000, "posted writes released");

    // non-posted writes blocked
    withhold(CLASS_NP, 1);
    fork
      request_rows_taken(0);
      request_rows_taken(1);
      request_rows_taken(2);
      request_rows_taken(3);
    join
    withhold(CLASS_NP, 0);
    drain(4000, "non-posted writes released");

    // every class blocked
    withhold_all(1);
    fork
      every_row_used(0);
      every_row_used(1);
      every_row_used(2);
      every_row_used(3);
    join
    check_port_usage("every row used");
    withhold_all(0);
    check_idle("lanes");
  endtask

  // =========================================================================
  // Test: burst of minimum TLPs at line rate
  // =========================================================================
  task automatic run_burst();
    watchdog_cycles = 12000;
    load_tags(64);
    wait_cycles(2 * FC_LOOP_CYCLES);
    for (int k = 0; k < NUM_PORTS; k++)
      for (int i = 0; i < 160; i++)
        void'(send(k, factory.random_tlp(PROFILE_MINIMUM)));
    drain(4000, "burst");

    // The shortest TLPs with payload, so that records wait in the staging
    // queue while their cells are already written. Each round spends at
    // once nearly every header credit that a partner holds. Rounds of 27 to
    // 30 records move the records over the 30 staging places and the two
    // read ports, so every place hands over records whose cell lies in each
    // lane.
    for (int round = 0; round < 12; round++) begin
      for (int k = 0; k < NUM_PORTS; k++)
        one_dw_round(k, HDR_CAP[CLASS_P] - round % 4);
      drain(1000, "burst of one-DW payloads");
      wait_cycles(FC_LOOP_CYCLES + 16);
    end

    // Blocked posted and completion records alternate with non-posted ones
    // that drain, so the blocked headers can gather in one header macro.
    // A burst on every credit then finds free slots in one macro only.
    withhold(CLASS_P, 1);
    withhold(CLASS_CPL, 1);
    soak(CLASS_P, 0);
    soak(CLASS_CPL, 0);
    for (int i = 0; i < 32; i++) begin
      void'(send(0, factory.build(T_MWR32, 1)));
      void'(send(0, factory.build(T_MRD32, 1)));
      void'(send(0, factory.completion(T_CPL, 0)));
      void'(send(0, factory.build(T_MRD32, 1)));
    end
    wait_cycles(600);
    for (int i = 0; i < 12; i++) begin
      void'(send(0, factory.build(T_MWR32, 1)));
      void'(send(0, factory.completion(T_CPL, 0)));
      if (i < 6)
        void'(send(0, factory.build(T_MRD32, 1)));
    end
    wait_cycles(400);
    withhold(CLASS_P, 0);
    withhold(CLASS_CPL, 0);
    drain(4000, "burst after blocked headers");

    // every header slot in use
    withhold_all(1);
    fork
      every_slot_used(0);
      every_slot_used(1);
      every_slot_used(2);
      every_slot_used(3);
    join
    check_port_usage("every header slot used");
    withhold_all(0);
    check_idle("every header slot released");
  endtask

  // Posted writes and completions of one DW in random order, with the
  // non-posted writes as one block among them, so that two of them reach
  // the window in one cycle while their queue is not empty
  function automatic void one_dw_round(int port, int posted);
    int completions;
    int block;
    int count;

    completions = HDR_CAP[CLASS_CPL];
    count       = posted + completions;
    block       = random.below(count + 1);
    for (int i = 0; i <= count; i++) begin
      if (i == block)
        for (int n = 0; n < HDR_CAP[CLASS_NP]; n++)
          void'(send(port, factory.build(T_CFGWR0, 1, 0, 0, 0, 0, factory.pick_requester(), random.below(1024))));
      if (posted > 0 && (completions == 0 || random.chance(50))) begin
        void'(send(port, factory.build(T_MWR32, 1, 0, 0, 0, 0, factory.pick_requester())));
        posted--;
      end
      else if (completions > 0) begin
        void'(send(port, factory.completion(T_CPLD, 1)));
        completions--;
      end
    end
  endfunction

  // Every class blocked with TLPs without payload until no header credit is
  // left: the class maxima add up to the 128 slots, so every slot holds a
  // header.
  task automatic every_slot_used(int port);
    tlp_item held;

    use_up(port, CLASS_P, 1, held);
    use_up(port, CLASS_NP, 1, held);
    use_up(port, CLASS_CPL, 0, held);
    feed_blocked(port, 1);
    if (model.in_flight[port].size() != HDR_SLOTS)
      model.fail($sformatf("bench: port %0d stored %0d headers with every class blocked, expected %0d", port,
                           model.in_flight[port].size(), HDR_SLOTS));
  endtask

  // =========================================================================
  // Test: ring stop with one channel stalled
  // =========================================================================
  // Posted credits of channel 0 are used up, so a write takes channel 1,
  // which is then stalled. A read of the same requester goes on channel 0
  // and must be held by its plast until the write is delivered.
  task automatic read_behind_stalled_write(int port);
    tlp_item write;
    tlp_item read;
    tlp_item x;
    int      waited;

    // channel 0 without posted credits
    ring.grant_enable[0][CLASS_P] = 0;
    for (int n = 0; n < 2 * FABRIC_CREDITS && ring.given[0][CLASS_P] != ring.received[0][CLASS_P]; n++) begin
      x = send(port, factory.build(T_MWR32, 1));
      wait_emitted(x, 200, "posted credits of channel 0 used up");
    end

    // write on channel 1 stalled, read on channel 0
    for (int c = 0; c < 3; c++)
      ring.hold[1][c] = 1;
    write = send(port, factory.build(T_MWR32, 8));
    read  = send(port, factory.build(T_MRD32, 1));
    wait_emitted(read, 300, "read behind a stalled write");
    if (write.channel != 1 || read.channel != 0)
      model.fail($sformatf("bench: the write took channel %0d and the read channel %0d, expected 1 and 0",
                           write.channel, read.channel));
    wait_cycles(100);
    if (write.state != TLP_EMITTED)
      model.fail($sformatf("bench: the write was not held on the stalled channel: %s", write.describe()));
    if (read.state != TLP_EMITTED)
      model.fail($sformatf("read delivered while the write ahead of it was held: %s", read.describe()));

    // stall released
    for (int c = 0; c < 3; c++)
      ring.hold[1][c] = 0;
    waited = 0;
    while ((read.state != TLP_DELIVERED || write.state != TLP_DELIVERED) && waited < 100) begin
      @(posedge clk);
      waited++;
    end
    if (read.state != TLP_DELIVERED || write.state != TLP_DELIVERED)
      model.fail($sformatf("read and write not delivered 100 cycles after the stall: %s", read.describe()));
    ring.grant_enable[0][CLASS_P] = 1;
    drain(400, "read behind a stalled write");
  endtask

  task automatic run_ring();
    watchdog_cycles = 16000;
    load_tags(128);
    read_behind_stalled_write(2);
    for (int k = 0; k < NUM_PORTS; k++)
      start_traffic(k, PROFILE_MIXED, 400);
    hold_mode = HOLD_CHANNEL0;
    while (generating())
      wait_cycles(16);
    wait_cycles(600);
    hold_mode = HOLD_NONE;
    for (int n = 0; n < 3; n++) begin
      ring.hold[0][n]         = 0;
      ring.grant_enable[0][n] = 1;
    end
    check_idle("ring");
    scarce_credits();
  endtask

  // =========================================================================
  // Test: scarce fabric credits
  // =========================================================================
  // The ring stop restarts with fewer credits of one class than the ports
  // could hold between them, and the rest plentiful. Every TLP must still
  // reach the fabric, wherever the idle and disabled ports are.
  task automatic restart_credits(int cls, int first, int second);
    for (int j = 0; j < NUM_CHANNELS; j++)
      for (int c = 0; c < 3; c++)
        ring.initial_credits[j][c] = FABRIC_CREDITS;
    ring.initial_credits[0][cls] = first;
    ring.initial_credits[1][cls] = second;
    pulse_core_reset(10);
    wait_cycles(100);
  endtask

  task automatic wait_all_emitted(tlp_item group[$], int timeout, string what);
    foreach (group[i])
      wait_emitted(group[i], timeout, what);
  endtask

  task automatic scarce_credits();
    tlp_item group[$];
    tlp_item others[$];

    // Tag writes are registered twice before their bank, so the last ones
    // get a few cycles to land before the core reset of the restart.
    load_tags(64);
    wait_cycles(8);

    // one read credit, six reads at port 1
    restart_credits(CLASS_NP, 1, 0);
    for (int i = 0; i < 6; i++)
      group.push_back(send(1, factory.build(T_MRD64, 8)));
    wait_all_emitted(group, 600, "read on the only read credit");
    drain(600, "one read credit");

    // the same while port 0 is busy with writes
    group.delete();
    for (int i = 0; i < 6; i++) begin
      others.push_back(send(0, factory.build(T_MWR32, 16)));
      group.push_back(send(2, factory.build(T_MRD32, 1)));
    end
    wait_all_emitted(others, 600, "write beside reads on one credit");
    wait_all_emitted(group, 600, "read on one credit beside writes");
    drain(600, "one read credit beside writes");

    // three posted credits, six writes at port 0
    restart_credits(CLASS_P, 2, 1);
    group.delete();
    for (int i = 0; i < 6; i++)
      group.push_back(send(0, factory.build(T_MWR64, 16)));
    wait_all_emitted(group, 600, "write on three posted credits");
    drain(600, "three posted credits");

    // one completion credit on channel 1, ports 0 and 3 disabled
    enable_port(0, 0);
    enable_port(3, 0);
    restart_credits(CLASS_CPL, 0, 1);
    group.delete();
    for (int i = 0; i < 6; i++)
      group.push_back(send(2, factory.completion(T_CPLD, 4)));
    wait_all_emitted(group, 600, "completion on the only completion credit");
    drain(600, "one completion credit");
    enable_port(0, 1);
    enable_port(3, 1);

    // plentiful again
    restart_credits(CLASS_P, FABRIC_CREDITS, FABRIC_CREDITS);
    for (int k = 0; k < NUM_PORTS; k++)
      start_traffic(k, PROFILE_MIXED, 60);
    while (generating())
      wait_cycles(16);
    check_idle("scarce credits");
  endtask

  task automatic run_lend();
    watchdog_cycles = 12000;
    scarce_credits();
  endtask

  // =========================================================================
  // Test: core reset alone in mid-traffic
  // =========================================================================
  task automatic run_core_reset();
    bit [31:0] value;
    bit [63:0] kept;
    bit [63:0] first;
    tlp_item   x;

    watchdog_cycles = 14000;
    load_tags(64);
    kept = {random.next()};
    tags.write(spare_tag(0), kept);
    for (int k = 0; k < NUM_PORTS; k++)
      start_traffic(k, PROFILE_MIXED, 100000);
    void'(send(0, factory.build(T_MWR32, 65)));
    wait_cycles(600);
    check_register(port_reg(REG_MALFORMED, 0), 1, 32'hFFFF_FFFF, "MALFORMED of port 0 before the core reset");

    // assert between edges; the reset is asynchronous
    #(period_ns * 0.3);
    rst_n          = 0;
    core_reset_pin = 1;
    reset_fault_seen  = 0;
    model.core_reset_begin(RESET_GRACE);
    for (int k = 0; k < NUM_PORTS; k++) begin
      partner[k].junk_while_down = 1;
      partner[k].idle_flits      = 1;
    end
    tags.junk_while_down = 1;
    tags.junk_tag        = spare_tag(0);
    first = {random.next()};
    tags.write(spare_tag(1), first);

    // APB while the core is in reset: registers work, status reads its reset value
    repeat (10)
      @(posedge pclk);
    check_register(REG_CORE, 1, 32'h1, "CORE in core reset");
    check_register(port_reg(REG_MALFORMED, 0), 0, 32'hFFFF_FFFF, "MALFORMED in core reset");
    check_register(port_reg(REG_PORT_STS, 1), 32'h1, 32'hFFFF_FFFF, "PORT_STS in core reset");
    check_register(port_reg(REG_FAB_CREDITS, 0), 0, 32'hFFFF_FFFF, "FAB_CREDITS in core reset");
    enable_port(3, 0);
    check_register(port_reg(REG_PORT_CFG, 3), port_cfg(0, HDR_CAP_RESET), 32'hFFFF_FFFF,
                   "PORT_CFG written in core reset");
    check_register(REG_SCRATCH, 0, 32'hFFFF_FFFF, "SCRATCH in core reset");
    wait_cycles(10);

    // release between edges, then an APB access at once
    #(period_ns * 0.3);
    rst_n           = 1;
    core_reset_pin  = 0;
    model.link_down = 0;
    release_cycle   = model.cycle;
    apb_write(REG_SCRATCH, 32'h5A5A_0F0F);
    check_register(REG_SCRATCH, 32'h5A5A_0F0F, 32'hFFFF_FFFF, "SCRATCH after the core reset");
    wait_ready(READY_TIMEOUT);
    for (int k = 0; k < NUM_PORTS; k++)
      partner[k].junk_while_down = 0;
    tags.junk_while_down = 0;
    wait_cycles(4);

    // accesses in the first cycle after the reset ends
    if (tags.first_accept_cycle != tags.ready_rise_cycle)
      model.fail($sformatf("first tag write taken in cycle %0d, tagw_ready rose in %0d",
                           tags.first_accept_cycle, tags.ready_rise_cycle));
    for (int k = 0; k < NUM_PORTS; k++)
      if (partner[k].first_beat_cycle != partner[k].up_cycle)
        model.fail($sformatf("port %0d: first beat in cycle %0d, fc_ready rose in %0d",
                             k, partner[k].first_beat_cycle, partner[k].up_cycle));
    repeat (10)
      @(posedge pclk);
    check_register(REG_CORE, 0, 32'h1, "CORE after the core reset");

    // the port disabled during reset gets no credits until enabled
    wait_cycles(3 * FC_LOOP_CYCLES);
    if (fc_ph[3] != 0 || fc_nph[3] != 0 || fc_cplh[3] != 0 || fc_pd[3] != 0 || fc_npd[3] != 0 || fc_cpld[3] != 0)
      model.fail("port 3 granted credits while disabled by a write made in core reset");
    enable_port(3, 1);
    for (int k = 0; k < NUM_PORTS; k++)
      partner[k].idle_flits = 0;

    // completions with the kept tag and the one written first
    x = send(1, factory.build(T_CPLD, 4, 0, 0, 0, 0, 16'h0100, spare_tag(0)));
    x.note = "tag written before the core reset";
    x = send(2, factory.build(T_CPLD, 4, 0, 0, 0, 0, 16'h0100, spare_tag(1)));
    x.note = "tag written in the first cycle after the reset";
    wait_cycles(1200);
    check_idle("core_reset");
    check_fabric_credits("core_reset");
    resets_across_status_rounds();
  endtask

  // Core resets that begin at many points of the status handshake, each
  // with status reads from 8 pclk cycles after rst_n falls. The design's
  // own crossing check watches the snapshot as the APB side takes it.
  task automatic resets_across_status_rounds();
    for (int n = 0; n < 24; n++) begin
      wait_cycles(7 + 3 * n);
      #(period_ns * 0.3);
      rst_n            = 0;
      core_reset_pin   = 1;
      reset_fault_seen = 0;
      model.core_reset_begin(RESET_GRACE);
      repeat (8)
        @(posedge pclk);
      check_register(port_reg(REG_FAB_CREDITS, n % 2), 0, 32'hFFFF_FFFF, "FAB_CREDITS 8 pclk cycles into a core reset");
      check_register(port_reg(REG_PORT_STS, n % 4), 32'h1, 32'hFFFF_FFFF, "PORT_STS 8 pclk cycles into a core reset");
      #(period_ns * 0.3);
      rst_n           = 1;
      core_reset_pin  = 0;
      model.link_down = 0;
      release_cycle   = model.cycle;
      wait_ready(READY_TIMEOUT);
    end
  endtask

  // =========================================================================
  // Test: APB reset alone in mid-traffic, and the register map
  // =========================================================================
  task automatic check_register(bit [11:0] address, bit [31:0] expected, bit [31:0] mask, string what);
    bit [31:0] value;
    apb_read(address, value);
    if ((value & mask) != (expected & mask))
      model.fail($sformatf("%s: register %03h reads %08h, expected %08h", what, address, value & mask,
                           expected & mask));
  endtask

  task automatic run_apb_reset();
    bit [31:0] value;

    watchdog_cycles = 6000;
    load_tags(64);

    // register map
    check_register(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
    apb_write(REG_SCRATCH, 32'hA5C3_0F96);
    check_register(REG_SCRATCH, 32'hA5C3_0F96, 32'hFFFF_FFFF, "SCRATCH");
    apb_write(REG_ID, 32'h0);
    check_register(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after a write");
    apb_access(0, REG_UNMAPPED, 0, value, 1);
    if (value != 0)
      model.fail($sformatf("unmapped register reads %08h", value));
    apb_access(1, REG_UNMAPPED, 32'hFFFF_FFFF, value, 1);
    check_register(REG_CORE, 0, 32'h1, "CORE");
    for (int k = 0; k < NUM_PORTS; k++)
      check_register(port_reg(REG_PORT_CFG, k), port_cfg(1, HDR_CAP_RESET), 32'hFFFF_FFFF, "PORT_CFG");

    // traffic with one malformed TLP, and a configuration that the reset undoes
    void'(send(2, factory.build(T_MWR32, 70)));
    for (int k = 0; k < NUM_PORTS; k++)
      start_traffic(k, PROFILE_MIXED, 300);
    apb_write(port_reg(REG_PORT_CFG, 0), port_cfg(1, 20));
    wait_cycles(500);
    check_register(port_reg(REG_MALFORMED, 2), 1, 32'hFFFF_FFFF, "MALFORMED before the APB reset");

    // assert between pclk edges; a write during the reset must be ignored
    #(PCLK_PERIOD_NS * 0.3);
    presetn = 0;
    u_apb.write_in_reset(port_reg(REG_PORT_CFG, 1), port_cfg(1, 20));
    repeat (4)
      @(posedge pclk);
    #1;
    presetn = 1;

    // first access after the reset waits for pready
    apb_access(0, port_reg(REG_PORT_CFG, 1), 0, value, 0, 1);
    if (value != port_cfg(1, HDR_CAP_RESET))
      model.fail($sformatf("PORT_CFG of port 1 reads %08h after the APB reset, expected %08h",
                           value, port_cfg(1, HDR_CAP_RESET)));
    if (u_apb.last_wait == 0)
      model.fail("an APB transfer completed before pready could rise after the APB reset");
    check_register(port_reg(REG_PORT_CFG, 0), port_cfg(1, HDR_CAP_RESET), 32'hFFFF_FFFF,
                   "PORT_CFG of port 0 after the APB reset");
    check_register(REG_SCRATCH, 0, 32'hFFFF_FFFF, "SCRATCH after the APB reset");

    // core state outlives the APB reset
    check_register(port_reg(REG_MALFORMED, 2), 1, 32'hFFFF_FFFF, "MALFORMED after the APB reset");
    while (generating())
      wait_cycles(16);
    check_idle("apb_reset");
    check_fabric_credits("apb_reset");
  endtask

  // =========================================================================
  // Test: header cap below the sum of the class caps
  // =========================================================================
  // The cap is lowered while every class holds credits, and the classes then
  // send one at a time, so each stream runs while the idle classes keep what
  // they hold. Each must drain and end with its own share of the cap.
  task automatic run_hdr_cap();
    int caps [2] = '{16, 1};
    int cap;
    int count;
    int held;
    int total;

    watchdog_cycles = 6000;
    if (model.tag_pool.size() == 0)
      load_tags(64);
    foreach (caps[i]) begin
      cap = caps[i];
      apb_write(port_reg(REG_PORT_CFG, 1), port_cfg(1, cap));
      repeat (6)
        @(posedge pclk);
      wait_cycles(8);

      for (int c = 0; c < 3; c++) begin
        count = header_room(1, c) + 3 * hdr_class_cap(c, cap);
        for (int n = 0; n < count; n++)
          void'(send(1, class_tlp(c, (c == CLASS_CPL) ? 0 : 1)));
        drain(1500, $sformatf("%0d %s TLPs alone with cfg_hdr_cap %0d", count, class_name(c), cap));
        wait_cycles(64);
        held = header_room(1, c);
        if (held != hdr_class_cap(c, cap))
          model.fail($sformatf("cfg_hdr_cap %0d: port 1 holds %0d %s header credits after its stream, expected %0d",
                               cap, held, class_name(c), hdr_class_cap(c, cap)));
      end

      total = 0;
      for (int c = 0; c < 3; c++)
        total += header_room(1, c);
      if (total > ((cap < 3) ? 3 : cap))
        model.fail($sformatf("cfg_hdr_cap %0d: port 1 holds %0d header credits", cap, total));
    end

    apb_write(port_reg(REG_PORT_CFG, 1), port_cfg(1, HDR_CAP_RESET));
    check_idle("hdr_cap");
  endtask

  // =========================================================================
  // Test: credit return cycles
  // =========================================================================
  // One fabric credit lets the oldest blocked 256-byte TLP of the class
  // leave, and the bench finds the cycle t in which the top took its last
  // beat from the fabric output. Its 16 data credits must come back as four
  // rises of 4, the first at t + offset.
  task automatic check_return_cycles(int port, int cls, tlp_item leaving, int offset, string what);
    longint taken;
    longint rise;
    int     rises;
    int     step_size;

    trace_port  = port;
    trace_class = cls;
    trace_limit.delete();
    train_port  = port;
    train_beats = 0;
    ring.return_one(cls);
    wait_emitted(leaving, 200, what);
    wait_cycles(40);
    train_port = -1;
    trace_port = -1;
    if (train_beats != 4) begin
      model.fail($sformatf("%s: %0d beats of port %0d on the fabric, expected 4", what, train_beats, port));
      return;
    end
    taken = train_last - TAKEN_TO_FABRIC;

    rises = 0;
    foreach (trace_limit[cycle]) begin
      if (!trace_limit.exists(cycle - 1) || trace_limit[cycle] == trace_limit[cycle - 1])
        continue;
      step_size = int'(12'(trace_limit[cycle] - trace_limit[cycle - 1]));
      rise      = taken + offset + rises;
      if (cycle != rise || step_size != 4)
        model.fail($sformatf("%s: %s data limit of port %0d rose by %0d at t + %0d, expected 4 at t + %0d",
                             what, class_name(cls), port, step_size, cycle - taken, rise - taken));
      rises++;
    end
    if (rises != 4)
      model.fail($sformatf("%s: %s data limit of port %0d rose %0d times, expected 4", what, class_name(cls),
                           port, rises));
  endtask

  // A class that holds every data credit of its cap is granted the credits
  // of arriving TLPs again, up to four a cycle, from ARRIVAL_TO_LIMIT
  // cycles after the beat that ends the last of them. The lanes are empty,
  // so the cap alone decides each grant.
  task automatic check_arrival_cycles(int port, int cls, tlp_item group[$], string what);
    longint arrived;
    longint rise;
    int     cells;
    int     left;
    int     rises;
    int     step_size;
    int     expected;

    wait_data_limit_still(port, cls, 2000, what);
    if (data_room(port, cls) != DATA_CAP[cls]) begin
      model.fail($sformatf("bench: %s: port %0d holds %0d %s data credits, expected its cap of %0d", what, port,
                           data_room(port, cls), class_name(cls), DATA_CAP[cls]));
      return;
    end

    trace_port  = port;
    trace_class = cls;
    trace_limit.delete();
    cells = 0;
    foreach (group[i]) begin
      void'(send(port, group[i]));
      cells += group[i].data_cells;
    end
    foreach (group[i])
      wait_sent(group[i], 200, what);
    wait_cycles(40);
    trace_port = -1;

    arrived = 0;
    foreach (group[i])
      if (group[i].end_beat_cycle > arrived)
        arrived = group[i].end_beat_cycle;

    left  = cells;
    rises = 0;
    foreach (trace_limit[cycle]) begin
      if (!trace_limit.exists(cycle - 1) || trace_limit[cycle] == trace_limit[cycle - 1])
        continue;
      step_size = int'(12'(trace_limit[cycle] - trace_limit[cycle - 1]));
      expected  = (left < 4) ? left : 4;
      rise      = arrived + ARRIVAL_TO_LIMIT + rises;
      if (cycle != rise || step_size != expected)
        model.fail($sformatf("%s: %s data limit of port %0d rose by %0d at t + %0d, expected %0d at t + %0d",
                             what, class_name(cls), port, step_size, cycle - arrived, expected, rise - arrived));
      left -= step_size;
      rises++;
    end
    if (left != 0)
      model.fail($sformatf("%s: %s data limit of port %0d rose by %0d in all, expected %0d", what,
                           class_name(cls), port, cells - left, cells));
  endtask

  task automatic arrivals_at_cap(int port);
    tlp_item group[$];

    group.push_back(factory.build(T_MWR32, 64));
    check_arrival_cycles(port, CLASS_P, group, "256-byte write at the posted cap");
    group.delete();

    group.push_back(factory.completion(T_CPLD, 20));
    check_arrival_cycles(port, CLASS_CPL, group, "80-byte completion at the completion cap");
    group.delete();

    repeat (3)
      group.push_back(factory.build(T_CFGWR0, 1));
    check_arrival_cycles(port, CLASS_NP, group, "three configuration writes in one beat at the non-posted cap");
  endtask

  task automatic run_credit_cycles();
    tlp_item held;
    tlp_item writes[$];

    watchdog_cycles = 9000;
    if (model.tag_pool.size() == 0)
      load_tags(64);

    // Arrivals: port 1 holds the data cap of every class
    arrivals_at_cap(1);

    // Reserve rows: completions hold the shared rows of port 2, and two
    // blocked writes hold the posted reserve with no credit outstanding.
    withhold(CLASS_CPL, 1);
    shared_rows_taken(2);
    withhold(CLASS_P, 1);
    use_up(2, CLASS_P, 64, held);
    writes.push_back(send(2, factory.build(T_MWR64, 64)));
    wait_data_limit_still(2, CLASS_P, 2000, "writes on the posted reserve");
    if (partner[2].room_data(CLASS_P, fc_pd[2]) != 0)
      model.fail($sformatf("bench: port 2 holds %0d posted data credits on a full reserve",
                           partner[2].room_data(CLASS_P, fc_pd[2])));
    check_return_cycles(2, CLASS_P, held, 4, "reserve rows");
    withhold(CLASS_P, 0);
    wait_emitted(writes[0], 400, "second write on the posted reserve");
    withhold(CLASS_P, 1);
    writes.delete();

    // Shared rows: blocked writes of port 0 hold every shared row
    use_up(0, CLASS_P, 64, held);
    writes.push_back(held);
    for (int i = 0; i < 28; i++)
      writes.push_back(send(0, factory.build(T_MWR64, 64)));
    wait_data_limit_still(0, CLASS_P, 4000, "blocked writes");
    check_shared_rows_used(0, writes, "blocked writes");
    check_return_cycles(0, CLASS_P, held, 5, "shared rows");

    withhold_all(0);
    check_idle("credit_cycles");
  endtask

  // =========================================================================
  // Test: two ports at full rate
  // =========================================================================
  // +posted_stream measures port 0 alone on 256-byte posted writes instead
  task automatic run_rate();
    real rate;
    real worst;
    bit  posted;

    watchdog_cycles = 10000;
    load_tags(64);
    posted = $test$plusargs("posted_stream");
    start_traffic(0, posted ? PROFILE_POSTED : PROFILE_WORKLOAD, 100000);
    if (!posted)
      start_traffic(2, PROFILE_WORKLOAD, 100000);
    wait_cycles(800);
    model.open_window();
    wait_cycles(2500);
    model.close_window();
    worst = 1000.0;
    foreach (model.port_bytes[k]) begin
      if (k != 0 && (k != 2 || posted))
        continue;
      rate = 100.0 * real'(model.port_bytes[k]) / (59.0 * real'(model.window_cycles));
      model.note($sformatf("port %0d: %0d TLP bytes in %0d cycles, %.2f%%", k, model.port_bytes[k],
                           model.window_cycles, rate));
      if (rate < worst)
        worst = rate;
    end
    check_idle("rate");
    $display("FIGURE port_rate_pct %.2f", worst);
  endtask

  // =========================================================================
  // Test: workload, four ports with both channels saturated
  // =========================================================================
  task automatic run_workload();
    real drain_rate;

    watchdog_cycles = 10000;
    load_tags(64);
    for (int k = 0; k < NUM_PORTS; k++)
      start_traffic(k, PROFILE_WORKLOAD, 100000);
    wait_cycles(800);
    model.open_window();
    wait_cycles(2500);
    model.close_window();
    drain_rate = 100.0 * real'(model.fabric_bytes) / (118.0 * real'(model.window_cycles));
    model.note($sformatf("fabric: %0d TLP bytes in %0d cycles", model.fabric_bytes, model.window_cycles));

    // equal offered load and round-robin arbitration give each port a fair share
    for (int k = 0; k < NUM_PORTS; k++)
      if (5 * model.fabric_share[k] < model.fabric_bytes)
        model.fail($sformatf("port %0d got %0d of %0d fabric bytes with all four ports saturated",
                             k, model.fabric_share[k], model.fabric_bytes));
    check_idle("workload");
    $display("FIGURE drain_pct %.2f", drain_rate);
  endtask

  // =========================================================================
  // Test: scan shift and one capture
  // =========================================================================
  // Outputs by clock group: partitions 0 to 3, then the top with the APB
  // registers. scan_out ends in u_port0.
  function automatic void group_outputs(output bit [63:0] port_bits[NUM_PORTS], output bit [2047:0] top_bits);
    for (int k = 0; k < NUM_PORTS; k++)
      port_bits[k] = {fc_ready[k], fc_ph[k], fc_nph[k], fc_cplh[k], fc_pd[k], fc_npd[k], fc_cpld[k]};
    port_bits[0] = port_bits[0] ^ {48'h0, scan_out};
    top_bits = 0;
    for (int j = 0; j < NUM_CHANNELS; j++)
      top_bits[1000*j +: 870] = {fab_valid[j], fab_sop[j], fab_eop[j], fab_class[j], fab_port[j], fab_hdr[j],
                                 fab_data[j], fab_dw_len[j], fab_pseq[j], fab_cseq[j], fab_plast[j],
                                 fab_route[j]};
    top_bits[2047 -: 36] = {fab_ready, tagw_ready, apb_prdata, apb_pready, apb_pslverr};
  endfunction

  // One cycle in test mode: only the groups in allowed may change, and
  // scan_phase must match phase.
  task automatic test_cycle(bit [4:0] allowed, bit phase, ref bit [4:0] seen);
    bit [63:0]   port_bits[NUM_PORTS];
    bit [2047:0] top_bits;

    @(posedge clk);
    #(drive_delay);
    model.cycle++;
    group_outputs(port_bits, top_bits);
    for (int k = 0; k < NUM_PORTS; k++)
      if (port_bits[k] != last_port_bits[k]) begin
        seen[k] = 1;
        if (!allowed[k])
          model.fail($sformatf("u_port%0d outputs changed on an edge where its group must not fire", k));
      end
    if (top_bits != last_top_bits) begin
      seen[4] = 1;
      if (!allowed[4])
        model.fail("top outputs changed on an edge where its group must not fire");
    end
    last_port_bits = port_bits;
    last_top_bits  = top_bits;
    if (scan_phase != phase)
      model.fail($sformatf("scan_phase %0d, expected %0d", scan_phase, phase));
  endtask

  // Shift frames from the cycle in which scan_en was driven high. The first
  // frame starts at the ninth edge after the one that samples it.
  task automatic shift_frames(int frames, ref int shifts, ref bit [4:0] seen);
    for (int n = 1; n < 10; n++)
      test_cycle(5'b0, 0, seen);
    frame_cycles(frames, shifts, seen);
  endtask

  task automatic frame_cycles(int frames, ref int shifts, ref bit [4:0] seen);
    int position;
    for (int n = 0; n < 8 * frames; n++) begin
      position = n % 8;
      test_cycle((position <= 4) ? 5'(1 << position) : 5'b0, position == 0, seen);

      // scan_in changes just after edge 4 of a frame: 0011 per chain
      if (position == 4) begin
        shifts++;
        for (int i = 0; i < 16; i++)
          scan_in[i] = ((shifts + i) >> 1) & 1;
      end
    end
  endtask

  // The functional models stop, and from here the outputs carry scan data.
  task automatic enter_test_mode();
    stepping = 0;
    @(posedge clk);
    #(drive_delay);
    tagw_valid = 0;
    for (int k = 0; k < NUM_PORTS; k++)
      flit_valid[k] = 0;
    for (int j = 0; j < NUM_CHANNELS; j++) begin
      fab_crd_p[j]   = 0;
      fab_crd_np[j]  = 0;
      fab_crd_cpl[j] = 0;
    end
    test_mode = 1;
    // With a prologue period, the core clock takes its own period once the
    // group gates have closed (the enable register, then the gate's latch).
    if (prologue_ns > 0.0) begin
      wait_cycles(4);
      period_ns   = run_period_ns;
      drive_delay = period_ns / 10.0;
    end
    wait_cycles(16);
    #(drive_delay);
    group_outputs(last_port_bits, last_top_bits);
  endtask

  // Test mode ends while the clocks are stopped
  task automatic leave_test_mode();
    clocks_running = 0;
    #(4 * PCLK_PERIOD_NS);
    test_mode = 0;
    scan_en   = 0;
    #(PCLK_PERIOD_NS);
    clocks_running = 1;
  endtask

  // Core reset, so the credit limits are still rising when shifting starts
  task automatic start_credits_rising();
    int waited;

    pulse_core_reset(8);
    waited = 0;
    while (fc_pd[0] < 8 || fc_pd[1] < 8 || fc_pd[2] < 8 || fc_pd[3] < 8) begin
      @(posedge clk);
      waited++;
      if (waited > 300) begin
        model.fail("credit limits did not start rising after the core reset");
        break;
      end
    end
  endtask

  // Test mode from power-up with the resets from the pins. The design's own
  // checks stay on, so its functional ones must quiet themselves. Test mode
  // ends with the clocks stopped and rst_n high, and nothing may fire until
  // the functional reset that follows.
  task automatic shift_from_power_up();
    bit [4:0] seen;
    int       shifts;

    $asserton(0, dut);
    wait_cycles(20);
    #(drive_delay);
    group_outputs(last_port_bits, last_top_bits);
    rst_n   = 1;
    presetn = 1;
    seen    = 0;
    for (int n = 0; n < 8; n++)
      test_cycle(5'b0, 0, seen);

    // shift, then one capture
    scan_en = 1;
    shifts  = 0;
    shift_frames(20, shifts, seen);
    for (int n = 0; n < 5; n++)
      test_cycle((n <= 4) ? 5'(1 << n) : 5'b0, n == 0, seen);
    scan_en = 0;
    for (int n = 1; n <= 16; n++)
      test_cycle((n == 10 || n == 11) ? 5'b11111 : 5'b0, 0, seen);

    // leave test mode and run on scan data
    leave_test_mode();
    wait_cycles(200);

    // the functional part of the run counts its cycles from here
    model.cycle = 0;
  endtask

  // scan_en falls so that each frame edge in turn samples it first, as edge
  // 0. Edge 0 keeps the pulse of its own slot, and then nothing fires before
  // the launch and capture pulses at edges 9 and 10. Shifting resumes after
  // each capture, and every call starts and ends at a frame boundary.
  task automatic falls_in_every_slot(ref int shifts, ref bit [4:0] seen);
    for (int position = 0; position < 8; position++) begin
      for (int n = 0; n < position; n++)
        test_cycle((n <= 4) ? 5'(1 << n) : 5'b0, n == 0, seen);
      scan_en = 0;
      test_cycle((position <= 4) ? 5'(1 << position) : 5'b0, position == 0, seen);
      for (int n = 1; n <= 10; n++)
        test_cycle((n == 9 || n == 10) ? 5'b11111 : 5'b0, 0, seen);
      scan_en = 1;
      shift_frames(1, shifts, seen);
    end
  endtask

  task automatic run_shift();
    bit [4:0] seen;
    int       shifts;

    watchdog_cycles = 5000;
    for (int n = 0; n < 40; n++) begin
      @(posedge clk);
      if (scan_phase)
        model.fail("scan_phase high in functional mode");
    end

    start_credits_rising();
    enter_test_mode();

    // shift, the group of port k on edge k of each frame and the top on edge 4
    scan_en = 1;
    shifts  = 0;
    seen    = 0;
    shift_frames(40, shifts, seen);
    for (int k = 0; k < NUM_PORTS; k++)
      if (!seen[k])
        model.fail($sformatf("u_port%0d outputs never changed in 40 shift frames", k));

    // capture: launch and capture on edges 9 and 10 after the fall, then quiet
    for (int n = 0; n < 5; n++)
      test_cycle((n <= 4) ? 5'(1 << n) : 5'b0, n == 0, seen);
    scan_en = 0;
    seen    = 0;
    for (int n = 1; n <= 40; n++)
      test_cycle((n == 10 || n == 11) ? 5'b11111 : 5'b0, 0, seen);
    if (seen == 0)
      model.fail("no outputs changed on the launch and capture pulses");

    // shift again after the settling interval
    scan_en = 1;
    shift_frames(40, shifts, seen);

    // with rst_n low in test mode no group fires
    rst_n = 0;
    for (int n = 0; n < 24; n++)
      test_cycle(5'b0, 0, seen);

    // once more from function, with falls in every slot while the partitions'
    // outputs still move
    leave_test_mode();
    wait_cycles(8);
    stepping = 1;
    start_credits_rising();
    enter_test_mode();
    scan_en = 1;
    shift_frames(1, shifts, seen);
    falls_in_every_slot(shifts, seen);
  endtask

  // Shift alone, the workload of shift power. Its activity window opens at
  // the first frame (FIGURE shift_from_ns), so that every group clock edge
  // in it is a shift pulse, eight core cycles from the last.
  task automatic run_shift_load();
    bit [4:0] seen;
    int       shifts;

    watchdog_cycles = 3000;
    enter_test_mode();
    scan_en = 1;
    shifts  = 0;
    seen    = 0;
    for (int n = 1; n < 10; n++)
      test_cycle(5'b0, 0, seen);
    $display("FIGURE shift_from_ns %.1f", $realtime);
    frame_cycles(100, shifts, seen);
    for (int k = 0; k < NUM_PORTS; k++)
      if (!seen[k])
        model.fail($sformatf("u_port%0d outputs never changed in 100 shift frames", k));
  endtask

  // =========================================================================
  // Main
  // =========================================================================
  initial begin
    $assertoff(0, dut);
    if (!$value$plusargs("test=%s", test_name))
      test_name = "directed";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;

    stepping        = 0;
    finished        = 0;
    clock_count     = 0;
    watchdog_cycles = 20000;
    watchdog_base   = 0;
    core_reset_pin  = 1;
    reset_fault_seen   = 0;
    hold_mode       = HOLD_NONE;
    train_port      = -1;
    trace_port      = -1;
    trace_class     = CLASS_P;
    train_beats     = 0;
    rst_n           = 0;
    presetn         = 0;
    test_mode       = 0;
    scan_en         = 0;
    scan_in         = 0;
    tagw_valid      = 0;
    tagw_tag        = 0;
    tagw_data       = 0;
    for (int k = 0; k < NUM_PORTS; k++) begin
      flit_valid[k]       = 0;
      flit_data[k]        = 0;
      generate_left[k]    = 0;
      generate_profile[k] = PROFILE_MIXED;
      port_enabled[k]     = 1;
      fc_ready_before[k]  = 0;
    end
    fab_ready_before  = 0;
    tagw_ready_before = 0;
    release_cycle     = -1;
    for (int j = 0; j < NUM_CHANNELS; j++) begin
      fab_crd_p[j]   = 0;
      fab_crd_np[j]  = 0;
      fab_crd_cpl[j] = 0;
    end

    model   = new(test_name);
    random  = new(longint'(seed) * 64'd1000003 + longint'(test_name.len()) * 64'd7919 + longint'(test_name[0]));
    factory = new(random, model);
    ring    = new(model, FABRIC_CREDITS);
    tags    = new(model, random);
    for (int k = 0; k < NUM_PORTS; k++)
      partner[k] = new(model, random, k);
    if ($value$plusargs("fc_loop=%d", loop_cycles))
      for (int k = 0; k < NUM_PORTS; k++)
        partner[k].loop_cycles = loop_cycles;
    model.quiet_from = SETTLE_CYCLES + RESET_GRACE;
    clocks_running   = 1;
    if (test_name == "shift") begin
      test_mode = 1;
      shift_from_power_up();
    end
    stepping = 1;

    reset_all();
    configure();

    // +test=a,b runs the tests one after the other in one run
    begin
      string part;
      part = "";
      for (int i = 0; i <= test_name.len(); i++) begin
        if (i < test_name.len() && test_name[i] != ",") begin
          part = {part, string'(test_name[i])};
          continue;
        end
        run_test(part);
        part = "";
      end
    end
    finish_run();
  end

  // Each test sets its watchdog from its own start
  task automatic run_test(string name);
    watchdog_base = clock_count;
    case (name)
      "directed":   run_directed();
      "malformed":  run_malformed();
      "random":     run_random();
      "np_block":   run_np_block();
      "lanes":      run_lanes();
      "burst":      run_burst();
      "ring":       run_ring();
      "lend":       run_lend();
      "core_reset": run_core_reset();
      "apb_reset":  run_apb_reset();
      "hdr_cap":    run_hdr_cap();
      "credit_cycles": run_credit_cycles();
      "rate":       run_rate();
      "workload":   run_workload();
      "shift":      run_shift();
      "shift_load": run_shift_load();
      default:      model.fail($sformatf("unknown test %s", name));
    endcase
  endtask

endmodule
