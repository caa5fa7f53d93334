// ----------------------------------------------------------------------
// derot_first_ram_check.sv    Reset assumption and first_ram claim
// ----------------------------------------------------------------------

module derot_first_ram_check;

  wire sclk;

  formal_clock u_clock (
    .clk (sclk)
  );

  // ====================================================================
  // Free inputs
  // ====================================================================

  (* anyseq *) wire         srst_n;
  (* anyseq *) wire         scan_en;
  (* anyseq *) wire         scan_mode;
  (* anyseq *) wire [7:0]   busy_other;
  (* anyseq *) wire [47:0]  reference;
  (* anyseq *) wire         qsym_valid;
  (* anyseq *) wire         frame_end;
  (* anyseq *) wire [31:0]  cfg_gain;
  (* anyseq *) wire [15:0]  cfg_floor;
  (* anyseq *) wire [127:0] symbol_rd_data;
  (* anyseq *) wire [10:0]  symbol_count;
  (* anyseq *) wire         symbol_flush;

  wire       srst_s;
  wire [7:0] stage;
  wire       first_ram;
  wire       first_ram_mutant;
  wire [9:0] invariant;
  wire       fast_start;

  derot_first_ram u_pair (
    .sclk             (sclk),
    .srst_n           (srst_n),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .busy_ddc         (busy_other[0]),
    .busy_rrc         (busy_other[1]),
    .busy_timing      (busy_other[2]),
    .busy_sync        (busy_other[3]),
    .busy_qbuf        (busy_other[4]),
    .busy_regs        (busy_other[5]),
    .ref_valid        (reference[0]),
    .ref_i            (reference[16:1]),
    .ref_q            (reference[32:17]),
    .ref_acq          (reference[33]),
    .ref_first        (reference[34]),
    .ref_preamble     (reference[35]),
    .ref_frame        (reference[47:36]),
    .qsym_valid       (qsym_valid),
    .frame_end        (frame_end),
    .cfg_gain         (cfg_gain),
    .cfg_floor        (cfg_floor),
    .symbol_rd_data   (symbol_rd_data),
    .symbol_count     (symbol_count),
    .symbol_flush     (symbol_flush),
    .srst_s           (srst_s),
    .stage            (stage),
    .first_ram        (first_ram),
    .first_ram_mutant (first_ram_mutant),
    .invariant        (invariant),
    .fast_start       (fast_start)
  );

  // ====================================================================
  // Reset at the start
  // ====================================================================

  reg start_cycle = 1'b1;

  always @(posedge sclk)
    start_cycle <= 1'b0;

  always @(*) begin
    if (start_cycle)
      assume (srst_s);
  end

  // ====================================================================
  // Claim
  // ====================================================================

  // Reset cycles are included, because phase0 loads under stage[3] even then
  always @(*) begin
    if (!start_cycle && stage[3])
      assert (first_ram_mutant == first_ram);
  end

  // A reach run expects this check to fail, which shows a trace in which
  // a release gets to the read
`ifdef REACH
  always @(*) begin
    if (!start_cycle)
      assert (!stage[3]);
  end
`endif

  // A fast run expects this check to fail, which shows that the free
  // references can start a block with both forward RAMs busy
`ifdef FAST
  always @(*) begin
    if (!start_cycle)
      assert (!fast_start);
  end
`endif

  // ====================================================================
  // Strengthening invariants
  // ====================================================================

  genvar k;

  for (k = 0; k < 10; k = k + 1) begin : g_invariant
    always @(*) begin
      if (!start_cycle)
        assert (invariant[k]);
    end
  end

endmodule
