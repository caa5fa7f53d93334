// ----------------------------------------------------------------------
// tb_rrc.sv    Unit testbench of the matched filter
// ----------------------------------------------------------------------

`timescale 1ns / 1ps

module tb_rrc #(
  parameter int RRC_TAPS = 17
);

  logic                   sclk = 1'b0;
  logic                   gclk;
  logic                   rst;
  logic                   in_valid;
  logic [15:0]            in_i;
  logic [15:0]            in_q;
  logic                   in_eos;
  logic                   in_rok;
  logic                   in_fill;
  logic [RRC_TAPS*16-1:0] cfg_coef;
  logic                   out_valid;
  logic [15:0]            out_i;
  logic [15:0]            out_q;
  logic                   out_eos;
  logic                   out_rok;
  logic                   out_fill;
  logic                   busy;

  logic                   gate_enable;
  int                     clock_edges = 0;
  int                     errors = 0;

  always #1 sclk = ~sclk;

  assign gclk = sclk & gate_enable;

  always @(posedge gclk) begin
    clock_edges <= clock_edges + 1;
  end

  prfe_rrc #(
    .RRC_TAPS (RRC_TAPS)
  ) u_rrc (
    .clk       (gclk),
    .rst       (rst),
    .in_valid  (in_valid),
    .in_i      (in_i),
    .in_q      (in_q),
    .in_eos    (in_eos),
    .in_rok    (in_rok),
    .in_fill   (in_fill),
    .cfg_coef  (cfg_coef),
    .out_valid (out_valid),
    .out_i     (out_i),
    .out_q     (out_q),
    .out_eos   (out_eos),
    .out_rok   (out_rok),
    .out_fill  (out_fill),
    .busy      (busy)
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
    int    sample_i;
    int    sample_q;
    int    eos;
    int    rok;
    int    upstream;
    int    word;
    int    reset;
    int    fill;

    if (!$value$plusargs("input=%s", input_name)) begin
      $fatal(1, "no +input");
    end
    if (!$value$plusargs("output=%s", output_name)) begin
      $fatal(1, "no +output");
    end
    if (!$value$plusargs("coef=%s", coef_name)) begin
      $fatal(1, "no +coef");
    end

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

    // Reset, with the gate open as the clock controller forces it
    rst = 1'b1;
    gate_enable = 1'b1;
    in_valid = 1'b0;
    in_i = '0;
    in_q = '0;
    in_eos = 1'b0;
    in_rok = 1'b0;
    in_fill = 1'b0;
    repeat (4) @(negedge sclk);
    rst = 1'b0;

    // One input line per cycle, with its reset. The upstream field stands
    // for the neighbour's busy, which also opens this unit's gate.
    cycle = 0;
    held_cycles = 0;
    while ($fscanf(input_file, "%d %d %d %d %d %d %d %d", valid, sample_i, sample_q, eos, rok, upstream, reset,
                   fill) == 8) begin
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
      rst = reset[0];
      in_valid = valid[0];
      in_i = sample_i[15:0];
      in_q = sample_q[15:0];
      in_eos = eos[0];
      in_rok = rok[0];
      in_fill = fill[0];
      gate_enable = busy | in_valid | in_eos | upstream[0] | rst;
      if (!gate_enable) begin
        held_cycles++;
      end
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
