// ----------------------------------------------------------------------
// prfe_phase_backward.sv    Backward smoothing pass over one block
// ----------------------------------------------------------------------

module prfe_phase_backward (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic [8:0]  start_length,
  input  logic [15:0] gain,
  input  logic [33:0] read_data,
  output logic        read_ce,
  output logic [7:0]  read_addr,
  output logic        write_ce,
  output logic [7:0]  write_addr,
  output logic [31:0] write_data,
  output logic        done
);

  // ====================================================================
  // Step counter
  // ====================================================================

  logic        active;
  logic [10:0] time_count;
  logic [8:0]  length;
  logic [8:0]  step;
  logic [1:0]  slot;
  logic        reading;
  logic        finishing;

  assign step      = time_count[10:2];
  assign slot      = time_count[1:0];
  assign reading   = active & (step < length);
  assign finishing = active & (step != 9'd0) & (step <= length);

  always_ff @(posedge clk) begin
    if (rst) begin
      active     <= 1'b0;
      time_count <= '0;
    end else if (start) begin
      active     <= 1'b1;
      time_count <= '0;
    end else if (done) begin
      active     <= 1'b0;
    end else if (active) begin
      time_count <= time_count + 11'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (start)
      length <= start_length;
  end

  assign done = active & (step == length + 9'd1) & (slot == 2'd0);

  // ====================================================================
  // Forward RAM reads, one every 4 cycles from the top
  // ====================================================================

  logic [8:0] read_index;

  assign read_index = length - 9'd1 - step;
  assign read_ce    = reading & (slot == 2'd0);
  assign read_addr  = read_index[7:0];

  // ====================================================================
  // Recursion
  // ====================================================================

  logic        taking;
  logic [17:0] difference;
  logic [17:0] forward;
  logic [15:0] magnitude;
  logic [17:0] smoothed;
  logic [17:0] state;

  assign taking = reading & (slot == 2'd3);

  // The first reference of the pass is taken as its own successor
  assign difference = (step == 9'd0) ? 18'd0 : state - read_data[17:0];

  always_ff @(posedge clk) begin
    if (taking) begin
      forward   <= read_data[17:0];
      magnitude <= read_data[33:18];
    end
  end

  prfe_phase_gain u_gain (
    .clk             (clk),
    .rst             (rst),
    .load            (taking),
    .next_difference (difference),
    .enable          (finishing & (slot == 2'd0)),
    .gain            (gain),
    .base            (forward),
    .result          (smoothed)
  );

  always_ff @(posedge clk) begin
    if (finishing & (slot == 2'd2))
      state <= smoothed;
  end

  // ====================================================================
  // Smoothed RAM writes
  // ====================================================================

  logic [8:0]  write_index;
  logic [17:0] rounded;

  assign write_index = length - step;
  assign rounded     = state + 18'd2;
  assign write_ce    = finishing & (slot == 2'd3);
  assign write_addr  = write_index[7:0];
  assign write_data  = {magnitude, rounded[17:2]};

endmodule
