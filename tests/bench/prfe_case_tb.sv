// ----------------------------------------------------------------------
// prfe_case_tb.sv    Traffic cases beyond the main testbench's runs
// ----------------------------------------------------------------------

`timescale 1ns / 1ps

module prfe_case_tb;

  // ====================================================================
  // Limits and timing
  // ====================================================================

  localparam int  ADC_WORDS    = 131072;
  localparam int  EXPECT_WORDS = 16384;
  localparam int  CONFIG_WORDS = 64;
  localparam int  INFO_WORDS   = 64;
  localparam int  ERRORS_SHOWN = 20;

  localparam int  LATENCY_LIMIT   = 6400;
  localparam int  SPACING_MIN     = 6;
  localparam int  QUIET_CYCLES    = 512;
  localparam int  WAIT_LIMIT      = 10;
  localparam int  POLL_LIMIT      = 64;
  localparam real HCLK_PERIOD_NS  = 2.5;
  localparam real HCLK_PHASE_NS   = 1.4142;
  localparam real SRST_NS         = 20.0;

  // Words of info.hex
  localparam int INFO_ADC_WORDS     = 0;
  localparam int INFO_BEATS         = 1;
  localparam int INFO_CONFIG_WORDS  = 2;
  localparam int INFO_SEGMENT_ADC   = 3;
  localparam int INFO_SENT          = 8;
  localparam int INFO_COUNTS        = 10;
  localparam int INFO_RRC_TAPS      = 24;
  localparam int INFO_DRAIN_CYCLES  = 25;
  localparam int INFO_WATCHDOG      = 27;
  localparam int INFO_EARLY         = 29;
  localparam int INFO_BEAT_SPACING  = 30;
  localparam int INFO_SEQUENCE      = 31;
  localparam int INFO_SEQUENCE_AT   = 32;
  localparam int INFO_SEQUENCE_BY   = 33;

  localparam logic [31:0] NO_CHECK = 32'hFFFF_FFFF;

  localparam logic [11:0] PARAMS_ADDR = 12'h004;

  // Counter registers, in the order of info.hex
  localparam int COUNTERS = 7;

  localparam logic [11:0] COUNTER_ADDR [COUNTERS] = '{
    12'h040, 12'h044, 12'h048, 12'h04C, 12'h050, 12'h054, 12'h058
  };

  localparam string COUNTER_NAME [COUNTERS] = '{
    "FRAMES", "MISSED", "LOCKLOSS", "PREMISS", "GAPS", "SYMBOLS", "FLAGGED"
  };

  localparam logic [1:0] HTRANS_IDLE   = 2'b00;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;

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
  logic [1:0]  ahb_htrans = HTRANS_IDLE;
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

  // Only subordinate on its bus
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
  // Case data and errors
  // ====================================================================

  string        case_name;
  real          period_ns = 0.8;
  int           errors = 0;
  string        last_error;

  logic [31:0]  adc_mem    [ADC_WORDS];
  logic [127:0] expect_mem [EXPECT_WORDS];
  logic [79:0]  config_mem [CONFIG_WORDS];
  logic [31:0]  info_mem   [INFO_WORDS];

  task automatic fail(input string message);
    errors     = errors + 1;
    last_error = $sformatf("%0.3f ns ERROR %s", $realtime, message);
    if (errors <= ERRORS_SHOWN) begin
      $display("%s", last_error);
    end
  endtask

  function automatic string case_file(input string name);
    return {"tests/cases/", case_name, "/", name};
  endfunction

  // ====================================================================
  // Clocks
  // ====================================================================

  // Half periods in whole picoseconds, so that the period is exact
  initial begin
    realtime high;
    realtime low;
    void'($value$plusargs("period_ns=%f", period_ns));
    high = real'($rtoi(period_ns * 500.0)) / 1000.0;
    low  = real'($rtoi(period_ns * 1000.0 + 0.5)) / 1000.0 - high;
    #(low);
    forever begin
      sclk = 1'b1;
      #(high);
      sclk = 1'b0;
      #(low);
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

  int unsigned cycle = 0;

  always @(posedge sclk) begin
    cycle <= cycle + 1;
  end

  // ====================================================================
  // ADC driver
  // ====================================================================

  // A word is one cycle of samples ({valid, data1, data0} in bits 24:0),
  // or with bit 31 set a run of bits 23:0 cycles with valid low
  bit          driving = 0;
  int          word_index = 0;
  int unsigned blank_left = 0;
  int unsigned segment_start = 0;

  always @(negedge sclk) begin
    logic [31:0] word;
    adc_valid = 1'b0;
    adc_data0 = '0;
    adc_data1 = '0;
    if (driving && blank_left > 0) begin
      blank_left = blank_left - 1;
    end else if (driving) begin
      word = adc_mem[word_index];
      if (word_index == 0) begin
        segment_start = cycle + 1;
      end
      word_index = word_index + 1;
      if (word[31]) begin
        blank_left = word[23:0] - 1;
      end else begin
        adc_valid = word[24];
        adc_data0 = word[11:0];
        adc_data1 = word[23:12];
      end
    end
    if (driving && blank_left == 0 && word_index >= int'(info_mem[INFO_ADC_WORDS])) begin
      driving = 0;
    end
  end

  // ====================================================================
  // Stream monitor
  // ====================================================================

  bit          comparing = 0;
  int          beat_index = 0;
  int          latency_max = 0;
  bit          beat_seen = 0;
  int unsigned beat_cycle = 0;

  always @(negedge sclk) begin
    logic [127:0] expected;
    int           latency;
    int unsigned  spacing;
    if (comparing && $isunknown(m_axis_tvalid)) begin
      fail("m_axis_tvalid unknown");
    end
    if (comparing && m_axis_tvalid === 1'b1) begin
      spacing = (info_mem[INFO_BEAT_SPACING] > SPACING_MIN) ? info_mem[INFO_BEAT_SPACING]
                                                            : SPACING_MIN;
      if (beat_seen && cycle - beat_cycle < spacing) begin
        fail($sformatf("beat %0d only %0d cycles after the previous", beat_index,
                       cycle - beat_cycle));
      end
      beat_seen  = 1;
      beat_cycle = cycle;
      if (beat_index >= int'(info_mem[INFO_BEATS])) begin
        fail($sformatf("unexpected beat %0d: 0x%016h", beat_index, m_axis_tdata));
      end else begin
        expected = expect_mem[beat_index];
        if (m_axis_tdata !== expected[63:0] || m_axis_tlast !== expected[64]) begin
          fail($sformatf("beat %0d: tdata 0x%016h tlast %0d, expected 0x%016h tlast %0d",
                         beat_index, m_axis_tdata, m_axis_tlast, expected[63:0], expected[64]));
        end

        // Cycles from the rising edge that took the beat's newest sample
        latency = int'(cycle) - int'(segment_start) - int'(expected[127:96]);
        if (latency < 0) begin
          fail($sformatf("beat %0d comes %0d cycles before its newest sample", beat_index,
                         -latency));
        end
        if (latency > latency_max) begin
          latency_max = latency;
        end
      end
      beat_index = beat_index + 1;
    end
  end

  // ====================================================================
  // AHB-Lite manager
  // ====================================================================

  // One transfer at a time. Inputs change and outputs are read on falling
  // edges of hclk, where the registered outputs hold what the next rising
  // edge samples.
  task automatic bus_access(input logic write, input logic [11:0] address,
                            input logic [31:0] write_data, output logic [31:0] read_data);
    int waits;
    @(negedge hclk);
    ahb_hsel   = 1'b1;
    ahb_htrans = HTRANS_NONSEQ;
    ahb_hwrite = write;
    ahb_haddr  = address;
    @(negedge hclk);
    ahb_hsel   = 1'b0;
    ahb_htrans = HTRANS_IDLE;
    ahb_hwdata = write ? write_data : '0;
    waits      = 0;
    while (ahb_hreadyout !== 1'b1 && waits <= WAIT_LIMIT) begin
      @(negedge hclk);
      waits = waits + 1;
    end
    read_data = ahb_hrdata;
    if (waits > WAIT_LIMIT) begin
      fail($sformatf("access to 0x%03h still waiting after %0d cycles", address, WAIT_LIMIT));
    end else if (ahb_hresp !== 1'b0) begin
      fail($sformatf("access to 0x%03h answered with an error", address));
    end
  endtask

  // Write of a config.hex entry, with its read-back when bit 76 is set
  task automatic write_entry(input logic [79:0] entry);
    logic [31:0] data;
    bus_access(1'b1, entry[75:64], entry[63:32], data);
    if (entry[76]) begin
      bus_access(1'b0, entry[75:64], '0, data);
      if (data !== entry[31:0]) begin
        fail($sformatf("register 0x%03h reads 0x%08h, expected 0x%08h", entry[75:64], data,
                       entry[31:0]));
      end
    end
  endtask

  // ====================================================================
  // Register sequence between segments
  // ====================================================================

  // The entries follow the configuration in config.hex. An entry with bit
  // 77 set is a poll, which reads its register until the bits of the mask
  // in the data field equal the read-back field. Times are ADC cycles of
  // the case, so the sequence starts and must end inside a gap.
  task automatic run_sequence();
    logic [79:0] entry;
    logic [31:0] data;
    int          first;
    int          reads;
    int unsigned now;

    first = int'(info_mem[INFO_CONFIG_WORDS]);
    while (word_index == 0 || cycle - segment_start + 1 < info_mem[INFO_SEQUENCE_AT]) begin
      @(negedge sclk);
    end
    for (int k = first; k < first + int'(info_mem[INFO_SEQUENCE]); k++) begin
      entry = config_mem[k];
      if (entry[77]) begin
        reads = 0;
        do begin
          bus_access(1'b0, entry[75:64], '0, data);
          reads = reads + 1;
        end while ((data & entry[63:32]) !== entry[31:0] && reads < POLL_LIMIT);
        if ((data & entry[63:32]) !== entry[31:0]) begin
          fail($sformatf("register 0x%03h reads 0x%08h after %0d reads, expected 0x%08h in 0x%08h",
                         entry[75:64], data, reads, entry[31:0], entry[63:32]));
        end
      end else begin
        write_entry(entry);
      end
    end

    now = cycle - segment_start + 1;
    $display("register sequence from ADC cycle %0d to %0d", info_mem[INFO_SEQUENCE_AT], now);
    if (now >= info_mem[INFO_SEQUENCE_BY]) begin
      fail($sformatf("register sequence ends at ADC cycle %0d, due before %0d", now,
                     info_mem[INFO_SEQUENCE_BY]));
    end
  endtask

  // ====================================================================
  // Run
  // ====================================================================

  task automatic finish_run();
    if (errors > ERRORS_SHOWN) begin
      $display("last: %s", last_error);
    end
    $display("beats %0d, latency at most %0d cycles, errors %0d", beat_index, latency_max, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("case %s failed with %0d errors", case_name, errors);
    end
    $finish;
  endtask

  initial begin
    logic [31:0] data;
    int unsigned start;

    if (!$value$plusargs("case=%s", case_name)) begin
      fail("no +case given");
      finish_run();
    end
    $display("case %s, sclk period %0.4f ns", case_name, period_ns);

    // Words that a case does not write read as zero
    for (int k = 0; k < INFO_WORDS; k++) begin
      info_mem[k] = '0;
    end
    $readmemh(case_file("adc.hex"), adc_mem);
    $readmemh(case_file("expect.hex"), expect_mem);
    $readmemh(case_file("config.hex"), config_mem);
    $readmemh(case_file("info.hex"), info_mem);

    // Traffic cases hold one segment from reset
    if (info_mem[INFO_SEGMENT_ADC] !== info_mem[INFO_ADC_WORDS]) begin
      fail("case has a second segment");
      finish_run();
    end
    if (info_mem[INFO_EARLY] !== 32'd0) begin
      fail($sformatf("%0d frames acquired one slot early, on a quantum symbol",
                     info_mem[INFO_EARLY]));
    end

    // Power-up reset of both domains
    #(SRST_NS);
    @(negedge hclk);
    srst_n = 1'b1;
    @(negedge hclk);
    hresetn = 1'b1;
    repeat (8) @(negedge hclk);
    repeat (16) @(negedge sclk);
    comparing = 1;

    // Filter length of the build
    bus_access(1'b0, PARAMS_ADDR, '0, data);
    if (data[7:0] !== info_mem[INFO_RRC_TAPS][7:0]) begin
      fail($sformatf("case written for %0d taps, the design has %0d", info_mem[INFO_RRC_TAPS],
                     data[7:0]));
      finish_run();
    end

    // Configuration, CTRL last
    for (int k = 0; k < int'(info_mem[INFO_CONFIG_WORDS]); k++) begin
      write_entry(config_mem[k]);
    end
    repeat (16) @(negedge sclk);

    // Samples, with the register sequence in their gap, then every beat
    // and a quiet stretch
    driving = 1;
    if (info_mem[INFO_SEQUENCE] != 0) begin
      run_sequence();
    end
    while (driving) begin
      @(negedge sclk);
    end
    start = cycle;
    while (beat_index < int'(info_mem[INFO_BEATS])
           && cycle - start < info_mem[INFO_DRAIN_CYCLES]) begin
      @(negedge sclk);
    end
    if (beat_index < int'(info_mem[INFO_BEATS])) begin
      fail($sformatf("beats %0d to %0d missing after %0d cycles", beat_index,
                     info_mem[INFO_BEATS] - 1, info_mem[INFO_DRAIN_CYCLES]));
    end
    repeat (QUIET_CYCLES) @(negedge sclk);
    if (info_mem[INFO_SENT] !== NO_CHECK && info_mem[INFO_BEATS] !== info_mem[INFO_SENT]) begin
      fail($sformatf("%0d symbols expected out, %0d sent", info_mem[INFO_BEATS],
                     info_mem[INFO_SENT]));
    end

    // Counters
    for (int k = 0; k < COUNTERS; k++) begin
      if (info_mem[INFO_COUNTS + k] !== NO_CHECK) begin
        bus_access(1'b0, COUNTER_ADDR[k], '0, data);
        if (data !== info_mem[INFO_COUNTS + k]) begin
          fail($sformatf("%s reads %0d, expected %0d", COUNTER_NAME[k], data,
                         info_mem[INFO_COUNTS + k]));
        end
      end
    end

    if (latency_max > LATENCY_LIMIT) begin
      fail($sformatf("latency %0d cycles over %0d", latency_max, LATENCY_LIMIT));
    end
    finish_run();
  end

  // ====================================================================
  // Watchdog
  // ====================================================================

  initial begin
    #1;
    #(real'(info_mem[INFO_WATCHDOG]) * period_ns);
    fail($sformatf("watchdog: case %s still going", case_name));
    finish_run();
  end

endmodule
