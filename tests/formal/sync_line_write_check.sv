// ----------------------------------------------------------------------
// sync_line_write_check.sv    Timing spacing assumed, clean line reads
// ----------------------------------------------------------------------

module sync_line_write_check (
  input wire        clk,
  input wire        rst,
  input wire        in_valid,
  input wire [15:0] in_i,
  input wire [15:0] in_q,
  input wire        in_eos,
  input wire        in_rok,
  input wire        in_fill,
  input wire [31:0] cfg_frame,
  input wire [31:0] cfg_corr,
  input wire [63:0] cfg_preamble,
  input wire        fwd_free
);

  wire gate_read_clean;
  wire tap_read_clean;
  wire leave_read_clean;
  wire        decision_clean;
  wire [11:0] step_valid;
  wire [7:0]  invariant;
  wire [8:0]  owner_bound;

  sync_line_write u_pair (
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
    .gate_read_clean  (gate_read_clean),
    .tap_read_clean   (tap_read_clean),
    .leave_read_clean (leave_read_clean),
    .decision_clean   (decision_clean),
    .step_valid       (step_valid),
    .invariant        (invariant),
    .owner_bound      (owner_bound)
  );

  // ====================================================================
  // Reset at the start
  // ====================================================================

  reg start_cycle = 1'b1;

  always @(posedge clk)
    start_cycle <= 1'b0;

  always @(*) begin
    if (start_cycle)
      assume (rst);
  end

  // ====================================================================
  // Timing unit output, at most 6 valid in 11 cycles
  // ====================================================================

  reg [11:0] history = 12'd0;

  always @(posedge clk)
    history <= {history[10:0], in_valid && !start_cycle};

  reg [3:0] window_count;
  integer   position;

  always @(*) begin
    window_count = 4'd0;
    for (position = 0; position < 10; position = position + 1)
      window_count = window_count + history[position];
    window_count = window_count + in_valid;
  end

  always @(*) begin
    if (!start_cycle)
      assume (window_count <= 4'd6);
  end

  // ====================================================================
  // Claims
  // ====================================================================

  always @(*) begin
    if (!start_cycle) begin
      assert (gate_read_clean);
      assert (tap_read_clean);
      assert (leave_read_clean);
      assert (decision_clean);
    end
  end

  // ====================================================================
  // Strengthening invariants
  // ====================================================================

  genvar k;

  for (k = 0; k < 8; k = k + 1) begin : g_invariant
    always @(*) begin
      if (!start_cycle)
        assert (invariant[k]);
    end
  end

  for (k = 0; k < 9; k = k + 1) begin : g_owner
    always @(*) begin
      if (!start_cycle)
        assert (owner_bound[k]);
    end
  end

  // A step in flight came with a write that the history holds
  always @(*) begin
    if (!start_cycle)
      assert ((step_valid & ~history) == 12'd0);
  end

endmodule
