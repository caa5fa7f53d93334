// ----------------------------------------------------------------------
// prfe_timing_loop.sv    Gardner detector, loop filter and step queue
// ----------------------------------------------------------------------

module prfe_timing_loop #(
  parameter int LOOP_DELAY = 9
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               symbol_valid,
  input  logic               midpoint_valid,
  input  logic signed [15:0] y_i,
  input  logic signed [15:0] y_q,
  input  logic [3:0]         symbol_tag,
  input  logic               sample_valid,
  input  logic [3:0]         sample_count,
  input  logic [31:0]        cfg_timing,
  output logic [12:0]        step,
  output logic               busy
);

  localparam int QUEUE_DEPTH = 6;

  // ====================================================================
  // Detector inputs
  // ====================================================================

  logic signed [15:0] previous_i;
  logic signed [15:0] previous_q;
  logic signed [15:0] midpoint_i;
  logic signed [15:0] midpoint_q;

  logic               valid_1;
  logic [3:0]         tag_1;
  logic signed [16:0] diff_i_1;
  logic signed [16:0] diff_q_1;

  always_ff @(posedge clk) begin
    if (rst) begin
      previous_i <= '0;
      previous_q <= '0;
      midpoint_i <= '0;
      midpoint_q <= '0;
    end else begin
      if (symbol_valid) begin
        previous_i <= y_i;
        previous_q <= y_q;
      end
      if (midpoint_valid) begin
        midpoint_i <= y_i;
        midpoint_q <= y_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (symbol_valid) begin
      diff_i_1 <= 17'(y_i) - 17'(previous_i);
      diff_q_1 <= 17'(y_q) - 17'(previous_q);
      tag_1    <= symbol_tag;
    end
  end

  // ====================================================================
  // Detector products
  // ====================================================================

  // The midpoint registers are read here directly. The next midpoint can
  // reach them at the earliest at the end of this stage's cycle.

  logic               valid_2;
  logic [3:0]         tag_2;
  logic signed [25:0] high_i_2;
  logic signed [25:0] low_i_2;
  logic signed [25:0] high_q_2;
  logic signed [25:0] low_q_2;

  always_ff @(posedge clk) begin
    if (valid_1) begin
      high_i_2 <= 26'(diff_i_1) * 26'(signed'(midpoint_i[15:8]));
      low_i_2  <= 26'(diff_i_1) * 26'(signed'({1'b0, midpoint_i[7:0]}));
      high_q_2 <= 26'(diff_q_1) * 26'(signed'(midpoint_q[15:8]));
      low_q_2  <= 26'(diff_q_1) * 26'(signed'({1'b0, midpoint_q[7:0]}));
      tag_2    <= tag_1;
    end
  end

  // ====================================================================
  // Error over two symbols
  // ====================================================================

  logic signed [34:0] gardner_2;
  logic signed [34:0] gardner_previous;

  always_comb begin
    gardner_2 = (35'(high_i_2) <<< 8) + 35'(low_i_2) + (35'(high_q_2) <<< 8) + 35'(low_q_2);
  end

  logic               valid_3;
  logic [3:0]         tag_3;
  logic signed [34:0] error_3;

  always_ff @(posedge clk) begin
    if (rst) begin
      gardner_previous <= '0;
    end else if (valid_2) begin
      gardner_previous <= gardner_2;
    end
  end

  always_ff @(posedge clk) begin
    if (valid_2) begin
      error_3 <= gardner_2 + gardner_previous;
      tag_3   <= tag_2;
    end
  end

  // ====================================================================
  // Gain shifts
  // ====================================================================

  logic [4:0]         shift_p;
  logic [4:0]         shift_i;
  logic signed [35:0] doubled_3;
  logic signed [35:0] shifted_p_3;
  logic signed [35:0] shifted_i_3;
  logic signed [35:0] rounded_p_3;
  logic signed [35:0] rounded_i_3;
  logic signed [13:0] proportional_3;
  logic signed [24:0] increment_3;

  assign shift_p = cfg_timing[4:0];
  assign shift_i = cfg_timing[12:8];

  // rnd(e, s) is formed as ((2e >>> s) + 1) >>> 1, which also holds for s = 0
  always_comb begin
    doubled_3   = 36'(error_3) <<< 1;
    shifted_p_3 = doubled_3 >>> shift_p;
    shifted_i_3 = doubled_3 >>> shift_i;
    rounded_p_3 = (shifted_p_3 + 36'sd1) >>> 1;
    rounded_i_3 = (shifted_i_3 + 36'sd1) >>> 1;

    // Clamping here does not change the clamped sums below
    if (rounded_p_3 > 36'sd4096) begin
      proportional_3 = 14'sd4096;
    end else if (rounded_p_3 < -36'sd4096) begin
      proportional_3 = -14'sd4096;
    end else begin
      proportional_3 = rounded_p_3[13:0];
    end

    if (rounded_i_3 > 36'sd8388608) begin
      increment_3 = 25'sd8388608;
    end else if (rounded_i_3 < -36'sd8388608) begin
      increment_3 = -25'sd8388608;
    end else begin
      increment_3 = rounded_i_3[24:0];
    end
  end

  logic               valid_4;
  logic [3:0]         tag_4;
  logic signed [13:0] proportional_4;
  logic signed [24:0] increment_4;

  always_ff @(posedge clk) begin
    if (valid_3) begin
      proportional_4 <= proportional_3;
      increment_4    <= increment_3;
      tag_4          <= tag_3;
    end
  end

  // ====================================================================
  // Integrator
  // ====================================================================

  logic signed [25:0] integral_sum_4;
  logic signed [22:0] integral;

  always_comb begin
    integral_sum_4 = 26'(integral) + 26'(increment_4);
  end

  logic               valid_5;
  logic [3:0]         tag_5;
  logic signed [13:0] proportional_5;

  always_ff @(posedge clk) begin
    if (rst) begin
      integral <= '0;
    end else if (valid_4) begin
      if (integral_sum_4 > 26'sd4194303) begin
        integral <= 23'sd4194303;
      end else if (integral_sum_4 < -26'sd4194304) begin
        integral <= {1'b1, 22'd0};
      end else begin
        integral <= integral_sum_4[22:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (valid_4) begin
      proportional_5 <= proportional_4;
      tag_5          <= tag_4;
    end
  end

  // ====================================================================
  // Correction
  // ====================================================================

  logic signed [26:0] correction_sum_5;
  logic signed [14:0] correction_wide_5;
  logic signed [11:0] correction_5;

  always_comb begin
    correction_sum_5 = (27'(proportional_5) <<< 12) + 27'(integral) + 27'sd2048;
    correction_wide_5 = correction_sum_5[26:12];
    if (correction_wide_5 > 15'sd1024) begin
      correction_5 = 12'sd1024;
    end else if (correction_wide_5 < -15'sd1024) begin
      correction_5 = -12'sd1024;
    end else begin
      correction_5 = correction_wide_5[11:0];
    end
  end

  // ====================================================================
  // Valid chain
  // ====================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
      valid_3 <= 1'b0;
      valid_4 <= 1'b0;
      valid_5 <= 1'b0;
    end else begin
      valid_1 <= symbol_valid;
      valid_2 <= valid_1;
      valid_3 <= valid_2;
      valid_4 <= valid_3;
      valid_5 <= valid_4;
    end
  end

  assign busy = valid_1 | valid_2 | valid_3 | valid_4 | valid_5;

  // ====================================================================
  // Step queue
  // ====================================================================

  // Each correction waits here until LOOP_DELAY - 1 samples after the one
  // that produced its symbol, so the loop delay is counted in samples and
  // does not depend on gaps in the input.
  logic [3:0]         queue_tag [QUEUE_DEPTH];
  logic signed [11:0] queue_value [QUEUE_DEPTH];
  logic [3:0]         queue_count;
  logic               push;
  logic               due;
  logic [3:0]         write_index;

  assign push = valid_5;
  assign due = sample_valid && (queue_count != 4'd0)
               && (queue_tag[0] == 4'(sample_count - 4'(LOOP_DELAY - 1)));
  assign write_index = queue_count - 4'(due);

  always_ff @(posedge clk) begin
    for (int k = 0; k < QUEUE_DEPTH; k++) begin
      if (push && write_index == 4'(k)) begin
        queue_tag[k]   <= tag_5;
        queue_value[k] <= correction_5;
      end else if (due && k < QUEUE_DEPTH - 1) begin
        queue_tag[k]   <= queue_tag[k + 1];
        queue_value[k] <= queue_value[k + 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_count <= '0;
      step        <= 13'd4096;
    end else begin
      queue_count <= queue_count + 4'(push) - 4'(due);
      if (due) begin
        step <= 13'd4096 - 13'(queue_value[0]);
      end
    end
  end

  update_in_time: assert property (@(posedge clk) disable iff (rst)
                                   !(push && 4'(sample_count + 4'(sample_valid) - tag_5) > 4'(LOOP_DELAY - 1)));

  queue_bound: assert property (@(posedge clk) disable iff (rst)
                                !(push && !due && queue_count == 4'(QUEUE_DEPTH)));

endmodule
