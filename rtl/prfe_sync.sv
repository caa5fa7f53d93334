// ----------------------------------------------------------------------
// prfe_sync.sv    Frame synchronizer, look-ahead line and correlator
// ----------------------------------------------------------------------

module prfe_sync
  import prfe_pkg::*;
#(
  parameter int RRC_TAPS = 17
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        in_valid,
  input  logic [15:0] in_i,
  input  logic [15:0] in_q,
  input  logic        in_eos,
  input  logic        in_rok,
  input  logic        in_fill,
  input  logic [31:0] cfg_frame,
  input  logic [31:0] cfg_corr,
  input  logic [63:0] cfg_preamble,
  input  logic        fwd_free,
  output logic        ref_valid,
  output logic [15:0] ref_i,
  output logic [15:0] ref_q,
  output logic        ref_acq,
  output logic        ref_first,
  output logic        ref_preamble,
  output logic [11:0] ref_frame,
  output logic        qsym_valid,
  output logic [15:0] qsym_i,
  output logic [15:0] qsym_q,
  output logic        frame_end,
  output logic        locked,
  output logic        ev_acquired,
  output logic        ev_missed,
  output logic        ev_refused,
  output logic        ev_lock_lost,
  output logic        ev_preamble_miss,
  output logic        ev_gap,
  output logic        busy
);

  localparam int SLOTS   = LINE_SLOTS;
  localparam int BANKS   = LINE_SLOTS / 2;
  localparam int TAPS    = PREAMBLE_REFS;
  localparam int TRIGGER = 2 * TAPS - 2;
  localparam int DECIDE  = TRIGGER + 1;
  localparam int STAGES  = 12;

  // Slots between the first fill slot and the first slot cut, from the
  // group delays of the decimator, the matched filter and the interpolator
  localparam int CUT     = (4 * RRC_TAPS + 25) / 16;
  localparam int CUT_RUN = CUT + DECIDE + 1;

  // Shortest fill run up to the newest slot with which the last slot of
  // the window can still be cut. Only the newest slot is known at the step,
  // so a preamble check takes this as the window reaching the cut.
  localparam int REACH   = CUT + 2;

  // ====================================================================
  // Input spacing
  // ====================================================================

  // Symbols enter the line at least 2 cycles apart. Across the start
  // estimate's load the timing unit can give two in consecutive cycles,
  // and the second then waits here for a cycle, with any eos behind it.
  logic        entered;
  logic        held_valid;
  logic [15:0] held_i;
  logic [15:0] held_q;
  logic        held_rok;
  logic        held_fill;
  logic        held_eos;
  logic        take_held;
  logic        take_input;
  logic        hold_input;

  logic        enter_valid;
  logic [15:0] enter_i;
  logic [15:0] enter_q;
  logic        enter_eos;
  logic        enter_rok;
  logic        enter_fill;

  assign take_held  = held_valid && !entered;
  assign take_input = in_valid && !entered && !held_valid;
  assign hold_input = in_valid && !take_input;

  assign enter_valid = take_held || take_input;
  assign enter_i     = held_valid ? held_i : in_i;
  assign enter_q     = held_valid ? held_q : in_q;
  assign enter_rok   = held_valid ? held_rok : in_rok;
  assign enter_fill  = held_valid ? held_fill : in_fill;
  assign enter_eos   = take_held  ? held_eos || (in_eos && !in_valid)
                     : held_valid ? 1'b0
                     : in_eos && !hold_input;

  always_ff @(posedge clk) begin
    if (rst) begin
      entered    <= 1'b0;
      held_valid <= 1'b0;
      held_eos   <= 1'b0;
    end else begin
      entered <= enter_valid;
      if (hold_input) begin
        held_valid <= 1'b1;
        held_eos   <= in_eos;
      end else if (take_held) begin
        held_valid <= 1'b0;
        held_eos   <= 1'b0;
      end else if (held_valid && in_eos) begin
        held_eos   <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (hold_input) begin
      held_i    <= in_i;
      held_q    <= in_q;
      held_rok  <= in_rok;
      held_fill <= in_fill;
    end
  end

  // ====================================================================
  // Write pointer and segment count
  // ====================================================================

  logic [6:0] write_addr;
  logic [6:0] segment_count;
  logic [6:0] fill_run;

  // Each segment starts at entry 0, where the preamble pattern is loaded,
  // so that its first window already correlates with the PREAMBLE in force.
  always_ff @(posedge clk) begin
    if (rst || enter_eos) begin
      write_addr <= '0;
    end else if (enter_valid) begin
      write_addr <= (write_addr == 7'(SLOTS - 1)) ? 7'd0 : write_addr + 7'd1;
    end
  end

  // The count saturates once the leaving tap is inside the segment
  always_ff @(posedge clk) begin
    if (rst || enter_eos) begin
      segment_count <= '0;
    end else if (enter_valid && segment_count != 7'(TRIGGER + 2)) begin
      segment_count <= segment_count + 7'd1;
    end
  end

  // Consecutive fill slots up to the newest, saturating at CUT_RUN
  always_ff @(posedge clk) begin
    if (rst || enter_eos) begin
      fill_run <= '0;
    end else if (enter_valid) begin
      if (!enter_fill) begin
        fill_run <= '0;
      end else if (fill_run != 7'(CUT_RUN)) begin
        fill_run <= fill_run + 7'd1;
      end
    end
  end

  // ====================================================================
  // Look-ahead line
  // ====================================================================

  logic [31:0] line [SLOTS];

  always_ff @(posedge clk) begin
    for (int e = 0; e < SLOTS; e++) begin
      if (enter_valid && write_addr == 7'(e)) begin
        line[e] <= {enter_q, enter_i};
      end
    end
  end

  // ====================================================================
  // Stage flags and addresses
  // ====================================================================

  logic [STAGES-1:0] step_valid;
  logic [STAGES:0]   step_eos;
  logic [STAGES-1:0] step_gate;
  logic [STAGES-1:0] step_rok;
  logic [STAGES-1:0] step_cut;
  logic [STAGES-1:0] step_reach;
  logic [6:0]        step_read [STAGES];

  logic [6:0] read_addr;
  logic [6:0] leave_addr;

  assign read_addr  = (write_addr >= 7'(DECIDE)) ? write_addr - 7'(DECIDE)
                                                 : write_addr + 7'(SLOTS - DECIDE);
  assign leave_addr = (write_addr >= 7'(TRIGGER + 2)) ? write_addr - 7'(TRIGGER + 2)
                                                      : write_addr + 7'(SLOTS - TRIGGER - 2);

  always_ff @(posedge clk) begin
    if (rst) begin
      step_valid <= '0;
      step_eos   <= '0;
    end else begin
      step_valid <= {step_valid[STAGES-2:0], enter_valid};
      step_eos   <= {step_eos[STAGES-1:0], enter_eos};
    end
  end

  always_ff @(posedge clk) begin
    if (enter_valid) begin
      step_gate[0]  <= segment_count >= 7'(DECIDE);
      step_rok[0]   <= enter_rok;
      step_cut[0]   <= enter_fill && (fill_run >= 7'(CUT_RUN - 1));
      step_reach[0] <= enter_fill && (fill_run >= 7'(REACH - 1));
      step_read[0]  <= read_addr;
    end
    for (int k = 1; k < STAGES; k++) begin
      if (step_valid[k-1]) begin
        step_gate[k]  <= step_gate[k-1];
        step_rok[k]   <= step_rok[k-1];
        step_cut[k]   <= step_cut[k-1];
        step_reach[k] <= step_reach[k-1];
        step_read[k]  <= step_read[k-1];
      end
    end
  end

  logic       entry_parity;
  logic [5:0] leave_bank;
  logic       energy_first;
  logic       energy_leave;
  logic [8:0] arrival_i;
  logic [8:0] arrival_q;

  always_ff @(posedge clk) begin
    if (enter_valid) begin
      entry_parity <= write_addr[0];
      leave_bank   <= leave_addr[6:1];
      energy_first <= segment_count < 7'd2;
      energy_leave <= segment_count >= 7'(TRIGGER + 2);
      arrival_i    <= enter_i[15:7];
      arrival_q    <= enter_q[15:7];
    end
  end

  // ====================================================================
  // Preamble pattern per bank
  // ====================================================================

  // Bank b holds preamble symbol 31 - ((h - b) mod 35) when the newest slot
  // is in bank h, and nothing for three values of h - b. The pattern is loaded
  // for h = 0 and turned by one bank each time h advances.
  logic [1:0] pattern_turns [BANKS];
  logic       pattern_used  [BANKS];

  always_ff @(posedge clk) begin
    if (rst || (enter_valid && write_addr == 7'd0)) begin
      for (int b = 0; b < BANKS; b++) begin
        if (b == 0) begin
          pattern_used[b]  <= 1'b1;
          pattern_turns[b] <= cfg_preamble[2*(TAPS-1) +: 2];
        end else if (b < BANKS - TAPS + 1) begin
          pattern_used[b]  <= 1'b0;
          pattern_turns[b] <= 2'd0;
        end else begin
          pattern_used[b]  <= 1'b1;
          pattern_turns[b] <= cfg_preamble[2*(b-BANKS+TAPS-1) +: 2];
        end
      end
    end else if (enter_valid && !write_addr[0]) begin
      for (int b = 0; b < BANKS; b++) begin
        pattern_used[b]  <= pattern_used[(b+BANKS-1)%BANKS];
        pattern_turns[b] <= pattern_turns[(b+BANKS-1)%BANKS];
      end
    end
  end

  // ====================================================================
  // Taps
  // ====================================================================

  // A field is the top 8 bits and bit 7 of a component. Inverting all nine
  // bits negates the rounded value exactly, since ~t + ~r = -(t + r). Each
  // tap picks one of four fields, so it shares a stage with the first adder.
  logic [8:0] field_i [BANKS];
  logic [8:0] field_q [BANKS];
  logic [8:0] tap_i   [BANKS];
  logic [8:0] tap_q   [BANKS];

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      field_i[b] = entry_parity ? line[2*b+1][15:7] : line[2*b][15:7];
      field_q[b] = entry_parity ? line[2*b+1][31:23] : line[2*b][31:23];
      case (pattern_turns[b])
        2'd0: begin
          tap_i[b] = field_i[b];
          tap_q[b] = field_q[b];
        end
        2'd1: begin
          tap_i[b] = field_q[b];
          tap_q[b] = ~field_i[b];
        end
        2'd2: begin
          tap_i[b] = ~field_i[b];
          tap_q[b] = ~field_q[b];
        end
        default: begin
          tap_i[b] = ~field_q[b];
          tap_q[b] = field_i[b];
        end
      endcase
      if (!pattern_used[b]) begin
        tap_i[b] = '0;
        tap_q[b] = '0;
      end
    end
  end

  logic [BANKS*8-1:0] tap_value_i;
  logic [BANKS*8-1:0] tap_value_q;
  logic [BANKS-1:0]   tap_bit_i;
  logic [BANKS-1:0]   tap_bit_q;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      tap_value_i[b*8 +: 8] = tap_i[b][8:1];
      tap_value_q[b*8 +: 8] = tap_q[b][8:1];
      tap_bit_i[b]          = tap_i[b][0];
      tap_bit_q[b]          = tap_q[b][0];
    end
  end

  // ====================================================================
  // Leaving and newest symbols
  // ====================================================================

  logic [8:0] leave_field_i;
  logic [8:0] leave_field_q;

  always_comb begin
    leave_field_i = '0;
    leave_field_q = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (leave_bank == 6'(b)) begin
        leave_field_i = field_i[b];
        leave_field_q = field_q[b];
      end
    end
  end

  logic [8:0] leave_i;
  logic [8:0] leave_q;
  logic [8:0] newest_i;
  logic [8:0] newest_q;
  logic       entry_parity_1;
  logic       energy_first_1;
  logic       energy_leave_1;

  always_ff @(posedge clk) begin
    if (step_valid[0]) begin
      leave_i        <= leave_field_i;
      leave_q        <= leave_field_q;
      newest_i       <= arrival_i;
      newest_q       <= arrival_q;
      entry_parity_1 <= entry_parity;
      energy_first_1 <= energy_first;
      energy_leave_1 <= energy_leave;
    end
  end

  // ====================================================================
  // Adder trees, one level a stage
  // ====================================================================

  logic [13:0] corr_i;
  logic [13:0] corr_q;

  prfe_sync_tree u_tree_i (
    .clk   (clk),
    .en    (step_valid[5:0]),
    .value (tap_value_i),
    .bits  (tap_bit_i),
    .sum   (corr_i)
  );

  prfe_sync_tree u_tree_q (
    .clk   (clk),
    .en    (step_valid[5:0]),
    .value (tap_value_q),
    .bits  (tap_bit_q),
    .sum   (corr_q)
  );

  // ====================================================================
  // Window energy
  // ====================================================================

  logic [27:0] threshold;
  logic [20:0] window_energy;
  logic        energy_busy;

  prfe_sync_energy u_energy (
    .clk           (clk),
    .rst           (rst),
    .in_valid      (step_valid[1]),
    .in_parity     (entry_parity_1),
    .in_first      (energy_first_1),
    .in_leave      (energy_leave_1),
    .new_i         (newest_i),
    .new_q         (newest_q),
    .old_i         (leave_i),
    .old_q         (leave_q),
    .corr          (cfg_corr[7:0]),
    .threshold     (threshold),
    .window_energy (window_energy),
    .busy          (energy_busy)
  );

  // ====================================================================
  // Correlation magnitude and compare
  // ====================================================================

  // |C|^2 from the halves C = 128 H + L, so the squares take two stages
  logic signed [6:0]  high_i;
  logic signed [6:0]  high_q;
  logic signed [7:0]  low_i;
  logic signed [7:0]  low_q;
  logic signed [13:0] high_high_i;
  logic signed [13:0] high_high_q;
  logic signed [14:0] high_low_i;
  logic signed [14:0] high_low_q;
  logic signed [14:0] low_low_i;
  logic signed [14:0] low_low_q;

  assign high_i = corr_i[13:7];
  assign high_q = corr_q[13:7];
  assign low_i  = {1'b0, corr_i[6:0]};
  assign low_q  = {1'b0, corr_q[6:0]};

  always_ff @(posedge clk) begin
    if (step_valid[6]) begin
      high_high_i <= high_i * high_i;
      high_high_q <= high_q * high_q;
      high_low_i  <= high_i * low_i;
      high_low_q  <= high_q * low_q;
      low_low_i   <= low_i * low_i;
      low_low_q   <= low_q * low_q;
    end
  end

  logic signed [27:0] magnitude_sum;
  logic [25:0]        magnitude;

  assign magnitude_sum = (28'(high_high_i) <<< 14) + (28'(high_high_q) <<< 14)
                       + (28'(high_low_i) <<< 8) + (28'(high_low_q) <<< 8)
                       + 28'(low_low_i) + 28'(low_low_q);

  always_ff @(posedge clk) begin
    if (step_valid[7]) begin
      magnitude <= magnitude_sum[25:0];
    end
  end

  logic found;
  logic found_previous;

  always_ff @(posedge clk) begin
    if (step_valid[8]) begin
      found          <= {magnitude, 3'd0} > {1'b0, threshold};
      found_previous <= found;
    end
  end

  // ====================================================================
  // Local peak, share of the previous window against this one
  // ====================================================================

  // Both energies are rounded to the same 8 significant bits first, so
  // that the cross products M x E need 26 x 9 multipliers only.
  logic [25:0] magnitude_previous;
  logic [20:0] energy_previous;
  logic [20:0] energy_either;
  logic [4:0]  energy_shift;

  assign energy_either = window_energy | energy_previous;

  always_comb begin
    energy_shift = '0;
    for (int b = 8; b < 21; b++) begin
      if (energy_either[b]) begin
        energy_shift = 5'(b - 7);
      end
    end
  end

  function automatic logic [8:0] scale(input logic [20:0] value, input logic [4:0] shift);
    logic [20:0] kept;
    if (shift == 5'd0) begin
      return value[8:0];
    end
    kept = value >> (shift - 5'd1);
    return 9'((kept[9:0] + 10'd1) >> 1);
  endfunction

  logic [8:0] scaled_now;
  logic [8:0] scaled_previous;

  always_ff @(posedge clk) begin
    if (step_valid[8]) begin
      scaled_now      <= scale(window_energy, energy_shift);
      scaled_previous <= scale(energy_previous, energy_shift);
    end
  end

  logic [34:0] left_product;
  logic [34:0] right_product;
  logic        found_10;

  always_ff @(posedge clk) begin
    if (step_valid[9]) begin
      left_product       <= magnitude_previous * scaled_now;
      right_product      <= magnitude * scaled_previous;
      found_10           <= found_previous;
      magnitude_previous <= magnitude;
      energy_previous    <= window_energy;
    end
  end

  logic peak;
  logic found_11;

  always_ff @(posedge clk) begin
    if (step_valid[10]) begin
      peak     <= left_product >= right_product;
      found_11 <= found_10;
    end
  end

  // ====================================================================
  // Gate
  // ====================================================================

  logic [31:0] gate_symbol;
  logic        gate_busy;

  always_comb begin
    gate_symbol = '0;
    for (int e = 0; e < SLOTS; e++) begin
      if (step_read[STAGES-1] == 7'(e)) begin
        gate_symbol = line[e];
      end
    end
  end

  prfe_sync_gate u_gate (
    .clk              (clk),
    .rst              (rst),
    .step_gate        (step_valid[STAGES-1] && step_gate[STAGES-1]),
    .step_found       (found_11),
    .step_peak        (peak),
    .step_rok         (step_rok[STAGES-1]),
    .step_cut         (step_cut[STAGES-1]),
    .step_reach       (step_reach[STAGES-1]),
    .step_eos         (step_eos[STAGES]),
    .symbol           (gate_symbol),
    .cfg_frame        (cfg_frame),
    .cfg_preamble     (cfg_preamble),
    .fwd_free         (fwd_free),
    .ref_valid        (ref_valid),
    .ref_acq          (ref_acq),
    .ref_first        (ref_first),
    .ref_preamble     (ref_preamble),
    .ref_frame        (ref_frame),
    .qsym_valid       (qsym_valid),
    .out_i            (ref_i),
    .out_q            (ref_q),
    .frame_end        (frame_end),
    .locked           (locked),
    .ev_acquired      (ev_acquired),
    .ev_missed        (ev_missed),
    .ev_refused       (ev_refused),
    .ev_lock_lost     (ev_lock_lost),
    .ev_preamble_miss (ev_preamble_miss),
    .ev_gap           (ev_gap),
    .busy             (gate_busy)
  );

  assign qsym_i = ref_i;
  assign qsym_q = ref_q;

  assign busy = (|step_valid) || (|step_eos) || energy_busy || gate_busy || held_valid;

  // ====================================================================
  // Checks
  // ====================================================================

  // Only one interval shorter than 2 cycles comes in a row
  a_held_room : assert property (
    @(posedge clk) disable iff (rst)
    (held_valid && !take_held) |-> !in_valid
  );

endmodule
