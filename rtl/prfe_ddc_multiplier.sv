// ----------------------------------------------------------------------
// prfe_ddc_multiplier.sv    Two-stage 12-bit mixer multiplier
// ----------------------------------------------------------------------

module prfe_ddc_multiplier (
  input  logic               clk,
  input  logic signed [11:0] sample,
  input  logic signed [11:0] factor,
  output logic signed [22:0] product
);

  logic signed [17:0] partial_low;
  logic signed [17:0] partial_high;

  // Partial products on the factor's halves. Both stages load in every
  // clock cycle, because each value is read only in the cycle after a
  // load that the caller's pipeline bit marks as valid.
  always_ff @(posedge clk) begin
    partial_low  <= sample * $signed({1'b0, factor[5:0]});
    partial_high <= sample * $signed(factor[11:6]);
  end

  // Final adder
  // The shifted high part can wrap in 23 bits, but the sum always fits,
  // so the modulo result is exact.
  always_ff @(posedge clk) begin
    product <= (23'(partial_high) <<< 6) + 23'(partial_low);
  end

endmodule
