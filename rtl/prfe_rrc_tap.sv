// ----------------------------------------------------------------------
// prfe_rrc_tap.sv    Matched-filter tap, multiplier and partial sums
// ----------------------------------------------------------------------

module prfe_rrc_tap #(
  parameter int WIDTH = 37
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    load_i,
  input  logic                    load_q,
  input  logic signed [15:0]      operand,
  input  logic [15:0]             coefficient,
  input  logic signed [WIDTH-1:0] carry_i,
  input  logic signed [WIDTH-1:0] carry_q,
  output logic signed [WIDTH-1:0] sum_i,
  output logic signed [WIDTH-1:0] sum_q
);

  // Partial sums start from the rounding half, not zero
  localparam logic signed [WIDTH-1:0] ROUNDING = WIDTH'(1 << 14);

  logic signed [23:0]      partial_low;
  logic signed [23:0]      partial_high;
  logic signed [WIDTH-1:0] carry;
  logic signed [WIDTH-1:0] total;

  // ====================================================================
  // Multiplier stage 1, partial products on the coefficient's halves
  // ====================================================================

  // No load enable. The partial products are read only by the sum of
  // the next cycle, under load_i or load_q, which follow the stages that
  // hold a valid operand.
  always_ff @(posedge clk) begin
    partial_low  <= operand * $signed({1'b0, coefficient[7:0]});
    partial_high <= operand * $signed(coefficient[15:8]);
  end

  // ====================================================================
  // Multiplier stage 2, final adder with the incoming partial sum
  // ====================================================================

  assign carry = load_q ? carry_q : carry_i;
  assign total = carry + (WIDTH'(partial_high) <<< 8) + WIDTH'(partial_low);

  always_ff @(posedge clk) begin
    if (rst) begin
      sum_i <= ROUNDING;
    end else if (load_i) begin
      sum_i <= total;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sum_q <= ROUNDING;
    end else if (load_q) begin
      sum_q <= total;
    end
  end

endmodule
