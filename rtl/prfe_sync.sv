// ----------------------------------------------------------------------
// prfe_sync.sv    Frame synchronizer, look-ahead line and correlator
// ----------------------------------------------------------------------

module prfe_sync
  import prfe_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        in_valid,
  input  logic [15:0] in_i,
  input  logic [15:0] in_q,
  input  logic        in_eos,
  input  logic        in_rok,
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
  output logic        ev_lock_lost,
  output logic        ev_preamble_miss,
  output logic        ev_gap,
  output logic        busy
);

  localparam int SLOTS   = LINE_SLOTS;
  localparam int BANKS   = LINE_SLOTS / 2;
  localparam int TAPS    = PREAMBLE_REFS;
  localparam int TRIGGER = 2 * TAPS - 2;
  localparam int STAGES  = 10;

  // ====================================================================
  // Write pointer and segment count
  // ====================================================================

  logic [6:0] write_addr;
  logic [6:0] segment_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_addr <= '0;
    end else if (in_valid) begin
      write_addr <= (write_addr == 7'(SLOTS - 1)) ? 7'd0 : write_addr + 7'd1;
    end
  end

  // The count saturates once the leaving tap is inside the segment
  always_ff @(posedge clk) begin
    if (rst || in_eos) begin
      segment_count <= '0;
    end else if (in_valid && segment_count != 7'(TRIGGER + 2)) begin
      segment_count <= segment_count + 7'd1;
    end
  end

  // ====================================================================
  // Look-ahead line
  // ====================================================================

  logic [31:0] line [SLOTS];

  always_ff @(posedge clk) begin
    for (int e = 0; e < SLOTS; e++) begin
      if (in_valid && write_addr == 7'(e)) begin
        line[e] <= {in_q, in_i};
      end
    end
  end

  // ====================================================================
  // Stage flags and addresses
  // ====================================================================

  logic [STAGES-1:0] step_valid;
  logic [STAGES:0]   step_eos;
  logic [STAGES-1:0] step_window;
  logic [STAGES-1:0] step_rok;
  logic [6:0]        step_read [STAGES];

  logic [6:0] read_addr;
  logic [6:0] leave_addr;

  assign read_addr  = (write_addr >= 7'(TRIGGER)) ? write_addr - 7'(TRIGGER)
                                                  : write_addr + 7'(SLOTS - TRIGGER);
  assign leave_addr = (write_addr >= 7'(TRIGGER + 2)) ? write_addr - 7'(TRIGGER + 2)
                                                      : write_addr + 7'(SLOTS - TRIGGER - 2);

  always_ff @(posedge clk) begin
    if (rst) begin
      step_valid <= '0;
      step_eos   <= '0;
    end else begin
      step_valid <= {step_valid[STAGES-2:0], in_valid};
      step_eos   <= {step_eos[STAGES-1:0], in_eos};
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      step_window[0] <= segment_count >= 7'(TRIGGER);
      step_rok[0]    <= in_rok;
      step_read[0]   <= read_addr;
    end
    for (int k = 1; k < STAGES; k++) begin
      if (step_valid[k-1]) begin
        step_window[k] <= step_window[k-1];
        step_rok[k]    <= step_rok[k-1];
        step_read[k]   <= step_read[k-1];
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
    if (in_valid) begin
      entry_parity <= write_addr[0];
      leave_bank   <= leave_addr[6:1];
      energy_first <= segment_count < 7'd2;
      energy_leave <= segment_count >= 7'(TRIGGER + 2);
      arrival_i    <= in_i[15:7];
      arrival_q    <= in_q[15:7];
    end
  end

  // ====================================================================
  // Preamble pattern per bank
  // ====================================================================

  // Bank b holds preamble symbol 31 - ((h - b) mod 34) when the newest slot
  // is in bank h, and nothing for two values of h - b. The pattern is loaded
  // for h = 0 and turned by one bank each time h advances.
  logic [1:0] pattern_turns [BANKS];
  logic       pattern_used  [BANKS];

  always_ff @(posedge clk) begin
    if (rst || (in_valid && write_addr == 7'd0)) begin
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
    end else if (in_valid && !write_addr[0]) begin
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
  logic        energy_busy;

  prfe_sync_energy u_energy (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (step_valid[1]),
    .in_parity (entry_parity_1),
    .in_first  (energy_first_1),
    .in_leave  (energy_leave_1),
    .new_i     (newest_i),
    .new_q     (newest_q),
    .old_i     (leave_i),
    .old_q     (leave_q),
    .corr      (cfg_corr[7:0]),
    .threshold (threshold),
    .busy      (energy_busy)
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

  always_ff @(posedge clk) begin
    if (step_valid[8]) begin
      found <= {magnitude, 3'd0} > {1'b0, threshold};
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
    .step_window      (step_valid[STAGES-1] && step_window[STAGES-1]),
    .step_found       (found),
    .step_rok         (step_rok[STAGES-1]),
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
    .ev_lock_lost     (ev_lock_lost),
    .ev_preamble_miss (ev_preamble_miss),
    .ev_gap           (ev_gap),
    .busy             (gate_busy)
  );

  assign qsym_i = ref_i;
  assign qsym_q = ref_q;

  assign busy = (|step_valid) || (|step_eos) || energy_busy || gate_busy;

endmodule
