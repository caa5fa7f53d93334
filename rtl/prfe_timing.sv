// ----------------------------------------------------------------------
// prfe_timing.sv    Timing recovery, Farrow interpolator and Gardner loop
// ----------------------------------------------------------------------

module prfe_timing (
  input  logic        clk,
  input  logic        rst,
  input  logic        in_valid,
  input  logic [15:0] in_i,
  input  logic [15:0] in_q,
  input  logic        in_eos,
  input  logic        in_rok,
  input  logic        in_fill,
  input  logic [31:0] cfg_timing,
  output logic        out_valid,
  output logic [15:0] out_i,
  output logic [15:0] out_q,
  output logic        out_eos,
  output logic        out_rok,
  output logic        out_fill,
  output logic        busy
);

  localparam int STAGES     = 7;
  localparam int LOOP_DELAY = 9;

  // ====================================================================
  // Start line and estimate
  // ====================================================================

  logic        line_valid;
  logic        line_first;
  logic [15:0] line_i;
  logic [15:0] line_q;
  logic        line_rok;
  logic        line_fill;
  logic [11:0] start_position;
  logic        start_symbol;
  logic        start_busy;

  prfe_timing_start u_start (
    .clk            (clk),
    .rst            (rst),
    .in_valid       (in_valid),
    .in_i           (in_i),
    .in_q           (in_q),
    .in_eos         (in_eos),
    .in_rok         (in_rok),
    .in_fill        (in_fill),
    .cfg_level      (cfg_timing[23:16]),
    .line_valid     (line_valid),
    .line_first     (line_first),
    .line_i         (line_i),
    .line_q         (line_q),
    .line_rok       (line_rok),
    .line_fill      (line_fill),
    .start_position (start_position),
    .start_symbol   (start_symbol),
    .busy           (start_busy)
  );

  // ====================================================================
  // Sample window
  // ====================================================================

  logic signed [15:0] window_i [4];
  logic signed [15:0] window_q [4];
  logic [3:0]         sample_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int k = 0; k < 4; k++) begin
        window_i[k] <= '0;
        window_q[k] <= '0;
      end
      sample_count <= '0;
    end else if (line_valid) begin
      for (int k = 0; k < 3; k++) begin
        window_i[k] <= window_i[k + 1];
        window_q[k] <= window_q[k + 1];
      end
      window_i[3]  <= line_i;
      window_q[3]  <= line_q;
      sample_count <= sample_count + 4'd1;
    end
  end

  // ====================================================================
  // Timing NCO
  // ====================================================================

  // The first sample of a segment takes its position and kind from the
  // start estimate instead of the held ones.
  logic [12:0] position;
  logic [12:0] step;
  logic        symbol_next;
  logic [12:0] position_now;
  logic        symbol_now;
  logic [13:0] after;
  logic [14:0] twice;
  logic        none;
  logic        single;

  always_comb begin
    position_now = line_first ? {1'b0, start_position} : position;
    symbol_now   = line_first ? start_symbol : symbol_next;
    after        = 14'(position_now) + 14'(step);
    twice        = 15'(position_now) + (15'(step) << 1);
    none         = position_now[12];
    single       = !none && after[13:12] != 2'd0;
  end

  // ====================================================================
  // Interpolant issue
  // ====================================================================

  logic        valid_0;
  logic        eos_0;
  logic        symbol_0;
  logic        rok_0;
  logic        fill_0;
  logic [3:0]  tag_0;
  logic [11:0] mu_0;

  logic        second_pending;
  logic        second_eos;
  logic [11:0] second_mu;

  always_ff @(posedge clk) begin
    if (rst) begin
      position       <= '0;
      symbol_next    <= 1'b1;
      valid_0        <= 1'b0;
      eos_0          <= 1'b0;
      symbol_0       <= 1'b0;
      rok_0          <= 1'b0;
      fill_0         <= 1'b0;
      second_pending <= 1'b0;
      second_eos     <= 1'b0;
    end else if (line_valid) begin
      valid_0        <= !none;
      symbol_0       <= symbol_now;
      rok_0          <= line_rok;
      fill_0         <= line_fill;
      second_pending <= !none && !single;
      second_eos     <= in_eos;
      if (none) begin
        position    <= {1'b0, position_now[11:0]};
        symbol_next <= symbol_now;
        eos_0       <= in_eos;
      end else if (single) begin
        position    <= 13'(after - 14'd4096);
        symbol_next <= !symbol_now;
        eos_0       <= in_eos;
      end else begin
        position    <= 13'(twice - 15'd4096);
        symbol_next <= symbol_now;
        eos_0       <= 1'b0;
      end
    end else if (second_pending) begin
      valid_0        <= 1'b1;
      symbol_0       <= !symbol_0;
      eos_0          <= second_eos || in_eos;
      second_pending <= 1'b0;
    end else begin
      valid_0 <= 1'b0;
      eos_0   <= in_eos;
    end
  end

  always_ff @(posedge clk) begin
    if (line_valid) begin
      mu_0      <= position_now[11:0];
      tag_0     <= sample_count;
      second_mu <= after[11:0];
    end else if (second_pending) begin
      mu_0 <= second_mu;
    end
  end

  // ====================================================================
  // Slot flags along the interpolator
  // ====================================================================

  logic [STAGES:1] valid_s;
  logic [STAGES:1] eos_s;
  logic [STAGES:1] symbol_s;
  logic [STAGES:1] rok_s;
  logic [STAGES:1] fill_s;
  logic [3:0]      tag_s [STAGES:1];

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_s <= '0;
      eos_s   <= '0;
    end else begin
      valid_s <= {valid_s[STAGES-1:1], valid_0};
      eos_s   <= {eos_s[STAGES-1:1], eos_0};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      symbol_s <= '0;
      rok_s    <= '0;
      fill_s   <= '0;
    end else begin
      if (valid_0) begin
        symbol_s[1] <= symbol_0;
        rok_s[1]    <= rok_0;
        fill_s[1]   <= fill_0;
      end
      for (int k = 2; k <= STAGES; k++) begin
        if (valid_s[k - 1]) begin
          symbol_s[k] <= symbol_s[k - 1];
          rok_s[k]    <= rok_s[k - 1];
          fill_s[k]   <= fill_s[k - 1];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (valid_0) begin
      tag_s[1] <= tag_0;
    end
    for (int k = 2; k <= STAGES; k++) begin
      if (valid_s[k - 1]) begin
        tag_s[k] <= tag_s[k - 1];
      end
    end
  end

  // ====================================================================
  // Fraction and one sixth of it
  // ====================================================================

  // mu / 6 is taken as rnd(mu * 2796203, 17), where 2796203 is 2^24 / 6
  // rounded up, so the last Horner product needs no constant divider.
  logic [11:0] mu_1;
  logic [11:0] mu_2;
  logic [11:0] mu_3;
  logic [22:0] sixth_high_1;
  logic [21:0] sixth_low_1;
  logic [34:0] sixth_sum_1;
  logic [16:0] sixth_2;
  logic [16:0] sixth_3;
  logic [16:0] sixth_4;
  logic [16:0] sixth_5;

  always_ff @(posedge clk) begin
    if (valid_0) begin
      mu_1         <= mu_0;
      sixth_high_1 <= 23'(mu_0) * 23'd1365;
      sixth_low_1  <= 22'(mu_0) * 22'd683;
    end
  end

  always_comb begin
    sixth_sum_1 = (35'(sixth_high_1) << 11) + 35'(sixth_low_1) + 35'd65536;
  end

  always_ff @(posedge clk) begin
    if (valid_s[1]) begin
      mu_2    <= mu_1;
      sixth_2 <= sixth_sum_1[33:17];
    end
    if (valid_s[2]) begin
      mu_3    <= mu_2;
      sixth_3 <= sixth_2;
    end
    if (valid_s[3]) begin
      sixth_4 <= sixth_3;
    end
    if (valid_s[4]) begin
      sixth_5 <= sixth_4;
    end
  end

  // ====================================================================
  // Interpolators
  // ====================================================================

  logic [STAGES:1]    load;
  logic signed [15:0] y_i;
  logic signed [15:0] y_q;

  assign load = {valid_s[STAGES-1:1], valid_0};

  prfe_timing_interp u_interp_i (
    .clk     (clk),
    .load    (load),
    .x_m     (window_i[0]),
    .x_0     (window_i[1]),
    .x_1     (window_i[2]),
    .x_2     (window_i[3]),
    .mu_1    (mu_1),
    .mu_3    (mu_3),
    .sixth_5 (sixth_5),
    .y       (y_i)
  );

  prfe_timing_interp u_interp_q (
    .clk     (clk),
    .load    (load),
    .x_m     (window_q[0]),
    .x_0     (window_q[1]),
    .x_1     (window_q[2]),
    .x_2     (window_q[3]),
    .mu_1    (mu_1),
    .mu_3    (mu_3),
    .sixth_5 (sixth_5),
    .y       (y_q)
  );

  // ====================================================================
  // Loop
  // ====================================================================

  logic symbol_valid;
  logic midpoint_valid;
  logic loop_busy;

  assign symbol_valid   = valid_s[STAGES] && symbol_s[STAGES];
  assign midpoint_valid = valid_s[STAGES] && !symbol_s[STAGES];

  prfe_timing_loop #(
    .LOOP_DELAY (LOOP_DELAY)
  ) u_loop (
    .clk            (clk),
    .rst            (rst),
    .symbol_valid   (symbol_valid),
    .midpoint_valid (midpoint_valid),
    .y_i            (y_i),
    .y_q            (y_q),
    .symbol_tag     (tag_s[STAGES]),
    .sample_valid   (line_valid),
    .sample_count   (sample_count),
    .cfg_timing     (cfg_timing),
    .step           (step),
    .busy           (loop_busy)
  );

  // ====================================================================
  // Output
  // ====================================================================

  assign out_valid = symbol_valid;
  assign out_i     = y_i;
  assign out_q     = y_q;
  assign out_eos   = eos_s[STAGES];
  assign out_rok   = rok_s[STAGES];
  assign out_fill  = fill_s[STAGES];

  assign busy = valid_0 || eos_0 || second_pending || (|valid_s) || (|eos_s) || loop_busy
              || start_busy;

endmodule
