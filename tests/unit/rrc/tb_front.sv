// ----------------------------------------------------------------------
// tb_front.sv    Down-converter and matched filter together
// ----------------------------------------------------------------------

`timescale 1ns / 1ps

module tb_front #(
  parameter int RRC_TAPS = 17
);

  logic                   sclk = 1'b0;
  logic                   gclk_ddc;
  logic                   gclk_rrc;
  logic                   rst;
  logic                   adc_valid;
  logic [11:0]            adc_data0;
  logic [11:0]            adc_data1;
  logic                   cfg_run;
  logic [31:0]            cfg_nco_freq;
  logic [RRC_TAPS*16-1:0] cfg_coef;

  logic                   ddc_valid;
  logic [15:0]            ddc_i;
  logic [15:0]            ddc_q;
  logic                   ddc_eos;
  logic                   ddc_rok;
  logic                   ddc_fill;
  logic                   busy_ddc;

  logic                   rrc_valid;
  logic [15:0]            rrc_i;
  logic [15:0]            rrc_q;
  logic                   rrc_eos;
  logic                   rrc_rok;
  logic                   rrc_fill;
  logic                   busy_rrc;

  logic                   enable_ddc;
  logic                   enable_rrc;
  int                     errors = 0;

  always #1 sclk = ~sclk;

  // Unit clock gates, as the clock controller builds them
  always @(negedge sclk) begin
    enable_ddc <= busy_ddc | rst;
    enable_rrc <= busy_rrc | busy_ddc | rst;
  end

  assign gclk_ddc = sclk & enable_ddc;
  assign gclk_rrc = sclk & enable_rrc;

  prfe_ddc u_ddc (
    .sclk         (sclk),
    .clk          (gclk_ddc),
    .rst          (rst),
    .adc_valid    (adc_valid),
    .adc_data0    (adc_data0),
    .adc_data1    (adc_data1),
    .cfg_run      (cfg_run),
    .cfg_nco_freq (cfg_nco_freq),
    .out_valid    (ddc_valid),
    .out_i        (ddc_i),
    .out_q        (ddc_q),
    .out_eos      (ddc_eos),
    .out_rok      (ddc_rok),
    .out_fill     (ddc_fill),
    .busy         (busy_ddc)
  );

  prfe_rrc #(
    .RRC_TAPS (RRC_TAPS)
  ) u_rrc (
    .clk       (gclk_rrc),
    .rst       (rst),
    .in_valid  (ddc_valid),
    .in_i      (ddc_i),
    .in_q      (ddc_q),
    .in_eos    (ddc_eos),
    .in_rok    (ddc_rok),
    .in_fill   (ddc_fill),
    .cfg_coef  (cfg_coef),
    .out_valid (rrc_valid),
    .out_i     (rrc_i),
    .out_q     (rrc_q),
    .out_eos   (rrc_eos),
    .out_rok   (rrc_rok),
    .out_fill  (rrc_fill),
    .busy      (busy_rrc)
  );

  // ====================================================================
  // Stimulus and capture
  // ====================================================================

  initial begin
    string input_name;
    string output_name;
    string coef_name;
    int    input_file;
    int    output_file;
    int    coef_file;
    int    cycle;
    int    held_cycles;
    int    valid;
    int    data0;
    int    data1;
    int    word;

    if (!$value$plusargs("input=%s", input_name)) begin
      $fatal(1, "no +input");
    end
    if (!$value$plusargs("output=%s", output_name)) begin
      $fatal(1, "no +output");
    end
    if (!$value$plusargs("coef=%s", coef_name)) begin
      $fatal(1, "no +coef");
    end
    if (!$value$plusargs("freq=%h", cfg_nco_freq)) begin
      cfg_nco_freq = 32'd0;
    end
    cfg_run = 1'b1;

    coef_file = $fopen(coef_name, "r");
    for (int k = 0; k < RRC_TAPS; k++) begin
      if ($fscanf(coef_file, "%d", word) != 1) begin
        $fatal(1, "short coefficient file");
      end
      cfg_coef[16*k +: 16] = word[15:0];
    end
    $fclose(coef_file);

    input_file = $fopen(input_name, "r");
    output_file = $fopen(output_name, "w");

    // Reset
    rst = 1'b1;
    adc_valid = 1'b0;
    adc_data0 = '0;
    adc_data1 = '0;
    repeat (4) @(negedge sclk);
    rst = 1'b0;

    // One input line per cycle, filter outputs logged in the same cycle
    cycle = 0;
    held_cycles = 0;
    while ($fscanf(input_file, "%d %d %d", valid, data0, data1) == 3) begin
      if (rrc_valid) begin
        $fwrite(output_file, "B %0d %0d %0d %0d %0d %0d\n", cycle, $signed(rrc_i), $signed(rrc_q), rrc_rok, rrc_eos,
                rrc_fill);
      end else if (rrc_eos) begin
        $fwrite(output_file, "E %0d\n", cycle);
      end
      if ((rrc_valid || rrc_eos) && !busy_rrc) begin
        $error("cycle %0d: filter output set while busy is low", cycle);
        errors++;
      end
      if (!busy_ddc && !busy_rrc) begin
        held_cycles++;
      end
      adc_valid = valid[0];
      adc_data0 = data0[11:0];
      adc_data1 = data1[11:0];
      cycle++;
      @(negedge sclk);
    end

    $fwrite(output_file, "C %0d %0d %0d\n", cycle, 0, held_cycles);
    $fclose(output_file);
    if (errors != 0) begin
      $fatal(1, "%0d errors", errors);
    end
    $finish;
  end

endmodule
