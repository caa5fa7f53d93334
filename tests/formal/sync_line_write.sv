// ----------------------------------------------------------------------
// sync_line_write.sv    Sync with its line reads exposed for a check
// ----------------------------------------------------------------------

module sync_line_write (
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
  output logic        gate_read_clean,
  output logic        tap_read_clean,
  output logic        leave_read_clean,
  output logic        decision_clean,
  output logic [11:0] step_valid,
  output logic [7:0]  invariant,
  output logic [8:0]  owner_bound
);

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

  prfe_sync #(
    .RRC_TAPS (13)
  ) u_sync (
    .clk              (clk),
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
  // Writes since reset
  // ====================================================================

  localparam int SLOTS = 70;
  localparam int BANKS = 35;

  // Saturates well above the line length, which keeps the step counts
  // of the correlation owners exact
  logic [6:0] writes;
  logic [6:0] since_reset;

  always_ff @(posedge clk) begin
    if (rst)
      writes <= '0;
    else if (u_sync.enter_valid && writes != 7'd127)
      writes <= writes + 7'd1;
  end

  assign since_reset = (writes > 7'(SLOTS)) ? 7'(SLOTS) : writes;

  logic [6:0] write_addr;
  logic       fresh;

  assign step_valid = u_sync.step_valid;
  assign write_addr = u_sync.write_addr;
  assign fresh      = since_reset != 7'(SLOTS);

  // ====================================================================
  // Line reads that reach a register
  // ====================================================================

  logic [SLOTS-1:0] differs;
  logic             parity;
  logic [6:0]       gate_slot;
  logic [6:0]       leave_slot;

  assign differs    = u_sync.line_differs;
  assign parity     = u_sync.entry_parity;
  assign gate_slot  = u_sync.step_read[11];
  assign leave_slot = {u_sync.leave_bank, parity};

  // The gate takes the slot of a gated step leaving stage 11, and only
  // when it emits
  assign gate_read_clean = !u_sync.step_valid[11] | !u_sync.step_gate[11]
                         | (gate_slot >= 7'(SLOTS)) | !differs[gate_slot];

  // The first tree level loads every used bank after each write
  logic tap_dirty;

  always_comb begin
    tap_dirty = 1'b0;
    for (int b = 0; b < BANKS; b++) begin
      if (u_sync.step_valid[0] && u_sync.pattern_used[b] && differs[2*b + int'(parity)])
        tap_dirty = 1'b1;
    end
  end

  assign tap_read_clean = !tap_dirty | (fresh & (since_reset <= 7'd62));

  // The window energy subtracts the leaving symbol only once the segment
  // holds a full window
  assign leave_read_clean = !u_sync.step_valid[0] | (leave_slot >= 7'(SLOTS))
                          | !differs[leave_slot] | !u_sync.energy_leave;

  // ====================================================================
  // Correlation owners
  // ====================================================================

  // Each register on the path from the taps to the gate is shadowed by the
  // write count of the step whose correlation it holds, capped at 100, or
  // 0 after a reset. The shadows load with the RTL registers' own enables.
  localparam int CAP = 100;

  function automatic logic [6:0] capped(input logic [7:0] value);
    return (value > 8'(CAP)) ? 7'(CAP) : 7'(value);
  endfunction

  function automatic logic [6:0] lower(input logic [6:0] a, input logic [6:0] b);
    return (a < b) ? a : b;
  endfunction

  logic [6:0] step_count [12];
  logic [4:0] younger    [12];

  always_comb begin
    for (int j = 0; j < 12; j++) begin
      younger[j] = '0;
      for (int k = 0; k < j; k++)
        younger[j] = younger[j] + 5'(step_valid[k]);
      step_count[j] = capped(8'(writes) - 8'(younger[j]));
    end
  end

  logic [6:0] own_square;
  logic [6:0] own_magnitude;
  logic [6:0] own_found;
  logic [6:0] own_found_previous;
  logic [6:0] own_found_10;
  logic [6:0] own_found_11;
  logic [6:0] own_magnitude_previous;
  logic [6:0] own_products;
  logic [6:0] own_peak;

  always_ff @(posedge clk) begin
    if (rst) begin
      own_square             <= '0;
      own_magnitude          <= '0;
      own_found              <= '0;
      own_found_previous     <= '0;
      own_found_10           <= '0;
      own_found_11           <= '0;
      own_magnitude_previous <= '0;
      own_products           <= '0;
      own_peak               <= '0;
    end else begin
      if (u_sync.step_valid[6])
        own_square <= step_count[6];
      if (u_sync.step_valid[7])
        own_magnitude <= own_square;
      if (u_sync.step_valid[8]) begin
        own_found          <= own_magnitude;
        own_found_previous <= own_found;
      end
      if (u_sync.step_valid[9]) begin
        own_products           <= lower(own_magnitude_previous, own_magnitude);
        own_found_10           <= own_found_previous;
        own_magnitude_previous <= own_magnitude;
      end
      if (u_sync.step_valid[10]) begin
        own_peak     <= own_products;
        own_found_11 <= own_found_10;
      end
    end
  end

  // A tap read that differs comes within the first 62 writes, so owners
  // from write 63 on carry clean correlations
  assign decision_clean = !u_sync.step_valid[11] | !u_sync.step_gate[11]
                        | ((own_peak >= 7'd63) & (own_found_11 >= 7'd63));

  // An owner is no older than the youngest step past its stage, or the
  // step before that one for the registers that hold a previous value
  function automatic logic owner_ok(input logic [6:0] owner, input int stage, input int behind);
    logic [4:0] waiting;
    waiting = '0;
    for (int j = 0; j <= stage; j++)
      waiting = waiting + 5'(step_valid[j]);
    return 9'(owner) + 9'(behind) >= 9'(capped(8'(writes) - 8'(waiting)));
  endfunction

  assign owner_bound[0] = owner_ok(own_square, 6, 0);
  assign owner_bound[1] = owner_ok(own_magnitude, 7, 0);
  assign owner_bound[2] = owner_ok(own_found, 8, 0);
  assign owner_bound[3] = owner_ok(own_found_previous, 8, 1);
  assign owner_bound[4] = owner_ok(own_magnitude_previous, 9, 0);
  assign owner_bound[5] = owner_ok(own_found_10, 9, 1);
  assign owner_bound[6] = owner_ok(own_products, 9, 1);
  assign owner_bound[7] = owner_ok(own_peak, 10, 1);
  assign owner_bound[8] = owner_ok(own_found_11, 10, 1);

  // ====================================================================
  // Strengthening invariants
  // ====================================================================

  // Slots still holding their value from before the reset lie at and
  // above write_addr, and only those or the slot at write_addr differ
  logic differs_placed;

  always_comb begin
    differs_placed = 1'b1;
    for (int e = 0; e < SLOTS; e++) begin
      if (differs[e] && !(7'(e) == write_addr || (fresh && 7'(e) > write_addr)))
        differs_placed = 1'b0;
    end
  end

  // Each step in flight carries the read address and gate flag of the
  // write it came with
  logic [11:0] step_placed;
  logic [4:0]  later [12];
  logic [7:0]  written [12];
  logic [6:0]  expected_read [12];

  always_comb begin
    for (int j = 0; j < 12; j++) begin
      later[j] = '0;
      for (int k = 0; k < j; k++)
        later[j] = later[j] + 5'(step_valid[k]);
      written[j]       = (8'(write_addr) + 8'(2 * SLOTS) - 8'(later[j]) - 8'd1) % 8'(SLOTS);
      expected_read[j] = 7'((written[j] + 8'(SLOTS) - 8'd63) % 8'(SLOTS));
      step_placed[j]   = !step_valid[j]
                       | ((u_sync.step_read[j] == expected_read[j])
                          & (!u_sync.step_gate[j] | !fresh
                             | (8'(since_reset) >= 8'(later[j]) + 8'd64)));
    end
  end

  // The three unused banks sit just above the bank of the newest slot,
  // and after a wrap to slot 0 they may still be those of slot 69
  logic [5:0]       newest_bank;
  logic [BANKS-1:0] used;
  logic [BANKS-1:0] expected_used;
  logic [BANKS-1:0] wrapped_used;

  assign newest_bank = (write_addr == 7'd0) ? 6'd0 : 6'((write_addr - 7'd1) >> 1);

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      used[b]          = u_sync.pattern_used[b];
      expected_used[b] = !((6'(b) == 6'((newest_bank + 6'd1) % 6'(BANKS)))
                         | (6'(b) == 6'((newest_bank + 6'd2) % 6'(BANKS)))
                         | (6'(b) == 6'((newest_bank + 6'd3) % 6'(BANKS))));
      wrapped_used[b]  = !(b == 0 || b == 1 || b == 2);
    end
  end

  assign invariant[0] = write_addr < 7'(SLOTS);
  assign invariant[1] = !fresh | (write_addr == since_reset);
  assign invariant[2] = differs_placed;
  assign invariant[3] = !differs[write_addr] | !step_valid[0] | fresh;
  assign invariant[4] = u_sync.segment_count <= since_reset;
  assign invariant[5] = &step_placed;
  assign invariant[6] = u_sync.segment_count <= 7'd64;
  assign invariant[7] = (used == expected_used)
                      | ((write_addr == 7'd0) & (used == wrapped_used));

endmodule
