// ----------------------------------------------------------------------
// prfe_phase_gain.sv    Kalman gain product and state update
// ----------------------------------------------------------------------

module prfe_phase_gain (
  input  logic        clk,
  input  logic        rst,
  input  logic        load,
  input  logic [17:0] next_difference,
  input  logic        enable,
  input  logic [15:0] gain,
  input  logic [17:0] base,
  output logic [17:0] result
);

  // ====================================================================
  // Partial products, two gain bits each
  // ====================================================================

  logic signed [19:0] single;
  logic signed [19:0] triple;
  logic signed [19:0] next_single;
  logic        [15:0] held_gain;
  logic        [35:0] row [8];

  // The triple is formed with the difference, a stage ahead of the rows,
  // and the gain is held beside it to keep the port off the row selects
  assign next_single = 20'($signed(next_difference));

  always_ff @(posedge clk) begin
    if (load) begin
      single    <= next_single;
      triple    <= next_single + (next_single <<< 1);
      held_gain <= gain;
    end
  end

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      case (held_gain[2*k +: 2])
        2'd0:    row[k] = '0;
        2'd1:    row[k] = 36'(single) << (2 * k);
        2'd2:    row[k] = 36'(single) << (2 * k + 1);
        default: row[k] = 36'(triple) << (2 * k);
      endcase
    end
  end

  // ====================================================================
  // Carry-save compression, eight rows to four, then to two
  // ====================================================================

  function automatic logic [71:0] compress(input logic [35:0] a, input logic [35:0] b, input logic [35:0] c);
    logic [35:0] sum;
    logic [35:0] carry;
    sum   = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry, sum};
  endfunction

  logic [35:0] level1 [6];
  logic [35:0] level2 [4];
  logic [35:0] partial [4];
  logic        second;

  assign {level1[1], level1[0]} = compress(row[0], row[1], row[2]);
  assign {level1[3], level1[2]} = compress(row[3], row[4], row[5]);
  assign level1[4]              = row[6];
  assign level1[5]              = row[7];

  assign {level2[1], level2[0]} = compress(level1[0], level1[1], level1[2]);
  assign {level2[3], level2[2]} = compress(level1[3], level1[4], level1[5]);

  always_ff @(posedge clk) begin
    if (rst)
      second <= 1'b0;
    else
      second <= enable;
  end

  always_ff @(posedge clk) begin
    if (enable)
      partial <= level2;
  end

  logic [35:0] level3 [3];
  logic [35:0] level4 [2];

  assign {level3[1], level3[0]} = compress(partial[0], partial[1], partial[2]);
  assign level3[2]              = partial[3];

  assign {level4[1], level4[0]} = compress(level3[0], level3[1], level3[2]);

  logic [35:0] sum_vector;
  logic [35:0] carry_vector;

  always_ff @(posedge clk) begin
    if (second) begin
      sum_vector   <= level4[0];
      carry_vector <= level4[1];
    end
  end

  // ====================================================================
  // Rounding and update
  // ====================================================================

  // Adding the base above the rounding point gives base + round(d * K / 2**16)
  logic [35:0] total;

  assign total  = sum_vector + carry_vector + {2'b00, base, 16'h8000};
  assign result = total[33:16];

endmodule
