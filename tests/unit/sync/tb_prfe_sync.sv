// ----------------------------------------------------------------------
// tb_prfe_sync.sv    Unit testbench of the frame synchronizer
// ----------------------------------------------------------------------

module tb_prfe_sync #(
  parameter int RRC_TAPS = 17
);

  logic        clk = 1'b0;
  logic        gclk;
  logic        rst;
  logic        in_valid;
  logic [15:0] in_i;
  logic [15:0] in_q;
  logic        in_eos;
  logic        in_rok;
  logic        in_fill;
  logic        fwd_free;
  logic [31:0] cfg_frame;
  logic [31:0] cfg_corr;
  logic [63:0] cfg_preamble;

  logic        ref_valid;
  logic [15:0] ref_i;
  logic [15:0] ref_q;
  logic        ref_acq;
  logic        ref_first;
  logic        ref_preamble;
  logic [11:0] ref_frame;
  logic        qsym_valid;
  logic [15:0] qsym_i;
  logic [15:0] qsym_q;
  logic        frame_end;
  logic        locked;
  logic        ev_acquired;
  logic        ev_missed;
  logic        ev_lock_lost;
  logic        ev_preamble_miss;
  logic        ev_gap;
  logic        busy;

  // ====================================================================
  // Gated clock as the clock controller makes it
  // ====================================================================

  logic enable;
  logic enable_latched = 1'b1;

  assign enable = rst || busy || in_valid || in_eos;

  always_latch begin
    if (!clk) begin
      enable_latched = enable;
    end
  end

  assign gclk = clk && enable_latched;

  always #5 clk = !clk;

  prfe_sync #(
    .RRC_TAPS (RRC_TAPS)
  ) dut (
    .clk              (gclk),
    .rst              (rst),
    .in_valid         (in_valid),
    .in_i             (in_i),
    .in_q             (in_q),
    .in_eos           (in_eos),
    .in_rok           (in_rok),
    .in_fill          (in_fill),
    .cfg_frame        (cfg_frame),
    .cfg_corr         (cfg_corr),
    .cfg_preamble     (cfg_preamble),
    .fwd_free         (fwd_free),
    .ref_valid        (ref_valid),
    .ref_i            (ref_i),
    .ref_q            (ref_q),
    .ref_acq          (ref_acq),
    .ref_first        (ref_first),
    .ref_preamble     (ref_preamble),
    .ref_frame        (ref_frame),
    .qsym_valid       (qsym_valid),
    .qsym_i           (qsym_i),
    .qsym_q           (qsym_q),
    .frame_end        (frame_end),
    .locked           (locked),
    .ev_acquired      (ev_acquired),
    .ev_missed        (ev_missed),
    .ev_lock_lost     (ev_lock_lost),
    .ev_preamble_miss (ev_preamble_miss),
    .ev_gap           (ev_gap),
    .busy             (busy)
  );

  // ====================================================================
  // Vectors and log
  // ====================================================================

  // One word a cycle: fill, fwd_free, rok, eos, valid, Q, I
  logic [36:0] vectors [1 << 18];
  string       vector_file;
  string       log_file;
  int          cycles;
  int          drain;
  int          log;
  int          idle_cycles;

  initial begin
    if (!$value$plusargs("vectors=%s", vector_file)) $fatal(1, "no +vectors");
    if (!$value$plusargs("log=%s", log_file)) $fatal(1, "no +log");
    if (!$value$plusargs("cycles=%d", cycles)) $fatal(1, "no +cycles");
    if (!$value$plusargs("frame=%h", cfg_frame)) cfg_frame = 32'h0000_0203;
    if (!$value$plusargs("corr=%h", cfg_corr)) cfg_corr = 32'h80;
    if (!$value$plusargs("preamble=%h", cfg_preamble)) cfg_preamble = '0;
    if (cycles > $size(vectors)) $fatal(1, "too many cycles");
    $readmemh(vector_file, vectors);
    log = $fopen(log_file, "w");

    rst      = 1'b1;
    in_valid = 1'b0;
    in_eos   = 1'b0;
    in_rok   = 1'b0;
    in_fill  = 1'b0;
    in_i     = '0;
    in_q     = '0;
    fwd_free = 1'b1;
    repeat (4) @(negedge clk);
    rst = 1'b0;

    for (int c = 0; c < cycles; c++) begin
      {in_fill, fwd_free, in_rok, in_eos, in_valid, in_q, in_i} = vectors[c];
      @(negedge clk);
      record(c);
    end

    in_valid = 1'b0;
    in_eos   = 1'b0;
    drain    = 0;
    while (busy && drain < 100) begin
      @(negedge clk);
      record(cycles + drain);
      drain++;
    end
    idle_cycles = 0;
    repeat (20) begin
      @(negedge clk);
      if (ref_valid || qsym_valid || frame_end || ev_acquired || ev_missed
          || ev_lock_lost || ev_preamble_miss || ev_gap || busy) begin
        $fwrite(log, "error output after idle\n");
      end
      idle_cycles++;
    end
    $fwrite(log, "end busy=%0d\n", busy);
    $fclose(log);
    $finish;
  end

  // Canonical order within a cycle
  task automatic record(input int c);
    if (ev_preamble_miss) $fwrite(log, "%0d event preamble_miss\n", c);
    if (ev_lock_lost) $fwrite(log, "%0d event lock_lost\n", c);
    if (frame_end) $fwrite(log, "%0d frame_end\n", c);
    if (ev_gap) $fwrite(log, "%0d event gap\n", c);
    if (ev_acquired) $fwrite(log, "%0d event acquired\n", c);
    if (ev_missed) $fwrite(log, "%0d event missed\n", c);
    if (ref_valid) begin
      $fwrite(log, "%0d ref %0d %0d acq=%0d first=%0d preamble=%0d frame=%0d\n", c,
              $signed(ref_i), $signed(ref_q), ref_acq, ref_first, ref_preamble, ref_frame);
    end
    if (qsym_valid) $fwrite(log, "%0d q %0d %0d\n", c, $signed(qsym_i), $signed(qsym_q));
    if (ref_valid && qsym_valid) $fwrite(log, "%0d error ref and q together\n", c);
    if ($isunknown({ref_valid, qsym_valid, frame_end, locked, ev_acquired, ev_missed,
                    ev_lock_lost, ev_preamble_miss, ev_gap, busy})) begin
      $fwrite(log, "%0d error unknown control output\n", c);
    end
  endtask

endmodule
