// ----------------------------------------------------------------------
// rrc_spacing_check.sv    Matched filter output valid spacing claim
// ----------------------------------------------------------------------

module rrc_spacing_check (
  input wire         clk,
  input wire         rst,
  input wire         in_valid,
  input wire [15:0]  in_i,
  input wire [15:0]  in_q,
  input wire         in_eos,
  input wire         in_rok,
  input wire         in_fill,
  input wire [207:0] cfg_coef
);

  wire        out_valid;
  wire [15:0] out_i;
  wire [15:0] out_q;
  wire        out_eos;
  wire        out_rok;
  wire        out_fill;
  wire        busy;

  prfe_rrc u_rrc (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (in_valid),
    .in_i      (in_i),
    .in_q      (in_q),
    .in_eos    (in_eos),
    .in_rok    (in_rok),
    .in_fill   (in_fill),
    .cfg_coef  (cfg_coef),
    .out_valid (out_valid),
    .out_i     (out_i),
    .out_q     (out_q),
    .out_eos   (out_eos),
    .out_rok   (out_rok),
    .out_fill  (out_fill),
    .busy      (busy)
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
  // Input spacing from the down-converter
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

  reg previous_valid;

  always @(posedge clk)
    previous_valid <= out_valid;

  always @(*) begin
    if (!start_cycle)
      assert (!(out_valid && previous_valid));
  end

endmodule
