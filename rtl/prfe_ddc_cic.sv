// ----------------------------------------------------------------------
// prfe_ddc_cic.sv    Third-order decimate-by-4 filter, one component
// ----------------------------------------------------------------------

module prfe_ddc_cic (
  input  logic               clk,
  input  logic               rst,
  input  logic               load_first,
  input  logic               load_second,
  input  logic signed [22:0] mixed0,
  input  logic signed [22:0] mixed1,
  output logic signed [28:0] sum
);

  // Half of the output LSB, carried once into every output
  localparam logic signed [28:0] ROUNDING = 29'sd4096;

  logic signed [28:0] wide0;
  logic signed [28:0] wide1;

  logic signed [28:0] early_current;
  logic signed [28:0] early_next;
  logic signed [28:0] partial_next;
  logic signed [28:0] partial_after;

  assign wide0 = 29'(mixed0);
  assign wide1 = 29'(mixed1);

  // ====================================================================
  // First cycle of a pair, samples 4m and 4m+1
  // ====================================================================

  always_ff @(posedge clk) begin
    if (load_first) begin
      early_current <= partial_next + 10 * wide0 + 6 * wide1;
      early_next    <= partial_after + 6 * wide0 + 10 * wide1;
    end
  end

  // ====================================================================
  // Second cycle of a pair, samples 4m+2 and 4m+3
  // ====================================================================

  always_ff @(posedge clk) begin
    if (load_second) begin
      sum <= early_current + 3 * wide0 + wide1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      partial_next  <= ROUNDING;
      partial_after <= ROUNDING;
    end else if (load_second) begin
      partial_next  <= early_next + 12 * wide0 + 12 * wide1;
      partial_after <= ROUNDING + wide0 + 3 * wide1;
    end
  end

endmodule
