// ----------------------------------------------------------------------
// prfe_timing_interp.sv    Cubic Farrow interpolator, one rail
// ----------------------------------------------------------------------

module prfe_timing_interp (
  input  logic               clk,
  input  logic [7:1]         load,
  input  logic signed [15:0] x_m,
  input  logic signed [15:0] x_0,
  input  logic signed [15:0] x_1,
  input  logic signed [15:0] x_2,
  input  logic [11:0]        mu_1,
  input  logic [11:0]        mu_3,
  input  logic [16:0]        sixth_5,
  output logic signed [15:0] y
);

  // ====================================================================
  // Stage 1: Farrow coefficients, scaled by 6
  // ====================================================================

  logic signed [19:0] e1_1;
  logic signed [19:0] e2_1;
  logic signed [18:0] e3_1;
  logic signed [15:0] x0_1;

  always_ff @(posedge clk) begin
    if (load[1]) begin
      e1_1 <= 20'(x_1) * 6 - 20'(x_m) * 2 - 20'(x_0) * 3 - 20'(x_2);
      e2_1 <= (20'(x_m) + 20'(x_1) - 20'(x_0) * 2) * 3;
      e3_1 <= 19'(x_2) - 19'(x_m) + (19'(x_0) - 19'(x_1)) * 3;
      x0_1 <= x_0;
    end
  end

  // ====================================================================
  // Stages 2 and 3: s2 = e2 + rnd(e3 mu, 12)
  // ====================================================================

  logic signed [25:0] high_2;
  logic signed [25:0] low_2;
  logic signed [19:0] e1_2;
  logic signed [19:0] e2_2;
  logic signed [15:0] x0_2;

  always_ff @(posedge clk) begin
    if (load[2]) begin
      high_2 <= 26'(e3_1) * 26'(signed'({1'b0, mu_1[11:6]}));
      low_2  <= 26'(e3_1) * 26'(signed'({1'b0, mu_1[5:0]}));
      e1_2   <= e1_1;
      e2_2   <= e2_1;
      x0_2   <= x0_1;
    end
  end

  logic signed [33:0] sum_2;

  always_comb begin
    sum_2 = (34'(e2_2) <<< 12) + (34'(high_2) <<< 6) + 34'(low_2) + 34'sd2048;
  end

  logic signed [19:0] s2_3;
  logic signed [19:0] e1_3;
  logic signed [15:0] x0_3;

  always_ff @(posedge clk) begin
    if (load[3]) begin
      s2_3 <= sum_2[31:12];
      e1_3 <= e1_2;
      x0_3 <= x0_2;
    end
  end

  // ====================================================================
  // Stages 4 and 5: s1 = e1 + rnd(s2 mu, 12)
  // ====================================================================

  logic signed [26:0] high_4;
  logic signed [26:0] low_4;
  logic signed [19:0] e1_4;
  logic signed [15:0] x0_4;

  always_ff @(posedge clk) begin
    if (load[4]) begin
      high_4 <= 27'(s2_3) * 27'(signed'({1'b0, mu_3[11:6]}));
      low_4  <= 27'(s2_3) * 27'(signed'({1'b0, mu_3[5:0]}));
      e1_4   <= e1_3;
      x0_4   <= x0_3;
    end
  end

  logic signed [33:0] sum_4;

  always_comb begin
    sum_4 = (34'(e1_4) <<< 12) + (34'(high_4) <<< 6) + 34'(low_4) + 34'sd2048;
  end

  logic signed [19:0] s1_5;
  logic signed [15:0] x0_5;

  always_ff @(posedge clk) begin
    if (load[5]) begin
      s1_5 <= sum_4[31:12];
      x0_5 <= x0_4;
    end
  end

  // ====================================================================
  // Stages 6 and 7: y = sat16(x0 + rnd(s1 sixth, 19))
  // ====================================================================

  logic signed [29:0] high_6;
  logic signed [29:0] low_6;
  logic signed [15:0] x0_6;

  always_ff @(posedge clk) begin
    if (load[6]) begin
      high_6 <= 30'(s1_5) * 30'(signed'({1'b0, sixth_5[16:8]}));
      low_6  <= 30'(s1_5) * 30'(signed'({1'b0, sixth_5[7:0]}));
      x0_6   <= x0_5;
    end
  end

  logic signed [39:0] sum_6;
  logic signed [20:0] full_6;
  logic signed [15:0] saturated_6;

  always_comb begin
    sum_6 = (40'(x0_6) <<< 19) + (40'(high_6) <<< 8) + 40'(low_6) + 40'sd262144;
    full_6 = sum_6[39:19];
    if (full_6 > 21'sd32767) begin
      saturated_6 = 16'sh7fff;
    end else if (full_6 < -21'sd32768) begin
      saturated_6 = 16'sh8000;
    end else begin
      saturated_6 = full_6[15:0];
    end
  end

  always_ff @(posedge clk) begin
    if (load[7]) begin
      y <= saturated_6;
    end
  end

endmodule
