// ----------------------------------------------------------------------
// prfe_clkctl.sv    Reset synchronizers, unit clock gates, idle
// ----------------------------------------------------------------------

module prfe_clkctl (
  input  logic sclk,
  input  logic hclk,
  input  logic srst_n,
  input  logic scan_en,
  input  logic scan_mode,

  input  logic busy_ddc,
  input  logic busy_rrc,
  input  logic busy_timing,
  input  logic busy_sync,
  input  logic busy_phase,
  input  logic busy_qbuf,
  input  logic busy_derot,
  input  logic busy_regs,

  output logic gclk_ddc,
  output logic gclk_rrc,
  output logic gclk_timing,
  output logic gclk_sync,
  output logic gclk_phase,
  output logic gclk_qbuf,
  output logic gclk_derot,
  output logic gclk_regs,

  output logic srst_s,
  output logic srst_h,
  output logic idle
);

  // ====================================================================
  // Reset synchronizers
  // ====================================================================

  logic srst_n_s;
  logic srst_n_h;

  prfe_cdc_sync u_srst_sync_s (
    .clk (sclk),
    .d   (srst_n),
    .q   (srst_n_s)
  );

  prfe_cdc_sync u_srst_sync_h (
    .clk (hclk),
    .d   (srst_n),
    .q   (srst_n_h)
  );

  assign srst_s = !srst_n_s;
  assign srst_h = !srst_n_h;

  // ====================================================================
  // Unit clock gates
  // ====================================================================

  // Enables are combinational so that a busy flag opens the gate for the
  // edge that ends the same cycle. Reset keeps every gate open.
  // Test mode opens them too, so a capture cycle clocks every unit.
  logic test_en;

  assign test_en = scan_en || scan_mode;

  logic en_ddc;
  logic en_rrc;
  logic en_timing;
  logic en_sync;
  logic en_phase;
  logic en_qbuf;
  logic en_derot;
  logic en_regs;

  assign en_ddc    = srst_s || busy_ddc;
  assign en_rrc    = srst_s || busy_rrc    || busy_ddc;
  assign en_timing = srst_s || busy_timing || busy_rrc;
  assign en_sync   = srst_s || busy_sync   || busy_timing;
  assign en_phase  = srst_s || busy_phase  || busy_sync  || busy_derot;
  assign en_qbuf   = srst_s || busy_qbuf   || busy_sync  || busy_derot;
  assign en_derot  = srst_s || busy_derot  || busy_phase || busy_qbuf;
  assign en_regs   = srst_s || busy_regs;

  prfe_icg u_icg_ddc (
    .clk     (sclk),
    .en      (en_ddc),
    .test_en (test_en),
    .gclk    (gclk_ddc)
  );

  prfe_icg u_icg_rrc (
    .clk     (sclk),
    .en      (en_rrc),
    .test_en (test_en),
    .gclk    (gclk_rrc)
  );

  prfe_icg u_icg_timing (
    .clk     (sclk),
    .en      (en_timing),
    .test_en (test_en),
    .gclk    (gclk_timing)
  );

  prfe_icg u_icg_sync (
    .clk     (sclk),
    .en      (en_sync),
    .test_en (test_en),
    .gclk    (gclk_sync)
  );

  prfe_icg u_icg_phase (
    .clk     (sclk),
    .en      (en_phase),
    .test_en (test_en),
    .gclk    (gclk_phase)
  );

  prfe_icg u_icg_qbuf (
    .clk     (sclk),
    .en      (en_qbuf),
    .test_en (test_en),
    .gclk    (gclk_qbuf)
  );

  prfe_icg u_icg_derot (
    .clk     (sclk),
    .en      (en_derot),
    .test_en (test_en),
    .gclk    (gclk_derot)
  );

  prfe_icg u_icg_regs (
    .clk     (sclk),
    .en      (en_regs),
    .test_en (test_en),
    .gclk    (gclk_regs)
  );

  // ====================================================================
  // Idle flag
  // ====================================================================

  // The register block is left out, so that reading STATUS does not
  // clear IDLE. Its events come from sync and derot, whose busy flags
  // cover them.
  logic idle_q;

  always_ff @(posedge sclk) begin
    idle_q <= !(srst_s || busy_ddc || busy_rrc || busy_timing || busy_sync
                || busy_phase || busy_qbuf || busy_derot);
  end

  assign idle = idle_q;

endmodule
