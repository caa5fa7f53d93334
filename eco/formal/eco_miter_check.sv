// ----------------------------------------------------------------------
// eco_miter_check.sv    Equal ports of release 1.1 and 1.2
// ----------------------------------------------------------------------

module eco_miter_check;

  // ====================================================================
  // Clocks
  // ====================================================================

  // The sample clock toggles on every solver step and the fabric clock
  // at free steps, so any ratio up to 1:1 and any phase is covered.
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
  (* anyseq *) wire         hresetn;
  (* anyseq *) wire         scan_en;
  (* anyseq *) wire         scan_mode;
  (* anyseq *) wire [6:0]   busy_other;

  (* anyseq *) wire         ahb_hsel;
  (* anyseq *) wire [11:0]  ahb_haddr;
  (* anyseq *) wire [1:0]   ahb_htrans;
  (* anyseq *) wire         ahb_hwrite;
  (* anyseq *) wire [2:0]   ahb_hsize;
  (* anyseq *) wire [2:0]   ahb_hburst;
  (* anyseq *) wire [3:0]   ahb_hprot;
  (* anyseq *) wire [31:0]  ahb_hwdata;
  (* anyseq *) wire         ahb_hready;

  (* anyseq *) wire         step_gate;
  (* anyseq *) wire         step_found;
  (* anyseq *) wire         step_peak;
  (* anyseq *) wire         step_rok;
  (* anyseq *) wire         step_cut;
  (* anyseq *) wire         step_reach;
  (* anyseq *) wire         step_eos;
  (* anyseq *) wire [31:0]  symbol;
  (* anyseq *) wire [31:0]  gate_frame;
  (* anyseq *) wire [63:0]  gate_preamble;
  (* anyseq *) wire         fwd_free;

  (* anyseq *) wire         status_locked;
  (* anyseq *) wire         status_idle;
  (* anyseq *) wire         ev_symbol;
  (* anyseq *) wire         ev_flagged;

  // ====================================================================
  // Initial reset
  // ====================================================================

  // Both resets are held for the first START_STEPS steps, with the fabric
  // clock toggling on every step, which gives five rising edges of each
  // clock. That clears every register with a reset and flushes all four
  // synchronizers, whatever the power-up state.
  localparam START_STEPS = 10;

  reg [3:0] start_count = 4'd0;

  always @($global_clock) begin
    if (start_count != START_STEPS)
      start_count <= start_count + 4'd1;
  end

  wire start = (start_count != START_STEPS);

  always @(*) begin
    if (start)
      assume (!srst_n && !hresetn && hclk_step);
  end

  // ====================================================================
  // Miter
  // ====================================================================

  wire [472:0] outputs_r11;
  wire [472:0] outputs_r12;
  wire [31:0]  hrdata_r11;
  wire [31:0]  hrdata_r12;
  wire [31:0]  hrdata_compared;
  wire [46:0]  gate_data_r11;
  wire [46:0]  gate_data_r12;
  wire         gate_data_loaded;
  wire [2:0]   refused_check;
  wire [31:0]  refused_count;
  wire [12:0]  invariant;
  wire [3:0]   refused_invariant;

  eco_miter u_miter (
    .sclk              (sclk),
    .hclk              (hclk),
    .start             (start),
    .srst_n            (srst_n),
    .hresetn           (hresetn),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .busy_other        (busy_other),
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr),
    .ahb_htrans        (ahb_htrans),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hsize         (ahb_hsize),
    .ahb_hburst        (ahb_hburst),
    .ahb_hprot         (ahb_hprot),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hready        (ahb_hready),
    .step_gate         (step_gate),
    .step_found        (step_found),
    .step_peak         (step_peak),
    .step_rok          (step_rok),
    .step_cut          (step_cut),
    .step_reach        (step_reach),
    .step_eos          (step_eos),
    .symbol            (symbol),
    .gate_frame        (gate_frame),
    .gate_preamble     (gate_preamble),
    .fwd_free          (fwd_free),
    .status_locked     (status_locked),
    .status_idle       (status_idle),
    .ev_symbol         (ev_symbol),
    .ev_flagged        (ev_flagged),
    .outputs_r11       (outputs_r11),
    .outputs_r12       (outputs_r12),
    .hrdata_r11        (hrdata_r11),
    .hrdata_r12        (hrdata_r12),
    .hrdata_compared   (hrdata_compared),
    .gate_data_r11     (gate_data_r11),
    .gate_data_r12     (gate_data_r12),
    .gate_data_loaded  (gate_data_loaded),
    .refused_check     (refused_check),
    .refused_count     (refused_count),
    .invariant         (invariant),
    .refused_invariant (refused_invariant)
  );

`ifndef WITNESS

  // ====================================================================
  // Claims
  // ====================================================================

  // Clock control, AHB response and wait states, configuration, busy
  // flags and every gate output but ev_refused. Read data is compared as
  // far as its tag allows, the gate's output data from its first load.
  always @(*) begin
    if (!start) begin
      assert (outputs_r12 == outputs_r11);
      assert ((hrdata_r12 & hrdata_compared) == (hrdata_r11 & hrdata_compared));
      assert (!gate_data_loaded || gate_data_r12 == gate_data_r11);
    end
  end

`ifndef SHARED_ONLY

  // REFUSED and its event against the reference built from release 1.1
  always @(*) begin
    if (!start)
      assert (&refused_check);
  end

`endif

  // ====================================================================
  // Strengthening invariants
  // ====================================================================

  genvar k;

`ifndef CLAIMS_ONLY

  for (k = 0; k < 13; k = k + 1) begin : g_invariant
    always @(*) begin
      if (!start)
        assert (invariant[k]);
    end
  end

`ifndef SHARED_ONLY

  for (k = 0; k < 4; k = k + 1) begin : g_refused_invariant
    always @(*) begin
      if (!start)
        assert (refused_invariant[k]);
    end
  end

`endif
`endif

`else

  // ====================================================================
  // Witness
  // ====================================================================

  always @(*) begin
    if (!start)
      cover (refused_count != 32'h0000_0000);
  end

`endif

endmodule
