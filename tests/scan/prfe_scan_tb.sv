// ----------------------------------------------------------------------
// prfe_scan_tb.sv    Shift of a pattern through every scan chain
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module prfe_scan_tb;

  // Chain count, lengths and inversions, traced from the netlist
  `include "scan_chains.svh"

  localparam real PERIOD_NS    = 10.0;
  localparam int  REPORT_LIMIT = 4;

  // ====================================================================
  // Device under test
  // ====================================================================

  logic        sclk = 1'b0;
  logic        hclk = 1'b0;
  logic        srst_n = 1'b1;
  logic        hresetn = 1'b1;
  logic        adc_valid = 1'b0;
  logic [11:0] adc_data0 = '0;
  logic [11:0] adc_data1 = '0;
  logic        m_axis_tvalid;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tlast;
  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'b010;
  logic [2:0]  ahb_hburst = 3'b000;
  logic [3:0]  ahb_hprot = 4'b0011;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hready = 1'b1;
  logic        ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic        ahb_hresp;
  logic        scan_en = 1'b1;
  logic        scan_mode = 1'b1;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  prfe dut (
    .sclk          (sclk),
    .srst_n        (srst_n),
    .adc_valid     (adc_valid),
    .adc_data0     (adc_data0),
    .adc_data1     (adc_data1),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Both clocks at the shift period, rising together
  always begin
    #(PERIOD_NS / 2.0);
    sclk = 1'b1;
    hclk = 1'b1;
    #(PERIOD_NS / 2.0);
    sclk = 1'b0;
    hclk = 1'b0;
  end

  // ====================================================================
  // Pattern
  // ====================================================================

  // Every chain gets its own bit sequence, so that two chains that
  // swapped their ends would not match.
  int unsigned salt;

  function automatic bit pattern(input int chain, input int unsigned shift);
    int unsigned value;
    value = (shift + 32'd1) * 32'h9E37_79B1 ^ (chain + 32'd1) * 32'h85EB_CA77 ^ salt;
    value = value ^ (value >> 15);
    value = value * 32'h2C1B_3C6D;
    value = value ^ (value >> 12);
    return value[7];
  endfunction

  // ====================================================================
  // Shift and compare
  // ====================================================================

  // Inputs change and outputs are read at falling edges. After n rising
  // edges the last flop of a chain of length L holds bit n - L.
  int longest;
  int shifts;
  int compared [SCAN_CHAINS];
  int mismatches [SCAN_CHAINS];
  int failed_chains;
  bit expected;

  initial begin
    salt = $urandom();
    longest = 0;
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      longest = (CHAIN_LENGTH[chain] > longest) ? CHAIN_LENGTH[chain] : longest;
      compared[chain] = 0;
      mismatches[chain] = 0;
    end
    shifts = 2 * longest + 16;

    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      scan_in[chain] = pattern(chain, 0);
    end

    for (int n = 1; n <= shifts; n++) begin
      @(negedge sclk);
      for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
        if (n >= CHAIN_LENGTH[chain]) begin
          expected = pattern(chain, n - CHAIN_LENGTH[chain]) ^ CHAIN_INVERT[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (mismatches[chain] <= REPORT_LIMIT) begin
              $error("chain %0d after %0d shifts: scan_out %b, expected %b",
                     chain, n, scan_out[chain], expected);
            end
          end
        end
        scan_in[chain] = pattern(chain, n);
      end
    end

    // Verdict
    failed_chains = 0;
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      $display("chain %0d  %5d flops  %5d bits compared  %5d wrong",
               chain, CHAIN_LENGTH[chain], compared[chain], mismatches[chain]);
      if (mismatches[chain] != 0 || compared[chain] < CHAIN_LENGTH[chain]) begin
        failed_chains++;
      end
    end
    if (failed_chains == 0) begin
      $display("SCAN-SHIFT PASS: %0d chains, %0d shifts at %0.1f ns", SCAN_CHAINS, shifts, PERIOD_NS);
    end
    else begin
      $display("SCAN-SHIFT FAIL: %0d of %0d chains", failed_chains, SCAN_CHAINS);
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
