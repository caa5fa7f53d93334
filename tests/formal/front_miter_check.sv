// ----------------------------------------------------------------------
// front_miter_check.sv    Equal outputs of the released and changed front end
// ----------------------------------------------------------------------

module front_miter_check;

  // ====================================================================
  // Clocks
  // ====================================================================

  // The sample clock toggles on every solver step. The host clock drives
  // only the host reset synchronizer, and toggles at free steps.
  wire sclk;

  formal_clock u_clock (
    .clk (sclk)
  );

  (* anyseq *) wire hclk_step;

  reg hclk = 1'b0;

  always @($global_clock)
    hclk <= hclk ^ hclk_step;

  // ====================================================================
  // Free inputs, shared by both copies
  // ====================================================================

  (* anyseq *) wire         srst_n;
  (* anyseq *) wire         scan_en;
  (* anyseq *) wire         scan_mode;
  (* anyseq *) wire [5:0]   busy_other;
  (* anyseq *) wire         adc_valid;
  (* anyseq *) wire [11:0]  adc_data0;
  (* anyseq *) wire [11:0]  adc_data1;
  (* anyseq *) wire         cfg_run;
  (* anyseq *) wire [31:0]  cfg_nco_freq;
  (* anyseq *) wire [207:0] cfg_coef;

  wire [84:0] outputs_r10;
  wire [84:0] outputs_new;
  wire        start_reset;
  wire [21:0] invariant;
  wire [45:0] congruence;

  front_miter u_miter (
    .sclk         (sclk),
    .hclk         (hclk),
    .srst_n       (srst_n),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .busy_other   (busy_other),
    .adc_valid    (adc_valid),
    .adc_data0    (adc_data0),
    .adc_data1    (adc_data1),
    .cfg_run      (cfg_run),
    .cfg_nco_freq (cfg_nco_freq),
    .cfg_coef     (cfg_coef),
    .outputs_r10  (outputs_r10),
    .outputs_new  (outputs_new),
    .start_reset  (start_reset),
    .invariant    (invariant),
    .congruence   (congruence)
  );

  // ====================================================================
  // Reset at the start
  // ====================================================================

  reg start_cycle = 1'b1;

  always @(posedge sclk)
    start_cycle <= 1'b0;

  always @(*) begin
    if (start_cycle)
      assume (start_reset);
  end

  // ====================================================================
  // Congruence
  // ====================================================================

  // Equal operands give equal values of a function (see front_miter.sv).
  // This holds for any function, so it restricts no input or state.
  always @(*)
    assume (&congruence);

`ifndef TOGGLE

  // ====================================================================
  // Claim
  // ====================================================================

  // Every output of the clock control and both units, in every step
  // after the first sample clock edge
  always @(*) begin
    if (!start_cycle)
      assert (outputs_new == outputs_r10);
  end

  // ====================================================================
  // Strengthening invariants
  // ====================================================================

  genvar k;

  for (k = 0; k < 22; k = k + 1) begin : g_invariant
    always @(*) begin
      if (!start_cycle)
        assert (invariant[k]);
    end
  end

`else

  // ====================================================================
  // Witness
  // ====================================================================

  // A toggle run expects this check to fail, which shows a trace in
  // which both units' outputs toggle: out_valid rises twice and out_i and
  // out_q both change between the two valid outputs, in the
  // down-converter and in the filter. Bit positions follow the
  // outputs vector of front_miter.sv.
  wire        ddc_valid = outputs_new[73];
  wire [15:0] ddc_i     = outputs_new[72:57];
  wire [15:0] ddc_q     = outputs_new[56:41];
  wire        rrc_valid = outputs_new[36];
  wire [15:0] rrc_i     = outputs_new[35:20];
  wire [15:0] rrc_q     = outputs_new[19:4];

  reg [1:0]  ddc_seen = 2'd0;
  reg [15:0] ddc_last_i;
  reg [15:0] ddc_last_q;
  reg        ddc_toggled = 1'b0;
  reg [1:0]  rrc_seen = 2'd0;
  reg [15:0] rrc_last_i;
  reg [15:0] rrc_last_q;
  reg        rrc_toggled = 1'b0;
  reg        ddc_previous = 1'b0;
  reg        rrc_previous = 1'b0;

  always @(posedge sclk) begin
    ddc_previous <= ddc_valid;
    rrc_previous <= rrc_valid;
    if (!start_cycle && ddc_valid && !ddc_previous) begin
      ddc_last_i <= ddc_i;
      ddc_last_q <= ddc_q;
      if (ddc_seen != 2'd0 && ddc_i != ddc_last_i && ddc_q != ddc_last_q)
        ddc_toggled <= 1'b1;
      if (ddc_seen != 2'd3)
        ddc_seen <= ddc_seen + 2'd1;
    end
    if (!start_cycle && rrc_valid && !rrc_previous) begin
      rrc_last_i <= rrc_i;
      rrc_last_q <= rrc_q;
      if (rrc_seen != 2'd0 && rrc_i != rrc_last_i && rrc_q != rrc_last_q)
        rrc_toggled <= 1'b1;
      if (rrc_seen != 2'd3)
        rrc_seen <= rrc_seen + 2'd1;
    end
  end

  always @(*) begin
    if (!start_cycle)
      assert (!(ddc_toggled && rrc_toggled && outputs_new == outputs_r10));
  end

`endif

endmodule
