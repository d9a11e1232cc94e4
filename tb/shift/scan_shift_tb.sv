// ---------------------------------------------------------------------------
// scan_shift_tb.sv
// Scan shift through every chain of one level
// ---------------------------------------------------------------------------
`timescale 1ns/1ps

module scan_shift_tb;

  // =========================================================================
  // Bench constants
  // =========================================================================
  localparam int CHAINS      = 16;
  localparam int FRAME       = 8;
  localparam int DRIVE_CYCLE = 4;
  localparam int STROBE_CYCLE = 7;
  localparam int MARGIN      = 64;
  localparam int SEARCH      = 16;
  localparam int MAX_FRAMES  = 40000;

  // =========================================================================
  // Chain table
  // =========================================================================
  // One line a chain: index, flop count and inversion parity, as traced in
  // the netlist. The bench never measures these itself, so a chain that
  // loses a bit shows as a shorter delay than the table's. The stream runs
  // for two lengths of the longest chain, so that one full load of every
  // chain is unloaded and compared.
  int chain_length [CHAINS];
  int chain_invert [CHAINS];
  int longest;
  int frames;

  initial begin
    string path;
    int    file;
    int    index;
    int    length;
    int    invert;
    int    fields;

    if (!$value$plusargs("chains=%s", path)) begin
      $display("SCAN FAIL: no +chains= table given");
      $finish;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("SCAN FAIL: chain table %0s not readable", path);
      $finish;
    end
    for (int c = 0; c < CHAINS; c++) begin
      chain_length[c] = -1;
    end
    longest = 0;
    for (int line = 0; line < CHAINS; line++) begin
      fields = $fscanf(file, "%d %d %d\n", index, length, invert);
      if (fields != 3 || index < 0 || index >= CHAINS || length < 1) begin
        $display("SCAN FAIL: chain table line %0d not read", line + 1);
        $finish;
      end
      chain_length[index] = length;
      chain_invert[index] = invert;
      if (length > longest) longest = length;
    end
    $fclose(file);
    for (int c = 0; c < CHAINS; c++) begin
      if (chain_length[c] < 0) begin
        $display("SCAN FAIL: chain %0d missing from the table", c);
        $finish;
      end
    end
    frames = 2 * longest + MARGIN;
    if (frames > MAX_FRAMES) begin
      $display("SCAN FAIL: %0d frames needed, more than %0d", frames, MAX_FRAMES);
      $finish;
    end
  end

  // =========================================================================
  // Clocks and design
  // =========================================================================
  logic              clk = 1'b0;
  logic              rst_n = 1'b0;
  logic              scan_en = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  wire               frame_start;

  always #0.5 clk = ~clk;

`ifdef SCAN_TOP
  // The top makes its own group clocks from clk and marks each frame with
  // scan_phase, high in the cycle after the u_port0 edge.
  ozieri_tl dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .pclk           (1'b0),
    .presetn        (rst_n),
    .test_mode      (1'b1),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .scan_phase     (frame_start),
    .flit_p0_valid  (1'b0),
    .flit_p0_data   ('0),
    .flit_p1_valid  (1'b0),
    .flit_p1_data   ('0),
    .flit_p2_valid  (1'b0),
    .flit_p2_data   ('0),
    .flit_p3_valid  (1'b0),
    .flit_p3_data   ('0),
    .fc_p0_ready    (),
    .fc_p0_ph       (),
    .fc_p0_nph      (),
    .fc_p0_cplh     (),
    .fc_p0_pd       (),
    .fc_p0_npd      (),
    .fc_p0_cpld     (),
    .fc_p1_ready    (),
    .fc_p1_ph       (),
    .fc_p1_nph      (),
    .fc_p1_cplh     (),
    .fc_p1_pd       (),
    .fc_p1_npd      (),
    .fc_p1_cpld     (),
    .fc_p2_ready    (),
    .fc_p2_ph       (),
    .fc_p2_nph      (),
    .fc_p2_cplh     (),
    .fc_p2_pd       (),
    .fc_p2_npd      (),
    .fc_p2_cpld     (),
    .fc_p3_ready    (),
    .fc_p3_ph       (),
    .fc_p3_nph      (),
    .fc_p3_cplh     (),
    .fc_p3_pd       (),
    .fc_p3_npd      (),
    .fc_p3_cpld     (),
    .fab_c0_valid   (),
    .fab_c0_sop     (),
    .fab_c0_eop     (),
    .fab_c0_class   (),
    .fab_c0_port    (),
    .fab_c0_hdr     (),
    .fab_c0_data    (),
    .fab_c0_dw_len  (),
    .fab_c0_pseq    (),
    .fab_c0_cseq    (),
    .fab_c0_plast   (),
    .fab_c0_route   (),
    .fab_c0_crd_p   (1'b0),
    .fab_c0_crd_np  (1'b0),
    .fab_c0_crd_cpl (1'b0),
    .fab_c1_valid   (),
    .fab_c1_sop     (),
    .fab_c1_eop     (),
    .fab_c1_class   (),
    .fab_c1_port    (),
    .fab_c1_hdr     (),
    .fab_c1_data    (),
    .fab_c1_dw_len  (),
    .fab_c1_pseq    (),
    .fab_c1_cseq    (),
    .fab_c1_plast   (),
    .fab_c1_route   (),
    .fab_c1_crd_p   (1'b0),
    .fab_c1_crd_np  (1'b0),
    .fab_c1_crd_cpl (1'b0),
    .fab_ready      (),
    .tagw_valid     (1'b0),
    .tagw_tag       ('0),
    .tagw_data      ('0),
    .tagw_ready     (),
    .apb_psel       (1'b0),
    .apb_penable    (1'b0),
    .apb_pwrite     (1'b0),
    .apb_paddr      ('0),
    .apb_pwdata     ('0),
    .apb_prdata     (),
    .apb_pready     (),
    .apb_pslverr    ()
  );
`else
  // The partition shifts on every pulse at its clk pin. The bench gives it
  // one core-clock pulse in cycle 0 of each frame, as its group gate does.
  // Its scan_en pin is tied high, so that Verilator drops the functional
  // logic behind the D pins, which halves the build. The top drives the
  // partitions from its own scan_en_q register instead.
  logic [2:0] partition_cycle = '0;
  logic       partition_enable = 1'b0;
  wire        partition_clk = clk & partition_enable;

  always @(negedge clk) begin
    partition_cycle  <= partition_cycle + 3'd1;
    partition_enable <= scan_en && partition_cycle == 3'(FRAME - 1);
  end

  // Read at the falling edge before its own update, so it marks the half
  // cycle after a pulse
  assign frame_start = partition_enable;

  rx_port dut (
    .clk           (partition_clk),
    .rst_n         (rst_n),
    .test_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .flit_valid    (1'b0),
    .flit_data     ('0),
    .fc_ready      (),
    .fc_ph         (),
    .fc_nph        (),
    .fc_cplh       (),
    .fc_pd         (),
    .fc_npd        (),
    .fc_cpld       (),
    .disp_valid    (),
    .disp_ready    (1'b0),
    .disp_sop      (),
    .disp_eop      (),
    .disp_class    (),
    .disp_hdr      (),
    .disp_data     (),
    .disp_dw_len   (),
    .disp_crd_p    (1'b0),
    .disp_crd_np   (1'b0),
    .disp_crd_cpl  (1'b0),
    .cfg_enable    (1'b0),
    .cfg_hdr_cap   ('0),
    .sts_malformed (),
    .sts_overflow  (),
    .sts_hdr_used  (),
    .sts_data_used (),
    .sts_idle      ()
  );
`endif

  // =========================================================================
  // Stream
  // =========================================================================
  // Each chain gets its own 32-bit LFSR stream, so a chain wired into
  // another one shows as a mismatch too.
  logic [31:0]       lfsr [CHAINS];
  logic [CHAINS-1:0] sent     [MAX_FRAMES];
  logic [CHAINS-1:0] received [MAX_FRAMES];

  function automatic logic [31:0] lfsr_next(logic [31:0] state);
    return {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
  endfunction

  function automatic logic [CHAINS-1:0] stream_bits();
    logic [CHAINS-1:0] bits;
    for (int c = 0; c < CHAINS; c++) begin
      lfsr[c] = lfsr_next(lfsr[c]);
      bits[c] = lfsr[c][0];
    end
    return bits;
  endfunction

  // =========================================================================
  // Shift
  // =========================================================================
  // scan_in is sampled at the top group's edge (cycle 4 of a frame) and is
  // changed half a cycle after it. scan_out is strobed half a cycle before
  // edge 0 of the next frame. Frame f then returns the bit sent in frame
  // f - L, inverted once per inverting stage.
  int  frame_cycle = -1;
  int  sent_count = 0;
  int  received_count = 0;
  bit  shifting = 1'b0;
  int  lost_phase = 0;

  always @(negedge clk) begin
    if (shifting) begin
      if (frame_start) begin
        if (frame_cycle != -1 && frame_cycle != FRAME - 1) lost_phase++;
        frame_cycle = 0;
      end else if (frame_cycle >= 0) begin
        frame_cycle = frame_cycle + 1;
        if (frame_cycle >= FRAME) begin
          lost_phase++;
          frame_cycle = 0;
        end
      end
      if (frame_cycle == DRIVE_CYCLE && sent_count < frames) begin
        sent[sent_count] = scan_in;
        sent_count++;
        scan_in = stream_bits();
      end
      if (frame_cycle == STROBE_CYCLE && received_count < frames) begin
        received[received_count] = scan_out;
        received_count++;
      end
    end
  end

  // =========================================================================
  // Sequence
  // =========================================================================
  initial begin
    int timeout;

    for (int c = 0; c < CHAINS; c++) begin
      lfsr[c] = 32'h1 + 32'(c) * 32'h9E37_79B9;
    end
    #0.1;
    scan_in = stream_bits();

    // The controller starts from reset with its gates closed
    repeat (8) @(posedge clk);
    #0.25;
    rst_n = 1'b1;
    repeat (4) @(posedge clk);
    #0.25;
    scan_en  = 1'b1;
    shifting = 1'b1;

    timeout = 32 + FRAME * (frames + 4);
    while (received_count < frames && timeout > 0) begin
      @(posedge clk);
      timeout--;
    end
    if (received_count < frames) begin
      $display("SCAN FAIL: %0d of %0d frames strobed before the time limit", received_count, frames);
      $finish;
    end
    if (lost_phase != 0) begin
      $display("SCAN FAIL: frame marker out of step %0d times", lost_phase);
      $finish;
    end
    judge();
    $finish;
  end

  // =========================================================================
  // Judgement
  // =========================================================================
  // sent[f] is the bit that the first flop of a chain took in frame f, and
  // received[f] the bit strobed at the end of frame f. The last of L flops
  // takes that bit in frame f + L - 1, so received[f + L - 1] returns it.
  function automatic int mismatches(int chain, int delay, int invert);
    int count = 0;
    for (int r = delay - 1; r < frames; r++) begin
      if (received[r][chain] != (sent[r - delay + 1][chain] ^ invert[0])) count++;
    end
    return count;
  endfunction

  task automatic judge();
    int failed = 0;
    int compared = 0;
    for (int c = 0; c < CHAINS; c++) begin
      int errors;
      int best_delay;
      int best_invert;
      int best_errors;

      errors = mismatches(c, chain_length[c], chain_invert[c]);
      compared += frames - chain_length[c] + 1;
      if (errors == 0) continue;

      // Where the stream does come out, for the report
      best_errors = frames;
      best_delay  = -1;
      best_invert = 0;
      for (int delay = chain_length[c] - SEARCH; delay <= chain_length[c] + SEARCH; delay++) begin
        if (delay < 1) continue;
        for (int invert = 0; invert < 2; invert++) begin
          int count = mismatches(c, delay, invert);
          if (count < best_errors) begin
            best_errors = count;
            best_delay  = delay;
            best_invert = invert;
          end
        end
      end
      failed++;
      if (best_errors == 0 && best_invert == chain_invert[c]) begin
        $display("scan: chain %0d FAIL, %0d of %0d bits wrong, the stream returns after %0d shifts and not after %0d",
                 c, errors, frames - chain_length[c] + 1, best_delay, chain_length[c]);
      end else if (best_errors == 0) begin
        $display("scan: chain %0d FAIL, %0d of %0d bits wrong, the stream returns inverted after %0d shifts, expected after %0d",
                 c, errors, frames - chain_length[c] + 1, best_delay, chain_length[c]);
      end else begin
        $display("scan: chain %0d FAIL, %0d of %0d bits wrong, and no delay within %0d shifts of %0d returns the stream",
                 c, errors, frames - chain_length[c] + 1, SEARCH, chain_length[c]);
      end
    end
    $display("scan: %0d chains, longest %0d flops, %0d frames, %0d bits compared", CHAINS, longest,
             frames, compared);
    if (failed == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
    end
  endtask

endmodule
