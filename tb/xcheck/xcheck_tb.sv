// ---------------------------------------------------------------------------
// xcheck_tb.sv
// Four-state reset check of the control outputs
// ---------------------------------------------------------------------------
`timescale 1ns/1ps

module xcheck_tb;

  // =========================================================================
  // Bench constants
  // =========================================================================
  localparam real CLK_HALF_NS     = 0.5;
  localparam real PCLK_HALF_NS    = 5.0;
  localparam real RELEASE_NS      = 52.25;
  localparam int  IDLE_CYCLES     = 250;
  localparam int  CORE_PULSE      = 4;
  localparam int  APB_PULSE_NS    = 30;
  localparam int  PORTS           = 4;
  localparam int  MAX_REPORTS     = 40;

  // =========================================================================
  // DUT connections
  // =========================================================================
  logic          clk = 1'b0;
  logic          pclk = 1'b0;
  logic          rst_n;
  logic          presetn;
  logic          test_mode = 1'b0;
  logic          scan_en = 1'b0;
  logic [15:0]   scan_in = '0;
  wire  [15:0]   scan_out;
  wire           scan_phase;

  logic          flit_valid = 1'b0;
  logic [511:0]  flit_data = '0;
  wire  [3:0]    fc_ready;
  wire  [7:0]    fc_ph   [PORTS];
  wire  [7:0]    fc_nph  [PORTS];
  wire  [7:0]    fc_cplh [PORTS];
  wire  [11:0]   fc_pd   [PORTS];
  wire  [11:0]   fc_npd  [PORTS];
  wire  [11:0]   fc_cpld [PORTS];

  wire  [1:0]    fab_valid;
  wire           fab_ready;
  wire  [1:0]    fab_sop;
  wire  [1:0]    fab_eop;
  wire  [3:0]    fab_class;
  wire  [3:0]    fab_port;
  wire  [511:0]  fab_hdr;
  wire  [1023:0] fab_data;
  wire  [13:0]   fab_dw_len;
  wire  [15:0]   fab_pseq;
  wire  [15:0]   fab_cseq;
  wire  [15:0]   fab_plast;
  wire  [127:0]  fab_route;

  wire           tagw_ready;
  wire  [31:0]   apb_prdata;
  wire           apb_pready;
  wire           apb_pslverr;

  always #(CLK_HALF_NS) clk = ~clk;
  always #(PCLK_HALF_NS) pclk = ~pclk;

  ozieri_tl dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .pclk            (pclk),
    .presetn         (presetn),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .scan_phase      (scan_phase),
    .flit_p0_valid   (flit_valid),
    .flit_p0_data    (flit_data),
    .flit_p1_valid   (flit_valid),
    .flit_p1_data    (flit_data),
    .flit_p2_valid   (flit_valid),
    .flit_p2_data    (flit_data),
    .flit_p3_valid   (flit_valid),
    .flit_p3_data    (flit_data),
    .fc_p0_ready     (fc_ready[0]),
    .fc_p0_ph        (fc_ph[0]),
    .fc_p0_nph       (fc_nph[0]),
    .fc_p0_cplh      (fc_cplh[0]),
    .fc_p0_pd        (fc_pd[0]),
    .fc_p0_npd       (fc_npd[0]),
    .fc_p0_cpld      (fc_cpld[0]),
    .fc_p1_ready     (fc_ready[1]),
    .fc_p1_ph        (fc_ph[1]),
    .fc_p1_nph       (fc_nph[1]),
    .fc_p1_cplh      (fc_cplh[1]),
    .fc_p1_pd        (fc_pd[1]),
    .fc_p1_npd       (fc_npd[1]),
    .fc_p1_cpld      (fc_cpld[1]),
    .fc_p2_ready     (fc_ready[2]),
    .fc_p2_ph        (fc_ph[2]),
    .fc_p2_nph       (fc_nph[2]),
    .fc_p2_cplh      (fc_cplh[2]),
    .fc_p2_pd        (fc_pd[2]),
    .fc_p2_npd       (fc_npd[2]),
    .fc_p2_cpld      (fc_cpld[2]),
    .fc_p3_ready     (fc_ready[3]),
    .fc_p3_ph        (fc_ph[3]),
    .fc_p3_nph       (fc_nph[3]),
    .fc_p3_cplh      (fc_cplh[3]),
    .fc_p3_pd        (fc_pd[3]),
    .fc_p3_npd       (fc_npd[3]),
    .fc_p3_cpld      (fc_cpld[3]),
    .fab_c0_valid    (fab_valid[0]),
    .fab_c0_sop      (fab_sop[0]),
    .fab_c0_eop      (fab_eop[0]),
    .fab_c0_class    (fab_class[1:0]),
    .fab_c0_port     (fab_port[1:0]),
    .fab_c0_hdr      (fab_hdr[255:0]),
    .fab_c0_data     (fab_data[511:0]),
    .fab_c0_dw_len   (fab_dw_len[6:0]),
    .fab_c0_pseq     (fab_pseq[7:0]),
    .fab_c0_cseq     (fab_cseq[7:0]),
    .fab_c0_plast    (fab_plast[7:0]),
    .fab_c0_route    (fab_route[63:0]),
    .fab_c0_crd_p    (1'b0),
    .fab_c0_crd_np   (1'b0),
    .fab_c0_crd_cpl  (1'b0),
    .fab_c1_valid    (fab_valid[1]),
    .fab_c1_sop      (fab_sop[1]),
    .fab_c1_eop      (fab_eop[1]),
    .fab_c1_class    (fab_class[3:2]),
    .fab_c1_port     (fab_port[3:2]),
    .fab_c1_hdr      (fab_hdr[511:256]),
    .fab_c1_data     (fab_data[1023:512]),
    .fab_c1_dw_len   (fab_dw_len[13:7]),
    .fab_c1_pseq     (fab_pseq[15:8]),
    .fab_c1_cseq     (fab_cseq[15:8]),
    .fab_c1_plast    (fab_plast[15:8]),
    .fab_c1_route    (fab_route[127:64]),
    .fab_c1_crd_p    (1'b0),
    .fab_c1_crd_np   (1'b0),
    .fab_c1_crd_cpl  (1'b0),
    .fab_ready       (fab_ready),
    .tagw_valid      (1'b0),
    .tagw_tag        (10'd0),
    .tagw_data       (64'd0),
    .tagw_ready      (tagw_ready),
    .apb_psel        (1'b0),
    .apb_penable     (1'b0),
    .apb_pwrite      (1'b0),
    .apb_paddr       (12'd0),
    .apb_pwdata      (32'd0),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr)
  );

  // =========================================================================
  // Checked outputs
  // =========================================================================
  // Every output with a reset value in the interface tables is checked, with
  // that value. The fab_c<j>_ fields other than valid are not reset and are
  // qualified by fab_c<j>_valid, the disp_ fields likewise by disp_valid, and
  // scan_out carries chain contents, so none of these is checked.
  localparam int SIGNALS = 20;

  string         signal_name   [SIGNALS];
  logic [63:0]   signal_value  [SIGNALS];
  logic [63:0]   reset_value   [SIGNALS];
  int            unknown_count [SIGNALS];
  realtime       first_unknown [SIGNALS];

  initial begin
    signal_name[0]  = "scan_phase";               reset_value[0]  = 0;
    signal_name[1]  = "fc_p<k>_ready";            reset_value[1]  = 0;
    signal_name[2]  = "fc_p<k>_ph";               reset_value[2]  = 0;
    signal_name[3]  = "fc_p<k>_nph";              reset_value[3]  = 0;
    signal_name[4]  = "fc_p<k>_cplh";             reset_value[4]  = 0;
    signal_name[5]  = "fc_p<k>_pd";               reset_value[5]  = 0;
    signal_name[6]  = "fc_p<k>_npd";              reset_value[6]  = 0;
    signal_name[7]  = "fc_p<k>_cpld";             reset_value[7]  = 0;
    signal_name[8]  = "fab_c<j>_valid";           reset_value[8]  = 0;
    signal_name[9]  = "fab_ready";                reset_value[9]  = 0;
    signal_name[10] = "tagw_ready";               reset_value[10] = 0;
    signal_name[11] = "apb_prdata";               reset_value[11] = 0;
    signal_name[12] = "apb_pready";               reset_value[12] = 0;
    signal_name[13] = "apb_pslverr";              reset_value[13] = 0;
    signal_name[14] = "u_port<k>.disp_valid";     reset_value[14] = 0;
    signal_name[15] = "u_port<k>.sts_malformed";  reset_value[15] = 0;
    signal_name[16] = "u_port<k>.sts_idle";       reset_value[16] = 4'b1111;
    signal_name[17] = "u_port<k>.sts_overflow";   reset_value[17] = 0;
    signal_name[18] = "u_port<k>.sts_hdr_used";   reset_value[18] = 0;
    signal_name[19] = "u_port<k>.sts_data_used";  reset_value[19] = 0;
  end

  // The four ports are packed into one word per field
  always_comb begin
    signal_value[0]  = 64'(scan_phase);
    signal_value[1]  = 64'(fc_ready);
    signal_value[2]  = 64'({fc_ph[3], fc_ph[2], fc_ph[1], fc_ph[0]});
    signal_value[3]  = 64'({fc_nph[3], fc_nph[2], fc_nph[1], fc_nph[0]});
    signal_value[4]  = 64'({fc_cplh[3], fc_cplh[2], fc_cplh[1], fc_cplh[0]});
    signal_value[5]  = 64'({fc_pd[3], fc_pd[2], fc_pd[1], fc_pd[0]});
    signal_value[6]  = 64'({fc_npd[3], fc_npd[2], fc_npd[1], fc_npd[0]});
    signal_value[7]  = 64'({fc_cpld[3], fc_cpld[2], fc_cpld[1], fc_cpld[0]});
    signal_value[8]  = 64'(fab_valid);
    signal_value[9]  = 64'(fab_ready);
    signal_value[10] = 64'(tagw_ready);
    signal_value[11] = 64'(apb_prdata);
    signal_value[12] = 64'(apb_pready);
    signal_value[13] = 64'(apb_pslverr);
    signal_value[14] = 64'({dut.u_port3.disp_valid, dut.u_port2.disp_valid,
                            dut.u_port1.disp_valid, dut.u_port0.disp_valid});
    signal_value[15] = {dut.u_port3.sts_malformed, dut.u_port2.sts_malformed,
                        dut.u_port1.sts_malformed, dut.u_port0.sts_malformed};
    signal_value[16] = 64'({dut.u_port3.sts_idle, dut.u_port2.sts_idle,
                            dut.u_port1.sts_idle, dut.u_port0.sts_idle});
    signal_value[17] = 64'({dut.u_port3.sts_overflow, dut.u_port2.sts_overflow,
                            dut.u_port1.sts_overflow, dut.u_port0.sts_overflow});
    signal_value[18] = 64'({dut.u_port3.sts_hdr_used, dut.u_port2.sts_hdr_used,
                            dut.u_port1.sts_hdr_used, dut.u_port0.sts_hdr_used});
    signal_value[19] = 64'({dut.u_port3.sts_data_used, dut.u_port2.sts_data_used,
                            dut.u_port1.sts_data_used, dut.u_port0.sts_data_used});
  end

  // =========================================================================
  // Sampling
  // =========================================================================
  // Outputs are sampled at every falling clk edge, half a core cycle after
  // the rising edge, from the release of the power-up reset to the end.
  logic checking = 1'b0;
  int   samples  = 0;
  int   reports  = 0;

  initial begin
    for (int s = 0; s < SIGNALS; s++) begin
      unknown_count[s] = 0;
    end
  end

  always @(negedge clk) begin
    if (checking) begin
      samples = samples + 1;
      for (int s = 0; s < SIGNALS; s++) begin
        if ((^signal_value[s]) === 1'bx) begin
          if (unknown_count[s] == 0) begin
            first_unknown[s] = $realtime;
          end
          unknown_count[s] = unknown_count[s] + 1;
        end
      end
    end
  end

  // =========================================================================
  // Reset sequence
  // =========================================================================
  // Both resets are asserted from power-up with the clocks running, then
  // released together. After an idle stretch, the core reset and then the
  // APB reset are pulsed alone. A bad case can leave either reset unasserted.
  logic skip_core_reset;
  logic skip_apb_reset;

  initial begin
    skip_core_reset = $test$plusargs("skip_core_reset");
    skip_apb_reset  = $test$plusargs("skip_apb_reset");
    rst_n   = skip_core_reset;
    presetn = skip_apb_reset;

    #(RELEASE_NS - 0.5);
    for (int s = 0; s < SIGNALS; s++) begin
      if (signal_value[s] !== reset_value[s]) begin
        $display("xcheck: %0s is %h in reset, expected %h", signal_name[s], signal_value[s],
                 reset_value[s]);
        reports = reports + 1;
      end
    end
    #0.5;
    rst_n    = 1'b1;
    presetn  = 1'b1;
    checking = 1'b1;
    $display("xcheck: resets released at %0.2f ns", $realtime);

    repeat (IDLE_CYCLES) @(posedge clk);
    #0.25;
    if (!skip_core_reset) begin
      rst_n = 1'b0;
      repeat (CORE_PULSE) @(posedge clk);
      #0.25;
      rst_n = 1'b1;
      $display("xcheck: core reset pulsed alone, released at %0.2f ns", $realtime);
    end

    repeat (IDLE_CYCLES) @(posedge clk);
    #0.25;
    if (!skip_apb_reset) begin
      presetn = 1'b0;
      #(APB_PULSE_NS);
      presetn = 1'b1;
      $display("xcheck: APB reset pulsed alone, released at %0.2f ns", $realtime);
    end

    repeat (IDLE_CYCLES) @(posedge clk);

    // -----------------------------------------------------------------------
    // Verdict
    // -----------------------------------------------------------------------
    for (int s = 0; s < SIGNALS; s++) begin
      if (unknown_count[s] != 0) begin
        $display("xcheck: %0s unknown in %0d of %0d samples, first at %0.2f ns", signal_name[s],
                 unknown_count[s], samples, first_unknown[s]);
        reports = reports + 1;
      end
    end
    $display("xcheck: %0d samples of %0d outputs, %0d findings", samples, SIGNALS, reports);
    if (reports == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL");
    end
    $finish;
  end

endmodule
