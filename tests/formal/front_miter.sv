// ----------------------------------------------------------------------
// front_miter.sv    Released and changed down-converter and filter
// ----------------------------------------------------------------------

// Two complete copies of the front end: clock control, down-converter
// and matched filter (RRC_TAPS = 13). u_r10 is release 1.0 (e302da9),
// whose modules formal.mk extracts with git show and renames with the
// suffix _r10. u_new is the RTL of the work tree. The copies share every
// input. front_miter_check.sv asserts that their outputs are equal and
// that the invariants below hold.

`define SAME(path) (u_r10.path == u_new.path)

// ======================================================================
// Released copy
// ======================================================================

module front_miter_r10 (
  input  logic         sclk,
  input  logic         hclk,
  input  logic         srst_n,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [5:0]   busy_other,
  input  logic         adc_valid,
  input  logic [11:0]  adc_data0,
  input  logic [11:0]  adc_data1,
  input  logic         cfg_run,
  input  logic [31:0]  cfg_nco_freq,
  input  logic [207:0] cfg_coef,
  output logic [84:0]  outputs
);

  logic [7:0]  gclk;
  logic        srst_s;
  logic        srst_h;
  logic        idle;
  logic        busy_ddc;
  logic        busy_rrc;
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

  prfe_clkctl_r10 u_clkctl (
    .sclk        (sclk),
    .hclk        (hclk),
    .srst_n      (srst_n),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .busy_ddc    (busy_ddc),
    .busy_rrc    (busy_rrc),
    .busy_timing (busy_other[0]),
    .busy_sync   (busy_other[1]),
    .busy_phase  (busy_other[2]),
    .busy_qbuf   (busy_other[3]),
    .busy_derot  (busy_other[4]),
    .busy_regs   (busy_other[5]),
    .gclk_ddc    (gclk[0]),
    .gclk_rrc    (gclk[1]),
    .gclk_timing (gclk[2]),
    .gclk_sync   (gclk[3]),
    .gclk_phase  (gclk[4]),
    .gclk_qbuf   (gclk[5]),
    .gclk_derot  (gclk[6]),
    .gclk_regs   (gclk[7]),
    .srst_s      (srst_s),
    .srst_h      (srst_h),
    .idle        (idle)
  );

  prfe_ddc_r10 u_ddc (
    .sclk         (sclk),
    .clk          (gclk[0]),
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

  prfe_rrc_r10 #(
    .RRC_TAPS (13)
  ) u_rrc (
    .clk       (gclk[1]),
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

  assign outputs = {gclk, srst_s, srst_h, idle,
                    ddc_valid, ddc_i, ddc_q, ddc_eos, ddc_rok, ddc_fill, busy_ddc,
                    rrc_valid, rrc_i, rrc_q, rrc_eos, rrc_rok, rrc_fill, busy_rrc};

endmodule

// ======================================================================
// Changed copy
// ======================================================================

module front_miter_new (
  input  logic         sclk,
  input  logic         hclk,
  input  logic         srst_n,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [5:0]   busy_other,
  input  logic         adc_valid,
  input  logic [11:0]  adc_data0,
  input  logic [11:0]  adc_data1,
  input  logic         cfg_run,
  input  logic [31:0]  cfg_nco_freq,
  input  logic [207:0] cfg_coef,
  output logic [84:0]  outputs
);

  logic [7:0]  gclk;
  logic        srst_s;
  logic        srst_h;
  logic        idle;
  logic        busy_ddc;
  logic        busy_rrc;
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

  prfe_clkctl u_clkctl (
    .sclk        (sclk),
    .hclk        (hclk),
    .srst_n      (srst_n),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .busy_ddc    (busy_ddc),
    .busy_rrc    (busy_rrc),
    .busy_timing (busy_other[0]),
    .busy_sync   (busy_other[1]),
    .busy_phase  (busy_other[2]),
    .busy_qbuf   (busy_other[3]),
    .busy_derot  (busy_other[4]),
    .busy_regs   (busy_other[5]),
    .gclk_ddc    (gclk[0]),
    .gclk_rrc    (gclk[1]),
    .gclk_timing (gclk[2]),
    .gclk_sync   (gclk[3]),
    .gclk_phase  (gclk[4]),
    .gclk_qbuf   (gclk[5]),
    .gclk_derot  (gclk[6]),
    .gclk_regs   (gclk[7]),
    .srst_s      (srst_s),
    .srst_h      (srst_h),
    .idle        (idle)
  );

  prfe_ddc u_ddc (
    .sclk         (sclk),
    .clk          (gclk[0]),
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
    .RRC_TAPS (13)
  ) u_rrc (
    .clk       (gclk[1]),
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

  assign outputs = {gclk, srst_s, srst_h, idle,
                    ddc_valid, ddc_i, ddc_q, ddc_eos, ddc_rok, ddc_fill, busy_ddc,
                    rrc_valid, rrc_i, rrc_q, rrc_eos, rrc_rok, rrc_fill, busy_rrc};

endmodule

// ======================================================================
// Miter
// ======================================================================

module front_miter (
  input  logic         sclk,
  input  logic         hclk,
  input  logic         srst_n,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [5:0]   busy_other,
  input  logic         adc_valid,
  input  logic [11:0]  adc_data0,
  input  logic [11:0]  adc_data1,
  input  logic         cfg_run,
  input  logic [31:0]  cfg_nco_freq,
  input  logic [207:0] cfg_coef,
  output logic [84:0]  outputs_r10,
  output logic [84:0]  outputs_new,
  output logic         start_reset,
  output logic [21:0]  invariant,
  output logic [45:0]  congruence
);

  front_miter_r10 u_r10 (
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
    .outputs      (outputs_r10)
  );

  front_miter_new u_new (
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
    .outputs      (outputs_new)
  );

  // ====================================================================
  // Initial reset
  // ====================================================================

  // Both copies start with their reset synchronizers in reset, so srst_s
  // holds for two sample clock edges and the copies agree on it after.
  assign start_reset = !u_r10.u_clkctl.u_srst_sync_s.stage1_q
                     & !u_r10.u_clkctl.u_srst_sync_s.stage2_q
                     & !u_r10.u_clkctl.u_srst_sync_h.stage1_q
                     & !u_r10.u_clkctl.u_srst_sync_h.stage2_q
                     & !u_new.u_clkctl.u_srst_sync_s.stage1_q
                     & !u_new.u_clkctl.u_srst_sync_s.stage2_q
                     & !u_new.u_clkctl.u_srst_sync_h.stage1_q
                     & !u_new.u_clkctl.u_srst_sync_h.stage2_q;

  // ====================================================================
  // Pipeline bits, from the changed copy (invariant 2 and 15 make the
  // released copy's equal)
  // ====================================================================

  logic       take_1;
  logic       take_2;
  logic       take_3;
  logic       take_4;
  logic       done_5;
  logic       second;
  logic [4:1] second_k;
  logic       next_second;
  logic [3:0] stage;

  assign take_1      = u_new.u_ddc.take_1;
  assign take_2      = u_new.u_ddc.take_2;
  assign take_3      = u_new.u_ddc.take_3;
  assign take_4      = u_new.u_ddc.take_4;
  assign done_5      = u_new.u_ddc.done_5;
  assign second      = u_new.u_ddc.second;
  assign second_k    = {u_new.u_ddc.second_4, u_new.u_ddc.second_3,
                        u_new.u_ddc.second_2, u_new.u_ddc.second_1};
  assign stage       = u_new.u_rrc.stage;

  // The pair position of the next load of the CIC filters: the oldest
  // take in flight, or the next take when none is
  assign next_second = second ^ take_1 ^ take_2 ^ take_3 ^ take_4;

  // ====================================================================
  // Invariants
  // ====================================================================

  // Registers of both copies with the same logic are equal (0 to 5, 15,
  // 16). Those without a reset are equal whenever read, because they can
  // differ from power-up until their first load after the reset (6 to 8,
  // 17). Each register whose load enable fdcc1bd removed equals its
  // released twin in every cycle in which its consumer's pipeline bit is
  // set (9 to 12, 18, 19). 13, 14, 20 and 21 are facts of the shared
  // pipeline control and clock gates that the others need.

  // 0: clock control, synchronizers, idle flag and every clock gate latch
  assign invariant[0] = `SAME(u_clkctl.u_srst_sync_s.stage1_q)
                      & `SAME(u_clkctl.u_srst_sync_s.stage2_q)
                      & `SAME(u_clkctl.u_srst_sync_h.stage1_q)
                      & `SAME(u_clkctl.u_srst_sync_h.stage2_q)
                      & `SAME(u_clkctl.idle_q)
                      & `SAME(u_clkctl.u_icg_ddc.u_cell.enable_latch)
                      & `SAME(u_clkctl.u_icg_rrc.u_cell.enable_latch)
                      & `SAME(u_clkctl.u_icg_timing.u_cell.enable_latch)
                      & `SAME(u_clkctl.u_icg_sync.u_cell.enable_latch)
                      & `SAME(u_clkctl.u_icg_phase.u_cell.enable_latch)
                      & `SAME(u_clkctl.u_icg_qbuf.u_cell.enable_latch)
                      & `SAME(u_clkctl.u_icg_derot.u_cell.enable_latch)
                      & `SAME(u_clkctl.u_icg_regs.u_cell.enable_latch);

  // 1: down-converter sample clock registers
  assign invariant[1] = `SAME(u_ddc.capture_valid)
                      & `SAME(u_ddc.capture_data0)
                      & `SAME(u_ddc.capture_data1)
                      & `SAME(u_ddc.capture_reset)
                      & `SAME(u_ddc.restart_count);

  // 2: down-converter control
  assign invariant[2] = `SAME(u_ddc.held)
                      & `SAME(u_ddc.second)
                      & `SAME(u_ddc.flush_count)
                      & `SAME(u_ddc.take_1)
                      & `SAME(u_ddc.take_2)
                      & `SAME(u_ddc.take_3)
                      & `SAME(u_ddc.take_4)
                      & `SAME(u_ddc.done_5);

  // 3: NCO accumulator
  assign invariant[3] = `SAME(u_ddc.phase_acc);

  // 4: down-converter output registers
  assign invariant[4] = `SAME(u_ddc.out_valid)
                      & `SAME(u_ddc.out_eos)
                      & `SAME(u_ddc.out_rok)
                      & `SAME(u_ddc.out_fill)
                      & `SAME(u_ddc.out_i)
                      & `SAME(u_ddc.out_q);

  // 5: CIC partial sums
  assign invariant[5] = `SAME(u_ddc.u_cic_i.partial_next)
                      & `SAME(u_ddc.u_cic_i.partial_after)
                      & `SAME(u_ddc.u_cic_q.partial_next)
                      & `SAME(u_ddc.u_cic_q.partial_after);

  // 6: flag pipelines, each read under its take bit or done_5
  assign invariant[6] = (!take_1 | (`SAME(u_ddc.second_1) & `SAME(u_ddc.last_1)
                                    & `SAME(u_ddc.rok_1) & `SAME(u_ddc.fill_1)))
                      & (!take_2 | (`SAME(u_ddc.second_2) & `SAME(u_ddc.last_2)
                                    & `SAME(u_ddc.rok_2) & `SAME(u_ddc.fill_2)))
                      & (!take_3 | (`SAME(u_ddc.second_3) & `SAME(u_ddc.last_3)
                                    & `SAME(u_ddc.rok_3) & `SAME(u_ddc.fill_3)))
                      & (!take_4 | (`SAME(u_ddc.second_4) & `SAME(u_ddc.last_4)
                                    & `SAME(u_ddc.rok_4) & `SAME(u_ddc.fill_4)))
                      & (!done_5 | (`SAME(u_ddc.last_5) & `SAME(u_ddc.rok_5)
                                    & `SAME(u_ddc.fill_5)));

  // 7: CIC first-cycle sums, read by the second load of a pair
  assign invariant[7] = !next_second
                      | (`SAME(u_ddc.u_cic_i.early_current) & `SAME(u_ddc.u_cic_i.early_next)
                         & `SAME(u_ddc.u_cic_q.early_current) & `SAME(u_ddc.u_cic_q.early_next));

  // 8: CIC sums, read by the output under done_5
  assign invariant[8] = !done_5 | (`SAME(u_ddc.u_cic_i.sum) & `SAME(u_ddc.u_cic_q.sum));

  // 9: ungated stage 1, read under take_1
  assign invariant[9] = !take_1
                      | (`SAME(u_ddc.index0_1) & `SAME(u_ddc.index1_1)
                         & `SAME(u_ddc.sample0_1) & `SAME(u_ddc.sample1_1));

  // 10: ungated stage 2, read under take_2
  assign invariant[10] = !take_2
                       | (`SAME(u_ddc.cosine0_2) & `SAME(u_ddc.cosine1_2)
                          & `SAME(u_ddc.minus_sine0_2) & `SAME(u_ddc.minus_sine1_2)
                          & `SAME(u_ddc.sample0_2) & `SAME(u_ddc.sample1_2));

  // 11: ungated mixer partial products, read under take_3
  assign invariant[11] = !take_3
                       | (`SAME(u_ddc.u_mixer_i0.partial_low) & `SAME(u_ddc.u_mixer_i0.partial_high)
                          & `SAME(u_ddc.u_mixer_i1.partial_low) & `SAME(u_ddc.u_mixer_i1.partial_high)
                          & `SAME(u_ddc.u_mixer_q0.partial_low) & `SAME(u_ddc.u_mixer_q0.partial_high)
                          & `SAME(u_ddc.u_mixer_q1.partial_low) & `SAME(u_ddc.u_mixer_q1.partial_high));

  // 12: ungated mixer products, read by the CIC filters under take_4
  assign invariant[12] = !take_4
                       | (`SAME(u_ddc.u_mixer_i0.product) & `SAME(u_ddc.u_mixer_i1.product)
                          & `SAME(u_ddc.u_mixer_q0.product) & `SAME(u_ddc.u_mixer_q1.product));

  // 13: a take in flight at stage k carries second as it was before the
  // takes at stages 1 to k toggled it
  assign invariant[13] = (!take_1 | (second_k[1] == (second ^ take_1)))
                       & (!take_2 | (second_k[2] == (second ^ take_1 ^ take_2)))
                       & (!take_3 | (second_k[3] == (second ^ take_1 ^ take_2 ^ take_3)))
                       & (!take_4 | (second_k[4] == (second ^ take_1 ^ take_2 ^ take_3 ^ take_4)));

  // 14: pair ends are never adjacent
  assign invariant[14] = (!done_5 | !(take_4 & second_k[4]))
                       & (!u_new.u_ddc.out_valid | !done_5);

  // 15: filter control and output registers
  assign invariant[15] = `SAME(u_rrc.stage)
                       & `SAME(u_rrc.eos_pipe)
                       & `SAME(u_rrc.out_valid)
                       & `SAME(u_rrc.out_eos)
                       & `SAME(u_rrc.out_rok)
                       & `SAME(u_rrc.out_fill)
                       & `SAME(u_rrc.out_i)
                       & `SAME(u_rrc.out_q);

  // 16: tap partial sums, and 19: ungated tap partial products, read
  // by the sums under stage[1] (I) or stage[2] (Q)
  logic [12:0] tap_sums;
  logic [12:0] tap_partials;

  for (genvar k = 0; k < 13; k++) begin : g_tap
    assign tap_sums[k]     = `SAME(u_rrc.g_tap[k].u_tap.sum_i)
                           & `SAME(u_rrc.g_tap[k].u_tap.sum_q);
    assign tap_partials[k] = !(stage[1] | stage[2])
                           | (`SAME(u_rrc.g_tap[k].u_tap.partial_low)
                              & `SAME(u_rrc.g_tap[k].u_tap.partial_high));
  end

  assign invariant[16] = &tap_sums;

  // 17: flag pipelines, read at stage[3]
  logic [3:0] flag_pipes;

  for (genvar k = 0; k < 4; k++) begin : g_flag
    assign flag_pipes[k] = !stage[k]
                         | ((u_r10.u_rrc.rok_pipe[k] == u_new.u_rrc.rok_pipe[k])
                            & (u_r10.u_rrc.fill_pipe[k] == u_new.u_rrc.fill_pipe[k]));
  end

  assign invariant[17] = &flag_pipes;

  // 18: ungated operand, read by the tap partial products under stage[0]
  // (I) and stage[1] (Q), and quadrature, read by the operand under
  // stage[0]
  assign invariant[18] = (!(stage[0] | stage[1]) | `SAME(u_rrc.operand))
                       & (!stage[0] | `SAME(u_rrc.quadrature));

  assign invariant[19] = &tap_partials;

  // 20: the filter never sees an input in the cycle after one, which is
  // the only case in which the two operand loads differ
  assign invariant[20] = !(stage[0] & u_new.u_ddc.out_valid);

  // 21: a unit with work in its pipeline registers has its clock gate
  // open, also in the high clock phase, when the latch holds the enable
  // of the low phase before it
  logic ddc_pending;
  logic rrc_pending;

  assign ddc_pending = take_1 | take_2 | take_3 | take_4 | done_5 | u_new.u_ddc.out_valid;
  assign rrc_pending = (|stage) | (|u_new.u_rrc.eos_pipe) | u_new.u_rrc.out_valid
                     | u_new.u_rrc.out_eos;

  assign invariant[21] = (!ddc_pending | u_new.u_clkctl.u_icg_ddc.u_cell.enable_latch)
                       & (!(ddc_pending | rrc_pending)
                          | u_new.u_clkctl.u_icg_rrc.u_cell.enable_latch);

  // ====================================================================
  // Congruence
  // ====================================================================

  // The solvers cannot show that two bit-blasted multipliers give equal
  // products from operands that are equal only under a pipeline bit: for
  // a lone 16 x 8 product Yices gives no answer in 100 s. So for each
  // combinational block between pipeline registers the miter computes
  // one function f twice, f(operands of u_r10) and f(operands of u_new),
  // and the check assumes congruence: equal operands give equal values.
  // This holds for any function f, so it removes no behaviour of either
  // copy. f is written as in the RTL, so that Yosys merges each value with
  // the block of its copy (opt_merge), which gives the solver the equality
  // of the blocks' outputs. Whether or not a value merges, the assumption
  // stays true.

  // Sine tables, operand index
  logic [11:0] table_r10 [2][2];
  logic [11:0] table_new [2][2];

  prfe_ddc_sincos u_table0_r10 (
    .phase      (u_r10.u_ddc.index0_1),
    .cosine     (table_r10[0][0]),
    .minus_sine (table_r10[0][1])
  );

  prfe_ddc_sincos u_table1_r10 (
    .phase      (u_r10.u_ddc.index1_1),
    .cosine     (table_r10[1][0]),
    .minus_sine (table_r10[1][1])
  );

  prfe_ddc_sincos u_table0_new (
    .phase      (u_new.u_ddc.index0_1),
    .cosine     (table_new[0][0]),
    .minus_sine (table_new[0][1])
  );

  prfe_ddc_sincos u_table1_new (
    .phase      (u_new.u_ddc.index1_1),
    .cosine     (table_new[1][0]),
    .minus_sine (table_new[1][1])
  );

  assign congruence[0] = !`SAME(u_ddc.index0_1)
                       | ((table_r10[0][0] == table_new[0][0]) & (table_r10[0][1] == table_new[0][1]));
  assign congruence[1] = !`SAME(u_ddc.index1_1)
                       | ((table_r10[1][0] == table_new[1][0]) & (table_r10[1][1] == table_new[1][1]));

  // Mixer multipliers, operands sample and factor, then the final adder
  // on the partial products
  logic signed [17:0] mixer_low_r10      [4];
  logic signed [17:0] mixer_high_r10     [4];
  logic signed [17:0] mixer_low_new      [4];
  logic signed [17:0] mixer_high_new     [4];
  logic signed [22:0] mixer_product_r10  [4];
  logic signed [22:0] mixer_product_new  [4];
  logic        [3:0]  mixer_operands;
  logic        [3:0]  mixer_partials;

  `define MIXER(k, name) \
    assign mixer_low_r10[k]     = u_r10.u_ddc.name.sample * $signed({1'b0, u_r10.u_ddc.name.factor[5:0]}); \
    assign mixer_high_r10[k]    = u_r10.u_ddc.name.sample * $signed(u_r10.u_ddc.name.factor[11:6]); \
    assign mixer_low_new[k]     = u_new.u_ddc.name.sample * $signed({1'b0, u_new.u_ddc.name.factor[5:0]}); \
    assign mixer_high_new[k]    = u_new.u_ddc.name.sample * $signed(u_new.u_ddc.name.factor[11:6]); \
    assign mixer_product_r10[k] = (23'(u_r10.u_ddc.name.partial_high) <<< 6) + 23'(u_r10.u_ddc.name.partial_low); \
    assign mixer_product_new[k] = (23'(u_new.u_ddc.name.partial_high) <<< 6) + 23'(u_new.u_ddc.name.partial_low); \
    assign mixer_operands[k]    = `SAME(u_ddc.name.sample) & `SAME(u_ddc.name.factor); \
    assign mixer_partials[k]    = `SAME(u_ddc.name.partial_low) & `SAME(u_ddc.name.partial_high);

  `MIXER(0, u_mixer_i0)
  `MIXER(1, u_mixer_i1)
  `MIXER(2, u_mixer_q0)
  `MIXER(3, u_mixer_q1)

  `undef MIXER

  for (genvar k = 0; k < 4; k++) begin : g_mixer
    assign congruence[2 + k] = !mixer_operands[k]
                             | ((mixer_low_r10[k] == mixer_low_new[k])
                                & (mixer_high_r10[k] == mixer_high_new[k]));
    assign congruence[6 + k] = !mixer_partials[k]
                             | (mixer_product_r10[k] == mixer_product_new[k]);
  end

  // CIC filter sums, one value per load expression of prfe_ddc_cic.sv
  logic signed [28:0] cic_r10 [2][5];
  logic signed [28:0] cic_new [2][5];
  logic        [4:0]  cic_same [2];

  `define CIC(c, name) \
    front_miter_cic u_cic_r10_``c ( \
      .partial_next  (u_r10.u_ddc.name.partial_next), \
      .partial_after (u_r10.u_ddc.name.partial_after), \
      .early_current (u_r10.u_ddc.name.early_current), \
      .early_next    (u_r10.u_ddc.name.early_next), \
      .wide0         (u_r10.u_ddc.name.wide0), \
      .wide1         (u_r10.u_ddc.name.wide1), \
      .value         (cic_r10[c]) \
    ); \
    front_miter_cic u_cic_new_``c ( \
      .partial_next  (u_new.u_ddc.name.partial_next), \
      .partial_after (u_new.u_ddc.name.partial_after), \
      .early_current (u_new.u_ddc.name.early_current), \
      .early_next    (u_new.u_ddc.name.early_next), \
      .wide0         (u_new.u_ddc.name.wide0), \
      .wide1         (u_new.u_ddc.name.wide1), \
      .value         (cic_new[c]) \
    ); \
    assign cic_same[c] = { \
      `SAME(u_ddc.name.wide0) & `SAME(u_ddc.name.wide1), \
      `SAME(u_ddc.name.wide0) & `SAME(u_ddc.name.wide1) & `SAME(u_ddc.name.early_next), \
      `SAME(u_ddc.name.wide0) & `SAME(u_ddc.name.wide1) & `SAME(u_ddc.name.early_current), \
      `SAME(u_ddc.name.wide0) & `SAME(u_ddc.name.wide1) & `SAME(u_ddc.name.partial_after), \
      `SAME(u_ddc.name.wide0) & `SAME(u_ddc.name.wide1) & `SAME(u_ddc.name.partial_next)};

  `CIC(0, u_cic_i)
  `CIC(1, u_cic_q)

  `undef CIC

  for (genvar c = 0; c < 2; c++) begin : g_cic
    for (genvar e = 0; e < 5; e++) begin : g_expression
      assign congruence[10 + 5*c + e] = !cic_same[c][e] | (cic_r10[c][e] == cic_new[c][e]);
    end
  end

  // Filter taps: multipliers on the operand and the shared coefficient,
  // then the adder of the partial products and the incoming partial sum
  localparam int TAP_WIDTH = 36;

  logic signed [23:0]          tap_low_r10    [13];
  logic signed [23:0]          tap_high_r10   [13];
  logic signed [23:0]          tap_low_new    [13];
  logic signed [23:0]          tap_high_new   [13];
  logic signed [TAP_WIDTH-1:0] tap_total_r10  [13];
  logic signed [TAP_WIDTH-1:0] tap_total_new  [13];

  for (genvar k = 0; k < 13; k++) begin : g_tap_congruence
    assign tap_low_r10[k]   = u_r10.u_rrc.g_tap[k].u_tap.operand
                            * $signed({1'b0, u_r10.u_rrc.g_tap[k].u_tap.coefficient[7:0]});
    assign tap_high_r10[k]  = u_r10.u_rrc.g_tap[k].u_tap.operand
                            * $signed(u_r10.u_rrc.g_tap[k].u_tap.coefficient[15:8]);
    assign tap_low_new[k]   = u_new.u_rrc.g_tap[k].u_tap.operand
                            * $signed({1'b0, u_new.u_rrc.g_tap[k].u_tap.coefficient[7:0]});
    assign tap_high_new[k]  = u_new.u_rrc.g_tap[k].u_tap.operand
                            * $signed(u_new.u_rrc.g_tap[k].u_tap.coefficient[15:8]);
    assign tap_total_r10[k] = u_r10.u_rrc.g_tap[k].u_tap.carry
                            + (TAP_WIDTH'(u_r10.u_rrc.g_tap[k].u_tap.partial_high) <<< 8)
                            + TAP_WIDTH'(u_r10.u_rrc.g_tap[k].u_tap.partial_low);
    assign tap_total_new[k] = u_new.u_rrc.g_tap[k].u_tap.carry
                            + (TAP_WIDTH'(u_new.u_rrc.g_tap[k].u_tap.partial_high) <<< 8)
                            + TAP_WIDTH'(u_new.u_rrc.g_tap[k].u_tap.partial_low);

    assign congruence[20 + k] = !(`SAME(u_rrc.g_tap[k].u_tap.operand)
                                  & `SAME(u_rrc.g_tap[k].u_tap.coefficient))
                              | ((tap_low_r10[k] == tap_low_new[k])
                                 & (tap_high_r10[k] == tap_high_new[k]));
    assign congruence[33 + k] = !(`SAME(u_rrc.g_tap[k].u_tap.carry)
                                  & `SAME(u_rrc.g_tap[k].u_tap.partial_low)
                                  & `SAME(u_rrc.g_tap[k].u_tap.partial_high))
                              | (tap_total_r10[k] == tap_total_new[k]);
  end

endmodule

`undef SAME

// ======================================================================
// CIC load expressions, as written in prfe_ddc_cic.sv
// ======================================================================

module front_miter_cic (
  input  logic signed [28:0] partial_next,
  input  logic signed [28:0] partial_after,
  input  logic signed [28:0] early_current,
  input  logic signed [28:0] early_next,
  input  logic signed [28:0] wide0,
  input  logic signed [28:0] wide1,
  output logic signed [28:0] value [5]
);

  localparam logic signed [28:0] ROUNDING = 29'sd4096;

  assign value[0] = partial_next + 10 * wide0 + 6 * wide1;
  assign value[1] = partial_after + 6 * wide0 + 10 * wide1;
  assign value[2] = early_current + 3 * wide0 + wide1;
  assign value[3] = early_next + 12 * wide0 + 12 * wide1;
  assign value[4] = ROUNDING + wide0 + 3 * wide1;

endmodule
