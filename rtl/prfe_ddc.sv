// ----------------------------------------------------------------------
// prfe_ddc.sv    Down-converter, NCO, mixer and decimator
// ----------------------------------------------------------------------

module prfe_ddc
  import prfe_pkg::*;
(
  input  logic        sclk,
  input  logic        clk,
  input  logic        rst,
  input  logic        adc_valid,
  input  logic [11:0] adc_data0,
  input  logic [11:0] adc_data1,
  input  logic        cfg_run,
  input  logic [31:0] cfg_nco_freq,
  output logic        out_valid,
  output logic [15:0] out_i,
  output logic [15:0] out_q,
  output logic        out_eos,
  output logic        out_rok,
  output logic        out_fill,
  output logic        busy
);

  // A gap of CLEAR_CYCLES zero cycles is shorter than any fill run that
  // can end a frame, so rok is cleared before the frame synchronizer cuts.
  localparam int CLEAR_CYCLES  = 192;

  localparam int FLUSH_WIDTH   = $clog2(FLUSH_CYCLES + 2);
  localparam int RESTART_WIDTH = $clog2(RESTART_CYCLES + 1);

  localparam logic [FLUSH_WIDTH-1:0]   FLUSH_LAST   = FLUSH_WIDTH'(FLUSH_CYCLES - 1);
  localparam logic [FLUSH_WIDTH-1:0]   CLEAR_LAST   = FLUSH_WIDTH'(CLEAR_CYCLES - 1);
  localparam logic [RESTART_WIDTH-1:0] RESTART_DONE = RESTART_WIDTH'(RESTART_CYCLES);

  // ====================================================================
  // Port capture, free-running clock
  // ====================================================================

  // No reset and no enable here, so that nothing sits between the pins
  // and these flops. capture_reset marks a capture made during reset, which
  // is never taken.
  logic        capture_valid;
  logic [11:0] capture_data0;
  logic [11:0] capture_data1;
  logic        capture_reset;

  always_ff @(posedge sclk) begin
    capture_valid <= adc_valid;
    capture_data0 <= adc_data0;
    capture_data1 <= adc_data1;
    capture_reset <= rst;
  end

  // ====================================================================
  // Sample, flush and hold control
  // ====================================================================

  logic                   sample_valid;
  logic                   held;
  logic                   second;
  logic [FLUSH_WIDTH-1:0] flush_count;
  logic                   flush_last;
  logic                   restart_clear;
  logic                   take;

  assign sample_valid  = capture_valid & cfg_run & ~capture_reset;
  assign take          = sample_valid | ~held;
  assign flush_last    = ~sample_valid & ~held & second & (flush_count >= FLUSH_LAST);
  assign restart_clear = ~sample_valid & ~held & (flush_count == CLEAR_LAST);

  always_ff @(posedge clk) begin
    if (rst) begin
      held        <= 1'b1;
      second      <= 1'b0;
      flush_count <= '0;
    end else begin
      if (sample_valid) begin
        held        <= 1'b0;
        flush_count <= '0;
      end else if (!held) begin
        held        <= flush_last;
        flush_count <= flush_count + 1'b1;
      end
      if (take) begin
        second <= ~second;
      end
    end
  end

  // ====================================================================
  // Restart counter, free-running clock
  // ====================================================================

  // Kept on sclk because it must count through the hold, when clk stops.
  // restart_clear is only true in a flush cycle, which ends with a clk edge.
  logic [RESTART_WIDTH-1:0] restart_count;
  logic                     restart_done;

  assign restart_done = (restart_count == RESTART_DONE);

  always_ff @(posedge sclk) begin
    if (rst) begin
      restart_count <= RESTART_DONE;
    end else if (restart_clear) begin
      restart_count <= RESTART_WIDTH'(1);
    end else if (!restart_done) begin
      restart_count <= restart_count + 1'b1;
    end
  end

  // ====================================================================
  // Stage 1, NCO
  // ====================================================================

  logic [31:1]        phase_acc;
  logic [31:0]        phase_odd;
  logic [9:0]         index0_1;
  logic [9:0]         index1_1;
  logic signed [11:0] sample0_1;
  logic signed [11:0] sample1_1;

  assign phase_odd = {phase_acc, 1'b0} + cfg_nco_freq;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase_acc <= '0;
    end else if (take) begin
      phase_acc <= phase_acc + cfg_nco_freq[30:0];
    end
  end

  // Stages 1 to 4 carry no load enable. Each stage is read only in the
  // cycle after a load under take, take_1, take_2 or take_3, and an
  // enable would only add leaf clock gates that are open at full load.
  always_ff @(posedge clk) begin
    index0_1  <= phase_acc[31:22];
    index1_1  <= phase_odd[31:22];
    sample0_1 <= sample_valid ? capture_data0 : 12'd0;
    sample1_1 <= sample_valid ? capture_data1 : 12'd0;
  end

  // ====================================================================
  // Stage 2, cosine and sine table
  // ====================================================================

  logic signed [11:0] cosine0;
  logic signed [11:0] cosine1;
  logic signed [11:0] minus_sine0;
  logic signed [11:0] minus_sine1;

  logic signed [11:0] cosine0_2;
  logic signed [11:0] cosine1_2;
  logic signed [11:0] minus_sine0_2;
  logic signed [11:0] minus_sine1_2;
  logic signed [11:0] sample0_2;
  logic signed [11:0] sample1_2;

  prfe_ddc_sincos u_table0 (
    .phase      (index0_1),
    .cosine     (cosine0),
    .minus_sine (minus_sine0)
  );

  prfe_ddc_sincos u_table1 (
    .phase      (index1_1),
    .cosine     (cosine1),
    .minus_sine (minus_sine1)
  );

  logic take_1;
  logic take_2;
  logic take_3;
  logic take_4;

  always_ff @(posedge clk) begin
    cosine0_2     <= cosine0;
    cosine1_2     <= cosine1;
    minus_sine0_2 <= minus_sine0;
    minus_sine1_2 <= minus_sine1;
    sample0_2     <= sample0_1;
    sample1_2     <= sample1_1;
  end

  // ====================================================================
  // Stages 3 and 4, mixer multipliers
  // ====================================================================

  logic signed [22:0] mixed_i0;
  logic signed [22:0] mixed_i1;
  logic signed [22:0] mixed_q0;
  logic signed [22:0] mixed_q1;

  prfe_ddc_multiplier u_mixer_i0 (
    .clk          (clk),
    .sample       (sample0_2),
    .factor       (cosine0_2),
    .product      (mixed_i0)
  );

  prfe_ddc_multiplier u_mixer_i1 (
    .clk          (clk),
    .sample       (sample1_2),
    .factor       (cosine1_2),
    .product      (mixed_i1)
  );

  prfe_ddc_multiplier u_mixer_q0 (
    .clk          (clk),
    .sample       (sample0_2),
    .factor       (minus_sine0_2),
    .product      (mixed_q0)
  );

  prfe_ddc_multiplier u_mixer_q1 (
    .clk          (clk),
    .sample       (sample1_2),
    .factor       (minus_sine1_2),
    .product      (mixed_q1)
  );

  // ====================================================================
  // Stage 5, decimator
  // ====================================================================

  logic second_1;
  logic second_2;
  logic second_3;
  logic second_4;
  logic last_1;
  logic last_2;
  logic last_3;
  logic last_4;
  logic rok_1;
  logic rok_2;
  logic rok_3;
  logic rok_4;
  logic fill_1;
  logic fill_2;
  logic fill_3;
  logic fill_4;

  logic done_5;
  logic last_5;
  logic rok_5;
  logic fill_5;

  logic signed [28:0] sum_i;
  logic signed [28:0] sum_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      take_1 <= 1'b0;
      take_2 <= 1'b0;
      take_3 <= 1'b0;
      take_4 <= 1'b0;
      done_5 <= 1'b0;
    end else begin
      take_1 <= take;
      take_2 <= take_1;
      take_3 <= take_2;
      take_4 <= take_3;
      done_5 <= take_4 & second_4;
    end
  end

  always_ff @(posedge clk) begin
    second_1 <= second;
    second_2 <= second_1;
    second_3 <= second_2;
    second_4 <= second_3;
    last_1   <= flush_last;
    last_2   <= last_1;
    last_3   <= last_2;
    last_4   <= last_3;
    last_5   <= last_4;
    rok_1    <= restart_done & ~restart_clear;
    rok_2    <= rok_1;
    rok_3    <= rok_2;
    rok_4    <= rok_3;
    rok_5    <= rok_4;
    fill_1   <= ~sample_valid;
    fill_2   <= fill_1;
    fill_3   <= fill_2;
    fill_4   <= fill_3;
    fill_5   <= fill_4;
  end

  prfe_ddc_cic u_cic_i (
    .clk         (clk),
    .rst         (rst),
    .load_first  (take_4 & ~second_4),
    .load_second (take_4 & second_4),
    .mixed0      (mixed_i0),
    .mixed1      (mixed_i1),
    .sum         (sum_i)
  );

  prfe_ddc_cic u_cic_q (
    .clk         (clk),
    .rst         (rst),
    .load_first  (take_4 & ~second_4),
    .load_second (take_4 & second_4),
    .mixed0      (mixed_q0),
    .mixed1      (mixed_q1),
    .sum         (sum_q)
  );

  // ====================================================================
  // Stage 6, output
  // ====================================================================

  // The output needs no saturation, because the largest sum (64 x 2048 x
  // 2047 plus the rounding half) gives 32752 after the shift.
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_eos   <= 1'b0;
      out_rok   <= 1'b1;
      out_fill  <= 1'b0;
      out_i     <= '0;
      out_q     <= '0;
    end else begin
      out_valid <= done_5;
      out_eos   <= done_5 & last_5;
      if (done_5) begin
        out_rok  <= rok_5;
        out_fill <= fill_5;
        out_i    <= sum_i[28:13];
        out_q    <= sum_q[28:13];
      end
    end
  end

  // ====================================================================
  // Clock request
  // ====================================================================

  assign busy = take | take_1 | take_2 | take_3 | take_4 | done_5 | out_valid;

endmodule
