// ----------------------------------------------------------------------
// prfe_rrc.sv    Root-raised-cosine matched filter
// ----------------------------------------------------------------------

module prfe_rrc #(
  parameter int RRC_TAPS = 17
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   in_valid,
  input  logic [15:0]            in_i,
  input  logic [15:0]            in_q,
  input  logic                   in_eos,
  input  logic                   in_rok,
  input  logic                   in_fill,
  input  logic [RRC_TAPS*16-1:0] cfg_coef,
  output logic                   out_valid,
  output logic [15:0]            out_i,
  output logic [15:0]            out_q,
  output logic                   out_eos,
  output logic                   out_rok,
  output logic                   out_fill,
  output logic                   busy
);

  localparam int WIDTH = 32 + $clog2(RRC_TAPS);

  localparam logic signed [WIDTH-1:0] ROUNDING = WIDTH'(1 << 14);

  // ====================================================================
  // Control pipeline
  // ====================================================================

  // stage[0]  operand holds I
  // stage[1]  operand holds Q, partial products of I
  // stage[2]  partial products of Q, I sums written
  // stage[3]  I and Q sums ready
  logic [3:0] stage;
  logic [3:0] eos_pipe;
  logic [3:0] rok_pipe;
  logic [3:0] fill_pipe;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage    <= '0;
      eos_pipe <= '0;
    end else begin
      stage    <= {stage[2:0], in_valid};
      eos_pipe <= {eos_pipe[2:0], in_eos};
    end
  end

  always_ff @(posedge clk) begin
    rok_pipe  <= {rok_pipe[2:0], in_rok};
    fill_pipe <= {fill_pipe[2:0], in_fill};
  end

  // One multiplier serves I and Q, so inputs must be two cycles apart
  assert property (@(posedge clk) disable iff (rst) in_valid |-> !stage[0]);

  // ====================================================================
  // Operand register, I then Q
  // ====================================================================

  logic signed [15:0] operand;
  logic signed [15:0] quadrature;

  // No load enable. The operand is read only by the taps' partial
  // products in stages 0 and 1, and quadrature only by the operand in
  // stage 0, each the cycle after its load under in_valid or stage[0].
  always_ff @(posedge clk) begin
    operand    <= stage[0] ? quadrature : in_i;
    quadrature <= in_q;
  end

  // ====================================================================
  // Taps, transposed form
  // ====================================================================

  logic signed [WIDTH-1:0] sum_i [RRC_TAPS+1];
  logic signed [WIDTH-1:0] sum_q [RRC_TAPS+1];

  // Partial sums enter the tail as the rounding half
  assign sum_i[RRC_TAPS] = ROUNDING;
  assign sum_q[RRC_TAPS] = ROUNDING;

  for (genvar k = 0; k < RRC_TAPS; k++) begin : g_tap
    prfe_rrc_tap #(
      .WIDTH (WIDTH)
    ) u_tap (
      .clk          (clk),
      .rst          (rst),
      .load_i       (stage[1]),
      .load_q       (stage[2]),
      .operand      (operand),
      .coefficient  (cfg_coef[16*k +: 16]),
      .carry_i      (sum_i[k+1]),
      .carry_q      (sum_q[k+1]),
      .sum_i        (sum_i[k]),
      .sum_q        (sum_q[k])
    );
  end

  // ====================================================================
  // Output, Q1.15 product scale back to 16 bits
  // ====================================================================

  function automatic logic [15:0] saturate(input logic signed [WIDTH-1:0] value);
    if (value[WIDTH-1:30] != {(WIDTH-30){value[WIDTH-1]}}) begin
      return value[WIDTH-1] ? 16'h8000 : 16'h7FFF;
    end
    return value[30:15];
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_eos   <= 1'b0;
      out_rok   <= 1'b1;
      out_fill  <= 1'b0;
      out_i     <= '0;
      out_q     <= '0;
    end else begin
      out_valid <= stage[3];
      out_eos   <= eos_pipe[3];
      if (stage[3]) begin
        out_rok  <= rok_pipe[3];
        out_fill <= fill_pipe[3];
        out_i    <= saturate(sum_i[0]);
        out_q    <= saturate(sum_q[0]);
      end
    end
  end

  // ====================================================================
  // Clock request
  // ====================================================================

  assign busy = (|stage) | (|eos_pipe) | out_valid | out_eos;

endmodule
