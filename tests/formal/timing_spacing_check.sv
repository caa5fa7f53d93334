// ----------------------------------------------------------------------
// timing_spacing_check.sv    Timing output valid spacing claim
// ----------------------------------------------------------------------

module timing_spacing_check (
  input wire        clk,
  input wire        rst,
  input wire        in_valid,
  input wire [15:0] in_i,
  input wire [15:0] in_q,
  input wire        in_eos,
  input wire        in_rok,
  input wire        in_fill,
  input wire [31:0] cfg_timing
);

  wire        out_valid;
  wire [15:0] out_i;
  wire [15:0] out_q;
  wire        out_eos;
  wire        out_rok;
  wire        out_fill;
  wire        busy;

  prfe_timing u_timing (
    .clk        (clk),
    .rst        (rst),
    .in_valid   (in_valid),
    .in_i       (in_i),
    .in_q       (in_q),
    .in_eos     (in_eos),
    .in_rok     (in_rok),
    .in_fill    (in_fill),
    .cfg_timing (cfg_timing),
    .out_valid  (out_valid),
    .out_i      (out_i),
    .out_q      (out_q),
    .out_eos    (out_eos),
    .out_rok    (out_rok),
    .out_fill   (out_fill),
    .busy       (busy)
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
  // Input spacing from the matched filter
  // ====================================================================

  reg previous_in_valid;

  always @(posedge clk)
    previous_in_valid <= in_valid;

  always @(*) begin
    if (!start_cycle)
      assume (!(in_valid && previous_in_valid));
  end

  // ====================================================================
  // Claim
  // ====================================================================

  // Sync reads a line slot that may be stale only if seven symbols arrive
  // within eleven cycles. A segment start can follow the second interpolant
  // of a sample, so two symbols may be adjacent, and the claim counts a
  // window instead.
  reg [9:0] history = 10'd0;

  always @(posedge clk)
    history <= {history[8:0], out_valid && !start_cycle};

  reg [3:0] window_count;
  integer   position;

  always @(*) begin
    window_count = 4'd0;
    for (position = 0; position < 10; position = position + 1)
      window_count = window_count + history[position];
    window_count = window_count + out_valid;
  end

`ifdef ADJACENT
  // Expected to fail, with a trace of the adjacent pair
  always @(*) begin
    if (!start_cycle)
      assert (!(out_valid && history[0]));
  end
`else
  always @(*) begin
    if (!start_cycle)
      assert (window_count <= 4'd6);
  end
`endif

endmodule
