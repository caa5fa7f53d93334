// ----------------------------------------------------------------------
// prfe_tb.sv    Self-checking testbench of the PRFE top level
// ----------------------------------------------------------------------

`timescale 1ns / 1ps

module prfe_tb;

  // ====================================================================
  // Limits and timing
  // ====================================================================

  localparam int  ADC_WORDS        = 131072;
  localparam int  EXPECT_WORDS     = 16384;
  localparam int  CONFIG_WORDS     = 64;
  localparam int  INFO_WORDS       = 64;
  localparam int  ERRORS_SHOWN     = 20;

  localparam int  LATENCY_LIMIT    = 6400;
  localparam int  BEAT_SPACING_MIN = 6;
  localparam real INTERVAL_LIMIT   = 8.0;

  localparam real HCLK_PERIOD_NS = 2.5;
  localparam real HCLK_PHASE_NS  = 1.4142;

  // Reset lengths
  localparam real SRST_MIN_NS         = 20.0;
  localparam int  HRST_MIN_CYCLES     = 1;

  // Wait states of a sample-domain access, and of the first after hresetn
  localparam int  ACCESS_WAIT_LIMIT        = 10;
  localparam int  ACCESS_WAIT_AFTER_HRESET = 15;

  // ERROR responses after srst_n rises before an access is made
  localparam int  SRST_RELEASE_ERRORS = 2;

  // Beats may leave for 4 sclk edges after srst_n falls: up to three for
  // srst_s and one for the gated registers
  localparam int  SRST_SILENT_CYCLES  = 4;

  localparam int  IDLE_ENTRY_LIMIT    = 8192;
  localparam int  QUIET_CYCLES        = 512;
  localparam int  HRESET_SWEEP        = 12;
  localparam int  SRESET_SWEEP        = 12;
  localparam int  SRESET_DONE         = 9;

  // TIMING register, reset value and implemented bits
  localparam logic [31:0] TIMING_RESET = 32'h0040_0E14;
  localparam logic [31:0] TIMING_MASK  = 32'hFFFF_FFFF;

  // ====================================================================
  // Test data layout
  // ====================================================================

  // Words of info.hex
  localparam int INFO_ADC_WORDS      = 0;
  localparam int INFO_BEATS          = 1;
  localparam int INFO_CONFIG_WORDS   = 2;
  localparam int INFO_SEGMENT_ADC    = 3;
  localparam int INFO_SEGMENT_BEAT   = 4;
  localparam int INFO_EVENT_ADC      = 5;
  localparam int INFO_STEADY_FIRST   = 6;
  localparam int INFO_STEADY_LAST    = 7;
  localparam int INFO_SENT           = 8;
  localparam int INFO_COUNTS         = 10;
  localparam int INFO_RRC_TAPS       = 24;
  localparam int INFO_DRAIN_CYCLES   = 25;
  localparam int INFO_IDLE_CYCLES    = 26;
  localparam int INFO_WATCHDOG       = 27;
  localparam int INFO_FLOOR_ALT      = 28;
  localparam int INFO_EARLY          = 29;
  localparam int INFO_BEAT_SPACING   = 30;

  localparam logic [31:0] NO_CHECK = 32'hFFFF_FFFF;

  // ====================================================================
  // Device under test
  // ====================================================================

  logic        sclk = 1'b0;
  logic        srst_n = 1'b0;
  logic        adc_valid = 1'b0;
  logic [11:0] adc_data0 = '0;
  logic [11:0] adc_data1 = '0;
  logic        m_axis_tvalid;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tlast;
  logic        hclk = 1'b0;
  logic        hresetn = 1'b0;
  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'b010;
  logic [2:0]  ahb_hburst = 3'b000;
  logic [3:0]  ahb_hprot = 4'b0011;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic        ahb_hresp;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  // The block is the only subordinate on its bus
  assign ahb_hready = ahb_hreadyout;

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

  // ====================================================================
  // Run state
  // ====================================================================

  string       test;
  real         period_ns = 0.8889;
  int          errors = 0;
  int          seed = 1;
  bit          verbose = 0;

  logic [31:0]  adc_mem    [ADC_WORDS];
  logic [127:0] expect_mem [EXPECT_WORDS];
  logic [79:0]  config_mem [CONFIG_WORDS];
  logic [31:0]  info_mem   [INFO_WORDS];

  string       last_error;

  task automatic fail(input string message);
    errors     = errors + 1;
    last_error = $sformatf("%0.3f ns ERROR %s", $realtime, message);
    if (errors <= ERRORS_SHOWN) begin
      $display("%s", last_error);
    end
  endtask

  `include "prfe_tb_regs.svh"
  `include "prfe_tb_ahb.svh"
  `include "prfe_tb_stream.svh"
  `include "prfe_tb_runs.svh"

  // ====================================================================
  // Clocks
  // ====================================================================

  // The sclk halves are whole picoseconds, so the period is exact
  realtime sclk_high;
  realtime sclk_low;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    sclk_high = real'($rtoi(period_ns * 500.0)) / 1000.0;
    sclk_low  = real'($rtoi(period_ns * 1000.0 + 0.5)) / 1000.0 - sclk_high;
    #(sclk_low);
    forever begin
      sclk = 1'b1;
      #(sclk_high);
      sclk = 1'b0;
      #(sclk_low);
    end
  end

  initial begin
    #(HCLK_PHASE_NS);
    forever begin
      hclk = 1'b1;
      #(HCLK_PERIOD_NS / 2.0);
      hclk = 1'b0;
      #(HCLK_PERIOD_NS / 2.0);
    end
  end

  // ====================================================================
  // Watchdog
  // ====================================================================

  realtime watchdog_ns = 2.0e6;

  initial begin
    #1;
    #(watchdog_ns);
    fail($sformatf("watchdog: run %s still going after %0.0f ns", test, watchdog_ns));
    finish_run();
  end

  // ====================================================================
  // Main sequence
  // ====================================================================

  function automatic string case_file(input string name);
    return {"tests/cases/", test, "/", name};
  endfunction

  initial begin
    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    verbose = $test$plusargs("verbose");
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    $display("run %s, sclk period %0.4f ns", test, period_ns);

    $readmemh(case_file("adc.hex"), adc_mem);
    $readmemh(case_file("expect.hex"), expect_mem);
    $readmemh(case_file("config.hex"), config_mem);
    $readmemh(case_file("info.hex"), info_mem);
    watchdog_ns = real'(info_mem[INFO_WATCHDOG]) * period_ns;

    ahb_bus_idle();
    reset_power_up();

    case (test)
      "workload":    run_traffic(1);
      "ppm_plus":    run_traffic(0);
      "ppm_minus":   run_traffic(0);
      "idle":        run_idle();
      "partial":     run_traffic(0);
      "gaps":        run_traffic(0);
      "lock":        run_traffic(0);
      "sreset":      run_sreset();
      "hreset":      run_hreset();
      "regs":        run_regs();
      "resets_both": run_resets_both();
      "edge":        run_traffic(0);
      "preamble_echo": run_traffic(0);
      default:       fail($sformatf("unknown run %s", test));
    endcase

    finish_run();
  end

  task automatic finish_run();
    if (errors > ERRORS_SHOWN) begin
      $display("last: %s", last_error);
    end
    $display("beats %0d, closest %0d cycles apart, errors %0d", beats_seen, closest_beats, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("run %s failed with %0d errors", test, errors);
    end
    $finish;
  endtask

endmodule
