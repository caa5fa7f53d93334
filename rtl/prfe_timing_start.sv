// ----------------------------------------------------------------------
// prfe_timing_start.sv    Start line and segment timing estimate
// ----------------------------------------------------------------------

module prfe_timing_start (
  input  logic        clk,
  input  logic        rst,
  input  logic        in_valid,
  input  logic [15:0] in_i,
  input  logic [15:0] in_q,
  input  logic        in_eos,
  input  logic        in_rok,
  input  logic        in_fill,
  input  logic [7:0]  cfg_level,
  output logic        line_valid,
  output logic        line_first,
  output logic [15:0] line_i,
  output logic [15:0] line_q,
  output logic        line_rok,
  output logic        line_fill,
  output logic [11:0] start_position,
  output logic        start_symbol,
  output logic        busy
);

  localparam int LINE_SAMPLES   = 32;
  localparam int ESTIMATE_FIRST = 8;
  localparam int ESTIMATE_LAST  = 23;
  localparam int CORDIC_STEPS   = 12;

  // Padded to the step counter's range, which passes 11 once the last
  // step is taken
  localparam logic [15:0] ARCTAN [16] = '{
    16'd8192, 16'd4836, 16'd2555, 16'd1297, 16'd651, 16'd326,
    16'd163,  16'd81,   16'd41,   16'd20,   16'd10,  16'd5,
    16'd0,    16'd0,    16'd0,    16'd0
  };

  // ====================================================================
  // Segment position
  // ====================================================================

  // The count stops at LINE_SAMPLES, from which on a sample leaves the
  // line at every arrival. The arrival number wraps at twice the line, so
  // that the arrival that pushes out a given sample is known.
  logic [5:0] count;
  logic [5:0] arrival;

  always_ff @(posedge clk) begin
    if (rst) begin
      count   <= '0;
      arrival <= '0;
    end else begin
      if (in_valid) begin
        arrival <= arrival + 6'd1;
      end
      if (in_eos) begin
        count <= '0;
      end else if (in_valid && count != 6'(LINE_SAMPLES)) begin
        count <= count + 6'd1;
      end
    end
  end

  // ====================================================================
  // Line
  // ====================================================================

  logic [33:0] entry [LINE_SAMPLES];

  always_ff @(posedge clk) begin
    if (in_valid) begin
      entry[arrival[4:0]] <= {in_fill, in_rok, in_q, in_i};
    end
  end

  assign {line_fill, line_rok, line_q, line_i} = entry[arrival[4:0]];

  assign line_valid = in_valid && count == 6'(LINE_SAMPLES);

  // ====================================================================
  // Sample power
  // ====================================================================

  // Samples are taken while the segment waits for its estimate. An eos
  // drops those in flight, which belong to the segment that it ends.
  logic               searching;
  logic               take;
  logic               round_valid;
  logic               round_fill;
  logic [5:0]         round_arrival;
  logic signed [9:0]  round_i;
  logic signed [9:0]  round_q;
  logic signed [16:0] sum_i;
  logic signed [16:0] sum_q;

  assign take  = in_valid && searching;
  assign sum_i = 17'($signed(in_i)) + 17'sd64;
  assign sum_q = 17'($signed(in_q)) + 17'sd64;

  always_ff @(posedge clk) begin
    if (rst) begin
      round_valid <= 1'b0;
    end else begin
      round_valid <= take && !in_eos;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      round_i       <= 10'(sum_i >>> 7);
      round_q       <= 10'(sum_q >>> 7);
      round_fill    <= in_fill;
      round_arrival <= arrival;
    end
  end

  logic        power_valid;
  logic        power_fill;
  logic [5:0]  power_arrival;
  logic [17:0] power;

  always_ff @(posedge clk) begin
    if (rst) begin
      power_valid <= 1'b0;
    end else begin
      power_valid <= round_valid && !in_eos;
    end
  end

  always_ff @(posedge clk) begin
    if (round_valid) begin
      power         <= 18'(18'(round_i) * 18'(round_i)) + 18'(18'(round_q) * 18'(round_q));
      power_fill    <= round_fill;
      power_arrival <= round_arrival;
    end
  end

  // ====================================================================
  // Trigger and quarter-rate sums
  // ====================================================================

  // The first above_level sample without fill starts the estimate. A sample
  // with fill inside the window cancels it, and the next above_level sample
  // starts it again.
  logic               taken;
  logic               triggered;
  logic               loaded;
  logic [4:0]         since;
  logic [4:0]         next_since;
  logic [5:0]         trigger_arrival;
  logic               above_level;
  logic               in_window;
  logic               sums_done;
  logic signed [20:0] cosine;
  logic signed [20:0] sine;

  assign taken      = power_valid && !in_eos;
  assign above_level = power >= {6'd0, cfg_level, 4'd0};
  assign next_since = since + 5'd1;
  assign in_window  = next_since >= 5'(ESTIMATE_FIRST);
  assign searching  = !loaded && !(triggered && since == 5'(ESTIMATE_LAST));

  always_ff @(posedge clk) begin
    if (rst || in_eos) begin
      triggered <= 1'b0;
      sums_done <= 1'b0;
    end else begin
      sums_done <= 1'b0;
      if (line_first) begin
        triggered <= 1'b0;
      end else if (taken && !triggered && !loaded) begin
        triggered <= !power_fill && above_level;
      end else if (taken && triggered && since != 5'(ESTIMATE_LAST)) begin
        triggered <= !power_fill;
        sums_done <= !power_fill && next_since == 5'(ESTIMATE_LAST);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (taken && !triggered) begin
      since           <= '0;
      trigger_arrival <= power_arrival;
      cosine          <= '0;
      sine            <= '0;
    end else if (taken && since != 5'(ESTIMATE_LAST)) begin
      since <= next_since;
      if (in_window) begin
        case (next_since[1:0])
          2'd0:    cosine <= cosine + 21'(power);
          2'd2:    cosine <= cosine - 21'(power);
          2'd3:    sine   <= sine + 21'(power);
          default: sine   <= sine - 21'(power);
        endcase
      end
    end
  end

  // The trigger sample leaves the line at the arrival that comes
  // LINE_SAMPLES after its own
  assign line_first = in_valid && triggered && since == 5'(ESTIMATE_LAST)
                      && arrival == trigger_arrival + 6'(LINE_SAMPLES);

  always_ff @(posedge clk) begin
    if (rst || in_eos) begin
      loaded <= 1'b0;
    end else if (line_first) begin
      loaded <= 1'b1;
    end
  end

  // ====================================================================
  // Vectoring CORDIC
  // ====================================================================

  logic               running;
  logic [3:0]         cordic_step;
  logic signed [22:0] cordic_x;
  logic signed [22:0] cordic_y;
  logic [15:0]        cordic_z;
  logic signed [22:0] shifted_x;
  logic signed [22:0] shifted_y;
  logic               finish;

  assign shifted_x = cordic_x >>> cordic_step;
  assign shifted_y = cordic_y >>> cordic_step;
  assign finish    = running && cordic_step == 4'(CORDIC_STEPS - 1);

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
    end else if (sums_done) begin
      running <= 1'b1;
    end else if (finish) begin
      running <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (sums_done) begin
      cordic_step <= '0;
      if (cosine < 0) begin
        cordic_x <= -23'(cosine);
        cordic_y <= -23'(sine);
        cordic_z <= 16'h8000;
      end else begin
        cordic_x <= 23'(cosine);
        cordic_y <= 23'(sine);
        cordic_z <= 16'h0000;
      end
    end else if (running) begin
      cordic_step <= cordic_step + 4'd1;
      if (!cordic_y[22]) begin
        cordic_x <= cordic_x + shifted_y;
        cordic_y <= cordic_y - shifted_x;
        cordic_z <= cordic_z + ARCTAN[cordic_step];
      end else begin
        cordic_x <= cordic_x - shifted_y;
        cordic_y <= cordic_y + shifted_x;
        cordic_z <= cordic_z - ARCTAN[cordic_step];
      end
    end
  end

  // ====================================================================
  // Start phase
  // ====================================================================

  // The last step's angle is taken here directly, so the phase is ready
  // one cycle after the step counter ends.
  logic [15:0] angle;
  logic [16:0] reversed;
  logic [12:0] phase;
  logic        ready;

  always_comb begin
    angle    = (!cordic_y[22]) ? cordic_z + ARCTAN[cordic_step] : cordic_z - ARCTAN[cordic_step];
    reversed = 17'(16'(-angle)) + 17'd2;
    phase    = reversed[14:2];
  end

  always_ff @(posedge clk) begin
    if (rst || in_eos) begin
      ready <= 1'b0;
    end else if (sums_done) begin
      ready <= 1'b0;
    end else if (finish) begin
      ready <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (finish) begin
      start_position <= phase[11:0];
      start_symbol   <= !phase[12];
    end
  end

  assign busy = round_valid || power_valid || sums_done || running;

`ifndef SYNTHESIS
  // The estimate must be complete when the first sample leaves the line
  a_start_ready: assert property (@(posedge clk) disable iff (rst) line_first |-> ready);
`endif

endmodule
