// ----------------------------------------------------------------------
// tb_ddc.sv    Unit testbench of the down-converter
// ----------------------------------------------------------------------

`timescale 1ns / 1ps

module tb_ddc;

  logic        sclk = 1'b0;
  logic        gclk;
  logic        rst;
  logic        adc_valid;
  logic [11:0] adc_data0;
  logic [11:0] adc_data1;
  logic        cfg_run;
  logic [31:0] cfg_nco_freq;
  logic        out_valid;
  logic [15:0] out_i;
  logic [15:0] out_q;
  logic        out_eos;
  logic        out_rok;
  logic        out_fill;
  logic        busy;

  logic        gate_enable;
  int          clock_edges = 0;
  int          errors = 0;

  always #1 sclk = ~sclk;

  // Unit clock gate, as the clock controller builds it
  always @(negedge sclk) begin
    gate_enable <= busy | rst;
  end

  assign gclk = sclk & gate_enable;

  always @(posedge gclk) begin
    clock_edges <= clock_edges + 1;
  end

  prfe_ddc u_ddc (
    .sclk         (sclk),
    .clk          (gclk),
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
  // Stimulus and capture
  // ====================================================================

  initial begin
    string input_name;
    string output_name;
    int    input_file;
    int    output_file;
    int    cycle;
    int    held_cycles;
    int    valid;
    int    data0;
    int    data1;
    int    run;
    int    reset;

    if (!$value$plusargs("input=%s", input_name)) begin
      $fatal(1, "no +input");
    end
    if (!$value$plusargs("output=%s", output_name)) begin
      $fatal(1, "no +output");
    end
    if (!$value$plusargs("run=%d", run)) begin
      run = 1;
    end
    if (!$value$plusargs("freq=%h", cfg_nco_freq)) begin
      cfg_nco_freq = 32'd0;
    end
    cfg_run = run[0];

    input_file = $fopen(input_name, "r");
    output_file = $fopen(output_name, "w");

    // Reset
    rst = 1'b1;
    adc_valid = 1'b0;
    adc_data0 = '0;
    adc_data1 = '0;
    repeat (4) @(negedge sclk);
    rst = 1'b0;

    // One input line per cycle, with its reset, outputs logged in the
    // same cycle
    cycle = 0;
    held_cycles = 0;
    while ($fscanf(input_file, "%d %d %d %d", valid, data0, data1, reset) == 4) begin
      if (out_valid) begin
        $fwrite(output_file, "B %0d %0d %0d %0d %0d %0d\n", cycle, $signed(out_i), $signed(out_q), out_rok, out_eos,
                out_fill);
      end else if (out_eos) begin
        $fwrite(output_file, "E %0d\n", cycle);
      end
      if ((out_valid || out_eos) && !busy) begin
        $error("cycle %0d: output register set while busy is low", cycle);
        errors++;
      end
      if (!busy) begin
        held_cycles++;
      end
      rst = reset[0];
      adc_valid = valid[0];
      adc_data0 = data0[11:0];
      adc_data1 = data1[11:0];
      cycle++;
      @(negedge sclk);
    end

    $fwrite(output_file, "C %0d %0d %0d\n", cycle, clock_edges, held_cycles);
    $fclose(output_file);
    if (errors != 0) begin
      $fatal(1, "%0d errors", errors);
    end
    $finish;
  end

endmodule
