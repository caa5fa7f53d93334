// ----------------------------------------------------------------------
// derot_first_ram.sv    Phase and derot pair for the first_ram mutant
// ----------------------------------------------------------------------

module derot_first_ram (
  input  logic             sclk,
  input  logic             srst_n,
  input  logic             scan_en,
  input  logic             scan_mode,
  input  logic             busy_ddc,
  input  logic             busy_rrc,
  input  logic             busy_timing,
  input  logic             busy_sync,
  input  logic             busy_qbuf,
  input  logic             busy_regs,
  input  logic             ref_valid,
  input  logic [15:0]      ref_i,
  input  logic [15:0]      ref_q,
  input  logic             ref_acq,
  input  logic             ref_first,
  input  logic             ref_preamble,
  input  logic [11:0]      ref_frame,
  input  logic             qsym_valid,
  input  logic             frame_end,
  input  logic [31:0]      cfg_gain,
  input  logic [15:0]      cfg_floor,
  input  logic [1:0][63:0] symbol_rd_data,
  input  logic [10:0]      symbol_count,
  input  logic             symbol_flush,
  output logic             srst_s,
  output logic [7:0]       stage,
  output logic             first_ram,
  output logic             first_ram_mutant,
  output logic [9:0]       invariant,
  output logic             fast_start
);

  // ====================================================================
  // Clocks and reset
  // ====================================================================

  logic gclk_ddc;
  logic gclk_rrc;
  logic gclk_timing;
  logic gclk_sync;
  logic gclk_phase;
  logic gclk_qbuf;
  logic gclk_derot;
  logic gclk_regs;
  logic srst_h;
  logic idle;
  logic busy_phase;
  logic busy_derot;

  prfe_clkctl u_clkctl (
    .sclk        (sclk),
    .hclk        (sclk),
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

  // ====================================================================
  // Phase estimator and derotator
  // ====================================================================

  logic             fwd_free;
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
  logic             rotate_valid;
  logic [15:0]      rotate_i;
  logic [15:0]      rotate_q;
  logic [15:0]      rotate_phase;
  logic             rotated_valid;
  logic [18:0]      rotated_i;
  logic [18:0]      rotated_q;
  logic             m_axis_tvalid;
  logic [63:0]      m_axis_tdata;
  logic             m_axis_tlast;
  logic             ev_symbol;
  logic             ev_flagged;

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

  // ====================================================================
  // Observed state
  // ====================================================================

  assign stage            = u_derot.stage;
  assign first_ram        = u_derot.first_ram;
  assign first_ram_mutant = u_derot.first_ram_mutant;

  // A block starts while both forward RAMs are busy
  assign fast_start = u_phase.start_block & (&u_phase.fwd_busy);

  // ====================================================================
  // Strengthening invariants
  // ====================================================================

  // Blocks from oldest_seq up to backward_seq hold a complete smoothed RAM
  logic [2:0] oldest;
  logic [2:0] smoothed;
  logic       running;
  logic [1:0] derot_entry;
  logic [1:0] derot_offset;
  logic       derot_in_range;
  logic       ram_oldest;
  logic       ram_second;
  logic       ram_running;
  logic [1:0] expected_busy;
  logic [1:0] holders;

  assign oldest         = u_phase.oldest_seq;
  assign smoothed       = u_phase.backward_seq - u_phase.oldest_seq;
  assign running        = u_phase.backward_running;
  assign derot_entry    = u_derot.entry;
  assign derot_offset   = derot_entry - oldest[1:0];
  assign derot_in_range = 3'(derot_offset) < smoothed;
  assign ram_oldest     = block_ram[oldest[1:0]];
  assign ram_second     = block_ram[oldest[1:0] + 2'd1];
  assign ram_running    = u_phase.backward_smooth;

  // Smoothed RAM holders
  always_comb begin
    expected_busy = '0;
    holders       = '0;
    if (smoothed >= 3'd1) begin
      expected_busy[ram_oldest] = 1'b1;
      holders = holders + 2'd1;
    end
    if (smoothed >= 3'd2) begin
      expected_busy[ram_second] = 1'b1;
      holders = holders + 2'd1;
    end
    if (running) begin
      expected_busy[ram_running] = 1'b1;
      holders = holders + 2'd1;
    end
  end

  // Ready blocks
  logic [3:0] ready_in_range;
  logic [1:0] ready_offset [4];

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      ready_offset[e]   = 2'(e) - oldest[1:0];
      ready_in_range[e] = !block_ready[e] | (3'(ready_offset[e]) < smoothed);
    end
  end

  // From a release to its read
  logic [3:0] window;

  always_comb begin
    for (int k = 0; k < 4; k++)
      window[k] = !u_derot.stage[k]
                | (derot_in_range & (first_ram == block_ram[derot_entry]) & !block_done
                   & (u_derot.spacing == 4'(k + 1))
                   & ((k == 0) | (first_ram_mutant == first_ram)));
  end

  assign invariant[0]  = u_derot.block_seq == oldest + 3'(block_done);
  assign invariant[1]  = running == u_phase.u_backward.active;
  assign invariant[2]  = smoothed + 3'(running) <= 3'd2;
  assign invariant[3]  = u_phase.smooth_busy == expected_busy;
  assign invariant[4]  = holders == 2'(expected_busy[0]) + 2'(expected_busy[1]);
  assign invariant[5]  = !running | (u_phase.backward_entry == u_phase.backward_seq[1:0]);
  assign invariant[6]  = !running | (block_ram[u_phase.backward_entry] == ram_running);
  assign invariant[7]  = &ready_in_range;
  assign invariant[8]  = !block_done | (smoothed >= 3'd1);
  assign invariant[9]  = &window;

endmodule
