// ----------------------------------------------------------------------
// ddc_spacing_check.sv    Down-converter output valid spacing claim
// ----------------------------------------------------------------------

module ddc_spacing_check (
  input wire        clk,
  input wire        rst,
  input wire        adc_valid,
  input wire [11:0] adc_data0,
  input wire [11:0] adc_data1,
  input wire        cfg_run,
  input wire [31:0] cfg_nco_freq
);

  wire        out_valid;
  wire [15:0] out_i;
  wire [15:0] out_q;
  wire        out_eos;
  wire        out_rok;
  wire        out_fill;
  wire        busy;

  // The sample-clock capture and restart count feed only sample_valid,
  // which the script cuts, so one clock serves both ports
  prfe_ddc u_ddc (
    .sclk         (clk),
    .clk          (clk),
    .rst          (rst),
    .adc_valid    (adc_valid),
    .adc_data0    (adc_data0),
    .adc_data1    (adc_data1),
    .cfg_run      (cfg_run),
    .cfg_nco_freq (cfg_nco_freq),
    .out_valid    (out_valid),
    .out_i        (out_i),
    .out_q        (out_q),
    .out_eos      (out_eos),
    .out_rok      (out_rok),
    .out_fill     (out_fill),
    .busy         (busy)
  );

  // ====================================================================
  // Reset at the start
  // ====================================================================

  reg start_cycle = 1'b1;

  always @(posedge clk)
    start_cycle <= 1'b0;

  always @(*) begin
    if (start_cycle)
      assume (rst);
  end

  // ====================================================================
  // Claim
  // ====================================================================

  reg previous_valid;

  always @(posedge clk)
    previous_valid <= out_valid;

  always @(*) begin
    if (!start_cycle)
      assert (!(out_valid && previous_valid));
  end

endmodule
