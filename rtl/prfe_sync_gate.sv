// ----------------------------------------------------------------------
// prfe_sync_gate.sv    Frame state and reference/quantum gate
// ----------------------------------------------------------------------

module prfe_sync_gate (
  input  logic        clk,
  input  logic        rst,
  input  logic        step_gate,
  input  logic        step_found,
  input  logic        step_peak,
  input  logic        step_rok,
  input  logic        step_cut,
  input  logic        step_reach,
  input  logic        step_eos,
  input  logic [31:0] symbol,
  input  logic [31:0] cfg_frame,
  input  logic [63:0] cfg_preamble,
  input  logic        fwd_free,
  output logic        ref_valid,
  output logic        ref_acq,
  output logic        ref_first,
  output logic        ref_preamble,
  output logic [11:0] ref_frame,
  output logic        qsym_valid,
  output logic [15:0] out_i,
  output logic [15:0] out_q,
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

  import prfe_pkg::*;

  // ====================================================================
  // Frame settings
  // ====================================================================

  logic [12:0] last_position;
  logic [3:0]  miss_limit;

  assign last_position = {cfg_frame[3:0], 9'h1ff};
  assign miss_limit    = (cfg_frame[11:8] == 4'd0) ? 4'd1 : cfg_frame[11:8];

  // ====================================================================
  // Step decisions
  // ====================================================================

  logic [12:0] position;
  logic [3:0]  misses;
  logic [11:0] frame_count;

  logic [5:0]  miss_hold;
  logic [8:0]  cut_hold;
  logic        restart_ok;

  logic        searching;
  logic        framed;
  logic        cut_end;
  logic        detection;
  logic        acquire;
  logic        missed;
  logic        refused;
  logic        boundary;
  logic        boundary_end;
  logic        preamble_miss;
  logic        lose;
  logic        gap;
  logic        emit;
  logic [12:0] emit_position;
  logic        emit_ref;
  logic        emit_preamble;
  logic [4:0]  index;
  logic [1:0]  turns;
  logic [11:0] frame_next;
  logic [3:0]  misses_next;

  assign searching     = step_gate && !locked && !step_cut;
  assign framed        = step_gate && locked && !step_cut;
  assign cut_end       = step_gate && locked && step_cut;
  assign detection     = step_found && step_peak;
  assign restart_ok    = step_rok && (cut_hold == 9'd0);
  assign acquire       = searching && detection && restart_ok && fwd_free;
  assign missed        = searching && detection && !(restart_ok && fwd_free) && (miss_hold == 6'd0);
  assign refused       = missed && (cut_hold != 9'd0);
  assign boundary      = framed && (position == 13'd0);
  assign boundary_end  = boundary && !step_found && step_reach;
  assign preamble_miss = boundary && !step_found && !step_reach;
  assign misses_next   = misses + 4'd1;
  assign lose          = preamble_miss && (misses_next >= miss_limit);
  assign gap           = (step_eos && locked) || cut_end || boundary_end;
  assign emit          = acquire || (framed && !lose && !boundary_end);
  assign emit_position = acquire ? 13'd0 : position;
  assign emit_ref      = !emit_position[0];
  assign emit_preamble = emit_ref && (emit_position[12:6] == 7'd0);
  assign index         = emit_position[5:1];
  assign turns         = emit_preamble ? cfg_preamble[2*index +: 2] : 2'd0;
  assign frame_next    = frame_count + 12'd1;

  // ====================================================================
  // Frame state
  // ====================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      locked      <= 1'b0;
      position    <= '0;
      misses      <= '0;
      frame_count <= '0;
    end else if (acquire) begin
      locked      <= 1'b1;
      position    <= 13'd1;
      misses      <= '0;
    end else if (framed) begin
      if (lose || boundary_end) begin
        locked   <= 1'b0;
        position <= '0;
      end else if (position == last_position) begin
        position <= '0;
      end else begin
        position <= position + 13'd1;
      end
      if (boundary) begin
        frame_count <= frame_next;
      end
      if (boundary && !boundary_end) begin
        misses <= step_found ? 4'd0 : misses_next;
      end
    end else if (gap) begin
      locked      <= 1'b0;
      frame_count <= frame_next;
    end
  end

  // ====================================================================
  // Missed-frame hold
  // ====================================================================

  // One preamble can pass the test in two neighbouring windows, so a
  // counted miss blocks the next 63 slots from counting again.
  always_ff @(posedge clk) begin
    if (rst || step_eos) begin
      miss_hold <= '0;
    end else if (step_gate) begin
      if (missed) begin
        miss_hold <= 6'd63;
      end else if (miss_hold != 6'd0) begin
        miss_hold <= miss_hold - 6'd1;
      end
    end
  end

  // ====================================================================
  // Cut hold
  // ====================================================================

  // A cut inside a segment can leave rok set, because the blanking's zero
  // runs may all be shorter than the clearing count. The hold keeps the
  // restart time of a gap before the next acquisition, and an eos clears
  // it, since rok covers the restart from there.
  always_ff @(posedge clk) begin
    if (rst || step_eos) begin
      cut_hold <= '0;
    end else if (step_gate) begin
      if (cut_end) begin
        cut_hold <= 9'(CUT_RESTART_SLOTS);
      end else if (cut_hold != 9'd0) begin
        cut_hold <= cut_hold - 9'd1;
      end
    end
  end

  // ====================================================================
  // Gate stage
  // ====================================================================

  logic        gate_ref;
  logic        gate_quantum;
  logic        gate_acq;
  logic        gate_first;
  logic        gate_preamble;
  logic [1:0]  gate_turns;
  logic [11:0] gate_frame;
  logic [31:0] gate_symbol;
  logic        gate_acquired;
  logic        gate_missed;
  logic        gate_refused;
  logic        gate_lock_lost;
  logic        gate_preamble_miss;
  logic        gate_gap;
  logic        gate_frame_end;

  always_ff @(posedge clk) begin
    if (rst) begin
      gate_ref           <= 1'b0;
      gate_quantum       <= 1'b0;
      gate_acquired      <= 1'b0;
      gate_missed        <= 1'b0;
      gate_refused       <= 1'b0;
      gate_lock_lost     <= 1'b0;
      gate_preamble_miss <= 1'b0;
      gate_gap           <= 1'b0;
      gate_frame_end     <= 1'b0;
    end else begin
      gate_ref           <= emit && emit_ref;
      gate_quantum       <= emit && !emit_ref;
      gate_acquired      <= acquire;
      gate_missed        <= missed;
      gate_refused       <= refused;
      gate_lock_lost     <= lose;
      gate_preamble_miss <= preamble_miss;
      gate_gap           <= gap;
      gate_frame_end     <= lose || gap;
    end
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      gate_acq      <= acquire;
      gate_first    <= emit_position == 13'd0;
      gate_preamble <= emit_preamble;
      gate_turns    <= turns;
      gate_frame    <= boundary ? frame_next : frame_count;
      gate_symbol   <= symbol;
    end
  end

  // ====================================================================
  // Preamble turns removed
  // ====================================================================

  logic [15:0] symbol_i;
  logic [15:0] symbol_q;
  logic [15:0] minus_i;
  logic [15:0] minus_q;
  logic [15:0] turned_i;
  logic [15:0] turned_q;

  assign symbol_i = gate_symbol[15:0];
  assign symbol_q = gate_symbol[31:16];

  // -32768 has no positive twin in 16 bits, so it saturates
  assign minus_i = (symbol_i == 16'h8000) ? 16'h7fff : 16'd0 - symbol_i;
  assign minus_q = (symbol_q == 16'h8000) ? 16'h7fff : 16'd0 - symbol_q;

  always_comb begin
    case (gate_turns)
      2'd0: begin
        turned_i = symbol_i;
        turned_q = symbol_q;
      end
      2'd1: begin
        turned_i = symbol_q;
        turned_q = minus_i;
      end
      2'd2: begin
        turned_i = minus_i;
        turned_q = minus_q;
      end
      default: begin
        turned_i = minus_q;
        turned_q = symbol_i;
      end
    endcase
  end

  // ====================================================================
  // Output registers
  // ====================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      ref_valid        <= 1'b0;
      qsym_valid       <= 1'b0;
      ev_acquired      <= 1'b0;
      ev_missed        <= 1'b0;
      ev_refused       <= 1'b0;
      ev_lock_lost     <= 1'b0;
      ev_preamble_miss <= 1'b0;
      ev_gap           <= 1'b0;
      frame_end        <= 1'b0;
    end else begin
      ref_valid        <= gate_ref;
      qsym_valid       <= gate_quantum;
      ev_acquired      <= gate_acquired;
      ev_missed        <= gate_missed;
      ev_refused       <= gate_refused;
      ev_lock_lost     <= gate_lock_lost;
      ev_preamble_miss <= gate_preamble_miss;
      ev_gap           <= gate_gap;
      frame_end        <= gate_frame_end;
    end
  end

  always_ff @(posedge clk) begin
    if (gate_ref || gate_quantum) begin
      out_i        <= turned_i;
      out_q        <= turned_q;
      ref_acq      <= gate_acq;
      ref_first    <= gate_first;
      ref_preamble <= gate_preamble;
      ref_frame    <= gate_frame;
    end
  end

  // A refused frame is also a missed one, so its event registers need
  // no term of their own here
  assign busy = gate_ref || gate_quantum || gate_acquired || gate_missed
             || gate_lock_lost || gate_preamble_miss || gate_gap || gate_frame_end
             || ref_valid || qsym_valid || ev_acquired || ev_missed || ev_lock_lost
             || ev_preamble_miss || ev_gap || frame_end;

  // ====================================================================
  // Assertions
  // ====================================================================

  // The back end keeps a forward RAM free whenever rok allows a restart
  a_free_on_acquire: assert property (
    @(posedge clk) disable iff (rst)
    (searching && detection && restart_ok) |-> fwd_free
  );

  a_steps_apart: assert property (
    @(posedge clk) disable iff (rst)
    !(step_gate && step_eos)
  );

endmodule
