// ----------------------------------------------------------------------
// formal_clock.v    Sample clock toggling on every solver step
// ----------------------------------------------------------------------

module formal_clock (
  output reg clk
);

  initial clk = 1'b0;

  always @($global_clock)
    clk <= !clk;

endmodule
