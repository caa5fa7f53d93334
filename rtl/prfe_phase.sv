// ----------------------------------------------------------------------
// prfe_phase.sv    Phase estimator, forward and backward Kalman passes
// ----------------------------------------------------------------------

module prfe_phase (
  input  logic             clk,
  input  logic             rst,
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
  output logic             fwd_free,
  output logic [3:0][8:0]  block_length,
  output logic [3:0][11:0] block_frame,
  output logic [3:0]       block_first,
  output logic [3:0]       block_tail_symbol,
  output logic [3:0]       block_frame_last,
  output logic [3:0]       block_gap_end,
  output logic [3:0]       block_closed,
  output logic [3:0]       block_ready,
  output logic [3:0]       block_ram,
  input  logic             block_done,
  input  logic [1:0]       smooth_rd_ce,
  input  logic [1:0][7:0]  smooth_rd_addr,
  output logic [1:0][31:0] smooth_rd_data,
  input  logic             rotate_valid,
  input  logic [15:0]      rotate_i,
  input  logic [15:0]      rotate_q,
  input  logic [15:0]      rotate_phase,
  output logic             rotated_valid,
  output logic [18:0]      rotated_i,
  output logic [18:0]      rotated_q,
  output logic             busy
);

  import prfe_pkg::*;

  localparam int EVENT_DELAY = 24;

  // ====================================================================
  // Phase measurement
  // ====================================================================

  // The derotator's passes take the CORDIC first, and a reference enters
  // at least 4 cycles after the one before, so that the state loop has
  // closed. A reference waits in its register for one cycle when either
  // holds it, so references reach the update 23 or 24 cycles after they
  // arrive.
  logic        reference_pending;
  logic [15:0] reference_i;
  logic [15:0] reference_q;
  logic        reference_start;
  logic [2:0]  reference_recent;

  assign reference_start = reference_pending & !rotate_valid & !(|reference_recent);

  always_ff @(posedge clk) begin
    if (rst)
      reference_recent <= '0;
    else
      reference_recent <= {reference_recent[1:0], reference_start};
  end

  always_ff @(posedge clk) begin
    if (rst)
      reference_pending <= 1'b0;
    else if (ref_valid)
      reference_pending <= 1'b1;
    else if (reference_start)
      reference_pending <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (ref_valid) begin
      reference_i <= ref_i;
      reference_q <= ref_q;
    end
  end

  logic        measure_valid;
  logic [15:0] measure_phase;
  logic [15:0] measure_magnitude;
  logic        cordic_busy;

  prfe_phase_cordic u_cordic (
    .clk               (clk),
    .rst               (rst),
    .vector_valid      (reference_start),
    .vector_i          (reference_i),
    .vector_q          (reference_q),
    .rotate_valid      (rotate_valid),
    .rotate_i          (rotate_i),
    .rotate_q          (rotate_q),
    .rotate_phase      (rotate_phase),
    .measure_valid     (measure_valid),
    .measure_phase     (measure_phase),
    .measure_magnitude (measure_magnitude),
    .rotated_valid     (rotated_valid),
    .rotated_i         (rotated_i),
    .rotated_q         (rotated_q),
    .busy              (cordic_busy)
  );

  // ====================================================================
  // Reference fields and event delay
  // ====================================================================

  localparam int SIDE_ENTRIES = 6;

  logic [14:0] side_queue [SIDE_ENTRIES];
  logic [2:0]  side_write;
  logic [2:0]  side_read;
  logic        side_acq;
  logic        side_first;
  logic        side_preamble;
  logic [11:0] side_frame;

  always_ff @(posedge clk) begin
    if (ref_valid)
      side_queue[side_write] <= {ref_acq, ref_first, ref_preamble, ref_frame};
  end

  assign {side_acq, side_first, side_preamble, side_frame} = side_queue[side_read];

  logic [EVENT_DELAY-1:0] symbol_delay;
  logic [EVENT_DELAY-1:0] end_delay;

  always_ff @(posedge clk) begin
    if (rst) begin
      symbol_delay <= '0;
      end_delay    <= '0;
    end else begin
      symbol_delay <= {symbol_delay[EVENT_DELAY-2:0], qsym_valid};
      end_delay    <= {end_delay[EVENT_DELAY-2:0], frame_end};
    end
  end

  // ====================================================================
  // Forward pass
  // ====================================================================

  logic        innovation_valid;
  logic        product_valid;
  logic        update_valid;
  logic [17:0] filtered;
  logic [17:0] state;
  logic [17:0] state_next;
  logic        load_pending;
  logic        weak_reference;
  logic        load;

  always_ff @(posedge clk) begin
    if (rst) begin
      innovation_valid <= 1'b0;
      product_valid    <= 1'b0;
      update_valid     <= 1'b0;
    end else begin
      innovation_valid <= measure_valid;
      product_valid    <= innovation_valid;
      update_valid     <= product_valid;
    end
  end

  prfe_phase_gain u_forward_gain (
    .clk             (clk),
    .rst             (rst),
    .load            (measure_valid),
    .next_difference ({measure_phase, 2'b00} - state),
    .enable          (innovation_valid),
    .gain            (cfg_gain[15:0]),
    .base            (state),
    .result          (filtered)
  );

  // The measurement registers are read again three cycles after they were
  // loaded. This holds because references enter the CORDIC at least 4
  // cycles apart.
  assign weak_reference = measure_magnitude < cfg_floor;
  assign load           = load_pending | side_acq;

  always_comb begin
    if (weak_reference)
      state_next = state;
    else if (load)
      state_next = {measure_phase, 2'b00};
    else
      state_next = filtered;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state        <= '0;
      load_pending <= 1'b1;
    end else if (update_valid) begin
      state        <= state_next;
      load_pending <= load & weak_reference;
    end
  end

  // ====================================================================
  // Block accounting
  // ====================================================================

  logic       ref_event;
  logic       symbol_event;
  logic       end_event;

  assign ref_event    = update_valid;
  assign symbol_event = symbol_delay[EVENT_DELAY-1];
  assign end_event    = end_delay[EVENT_DELAY-1];

  logic [2:0] head_seq;
  logic [2:0] backward_seq;
  logic [2:0] oldest_seq;
  logic [1:0] current;
  logic       filling;
  logic       tail_open;
  logic       symbol_seen;
  logic [1:0] fwd_busy;
  logic [1:0] smooth_busy;
  logic [3:0] block_ended;
  logic [3:0] block_fwd;

  logic       start_block;
  logic [1:0] new_entry;
  logic       new_fwd;
  logic       write_fwd;
  logic [7:0] write_addr;
  logic [8:0] new_length;

  assign start_block = ref_event & !filling;
  assign new_entry   = head_seq[1:0];
  assign new_fwd     = fwd_busy[0];
  assign write_fwd   = start_block ? new_fwd : block_fwd[current];
  assign write_addr  = start_block ? 8'd0 : block_length[current][7:0];
  assign new_length  = start_block ? 9'd1 : block_length[current] + 9'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      head_seq    <= '0;
      current     <= '0;
      filling     <= 1'b0;
      tail_open   <= 1'b0;
      symbol_seen <= 1'b0;
    end else begin
      if (ref_event) begin
        if (start_block) begin
          head_seq <= head_seq + 3'd1;
          current  <= new_entry;
        end
        filling     <= new_length != 9'(BLOCK_REFS);
        tail_open   <= 1'b1;
        symbol_seen <= 1'b0;
      end else if (symbol_event) begin
        symbol_seen <= 1'b1;
      end else if (end_event) begin
        filling     <= 1'b0;
        tail_open   <= 1'b0;
      end
    end
  end

  // ====================================================================
  // Backward scheduling
  // ====================================================================

  logic        backward_start;
  logic        backward_done;
  logic        backward_running;
  logic [1:0]  backward_entry;
  logic        backward_fwd;
  logic        backward_smooth;
  logic        new_smooth;
  logic        backward_read_ce;
  logic [7:0]  backward_read_addr;
  logic        backward_write_ce;
  logic [7:0]  backward_write_addr;
  logic [31:0] backward_write_data;
  logic [1:0][33:0] fwd_capture;

  assign new_smooth     = smooth_busy[0];
  assign backward_start = !backward_running & (backward_seq != head_seq)
                        & block_ended[backward_seq[1:0]] & !(&smooth_busy);

  always_ff @(posedge clk) begin
    if (rst) begin
      backward_running <= 1'b0;
      backward_seq     <= '0;
    end else if (backward_start) begin
      backward_running <= 1'b1;
    end else if (backward_done) begin
      backward_running <= 1'b0;
      backward_seq     <= backward_seq + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (backward_start) begin
      backward_entry  <= backward_seq[1:0];
      backward_fwd    <= block_fwd[backward_seq[1:0]];
      backward_smooth <= new_smooth;
    end
  end

  prfe_phase_backward u_backward (
    .clk          (clk),
    .rst          (rst),
    .start        (backward_start),
    .start_length (block_length[backward_seq[1:0]]),
    .gain         (cfg_gain[31:16]),
    .read_data    (fwd_capture[backward_fwd]),
    .read_ce      (backward_read_ce),
    .read_addr    (backward_read_addr),
    .write_ce     (backward_write_ce),
    .write_addr   (backward_write_addr),
    .write_data   (backward_write_data),
    .done         (backward_done)
  );

  // ====================================================================
  // Descriptors
  // ====================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      block_ready <= '0;
      block_ended <= '0;
      block_closed <= '0;
    end else begin
      for (int e = 0; e < 4; e++) begin

        // Block start
        if (start_block & (new_entry == e[1:0])) begin
          block_ended[e]       <= 1'b0;
          block_closed[e]      <= 1'b0;
          block_ready[e]       <= 1'b0;
        end

        // Last reference
        if (ref_event & !start_block & (current == e[1:0]) & (new_length == 9'(BLOCK_REFS)))
          block_ended[e] <= 1'b1;

        // Tail closed by a reference or by frame_end
        if (start_block & tail_open & (current == e[1:0]))
          block_closed[e] <= 1'b1;
        if (end_event & tail_open & (current == e[1:0])) begin
          block_ended[e]  <= 1'b1;
          block_closed[e] <= 1'b1;
        end

        // Smoothed RAM complete, then released by the derotator
        if (backward_done & (backward_entry == e[1:0]))
          block_ready[e] <= 1'b1;
        if (block_done & (oldest_seq[1:0] == e[1:0]))
          block_ready[e] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 4; e++) begin
      if (start_block & (new_entry == e[1:0])) begin
        block_frame[e]       <= side_frame;
        block_first[e]       <= side_first;
        block_fwd[e]         <= new_fwd;
        block_tail_symbol[e] <= 1'b0;
        block_frame_last[e]  <= 1'b0;
        block_gap_end[e]     <= 1'b0;
      end
      if (ref_event & ((start_block & (new_entry == e[1:0])) | (!start_block & (current == e[1:0]))))
        block_length[e] <= new_length;
      if (start_block & tail_open & (current == e[1:0])) begin
        block_tail_symbol[e] <= symbol_seen;
        block_frame_last[e]  <= side_first;
        block_gap_end[e]     <= 1'b0;
      end
      if (end_event & tail_open & (current == e[1:0])) begin
        block_tail_symbol[e] <= symbol_seen;
        block_frame_last[e]  <= 1'b1;
        block_gap_end[e]     <= 1'b1;
      end
      if (backward_start & (backward_seq[1:0] == e[1:0]))
        block_ram[e] <= new_smooth;
    end
  end

  // ====================================================================
  // RAM allocation
  // ====================================================================

  logic [1:0] fwd_busy_next;
  logic [1:0] smooth_busy_next;

  always_comb begin
    fwd_busy_next = fwd_busy;
    if (backward_done)
      fwd_busy_next[backward_fwd] = 1'b0;
    if (start_block)
      fwd_busy_next[new_fwd] = 1'b1;

    smooth_busy_next = smooth_busy;
    if (block_done)
      smooth_busy_next[block_ram[oldest_seq[1:0]]] = 1'b0;
    if (backward_start)
      smooth_busy_next[new_smooth] = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fwd_busy    <= '0;
      smooth_busy <= '0;
      fwd_free    <= 1'b1;
      oldest_seq  <= '0;
    end else begin
      fwd_busy    <= fwd_busy_next;
      smooth_busy <= smooth_busy_next;
      fwd_free    <= !(&fwd_busy_next);
      if (block_done)
        oldest_seq <= oldest_seq + 3'd1;
    end
  end

  // ====================================================================
  // Reference queue pointers
  // ====================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      side_write <= '0;
      side_read  <= '0;
    end else begin
      if (ref_valid)
        side_write <= (side_write == 3'(SIDE_ENTRIES - 1)) ? 3'd0 : side_write + 3'd1;
      if (ref_event)
        side_read <= (side_read == 3'(SIDE_ENTRIES - 1)) ? 3'd0 : side_read + 3'd1;
    end
  end

  // ====================================================================
  // Forward RAMs
  // ====================================================================

  logic [1:0]       fwd_ce;
  logic [1:0]       fwd_we;
  logic [1:0][7:0]  fwd_addr;
  logic [33:0]      fwd_wdata;
  logic [1:0]       fwd_read_pending;
  logic [1:0][33:0] fwd_rdata;
  logic [1:0]       fwd_write_hit;
  logic [1:0]       fwd_read_hit;

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      fwd_write_hit[r] = ref_event & (write_fwd == r[0]);
      fwd_read_hit[r]  = backward_read_ce & (backward_fwd == r[0]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fwd_ce           <= '0;
      fwd_we           <= '0;
      fwd_read_pending <= '0;
    end else begin
      for (int r = 0; r < 2; r++) begin
        fwd_ce[r]           <= fwd_write_hit[r] | fwd_read_hit[r];
        fwd_we[r]           <= fwd_write_hit[r];
        fwd_read_pending[r] <= fwd_ce[r] & !fwd_we[r];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < 2; r++) begin
      if (fwd_write_hit[r])
        fwd_addr[r] <= write_addr;
      else if (fwd_read_hit[r])
        fwd_addr[r] <= backward_read_addr;
    end
    if (ref_event)
      fwd_wdata <= {measure_magnitude, state_next};
  end

  prfe_sram_256x34 u_fwd_ram0 (
    .clk   (clk),
    .ce    (fwd_ce[0]),
    .we    (fwd_we[0]),
    .addr  (fwd_addr[0]),
    .wdata (fwd_wdata),
    .rdata (fwd_rdata[0])
  );

  prfe_sram_256x34 u_fwd_ram1 (
    .clk   (clk),
    .ce    (fwd_ce[1]),
    .we    (fwd_we[1]),
    .addr  (fwd_addr[1]),
    .wdata (fwd_wdata),
    .rdata (fwd_rdata[1])
  );

  always_ff @(posedge clk) begin
    for (int r = 0; r < 2; r++) begin
      if (fwd_read_pending[r])
        fwd_capture[r] <= fwd_rdata[r];
    end
  end

  // ====================================================================
  // Smoothed RAMs
  // ====================================================================

  logic [1:0]       smooth_ce;
  logic [1:0]       smooth_we;
  logic [1:0][7:0]  smooth_addr;
  logic [31:0]      smooth_wdata;
  logic [1:0]       smooth_read_pending;
  logic [1:0][31:0] smooth_rdata;
  logic [1:0]       smooth_write_hit;

  always_comb begin
    for (int s = 0; s < 2; s++)
      smooth_write_hit[s] = backward_write_ce & (backward_smooth == s[0]);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      smooth_ce           <= '0;
      smooth_we           <= '0;
      smooth_read_pending <= '0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        smooth_ce[s]           <= smooth_write_hit[s] | smooth_rd_ce[s];
        smooth_we[s]           <= smooth_write_hit[s];
        smooth_read_pending[s] <= smooth_ce[s] & !smooth_we[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (smooth_write_hit[s])
        smooth_addr[s] <= backward_write_addr;
      else if (smooth_rd_ce[s])
        smooth_addr[s] <= smooth_rd_addr[s];
    end
    if (backward_write_ce)
      smooth_wdata <= backward_write_data;
  end

  prfe_sram_256x32 u_smooth_ram0 (
    .clk   (clk),
    .ce    (smooth_ce[0]),
    .we    (smooth_we[0]),
    .addr  (smooth_addr[0]),
    .wdata (smooth_wdata),
    .rdata (smooth_rdata[0])
  );

  prfe_sram_256x32 u_smooth_ram1 (
    .clk   (clk),
    .ce    (smooth_ce[1]),
    .we    (smooth_we[1]),
    .addr  (smooth_addr[1]),
    .wdata (smooth_wdata),
    .rdata (smooth_rdata[1])
  );

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (smooth_read_pending[s])
        smooth_rd_data[s] <= smooth_rdata[s];
    end
  end

  // ====================================================================
  // Busy
  // ====================================================================

  assign busy = reference_pending | cordic_busy | innovation_valid | product_valid | update_valid
              | (|symbol_delay) | (|end_delay) | backward_running
              | (|fwd_busy) | (|smooth_busy) | tail_open
              | (|fwd_ce) | (|fwd_read_pending) | (|smooth_ce) | (|smooth_read_pending);

  // ====================================================================
  // Checks
  // ====================================================================

  logic [2:0] reference_gap;

  always_ff @(posedge clk) begin
    if (rst)
      reference_gap <= 3'd7;
    else if (ref_valid)
      reference_gap <= 3'd0;
    else if (reference_gap != 3'd7)
      reference_gap <= reference_gap + 3'd1;
  end

  a_reference_spacing : assert property (
    @(posedge clk) disable iff (rst)
    ref_valid |-> (reference_gap >= 3'd3)
  );

  // Five references can be in flight, since only the intervals around a
  // start estimate's load are shorter than 6 cycles
  logic [2:0] side_used;

  assign side_used = (side_write >= side_read) ? side_write - side_read
                                               : side_write + 3'(SIDE_ENTRIES) - side_read;

  a_reference_queue : assert property (
    @(posedge clk) disable iff (rst)
    ref_valid |-> (side_used != 3'(SIDE_ENTRIES - 1))
  );

  // Quantum symbols and frame_end keep their order against references only
  // with a cycle between them, and two between them and the next reference
  logic symbol_or_end;

  always_ff @(posedge clk) begin
    if (rst)
      symbol_or_end <= 1'b0;
    else
      symbol_or_end <= qsym_valid | frame_end;
  end

  a_event_order : assert property (
    @(posedge clk) disable iff (rst)
    !(ref_valid & (qsym_valid | frame_end | symbol_or_end)) & !(qsym_valid & frame_end)
  );

  // A reference waits one cycle at most and is accounted no later than its
  // quantum symbol's delay
  a_reference_wait : assert property (
    @(posedge clk) disable iff (rst)
    (reference_pending & !reference_start) |=> reference_start
  );

  // Acquisition needs a free forward RAM, and so does every block start
  a_acquire_free : assert property (
    @(posedge clk) disable iff (rst)
    (ref_valid & ref_acq) |-> fwd_free
  );

  a_block_start_free : assert property (
    @(posedge clk) disable iff (rst)
    start_block |-> !(&fwd_busy)
  );

  a_first_at_block_start : assert property (
    @(posedge clk) disable iff (rst)
    (ref_event & side_first) |-> start_block
  );

  a_preamble_position : assert property (
    @(posedge clk) disable iff (rst)
    ref_event |-> (side_preamble == ((start_block ? side_first : block_first[current]) & (write_addr < 8'(PREAMBLE_REFS))))
  );

  a_symbol_after_reference : assert property (
    @(posedge clk) disable iff (rst)
    symbol_event |-> (tail_open & !symbol_seen)
  );

  a_one_event : assert property (
    @(posedge clk) disable iff (rst)
    !((ref_event & symbol_event) | (ref_event & end_event) | (symbol_event & end_event))
  );

  a_blocks_in_flight : assert property (
    @(posedge clk) disable iff (rst)
    3'(head_seq - oldest_seq) <= 3'd4
  );

  // A forward RAM is written only while its block fills and read only by
  // its own backward pass, so no word is overwritten before it is read
  a_fwd_port : assert property (
    @(posedge clk) disable iff (rst)
    !(|(fwd_write_hit & fwd_read_hit))
  );

  a_fwd_write_owner : assert property (
    @(posedge clk) disable iff (rst)
    (ref_event & backward_running) |-> (write_fwd != backward_fwd)
  );

  // A smoothed RAM is read only while it holds a complete block
  a_smooth_port : assert property (
    @(posedge clk) disable iff (rst)
    !(|(smooth_write_hit & smooth_rd_ce))
  );

  a_smooth_read_owner : assert property (
    @(posedge clk) disable iff (rst)
    (|smooth_rd_ce) |-> (((smooth_rd_ce & ~smooth_busy) == 2'b00)
                         & !(backward_running & smooth_rd_ce[backward_smooth]))
  );

  a_smooth_write_owner : assert property (
    @(posedge clk) disable iff (rst)
    backward_start |-> !smooth_busy[new_smooth]
  );

endmodule
