// ----------------------------------------------------------------------
// tb_timing.sv    Vector testbench of the timing recovery unit
// ----------------------------------------------------------------------

module tb_timing;

  logic        sclk;
  logic        rst;
  logic        in_valid;
  logic [15:0] in_i;
  logic [15:0] in_q;
  logic        in_eos;
  logic        in_rok;
  logic        in_fill;
  logic [31:0] cfg_timing;
  logic        out_valid;
  logic [15:0] out_i;
  logic [15:0] out_q;
  logic        out_eos;
  logic        out_rok;
  logic        out_fill;
  logic        busy;

  // ====================================================================
  // Clock and unit clock gate
  // ====================================================================

  // The gate opens for the unit's own busy, for an offered beat and during
  // reset, as the clock controller does, so a faulty busy loses beats here.
  logic upstream_busy;
  logic enable;
  logic enable_latched;
  logic gclk;

  initial sclk = 1'b0;
  always #2 sclk = ~sclk;

  assign enable = busy || upstream_busy || rst;

  initial enable_latched = 1'b1;

  always @(negedge sclk) begin
    enable_latched <= enable;
  end

  assign gclk = sclk && enable_latched;

  prfe_timing dut (
    .clk        (gclk),
    .rst        (rst),
    .in_valid   (in_valid),
    .in_i       (in_i),
    .in_q       (in_q),
    .in_eos     (in_eos),
    .in_rok     (in_rok),
    .in_fill    (in_fill),
    .cfg_timing (cfg_timing),
    .out_valid  (out_valid),
    .out_i      (out_i),
    .out_q      (out_q),
    .out_eos    (out_eos),
    .out_rok    (out_rok),
    .out_fill   (out_fill),
    .busy       (busy)
  );

  // ====================================================================
  // Vectors in, beats out
  // ====================================================================

  string  input_name;
  string  output_name;
  integer input_file;
  integer output_file;
  integer fields;
  integer cycle;
  integer beat_valid;
  integer beat_i;
  integer beat_q;
  integer beat_eos;
  integer beat_rok;
  integer beat_fill;
  integer silent;

  initial begin
    if (!$value$plusargs("in=%s", input_name)) begin
      $fatal(1, "no +in= file");
    end
    if (!$value$plusargs("out=%s", output_name)) begin
      $fatal(1, "no +out= file");
    end
    input_file = $fopen(input_name, "r");
    output_file = $fopen(output_name, "w");
    fields = $fscanf(input_file, "%h\n", cfg_timing);

    rst = 1'b1;
    in_valid = 1'b0;
    in_i = '0;
    in_q = '0;
    in_eos = 1'b0;
    in_rok = 1'b0;
    in_fill = 1'b0;
    upstream_busy = 1'b0;
    repeat (4) @(posedge sclk);
    #1 rst = 1'b0;

    cycle = 0;
    while (!$feof(input_file)) begin
      fields = $fscanf(input_file, "%d %d %d %d %d %d\n", beat_valid, beat_i, beat_q, beat_eos, beat_rok,
                       beat_fill);
      if (fields == 6) begin
        in_valid = beat_valid[0];
        in_i = beat_i[15:0];
        in_q = beat_q[15:0];
        in_eos = beat_eos[0];
        in_rok = beat_rok[0];
        in_fill = beat_fill[0];
        upstream_busy = beat_valid[0] || beat_eos[0];
        @(posedge sclk);
        #1;
        cycle = cycle + 1;
      end
    end
    in_valid = 1'b0;
    in_eos = 1'b0;
    upstream_busy = 1'b0;

    silent = 0;
    while (silent < 64) begin
      @(posedge sclk);
      #1;
      cycle = cycle + 1;
      silent = busy ? 0 : silent + 1;
    end
    $fclose(output_file);
    $finish;
  end

  // Each line: cycle, valid, I, Q, eos, rok, fill
  always @(negedge sclk) begin
    if (!rst && (out_valid || out_eos)) begin
      $fwrite(output_file, "%0d %0d %0d %0d %0d %0d %0d\n", cycle, out_valid,
              $signed(out_i), $signed(out_q), out_eos, out_rok, out_fill);
    end
    if (!rst && $isunknown({out_valid, out_eos, out_rok, out_fill, busy})) begin
      $error("unknown control output at cycle %0d", cycle);
    end
    if (!rst && (out_valid || out_eos) && !busy) begin
      $error("output beat while busy is low at cycle %0d", cycle);
    end
  end

endmodule
