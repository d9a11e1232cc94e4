// ---------------------------------------------------------------------------
// ozieri_tl.sv
// Receive transaction layer top, four ports
// ---------------------------------------------------------------------------
module ozieri_tl (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,
  output logic         scan_phase,

  input  logic         flit_p0_valid,
  input  logic [511:0] flit_p0_data,
  input  logic         flit_p1_valid,
  input  logic [511:0] flit_p1_data,
  input  logic         flit_p2_valid,
  input  logic [511:0] flit_p2_data,
  input  logic         flit_p3_valid,
  input  logic [511:0] flit_p3_data,

  output logic         fc_p0_ready,
  output logic [7:0]   fc_p0_ph,
  output logic [7:0]   fc_p0_nph,
  output logic [7:0]   fc_p0_cplh,
  output logic [11:0]  fc_p0_pd,
  output logic [11:0]  fc_p0_npd,
  output logic [11:0]  fc_p0_cpld,
  output logic         fc_p1_ready,
  output logic [7:0]   fc_p1_ph,
  output logic [7:0]   fc_p1_nph,
  output logic [7:0]   fc_p1_cplh,
  output logic [11:0]  fc_p1_pd,
  output logic [11:0]  fc_p1_npd,
  output logic [11:0]  fc_p1_cpld,
  output logic         fc_p2_ready,
  output logic [7:0]   fc_p2_ph,
  output logic [7:0]   fc_p2_nph,
  output logic [7:0]   fc_p2_cplh,
  output logic [11:0]  fc_p2_pd,
  output logic [11:0]  fc_p2_npd,
  output logic [11:0]  fc_p2_cpld,
  output logic         fc_p3_ready,
  output logic [7:0]   fc_p3_ph,
  output logic [7:0]   fc_p3_nph,
  output logic [7:0]   fc_p3_cplh,
  output logic [11:0]  fc_p3_pd,
  output logic [11:0]  fc_p3_npd,
  output logic [11:0]  fc_p3_cpld,

  output logic         fab_c0_valid,
  output logic         fab_c0_sop,
  output logic         fab_c0_eop,
  output logic [1:0]   fab_c0_class,
  output logic [1:0]   fab_c0_port,
  output logic [255:0] fab_c0_hdr,
  output logic [511:0] fab_c0_data,
  output logic [6:0]   fab_c0_dw_len,
  output logic [7:0]   fab_c0_pseq,
  output logic [7:0]   fab_c0_cseq,
  output logic [7:0]   fab_c0_plast,
  output logic [63:0]  fab_c0_route,
  input  logic         fab_c0_crd_p,
  input  logic         fab_c0_crd_np,
  input  logic         fab_c0_crd_cpl,
  output logic         fab_c1_valid,
  output logic         fab_c1_sop,
  output logic         fab_c1_eop,
  output logic [1:0]   fab_c1_class,
  output logic [1:0]   fab_c1_port,
  output logic [255:0] fab_c1_hdr,
  output logic [511:0] fab_c1_data,
  output logic [6:0]   fab_c1_dw_len,
  output logic [7:0]   fab_c1_pseq,
  output logic [7:0]   fab_c1_cseq,
  output logic [7:0]   fab_c1_plast,
  output logic [63:0]  fab_c1_route,
  input  logic         fab_c1_crd_p,
  input  logic         fab_c1_crd_np,
  input  logic         fab_c1_crd_cpl,
  output logic         fab_ready,

  input  logic         tagw_valid,
  input  logic [9:0]   tagw_tag,
  input  logic [63:0]  tagw_data,
  output logic         tagw_ready,

  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr
);

  // -------------------------------------------------------------------------
  // Clocks and resets
  // -------------------------------------------------------------------------
  logic [3:0] clk_port;
  logic       clk_top;
  logic       clk_apb;
  logic       scan_en_q;
  logic       core_rst_n;
  logic       apb_rst_n;

  tcc u_tcc (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_en_q  (scan_en_q),
    .scan_phase (scan_phase),
    .clk_port   (clk_port),
    .clk_top    (clk_top)
  );

  reset_sync u_core_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_rst_n)
  );

  // The APB registers shift and capture with the top group
  clock_mux u_apb_clock_mux (
    .clk0    (pclk),
    .clk1    (clk_top),
    .select  (test_mode),
    .clk_out (clk_apb)
  );

  reset_sync u_apb_reset (
    .clk        (clk_apb),
    .rst_n      (presetn),
    .test_mode  (test_mode),
    .rst_sync_n (apb_rst_n)
  );

  // Partition resets and ready flags
  logic [3:0] port_rst_n_q;
  logic       ready_pipe_q;
  logic       fab_ready_q;
  logic       tagw_ready_q;

  // Each partition's reset register runs on that partition's group clock,
  // so it is timed against the clock it meets and stays a register of its
  // own, placed by its partition, where one shared register would have to
  // reach all four.
  for (genvar port = 0; port < 4; port++) begin : g_port_reset
    always_ff @(posedge clk_port[port]) begin
      port_rst_n_q[port] <= core_rst_n;
    end
  end

  // Functional checks, off in test mode until the next functional reset
  logic check_armed_q;
  logic check_en;

  always_ff @(posedge clk_top) begin
    if (test_mode) begin
      check_armed_q <= 1'b0;
    end else if (!core_rst_n) begin
      check_armed_q <= 1'b1;
    end
  end

  assign check_en = check_armed_q && !test_mode;

  always_ff @(posedge clk_top) begin
    if (!core_rst_n) begin
      ready_pipe_q <= 1'b0;
      fab_ready_q  <= 1'b0;
      tagw_ready_q <= 1'b0;
    end else begin
      ready_pipe_q <= 1'b1;
      fab_ready_q  <= ready_pipe_q;
      tagw_ready_q <= ready_pipe_q;
    end
  end

  assign fab_ready  = fab_ready_q;
  assign tagw_ready = tagw_ready_q;

  // -------------------------------------------------------------------------
  // Partitions
  // -------------------------------------------------------------------------
  logic [3:0]            disp_valid;
  logic [3:0]            disp_ready;
  logic [3:0]            disp_sop;
  logic [3:0]            disp_eop;
  logic [3:0][1:0]       disp_class;
  logic [3:0][255:0]     disp_hdr;
  logic [3:0][511:0]     disp_data;
  logic [3:0][6:0]       disp_dw_len;
  logic [3:0]            disp_crd_p;
  logic [3:0]            disp_crd_np;
  logic [3:0]            disp_crd_cpl;
  logic [3:0][1:0]       disp_need_p;
  logic [3:0][1:0]       disp_need_np;
  logic [3:0][1:0]       disp_need_cpl;
  logic [3:0]            cfg_enable;
  logic [3:0][5:0]       cfg_hdr_cap;
  logic [3:0][15:0]      sts_malformed;
  logic [3:0]            sts_overflow;
  logic [3:0][7:0]       sts_hdr_used;
  logic [3:0][9:0]       sts_data_used;
  logic [3:0]            sts_idle;
  logic [3:0][15:0]      chain;

  // Chains run from the top segment through u_port3 down to u_port0. The
  // top segment is stitched in ahead of u_port3 by the flow.
  rx_port u_port3 (
    .clk           (clk_port[3]),
    .rst_n         (port_rst_n_q[3]),
    .test_mode     (test_mode),
    .scan_en       (scan_en_q),
    .scan_in       (scan_in),
    .scan_out      (chain[3]),
    .flit_valid    (flit_p3_valid),
    .flit_data     (flit_p3_data),
    .fc_ready      (fc_p3_ready),
    .fc_ph         (fc_p3_ph),
    .fc_nph        (fc_p3_nph),
    .fc_cplh       (fc_p3_cplh),
    .fc_pd         (fc_p3_pd),
    .fc_npd        (fc_p3_npd),
    .fc_cpld       (fc_p3_cpld),
    .disp_valid    (disp_valid[3]),
    .disp_ready    (disp_ready[3]),
    .disp_sop      (disp_sop[3]),
    .disp_eop      (disp_eop[3]),
    .disp_class    (disp_class[3]),
    .disp_hdr      (disp_hdr[3]),
    .disp_data     (disp_data[3]),
    .disp_dw_len   (disp_dw_len[3]),
    .disp_crd_p    (disp_crd_p[3]),
    .disp_crd_np   (disp_crd_np[3]),
    .disp_crd_cpl  (disp_crd_cpl[3]),
    .disp_need_p   (disp_need_p[3]),
    .disp_need_np  (disp_need_np[3]),
    .disp_need_cpl (disp_need_cpl[3]),
    .cfg_enable    (cfg_enable[3]),
    .cfg_hdr_cap   (cfg_hdr_cap[3]),
    .sts_malformed (sts_malformed[3]),
    .sts_overflow  (sts_overflow[3]),
    .sts_hdr_used  (sts_hdr_used[3]),
    .sts_data_used (sts_data_used[3]),
    .sts_idle      (sts_idle[3])
  );

  rx_port u_port2 (
    .clk           (clk_port[2]),
    .rst_n         (port_rst_n_q[2]),
    .test_mode     (test_mode),
    .scan_en       (scan_en_q),
    .scan_in       (chain[3]),
    .scan_out      (chain[2]),
    .flit_valid    (flit_p2_valid),
    .flit_data     (flit_p2_data),
    .fc_ready      (fc_p2_ready),
    .fc_ph         (fc_p2_ph),
    .fc_nph        (fc_p2_nph),
    .fc_cplh       (fc_p2_cplh),
    .fc_pd         (fc_p2_pd),
    .fc_npd        (fc_p2_npd),
    .fc_cpld       (fc_p2_cpld),
    .disp_valid    (disp_valid[2]),
    .disp_ready    (disp_ready[2]),
    .disp_sop      (disp_sop[2]),
    .disp_eop      (disp_eop[2]),
    .disp_class    (disp_class[2]),
    .disp_hdr      (disp_hdr[2]),
    .disp_data     (disp_data[2]),
    .disp_dw_len   (disp_dw_len[2]),
    .disp_crd_p    (disp_crd_p[2]),
    .disp_crd_np   (disp_crd_np[2]),
    .disp_crd_cpl  (disp_crd_cpl[2]),
    .disp_need_p   (disp_need_p[2]),
    .disp_need_np  (disp_need_np[2]),
    .disp_need_cpl (disp_need_cpl[2]),
    .cfg_enable    (cfg_enable[2]),
    .cfg_hdr_cap   (cfg_hdr_cap[2]),
    .sts_malformed (sts_malformed[2]),
    .sts_overflow  (sts_overflow[2]),
    .sts_hdr_used  (sts_hdr_used[2]),
    .sts_data_used (sts_data_used[2]),
    .sts_idle      (sts_idle[2])
  );

  rx_port u_port1 (
    .clk           (clk_port[1]),
    .rst_n         (port_rst_n_q[1]),
    .test_mode     (test_mode),
    .scan_en       (scan_en_q),
    .scan_in       (chain[2]),
    .scan_out      (chain[1]),
    .flit_valid    (flit_p1_valid),
    .flit_data     (flit_p1_data),
    .fc_ready      (fc_p1_ready),
    .fc_ph         (fc_p1_ph),
    .fc_nph        (fc_p1_nph),
    .fc_cplh       (fc_p1_cplh),
    .fc_pd         (fc_p1_pd),
    .fc_npd        (fc_p1_npd),
    .fc_cpld       (fc_p1_cpld),
    .disp_valid    (disp_valid[1]),
    .disp_ready    (disp_ready[1]),
    .disp_sop      (disp_sop[1]),
    .disp_eop      (disp_eop[1]),
    .disp_class    (disp_class[1]),
    .disp_hdr      (disp_hdr[1]),
    .disp_data     (disp_data[1]),
    .disp_dw_len   (disp_dw_len[1]),
    .disp_crd_p    (disp_crd_p[1]),
    .disp_crd_np   (disp_crd_np[1]),
    .disp_crd_cpl  (disp_crd_cpl[1]),
    .disp_need_p   (disp_need_p[1]),
    .disp_need_np  (disp_need_np[1]),
    .disp_need_cpl (disp_need_cpl[1]),
    .cfg_enable    (cfg_enable[1]),
    .cfg_hdr_cap   (cfg_hdr_cap[1]),
    .sts_malformed (sts_malformed[1]),
    .sts_overflow  (sts_overflow[1]),
    .sts_hdr_used  (sts_hdr_used[1]),
    .sts_data_used (sts_data_used[1]),
    .sts_idle      (sts_idle[1])
  );

  rx_port u_port0 (
    .clk           (clk_port[0]),
    .rst_n         (port_rst_n_q[0]),
    .test_mode     (test_mode),
    .scan_en       (scan_en_q),
    .scan_in       (chain[1]),
    .scan_out      (chain[0]),
    .flit_valid    (flit_p0_valid),
    .flit_data     (flit_p0_data),
    .fc_ready      (fc_p0_ready),
    .fc_ph         (fc_p0_ph),
    .fc_nph        (fc_p0_nph),
    .fc_cplh       (fc_p0_cplh),
    .fc_pd         (fc_p0_pd),
    .fc_npd        (fc_p0_npd),
    .fc_cpld       (fc_p0_cpld),
    .disp_valid    (disp_valid[0]),
    .disp_ready    (disp_ready[0]),
    .disp_sop      (disp_sop[0]),
    .disp_eop      (disp_eop[0]),
    .disp_class    (disp_class[0]),
    .disp_hdr      (disp_hdr[0]),
    .disp_data     (disp_data[0]),
    .disp_dw_len   (disp_dw_len[0]),
    .disp_crd_p    (disp_crd_p[0]),
    .disp_crd_np   (disp_crd_np[0]),
    .disp_crd_cpl  (disp_crd_cpl[0]),
    .disp_need_p   (disp_need_p[0]),
    .disp_need_np  (disp_need_np[0]),
    .disp_need_cpl (disp_need_cpl[0]),
    .cfg_enable    (cfg_enable[0]),
    .cfg_hdr_cap   (cfg_hdr_cap[0]),
    .sts_malformed (sts_malformed[0]),
    .sts_overflow  (sts_overflow[0]),
    .sts_hdr_used  (sts_hdr_used[0]),
    .sts_data_used (sts_data_used[0]),
    .sts_idle      (sts_idle[0])
  );

  assign scan_out = chain[0];

  // -------------------------------------------------------------------------
  // Fabric arbiter
  // -------------------------------------------------------------------------
  logic [1:0][2:0][7:0]  fab_credits;
  logic [3:0]            tag_bank_busy;
  logic [1:0]            lookup_valid;
  logic [1:0][9:0]       lookup_tag;
  logic [1:0]            chan_valid;
  logic [1:0]            chan_sop;
  logic [1:0]            chan_eop;
  logic [1:0][1:0]       chan_class;
  logic [1:0][1:0]       chan_port;
  logic [1:0][255:0]     chan_hdr;
  logic [1:0][511:0]     chan_data;
  logic [1:0][6:0]       chan_dw_len;
  logic [1:0][7:0]       chan_pseq;
  logic [1:0][7:0]       chan_cseq;
  logic [1:0][7:0]       chan_plast;

  fab_arb u_fab_arb (
    .clk           (clk_top),
    .rst_n         (core_rst_n),
    .check_en      (check_en),
    .test_mode     (test_mode),
    .disp_valid    (disp_valid),
    .disp_ready    (disp_ready),
    .disp_sop      (disp_sop),
    .disp_eop      (disp_eop),
    .disp_class    (disp_class),
    .disp_hdr      (disp_hdr),
    .disp_data     (disp_data),
    .disp_dw_len   (disp_dw_len),
    .disp_crd_p    (disp_crd_p),
    .disp_crd_np   (disp_crd_np),
    .disp_crd_cpl  (disp_crd_cpl),
    .disp_need_p   (disp_need_p),
    .disp_need_np  (disp_need_np),
    .disp_need_cpl (disp_need_cpl),
    .cfg_enable    (cfg_enable),
    .fab_crd_p     ({fab_c1_crd_p, fab_c0_crd_p}),
    .fab_crd_np    ({fab_c1_crd_np, fab_c0_crd_np}),
    .fab_crd_cpl   ({fab_c1_crd_cpl, fab_c0_crd_cpl}),
    .fab_credits   (fab_credits),
    .tag_bank_busy (tag_bank_busy),
    .lookup_valid  (lookup_valid),
    .lookup_tag    (lookup_tag),
    .chan_valid    (chan_valid),
    .chan_sop      (chan_sop),
    .chan_eop      (chan_eop),
    .chan_class    (chan_class),
    .chan_port     (chan_port),
    .chan_hdr      (chan_hdr),
    .chan_data     (chan_data),
    .chan_dw_len   (chan_dw_len),
    .chan_pseq     (chan_pseq),
    .chan_cseq     (chan_cseq),
    .chan_plast    (chan_plast)
  );

  // -------------------------------------------------------------------------
  // Completion routing
  // -------------------------------------------------------------------------
  logic [1:0]            fab_valid;
  logic [1:0]            fab_sop;
  logic [1:0]            fab_eop;
  logic [1:0][1:0]       fab_class;
  logic [1:0][1:0]       fab_port;
  logic [1:0][255:0]     fab_hdr;
  logic [1:0][511:0]     fab_data;
  logic [1:0][6:0]       fab_dw_len;
  logic [1:0][7:0]       fab_pseq;
  logic [1:0][7:0]       fab_cseq;
  logic [1:0][7:0]       fab_plast;
  logic [1:0][63:0]      fab_route;

  cpl_route u_cpl_route (
    .clk           (clk_top),
    .rst_n         (core_rst_n),
    .check_en      (check_en),
    .scan_en       (scan_en_q),
    .tagw_ready    (tagw_ready_q),
    .tagw_valid    (tagw_valid),
    .tagw_tag      (tagw_tag),
    .tagw_data     (tagw_data),
    .tag_bank_busy (tag_bank_busy),
    .lookup_valid  (lookup_valid),
    .lookup_tag    (lookup_tag),
    .chan_valid    (chan_valid),
    .chan_sop      (chan_sop),
    .chan_eop      (chan_eop),
    .chan_class    (chan_class),
    .chan_port     (chan_port),
    .chan_hdr      (chan_hdr),
    .chan_data     (chan_data),
    .chan_dw_len   (chan_dw_len),
    .chan_pseq     (chan_pseq),
    .chan_cseq     (chan_cseq),
    .chan_plast    (chan_plast),
    .fab_valid     (fab_valid),
    .fab_sop       (fab_sop),
    .fab_eop       (fab_eop),
    .fab_class     (fab_class),
    .fab_port      (fab_port),
    .fab_hdr       (fab_hdr),
    .fab_data      (fab_data),
    .fab_dw_len    (fab_dw_len),
    .fab_pseq      (fab_pseq),
    .fab_cseq      (fab_cseq),
    .fab_plast     (fab_plast),
    .fab_route     (fab_route)
  );

  assign fab_c0_valid  = fab_valid[0];
  assign fab_c0_sop    = fab_sop[0];
  assign fab_c0_eop    = fab_eop[0];
  assign fab_c0_class  = fab_class[0];
  assign fab_c0_port   = fab_port[0];
  assign fab_c0_hdr    = fab_hdr[0];
  assign fab_c0_data   = fab_data[0];
  assign fab_c0_dw_len = fab_dw_len[0];
  assign fab_c0_pseq   = fab_pseq[0];
  assign fab_c0_cseq   = fab_cseq[0];
  assign fab_c0_plast  = fab_plast[0];
  assign fab_c0_route  = fab_route[0];

  assign fab_c1_valid  = fab_valid[1];
  assign fab_c1_sop    = fab_sop[1];
  assign fab_c1_eop    = fab_eop[1];
  assign fab_c1_class  = fab_class[1];
  assign fab_c1_port   = fab_port[1];
  assign fab_c1_hdr    = fab_hdr[1];
  assign fab_c1_data   = fab_data[1];
  assign fab_c1_dw_len = fab_dw_len[1];
  assign fab_c1_pseq   = fab_pseq[1];
  assign fab_c1_cseq   = fab_cseq[1];
  assign fab_c1_plast  = fab_plast[1];
  assign fab_c1_route  = fab_route[1];

  // -------------------------------------------------------------------------
  // APB registers
  // -------------------------------------------------------------------------
  apb_csr u_apb_csr (
    .pclk          (clk_apb),
    .presetn       (apb_rst_n),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .clk           (clk_top),
    .rst_n         (core_rst_n),
    .check_en      (check_en),
    .cfg_enable    (cfg_enable),
    .cfg_hdr_cap   (cfg_hdr_cap),
    .sts_malformed (sts_malformed),
    .sts_overflow  (sts_overflow),
    .sts_hdr_used  (sts_hdr_used),
    .sts_data_used (sts_data_used),
    .sts_idle      (sts_idle),
    .fab_credits   (fab_credits)
  );

endmodule
