// ----------------------------------------------------------------------
// prfe_cdc_sync.sv    Synchronizer for signals between clocks
// ----------------------------------------------------------------------

module prfe_cdc_sync #(
  parameter int WIDTH  = 1,
  parameter int STAGES = 2
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] stage1_q;
  logic [WIDTH-1:0] stage2_q;

  always_ff @(posedge clk) begin
    stage1_q <= d;
    stage2_q <= stage1_q;
  end

  if (STAGES > 2) begin : g_more
    logic [WIDTH-1:0] stage_q [3:STAGES];

    always_ff @(posedge clk) begin
      stage_q[3] <= stage2_q;
      for (int k = 4; k <= STAGES; k++) begin
        stage_q[k] <= stage_q[k-1];
      end
    end

    assign q = stage_q[STAGES];
  end
  else begin : g_two
    assign q = stage2_q;
  end

endmodule
