// ----------------------------------------------------------------------
// prfe_sync_tree.sv    Pipelined correlator sum over 35 banks
// ----------------------------------------------------------------------

module prfe_sync_tree (
  input  logic         clk,
  input  logic [5:0]   en,
  input  logic [279:0] value,
  input  logic [34:0]  bits,
  output logic [13:0]  sum
);

  logic [179:0] level1;
  logic [16:0]  bits1;
  logic [98:0]  level2;
  logic [7:0]   bits2;
  logic [59:0]  level3;
  logic [2:0]   bits3;
  logic [38:0]  level4;
  logic         bits4;
  logic [27:0]  level5;
  logic         bits5;
  logic         bits6;

  prfe_sync_level #(
    .COUNT     (35),
    .BITS      (35),
    .WIDTH_IN  (8),
    .WIDTH_OUT (10)
  ) u_level1 (
    .clk       (clk),
    .en        (en[0]),
    .in_value  (value),
    .in_bits   (bits),
    .out_value (level1),
    .out_bits  (bits1)
  );

  prfe_sync_level #(
    .COUNT     (18),
    .BITS      (17),
    .WIDTH_IN  (10),
    .WIDTH_OUT (11)
  ) u_level2 (
    .clk       (clk),
    .en        (en[1]),
    .in_value  (level1),
    .in_bits   (bits1),
    .out_value (level2),
    .out_bits  (bits2)
  );

  prfe_sync_level #(
    .COUNT     (9),
    .BITS      (8),
    .WIDTH_IN  (11),
    .WIDTH_OUT (12)
  ) u_level3 (
    .clk       (clk),
    .en        (en[2]),
    .in_value  (level2),
    .in_bits   (bits2),
    .out_value (level3),
    .out_bits  (bits3)
  );

  prfe_sync_level #(
    .COUNT     (5),
    .BITS      (3),
    .WIDTH_IN  (12),
    .WIDTH_OUT (13)
  ) u_level4 (
    .clk       (clk),
    .en        (en[3]),
    .in_value  (level3),
    .in_bits   (bits3),
    .out_value (level4),
    .out_bits  (bits4)
  );

  prfe_sync_level #(
    .COUNT     (3),
    .BITS      (0),
    .WIDTH_IN  (13),
    .WIDTH_OUT (14)
  ) u_level5 (
    .clk       (clk),
    .en        (en[4]),
    .in_value  (level4),
    .in_bits   (1'b0),
    .out_value (level5),
    .out_bits  (bits5)
  );

  prfe_sync_level #(
    .COUNT     (2),
    .BITS      (0),
    .WIDTH_IN  (14),
    .WIDTH_OUT (14)
  ) u_level6 (
    .clk       (clk),
    .en        (en[5]),
    .in_value  (level5),
    .in_bits   (1'b0),
    .out_value (sum),
    .out_bits  (bits6)
  );

endmodule
