// ----------------------------------------------------------------------
// prfe_phase_cordic.sv    Pipelined CORDIC, vectoring and rotating
// ----------------------------------------------------------------------

module prfe_phase_cordic (
  input  logic        clk,
  input  logic        rst,
  input  logic        vector_valid,
  input  logic [15:0] vector_i,
  input  logic [15:0] vector_q,
  input  logic        rotate_valid,
  input  logic [15:0] rotate_i,
  input  logic [15:0] rotate_q,
  input  logic [15:0] rotate_phase,
  output logic        measure_valid,
  output logic [15:0] measure_phase,
  output logic [15:0] measure_magnitude,
  output logic        rotated_valid,
  output logic [18:0] rotated_i,
  output logic [18:0] rotated_q,
  output logic        busy
);

  localparam int STAGES = 16;

  localparam logic [19:0] ANGLE [STAGES] = '{
    20'd131072, 20'd77376, 20'd40884, 20'd20753,
    20'd10417,  20'd5213,  20'd2607,  20'd1304,
    20'd652,    20'd326,   20'd163,   20'd81,
    20'd41,     20'd20,    20'd10,    20'd5
  };

  // ====================================================================
  // Half-plane turn
  // ====================================================================

  // Stage j turns clockwise when its steer bit is 0. A vectoring pass
  // steers by the sign of y and a rotating pass by the sign of z.
  logic               valid   [STAGES+1];
  logic               rotate  [STAGES+1];
  logic signed [19:0] x       [STAGES+1];
  logic signed [19:0] y       [STAGES+1];
  logic signed [19:0] z       [STAGES+1];
  logic               steer_x [STAGES+1];
  logic               steer_y [STAGES+1];
  logic               steer_z [STAGES+1];

  logic               start;
  logic [15:0]        start_i;
  logic [15:0]        start_q;
  logic signed [19:0] start_x;
  logic signed [19:0] start_y;
  logic signed [19:0] first_x;
  logic signed [19:0] first_y;
  logic signed [19:0] first_z;
  logic               flip;
  logic               first_steer;

  assign start   = vector_valid | rotate_valid;
  assign start_i = rotate_valid ? rotate_i : vector_i;
  assign start_q = rotate_valid ? rotate_q : vector_q;
  assign start_x = {{2{start_i[15]}}, start_i, 2'b00};
  assign start_y = {{2{start_q[15]}}, start_q, 2'b00};
  assign flip    = rotate_valid ? (rotate_phase[15] ^ rotate_phase[14]) : vector_i[15];
  assign first_x = flip ? -start_x : start_x;
  assign first_y = flip ? -start_y : start_y;

  always_comb begin
    if (!rotate_valid)
      first_z = flip ? 20'sh80000 : 20'sh00000;
    else if (flip)
      first_z = {~rotate_phase[15], rotate_phase[14:0], 4'h0};
    else
      first_z = {rotate_phase, 4'h0};
  end

  assign first_steer = rotate_valid ? first_z[19] : first_y[19];

  always_ff @(posedge clk) begin
    if (rst)
      valid[0] <= 1'b0;
    else
      valid[0] <= start;
  end

  always_ff @(posedge clk) begin
    if (start) begin
      rotate[0]  <= rotate_valid;
      x[0]       <= first_x;
      y[0]       <= first_y;
      z[0]       <= first_z;
      steer_x[0] <= first_steer;
      steer_y[0] <= first_steer;
      steer_z[0] <= first_steer ^ rotate_valid;
    end
  end

  // ====================================================================
  // Iterations
  // ====================================================================

  for (genvar j = 0; j < STAGES; j++) begin : g_stage
    always_ff @(posedge clk) begin
      if (rst)
        valid[j+1] <= 1'b0;
      else
        valid[j+1] <= valid[j];
    end

    logic signed [19:0] x_next;
    logic signed [19:0] y_next;
    logic signed [19:0] z_next;
    logic               steer_next;

    assign x_next     = steer_x[j] ? x[j] - (y[j] >>> j) : x[j] + (y[j] >>> j);
    assign y_next     = steer_y[j] ? y[j] + (x[j] >>> j) : y[j] - (x[j] >>> j);
    assign z_next     = steer_z[j] ? z[j] - ANGLE[j]     : z[j] + ANGLE[j];
    assign steer_next = rotate[j] ? z_next[19] : y_next[19];

    always_ff @(posedge clk) begin
      if (valid[j]) begin
        rotate[j+1]  <= rotate[j];
        x[j+1]       <= x_next;
        y[j+1]       <= y_next;
        z[j+1]       <= z_next;
        steer_x[j+1] <= steer_next;
        steer_y[j+1] <= steer_next;
        steer_z[j+1] <= steer_next ^ rotate[j];
      end
    end
  end

  // ====================================================================
  // Rounding and gain compensation
  // ====================================================================

  logic               round_valid;
  logic               round_rotate;
  logic [15:0]        round_phase;
  logic signed [23:0] product_x [4];
  logic signed [23:0] product_y [4];

  always_ff @(posedge clk) begin
    if (rst)
      round_valid <= 1'b0;
    else
      round_valid <= valid[STAGES];
  end

  // The gain 39797 (0x9B75) is taken a hex digit at a time, so the first
  // stage holds only two- and three-term sums
  always_ff @(posedge clk) begin
    if (valid[STAGES]) begin
      round_rotate <= rotate[STAGES];
      round_phase  <= 16'((z[STAGES] + 20'sd8) >>> 4);
      product_x[3] <= 24'(x[STAGES]) * 24'sd9;
      product_x[2] <= 24'(x[STAGES]) * 24'sd11;
      product_x[1] <= 24'(x[STAGES]) * 24'sd7;
      product_x[0] <= 24'(x[STAGES]) * 24'sd5;
    end
    if (valid[STAGES] & rotate[STAGES]) begin
      product_y[3] <= 24'(y[STAGES]) * 24'sd9;
      product_y[2] <= 24'(y[STAGES]) * 24'sd11;
      product_y[1] <= 24'(y[STAGES]) * 24'sd7;
      product_y[0] <= 24'(y[STAGES]) * 24'sd5;
    end
  end

  logic signed [36:0] sum_x;
  logic signed [36:0] sum_y;

  assign sum_x = (37'(product_x[3]) <<< 12) + (37'(product_x[2]) <<< 8)
               + (37'(product_x[1]) <<< 4) + 37'(product_x[0]) + 37'sh20000;
  assign sum_y = (37'(product_y[3]) <<< 12) + (37'(product_y[2]) <<< 8)
               + (37'(product_y[1]) <<< 4) + 37'(product_y[0]) + 37'sh20000;

  // ====================================================================
  // Results
  // ====================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      measure_valid <= 1'b0;
      rotated_valid <= 1'b0;
    end else begin
      measure_valid <= round_valid & !round_rotate;
      rotated_valid <= round_valid & round_rotate;
    end
  end

  // x is never negative after a vectoring pass from the right half plane
  always_ff @(posedge clk) begin
    if (round_valid & !round_rotate) begin
      measure_phase <= round_phase;
      if (sum_x[36:34] != 3'b000)
        measure_magnitude <= 16'hffff;
      else
        measure_magnitude <= sum_x[33:18];
    end
    if (round_valid & round_rotate) begin
      rotated_i <= sum_x[36:18];
      rotated_q <= sum_y[36:18];
    end
  end

  // ====================================================================
  // Busy
  // ====================================================================

  logic any_stage;

  always_comb begin
    any_stage = round_valid | measure_valid | rotated_valid;
    for (int s = 0; s <= STAGES; s++)
      any_stage = any_stage | valid[s];
  end

  assign busy = any_stage;

  // A vectoring and a rotating pass never start in one cycle
  a_one_start : assert property (
    @(posedge clk) disable iff (rst)
    !(vector_valid & rotate_valid)
  );

endmodule
