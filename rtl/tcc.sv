// ---------------------------------------------------------------------------
// tcc.sv
// Test clock controller for the five clock groups
// ---------------------------------------------------------------------------
module tcc (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic       scan_en,
  output logic       scan_en_q,
  output logic       scan_phase,
  output logic [3:0] clk_port,
  output logic       clk_top
);

  // -------------------------------------------------------------------------
  // Sequence constants
  // -------------------------------------------------------------------------
  localparam int                    GROUPS     = 5;
  localparam int                    SETTLE     = 8;
  localparam int                    QUIET_BITS = $clog2(SETTLE + 2);
  localparam logic [QUIET_BITS-1:0] QUIET_IDLE = QUIET_BITS'(SETTLE + 1);
  localparam logic [QUIET_BITS-1:0] LAUNCH_AT  = QUIET_BITS'(SETTLE - 1);
  localparam logic [QUIET_BITS-1:0] CAPTURE_AT = QUIET_BITS'(SETTLE);

  logic                  scan_en_early_q;
  logic                  scan_edge;
  logic                  scan_rise;
  logic [QUIET_BITS-1:0] quiet_q;
  logic [QUIET_BITS-1:0] quiet;
  logic [2:0]            phase_q;
  logic                  shift_window;
  logic                  capture_pulse;
  logic [GROUPS-1:0]     pulse;
  logic [GROUPS-1:0]     gate_enable_q;
  logic [GROUPS-1:0]     gate_enable;
  logic                  shift_enable_q;
  logic                  shift_cut;
  logic                  scan_phase_q;

  // -------------------------------------------------------------------------
  // Scan enable pipeline
  // -------------------------------------------------------------------------
  // The sequencer works from the early copy, which is the value scan_en_q
  // takes one cycle later. A pulse is decided two cycles ahead (enable
  // register, then gate latch), so the early copy is the value that the
  // flops will see at that pulse. The flops of this module run on the
  // ungated clock and must stay out of the scan chains.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_en_early_q <= 1'b0;
      scan_en_q       <= 1'b0;
    end else begin
      scan_en_early_q <= scan_en & test_mode;
      scan_en_q       <= scan_en_early_q;
    end
  end

  assign scan_edge = scan_en_early_q != scan_en_q;
  assign scan_rise = scan_edge & scan_en_early_q;

  // Cycles since the last edge
  assign quiet = scan_edge ? '0 : quiet_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quiet_q <= QUIET_IDLE;
    end else if (quiet != QUIET_IDLE) begin
      quiet_q <= quiet + 1'b1;
    end
  end

  // -------------------------------------------------------------------------
  // Shift frame
  // -------------------------------------------------------------------------
  // The frame restarts when scan_en rises, so the first shift pulse of
  // u_port0 lands exactly SETTLE cycles after the rise.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase_q <= 3'd0;
    end else if (scan_rise) begin
      phase_q <= 3'd0;
    end else begin
      phase_q <= phase_q + 3'd1;
    end
  end

  // Marks the cycle that begins with a u_port0 shift pulse
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_phase_q <= 1'b0;
    end else begin
      scan_phase_q <= test_mode && scan_en_q && gate_enable[0];
    end
  end

  assign scan_phase = scan_phase_q;

  // -------------------------------------------------------------------------
  // Group enables
  // -------------------------------------------------------------------------
  assign shift_window  = scan_en_early_q && quiet >= LAUNCH_AT;
  assign capture_pulse = !scan_en_early_q && (quiet == LAUNCH_AT || quiet == CAPTURE_AT);

  // Group g shifts in slot g of the frame: u_port0 to u_port3, then the top.
  // An enable is decided two cycles ahead of its pulse, so it is compared
  // with the phase two slots early.
  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      pulse[group] = capture_pulse || (shift_window && phase_q == 3'(group - 2));
    end
  end

  // Functional mode keeps every group gate open, in reset too, so that
  // the partitions see the clock edges that apply their synchronous reset.
  always_ff @(posedge clk) begin
    if (!test_mode) begin
      gate_enable_q <= '1;
    end else if (!rst_n) begin
      gate_enable_q <= '0;
    end else begin
      gate_enable_q <= pulse;
    end
  end

  // Marks enables decided by the shift window
  always_ff @(posedge clk) begin
    if (!test_mode || !rst_n) begin
      shift_enable_q <= 1'b0;
    end else begin
      shift_enable_q <= shift_window;
    end
  end

  // A shift enable decided before the edge that samples the fall of scan_en
  // would still pulse one group on the edge after it. The early copy has
  // fallen by then, so it cuts that pulse.
  assign shift_cut = shift_enable_q && !scan_en_early_q;

  // In test mode rst_n also closes the gates at once. The enable register
  // alone would pass the pulse that it decided before the reset, and that
  // pulse shifts the chains while the tester holds the design in reset.
  assign gate_enable = gate_enable_q & {GROUPS{(rst_n || !test_mode) && !shift_cut}};

  // -------------------------------------------------------------------------
  // Group clock gates
  // -------------------------------------------------------------------------
  // Test enables are tied low: these gates make the shift and capture
  // pulses, so test mode must not force them open.
  clock_gate u_gate_p0 (
    .clk         (clk),
    .enable      (gate_enable[0]),
    .test_enable (1'b0),
    .gated_clk   (clk_port[0])
  );

  clock_gate u_gate_p1 (
    .clk         (clk),
    .enable      (gate_enable[1]),
    .test_enable (1'b0),
    .gated_clk   (clk_port[1])
  );

  clock_gate u_gate_p2 (
    .clk         (clk),
    .enable      (gate_enable[2]),
    .test_enable (1'b0),
    .gated_clk   (clk_port[2])
  );

  clock_gate u_gate_p3 (
    .clk         (clk),
    .enable      (gate_enable[3]),
    .test_enable (1'b0),
    .gated_clk   (clk_port[3])
  );

  clock_gate u_gate_top (
    .clk         (clk),
    .enable      (gate_enable[4]),
    .test_enable (1'b0),
    .gated_clk   (clk_top)
  );

  // -------------------------------------------------------------------------
  // Settling checks
  // -------------------------------------------------------------------------
  // A gate enable sampled high at an edge gives a pulse at that edge, and the
  // flops see the scan_en_q sampled at the same edge. That value must have
  // held for the SETTLE - 1 samples before, so a launch or shift pulse comes
  // SETTLE cycles after the change at the earliest.
  for (genvar back = 1; back < SETTLE; back++) begin : gen_settle_check
    launch_after_settle : assert property (
      @(posedge clk) disable iff (!rst_n || !test_mode)
      gate_enable == '0 || scan_en_q || !$past(scan_en_q, back)
    );

    shift_after_settle : assert property (
      @(posedge clk) disable iff (!rst_n || !test_mode)
      gate_enable == '0 || !scan_en_q || $past(scan_en_q, back)
    );
  end

  // Shift pulses end with the edge that samples the fall of scan_en
  shift_ends_on_fall : assert property (
    @(posedge clk) disable iff (!rst_n || !test_mode)
    gate_enable == '0 || !scan_en_q || scan_en_early_q
  );

endmodule
