// ---------------------------------------------------------------------------
// apb_csr.sv
// APB configuration and status registers
// ---------------------------------------------------------------------------
module apb_csr (
  input  logic                 pclk,
  input  logic                 presetn,
  input  logic                 apb_psel,
  input  logic                 apb_penable,
  input  logic                 apb_pwrite,
  input  logic [11:0]          apb_paddr,
  input  logic [31:0]          apb_pwdata,
  output logic [31:0]          apb_prdata,
  output logic                 apb_pready,
  output logic                 apb_pslverr,

  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 check_en,
  output logic [3:0]           cfg_enable,
  output logic [3:0][5:0]      cfg_hdr_cap,
  input  logic [3:0][15:0]     sts_malformed,
  input  logic [3:0]           sts_overflow,
  input  logic [3:0][7:0]      sts_hdr_used,
  input  logic [3:0][9:0]      sts_data_used,
  input  logic [3:0]           sts_idle,
  input  logic [1:0][2:0][7:0] fab_credits
);

  // -------------------------------------------------------------------------
  // Register map
  // -------------------------------------------------------------------------
  localparam logic [11:0] ADDR_ID        = 12'h000;
  localparam logic [11:0] ADDR_SCRATCH   = 12'h004;
  localparam logic [11:0] ADDR_CORE      = 12'h008;
  localparam logic [11:0] ADDR_PORT_CFG  = 12'h010;
  localparam logic [11:0] ADDR_PORT_STS  = 12'h020;
  localparam logic [11:0] ADDR_MALFORMED = 12'h030;
  localparam logic [11:0] ADDR_FAB_CRD   = 12'h040;

  localparam logic [31:0] ID_VALUE       = 32'h4F5A_0100;
  localparam logic        ENABLE_RESET   = 1'b1;
  localparam logic [5:0]  HDR_CAP_RESET  = 6'd30;

  localparam int PORTS    = 4;
  localparam int CFG_BITS = PORTS * 7;
  localparam int STS_BITS = PORTS * 36 + 48;

  // Status bundle: per port {malformed, data used, header used, overflow,
  // idle}, then the six fabric credit counters
  localparam logic [STS_BITS-1:0] STS_RESET = {48'd0, {PORTS{16'd0, 10'd0, 8'd0, 1'b0, 1'b1}}};

  // =========================================================================
  // APB domain
  // =========================================================================
  logic                  ready_q;
  logic [31:0]           rdata_q;
  logic                  slverr_q;
  logic [31:0]           scratch_q;
  logic [PORTS-1:0]      enable_q;
  logic [PORTS-1:0][5:0] hdr_cap_q;
  logic                  core_in_reset;
  logic [STS_BITS-1:0]   sts_q;
  logic                  setup_phase;
  logic                  write_access;
  logic [31:0]           read_value;
  logic                  read_hit;

  assign setup_phase  = apb_psel && !(apb_penable && ready_q);
  assign write_access = apb_psel && apb_penable && ready_q && apb_pwrite;

  // Status fields
  logic [PORTS-1:0]       sts_apb_idle;
  logic [PORTS-1:0]       sts_apb_overflow;
  logic [PORTS-1:0][7:0]  sts_apb_hdr_used;
  logic [PORTS-1:0][9:0]  sts_apb_data_used;
  logic [PORTS-1:0][15:0] sts_apb_malformed;
  logic [1:0][23:0]       sts_apb_credits;

  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      sts_apb_idle[port]      = sts_q[36*port];
      sts_apb_overflow[port]  = sts_q[36*port + 1];
      sts_apb_hdr_used[port]  = sts_q[36*port + 2 +: 8];
      sts_apb_data_used[port] = sts_q[36*port + 10 +: 10];
      sts_apb_malformed[port] = sts_q[36*port + 20 +: 16];
    end
    sts_apb_credits = sts_q[36*PORTS +: 48];
  end

  // Read decode
  always_comb begin
    read_value = '0;
    read_hit   = 1'b1;
    case (apb_paddr)
      ADDR_ID:      read_value = ID_VALUE;
      ADDR_SCRATCH: read_value = scratch_q;
      ADDR_CORE:    read_value = {31'd0, core_in_reset};
      default: begin
        read_hit = 1'b0;
        for (int port = 0; port < PORTS; port++) begin
          if (apb_paddr == ADDR_PORT_CFG + 12'(4 * port)) begin
            read_hit   = 1'b1;
            read_value = {18'd0, hdr_cap_q[port], 7'd0, enable_q[port]};
          end
          if (apb_paddr == ADDR_PORT_STS + 12'(4 * port)) begin
            read_hit   = 1'b1;
            read_value = {6'd0, sts_apb_data_used[port], sts_apb_hdr_used[port], 6'd0,
                          sts_apb_overflow[port], sts_apb_idle[port]};
          end
          if (apb_paddr == ADDR_MALFORMED + 12'(4 * port)) begin
            read_hit   = 1'b1;
            read_value = {16'd0, sts_apb_malformed[port]};
          end
        end
        for (int channel = 0; channel < 2; channel++) begin
          if (apb_paddr == ADDR_FAB_CRD + 12'(4 * channel)) begin
            read_hit   = 1'b1;
            read_value = {8'd0, sts_apb_credits[channel]};
          end
        end
      end
    endcase
  end

  // Read data and error are registered while the transfer waits, so they
  // leave from flops in the access phase.
  always_ff @(posedge pclk) begin
    if (!presetn) begin
      ready_q  <= 1'b0;
      rdata_q  <= '0;
      slverr_q <= 1'b0;
    end else begin
      ready_q <= 1'b1;
      if (setup_phase) begin
        rdata_q  <= read_hit ? read_value : '0;
        slverr_q <= !read_hit;
      end
    end
  end

  assign apb_prdata  = rdata_q;
  assign apb_pready  = ready_q;
  assign apb_pslverr = slverr_q;

  // Writes
  always_ff @(posedge pclk) begin
    if (!presetn) begin
      scratch_q <= '0;
      enable_q  <= {PORTS{ENABLE_RESET}};
      hdr_cap_q <= {PORTS{HDR_CAP_RESET}};
    end else if (write_access) begin
      if (apb_paddr == ADDR_SCRATCH) begin
        scratch_q <= apb_pwdata;
      end
      for (int port = 0; port < PORTS; port++) begin
        if (apb_paddr == ADDR_PORT_CFG + 12'(4 * port)) begin
          enable_q[port]  <= apb_pwdata[0];
          hdr_cap_q[port] <= apb_pwdata[13:8];
        end
      end
    end
  end

  // -------------------------------------------------------------------------
  // Configuration transfer, APB side
  // -------------------------------------------------------------------------
  // The whole configuration is sent again on every round of a toggle
  // handshake, so the core picks up the registers after a reset of either
  // domain. cfg_send_q holds still until the core has answered.
  logic                cfg_req_q;
  logic                cfg_ack;
  logic [CFG_BITS-1:0] cfg_send_q;

  always_ff @(posedge pclk) begin
    if (!presetn) begin
      cfg_req_q  <= 1'b0;
      cfg_send_q <= {{PORTS{HDR_CAP_RESET}}, {PORTS{ENABLE_RESET}}};
    end else if (cfg_req_q == cfg_ack) begin
      cfg_req_q  <= !cfg_req_q;
      cfg_send_q <= {hdr_cap_q, enable_q};
    end
  end

  // -------------------------------------------------------------------------
  // Status transfer, APB side
  // -------------------------------------------------------------------------
  // The core loads sts_hold_q only when a request arrives, so it is still
  // whenever the answer is sampled. The first match after an APB reset ends
  // no round and may find a snapshot that was never loaded, so it only sends
  // the request. While the core is in reset the registers read their reset
  // values.
  logic                sts_req_q;
  logic                sts_ack;
  logic                sts_round_q;
  logic [STS_BITS-1:0] sts_hold_q;

  always_ff @(posedge pclk) begin
    if (!presetn) begin
      sts_req_q   <= 1'b0;
      sts_round_q <= 1'b0;
      sts_q       <= STS_RESET;
    end else if (sts_req_q == sts_ack) begin
      sts_req_q   <= !sts_req_q;
      sts_round_q <= 1'b1;
      sts_q       <= (core_in_reset || !sts_round_q) ? STS_RESET : sts_hold_q;
    end
  end

  // =========================================================================
  // Crossings
  // =========================================================================
  logic cfg_req_core;
  logic cfg_seen_q;
  logic sts_req_core;
  logic sts_seen_q;
  logic core_running;

  sync_2ff u_cfg_req_sync (
    .clk      (clk),
    .async_in (cfg_req_q),
    .sync_out (cfg_req_core)
  );

  sync_2ff u_cfg_ack_sync (
    .clk      (pclk),
    .async_in (cfg_seen_q),
    .sync_out (cfg_ack)
  );

  sync_2ff u_sts_req_sync (
    .clk      (clk),
    .async_in (sts_req_q),
    .sync_out (sts_req_core)
  );

  sync_2ff u_sts_ack_sync (
    .clk      (pclk),
    .async_in (sts_seen_q),
    .sync_out (sts_ack)
  );

  sync_2ff u_core_reset_sync (
    .clk      (pclk),
    .async_in (rst_n),
    .sync_out (core_running)
  );

  assign core_in_reset = !core_running;

  // =========================================================================
  // Core domain
  // =========================================================================
  // The seen flops follow the requests in reset too, so the handshake never
  // stalls, and the first load after a reset comes from a fresh request whose
  // data has settled.
  logic                  cfg_load;
  logic                  sts_load;
  logic [PORTS-1:0]      core_enable_q;
  logic [PORTS-1:0][5:0] core_hdr_cap_q;

  always_ff @(posedge clk) begin
    cfg_seen_q <= cfg_req_core;
    sts_seen_q <= sts_req_core;
  end

  assign cfg_load = cfg_req_core != cfg_seen_q;
  assign sts_load = sts_req_core != sts_seen_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_enable_q  <= '0;
      core_hdr_cap_q <= {PORTS{HDR_CAP_RESET}};
    end else if (cfg_load) begin
      core_enable_q  <= cfg_send_q[PORTS-1:0];
      core_hdr_cap_q <= cfg_send_q[CFG_BITS-1:PORTS];
    end
  end

  assign cfg_enable  = core_enable_q;
  assign cfg_hdr_cap = core_hdr_cap_q;

  // Status snapshot
  logic [STS_BITS-1:0] sts_core;

  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      sts_core[36*port +: 36] = {sts_malformed[port], sts_data_used[port], sts_hdr_used[port],
                                 sts_overflow[port], sts_idle[port]};
    end
    sts_core[36*PORTS +: 48] = fab_credits;
  end

  always_ff @(posedge clk) begin
    if (sts_load) begin
      sts_hold_q <= sts_core;
    end
  end

  // =========================================================================
  // Checks
  // =========================================================================
  // The snapshot has held still for a whole pclk cycle when it is taken
  snapshot_still : assert property (
    @(posedge pclk) disable iff (!presetn || !check_en)
    sts_req_q == sts_ack && sts_round_q && !core_in_reset |-> $stable(sts_hold_q)
  );

endmodule
