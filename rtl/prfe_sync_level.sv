// ----------------------------------------------------------------------
// prfe_sync_level.sv    One registered level of the correlator adder tree
// ----------------------------------------------------------------------

module prfe_sync_level #(
  parameter int COUNT     = 34,
  parameter int BITS      = 34,
  parameter int WIDTH_IN  = 8,
  parameter int WIDTH_OUT = 10
) (
  input  logic                                       clk,
  input  logic                                       en,
  input  logic [COUNT*WIDTH_IN-1:0]                   in_value,
  input  logic [((BITS > 0) ? BITS : 1)-1:0]          in_bits,
  output logic [((COUNT+1)/2)*WIDTH_OUT-1:0]          out_value,
  output logic [((BITS > (COUNT+1)/2) ? BITS-(COUNT+1)/2 : 1)-1:0] out_bits
);

  localparam int OUT_COUNT = (COUNT + 1) / 2;
  localparam int OUT_BITS  = (BITS > OUT_COUNT) ? BITS - OUT_COUNT : 0;
  localparam int EXTEND    = WIDTH_OUT - WIDTH_IN;

  logic [WIDTH_OUT-1:0] sum [OUT_COUNT];

  // Pair sums
  // Waiting carry bits enter as carry inputs, one per adder, and the rest
  // move on to the next level, so no separate count of them is needed.
  for (genvar k = 0; k < OUT_COUNT; k++) begin : g_pair
    logic [WIDTH_IN-1:0]  first;
    logic [WIDTH_OUT-1:0] first_wide;
    logic [WIDTH_OUT-1:0] second_wide;
    logic                 carry;

    assign first      = in_value[2*k*WIDTH_IN +: WIDTH_IN];
    assign first_wide = {{EXTEND{first[WIDTH_IN-1]}}, first};

    if (2*k + 1 < COUNT) begin : g_second
      logic [WIDTH_IN-1:0] second;
      assign second      = in_value[(2*k+1)*WIDTH_IN +: WIDTH_IN];
      assign second_wide = {{EXTEND{second[WIDTH_IN-1]}}, second};
    end else begin : g_single
      assign second_wide = '0;
    end

    if (k < BITS) begin : g_carry
      assign carry = in_bits[k];
    end else begin : g_no_carry
      assign carry = 1'b0;
    end

    assign sum[k] = first_wide + second_wide + {{(WIDTH_OUT-1){1'b0}}, carry};
  end

  // Level registers
  always_ff @(posedge clk) begin
    if (en) begin
      for (int k = 0; k < OUT_COUNT; k++) begin
        out_value[k*WIDTH_OUT +: WIDTH_OUT] <= sum[k];
      end
    end
  end

  if (OUT_BITS > 0) begin : g_bits
    always_ff @(posedge clk) begin
      if (en) begin
        out_bits <= in_bits[BITS-1:OUT_COUNT];
      end
    end
  end else begin : g_no_bits
    assign out_bits = 1'b0;
  end

endmodule
