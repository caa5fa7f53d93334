// ----------------------------------------------------------------------
// prfe_sync_energy.sv    Window energy and detection threshold
// ----------------------------------------------------------------------

module prfe_sync_energy (
  input  logic        clk,
  input  logic        rst,
  input  logic        in_valid,
  input  logic        in_parity,
  input  logic        in_first,
  input  logic        in_leave,
  input  logic [8:0]  new_i,
  input  logic [8:0]  new_q,
  input  logic [8:0]  old_i,
  input  logic [8:0]  old_q,
  input  logic [7:0]  corr,
  output logic [27:0] threshold,
  output logic [20:0] window_energy,
  output logic        busy
);

  // ====================================================================
  // Stage flags
  // ====================================================================

  logic [8:2] valid;
  logic [5:2] parity;
  logic [5:2] first;
  logic [4:2] leave;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
    end else begin
      valid <= {valid[7:2], in_valid};
    end
  end

  always_ff @(posedge clk) begin
    parity <= {parity[4:2], in_parity};
    first  <= {first[4:2], in_first};
    leave  <= {leave[3:2], in_leave};
  end

  // ====================================================================
  // Rounded components
  // ====================================================================

  logic signed [8:0] new_v_i;
  logic signed [8:0] new_v_q;
  logic signed [8:0] old_v_i;
  logic signed [8:0] old_v_q;

  always_ff @(posedge clk) begin
    if (in_valid) begin
      new_v_i <= {new_i[8], new_i[8:1]} + {8'd0, new_i[0]};
      new_v_q <= {new_q[8], new_q[8:1]} + {8'd0, new_q[0]};
      old_v_i <= {old_i[8], old_i[8:1]} + {8'd0, old_i[0]};
      old_v_q <= {old_q[8], old_q[8:1]} + {8'd0, old_q[0]};
    end
  end

  // ====================================================================
  // Squares and symbol energies
  // ====================================================================

  logic signed [17:0] new_square_i;
  logic signed [17:0] new_square_q;
  logic signed [17:0] old_square_i;
  logic signed [17:0] old_square_q;

  assign new_square_i = new_v_i * new_v_i;
  assign new_square_q = new_v_q * new_v_q;
  assign old_square_i = old_v_i * old_v_i;
  assign old_square_q = old_v_q * old_v_q;

  logic [14:0] new_power_i;
  logic [14:0] new_power_q;
  logic [14:0] old_power_i;
  logic [14:0] old_power_q;

  always_ff @(posedge clk) begin
    if (valid[2]) begin
      new_power_i <= new_square_i[14:0];
      new_power_q <= new_square_q[14:0];
      old_power_i <= old_square_i[14:0];
      old_power_q <= old_square_q[14:0];
    end
  end

  logic [15:0] new_power;
  logic [15:0] old_power;

  always_ff @(posedge clk) begin
    if (valid[3]) begin
      new_power <= {1'b0, new_power_i} + {1'b0, new_power_q};
      old_power <= {1'b0, old_power_i} + {1'b0, old_power_q};
    end
  end

  // ====================================================================
  // Running sums, one per parity
  // ====================================================================

  logic signed [16:0] change;

  always_ff @(posedge clk) begin
    if (valid[4]) begin
      if (leave[4]) begin
        change <= $signed({1'b0, new_power}) - $signed({1'b0, old_power});
      end else begin
        change <= $signed({1'b0, new_power});
      end
    end
  end

  logic [20:0] sum [2];
  logic [20:0] sum_next;
  logic [20:0] energy;

  assign sum_next = first[5] ? 21'(change) : sum[parity[5]] + 21'(change);

  always_ff @(posedge clk) begin
    if (valid[5]) begin
      sum[parity[5]] <= sum_next;
      energy         <= sum_next;
    end
  end

  // ====================================================================
  // Threshold, CORR x E
  // ====================================================================

  logic [24:0] product_high;
  logic [24:0] product_low;

  always_ff @(posedge clk) begin
    if (valid[6]) begin
      product_high <= corr[7:4] * energy;
      product_low  <= corr[3:0] * energy;
    end
  end

  always_ff @(posedge clk) begin
    if (valid[7]) begin
      threshold     <= {product_high[23:0], 4'd0} + {3'd0, product_low};
      window_energy <= energy;
    end
  end

  assign busy = |valid;

endmodule
