// ----------------------------------------------------------------------
// prfe.sv    Phase-reference front end, top level
// ----------------------------------------------------------------------

module prfe #(
  parameter int RRC_TAPS = 13
) (
  // ADC, west edge
  input  logic        sclk,
  input  logic        srst_n,
  input  logic        adc_valid,
  input  logic [11:0] adc_data0,
  input  logic [11:0] adc_data1,

  // Symbol stream, east edge
  output logic        m_axis_tvalid,
  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tlast,

  // AHB-Lite subordinate, north edge
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [2:0]  ahb_hburst,
  input  logic [3:0]  ahb_hprot,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,

  // Scan, south edge
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // ====================================================================
  // Clocks and resets
  // ====================================================================

  logic gclk_ddc;
  logic gclk_rrc;
  logic gclk_timing;
  logic gclk_sync;
  logic gclk_phase;
  logic gclk_qbuf;
  logic gclk_derot;
  logic gclk_regs;

  logic srst_s;
  logic srst_h;
  logic idle;

  logic busy_ddc;
  logic busy_rrc;
  logic busy_timing;
  logic busy_sync;
  logic busy_phase;
  logic busy_qbuf;
  logic busy_derot;
  logic busy_regs;

  // ====================================================================
  // Configuration and status, sample domain
  // ====================================================================

  logic                     cfg_run;
  logic [31:0]              cfg_nco_freq;
  logic [31:0]              cfg_frame;
  logic [31:0]              cfg_corr;
  logic [63:0]              cfg_preamble;
  logic [31:0]              cfg_timing;
  logic [31:0]              cfg_gain;
  logic [15:0]              cfg_floor;
  logic [RRC_TAPS*16-1:0]   cfg_coef;

  logic locked;
  logic ev_acquired;
  logic ev_missed;
  logic ev_refused;
  logic ev_lock_lost;
  logic ev_preamble_miss;
  logic ev_gap;
  logic ev_symbol;
  logic ev_flagged;

  // ====================================================================
  // Data path streams
  // ====================================================================

  logic        ddc_valid;
  logic [15:0] ddc_i;
  logic [15:0] ddc_q;
  logic        ddc_eos;
  logic        ddc_rok;
  logic        ddc_fill;

  logic        rrc_valid;
  logic [15:0] rrc_i;
  logic [15:0] rrc_q;
  logic        rrc_eos;
  logic        rrc_rok;
  logic        rrc_fill;

  logic        tim_valid;
  logic [15:0] tim_i;
  logic [15:0] tim_q;
  logic        tim_eos;
  logic        tim_rok;
  logic        tim_fill;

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
  logic        fwd_free;

  // ====================================================================
  // Units
  // ====================================================================

  prfe_clkctl u_clkctl (
    .sclk        (sclk),
    .hclk        (hclk),
    .srst_n      (srst_n),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .busy_ddc    (busy_ddc),
    .busy_rrc    (busy_rrc),
    .busy_timing (busy_timing),
    .busy_sync   (busy_sync),
    .busy_phase  (busy_phase),
    .busy_qbuf   (busy_qbuf),
    .busy_derot  (busy_derot),
    .busy_regs   (busy_regs),
    .gclk_ddc    (gclk_ddc),
    .gclk_rrc    (gclk_rrc),
    .gclk_timing (gclk_timing),
    .gclk_sync   (gclk_sync),
    .gclk_phase  (gclk_phase),
    .gclk_qbuf   (gclk_qbuf),
    .gclk_derot  (gclk_derot),
    .gclk_regs   (gclk_regs),
    .srst_s      (srst_s),
    .srst_h      (srst_h),
    .idle        (idle)
  );

  prfe_ddc u_ddc (
    .sclk         (sclk),
    .clk          (gclk_ddc),
    .rst          (srst_s),
    .adc_valid    (adc_valid),
    .adc_data0    (adc_data0),
    .adc_data1    (adc_data1),
    .cfg_run      (cfg_run),
    .cfg_nco_freq (cfg_nco_freq),
    .out_valid    (ddc_valid),
    .out_i        (ddc_i),
    .out_q        (ddc_q),
    .out_eos      (ddc_eos),
    .out_rok      (ddc_rok),
    .out_fill     (ddc_fill),
    .busy         (busy_ddc)
  );

  prfe_rrc #(
    .RRC_TAPS (RRC_TAPS)
  ) u_rrc (
    .clk       (gclk_rrc),
    .rst       (srst_s),
    .in_valid  (ddc_valid),
    .in_i      (ddc_i),
    .in_q      (ddc_q),
    .in_eos    (ddc_eos),
    .in_rok    (ddc_rok),
    .in_fill   (ddc_fill),
    .cfg_coef  (cfg_coef),
    .out_valid (rrc_valid),
    .out_i     (rrc_i),
    .out_q     (rrc_q),
    .out_eos   (rrc_eos),
    .out_rok   (rrc_rok),
    .out_fill  (rrc_fill),
    .busy      (busy_rrc)
  );

  prfe_timing u_timing (
    .clk        (gclk_timing),
    .rst        (srst_s),
    .in_valid   (rrc_valid),
    .in_i       (rrc_i),
    .in_q       (rrc_q),
    .in_eos     (rrc_eos),
    .in_rok     (rrc_rok),
    .in_fill    (rrc_fill),
    .cfg_timing (cfg_timing),
    .out_valid  (tim_valid),
    .out_i      (tim_i),
    .out_q      (tim_q),
    .out_eos    (tim_eos),
    .out_rok    (tim_rok),
    .out_fill   (tim_fill),
    .busy       (busy_timing)
  );

  prfe_sync #(
    .RRC_TAPS (RRC_TAPS)
  ) u_sync (
    .clk              (gclk_sync),
    .rst              (srst_s),
    .in_valid         (tim_valid),
    .in_i             (tim_i),
    .in_q             (tim_q),
    .in_eos           (tim_eos),
    .in_rok           (tim_rok),
    .in_fill          (tim_fill),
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
    .ev_refused       (ev_refused),
    .ev_lock_lost     (ev_lock_lost),
    .ev_preamble_miss (ev_preamble_miss),
    .ev_gap           (ev_gap),
    .busy             (busy_sync)
  );

  // --------------------------------------------------------------------
  // Back end: phase, qbuf, derot
  // --------------------------------------------------------------------

  logic [3:0][8:0]  block_length;
  logic [3:0][11:0] block_frame;
  logic [3:0]       block_first;
  logic [3:0]       block_tail_symbol;
  logic [3:0]       block_frame_last;
  logic [3:0]       block_gap_end;
  logic [3:0]       block_closed;
  logic [3:0]       block_ready;
  logic [3:0]       block_ram;
  logic             block_done;
  logic [1:0]       smooth_rd_ce;
  logic [1:0][7:0]  smooth_rd_addr;
  logic [1:0][31:0] smooth_rd_data;
  logic             symbol_rd_ce;
  logic [8:0]       symbol_rd_addr;
  logic [1:0][63:0] symbol_rd_data;
  logic [10:0]      symbol_count;
  logic             symbol_flush;
  logic             rotate_valid;
  logic [15:0]      rotate_i;
  logic [15:0]      rotate_q;
  logic [15:0]      rotate_phase;
  logic             rotated_valid;
  logic [18:0]      rotated_i;
  logic [18:0]      rotated_q;

  prfe_phase u_phase (
    .clk               (gclk_phase),
    .rst               (srst_s),
    .ref_valid         (ref_valid),
    .ref_i             (ref_i),
    .ref_q             (ref_q),
    .ref_acq           (ref_acq),
    .ref_first         (ref_first),
    .ref_preamble      (ref_preamble),
    .ref_frame         (ref_frame),
    .qsym_valid        (qsym_valid),
    .frame_end         (frame_end),
    .cfg_gain          (cfg_gain),
    .cfg_floor         (cfg_floor),
    .fwd_free          (fwd_free),
    .block_length      (block_length),
    .block_frame       (block_frame),
    .block_first       (block_first),
    .block_tail_symbol (block_tail_symbol),
    .block_frame_last  (block_frame_last),
    .block_gap_end     (block_gap_end),
    .block_closed      (block_closed),
    .block_ready       (block_ready),
    .block_ram         (block_ram),
    .block_done        (block_done),
    .smooth_rd_ce      (smooth_rd_ce),
    .smooth_rd_addr    (smooth_rd_addr),
    .smooth_rd_data    (smooth_rd_data),
    .rotate_valid      (rotate_valid),
    .rotate_i          (rotate_i),
    .rotate_q          (rotate_q),
    .rotate_phase      (rotate_phase),
    .rotated_valid     (rotated_valid),
    .rotated_i         (rotated_i),
    .rotated_q         (rotated_q),
    .busy              (busy_phase)
  );

  prfe_qbuf u_qbuf (
    .clk            (gclk_qbuf),
    .rst            (srst_s),
    .qsym_valid     (qsym_valid),
    .qsym_i         (qsym_i),
    .qsym_q         (qsym_q),
    .frame_end      (frame_end),
    .symbol_rd_ce   (symbol_rd_ce),
    .symbol_rd_addr (symbol_rd_addr),
    .symbol_rd_data (symbol_rd_data),
    .symbol_count   (symbol_count),
    .symbol_flush   (symbol_flush),
    .busy           (busy_qbuf)
  );

  prfe_derot u_derot (
    .clk               (gclk_derot),
    .rst               (srst_s),
    .cfg_floor         (cfg_floor),
    .block_length      (block_length),
    .block_frame       (block_frame),
    .block_first       (block_first),
    .block_tail_symbol (block_tail_symbol),
    .block_frame_last  (block_frame_last),
    .block_gap_end     (block_gap_end),
    .block_closed      (block_closed),
    .block_ready       (block_ready),
    .block_ram         (block_ram),
    .block_done        (block_done),
    .smooth_rd_ce      (smooth_rd_ce),
    .smooth_rd_addr    (smooth_rd_addr),
    .smooth_rd_data    (smooth_rd_data),
    .symbol_rd_ce      (symbol_rd_ce),
    .symbol_rd_addr    (symbol_rd_addr),
    .symbol_rd_data    (symbol_rd_data),
    .symbol_count      (symbol_count),
    .symbol_flush      (symbol_flush),
    .rotate_valid      (rotate_valid),
    .rotate_i          (rotate_i),
    .rotate_q          (rotate_q),
    .rotate_phase      (rotate_phase),
    .rotated_valid     (rotated_valid),
    .rotated_i         (rotated_i),
    .rotated_q         (rotated_q),
    .m_axis_tvalid     (m_axis_tvalid),
    .m_axis_tdata      (m_axis_tdata),
    .m_axis_tlast      (m_axis_tlast),
    .ev_symbol         (ev_symbol),
    .ev_flagged        (ev_flagged),
    .busy              (busy_derot)
  );

  prfe_regs #(
    .RRC_TAPS (RRC_TAPS)
  ) u_regs (
    .hclk             (hclk),
    .hresetn          (hresetn),
    .srst_h           (srst_h),
    .sclk             (sclk),
    .clk_s            (gclk_regs),
    .srst_s           (srst_s),
    .ahb_hsel         (ahb_hsel),
    .ahb_haddr        (ahb_haddr),
    .ahb_htrans       (ahb_htrans),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_hsize        (ahb_hsize),
    .ahb_hburst       (ahb_hburst),
    .ahb_hprot        (ahb_hprot),
    .ahb_hwdata       (ahb_hwdata),
    .ahb_hready       (ahb_hready),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hrdata       (ahb_hrdata),
    .ahb_hresp        (ahb_hresp),
    .cfg_run          (cfg_run),
    .cfg_nco_freq     (cfg_nco_freq),
    .cfg_frame        (cfg_frame),
    .cfg_corr         (cfg_corr),
    .cfg_preamble     (cfg_preamble),
    .cfg_timing       (cfg_timing),
    .cfg_gain         (cfg_gain),
    .cfg_floor        (cfg_floor),
    .cfg_coef         (cfg_coef),
    .locked           (locked),
    .idle             (idle),
    .ev_acquired      (ev_acquired),
    .ev_missed        (ev_missed),
    .ev_refused       (ev_refused),
    .ev_lock_lost     (ev_lock_lost),
    .ev_preamble_miss (ev_preamble_miss),
    .ev_gap           (ev_gap),
    .ev_symbol        (ev_symbol),
    .ev_flagged       (ev_flagged),
    .busy             (busy_regs)
  );

  // Chains are stitched after placement
  assign scan_out = 8'h00;

endmodule
