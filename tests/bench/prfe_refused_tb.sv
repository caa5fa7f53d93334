// ----------------------------------------------------------------------
// prfe_refused_tb.sv    REFUSED counter of release 1.2 at the top level
// ----------------------------------------------------------------------

`timescale 1ns / 1ps

module prfe_refused_tb;

  // ====================================================================
  // Limits and timing
  // ====================================================================

  localparam int  ADC_WORDS    = 131072;
  localparam int  EXPECT_WORDS = 16384;
  localparam int  CONFIG_WORDS = 64;
  localparam int  INFO_WORDS   = 64;
  localparam int  POINT_WORDS  = 12;
  localparam int  POINTS_MAX   = 16;
  localparam int  MISS_WORDS   = 4;
  localparam int  MISSES_MAX   = 64;
  localparam int  ERRORS_SHOWN = 20;

  localparam int  LATENCY_LIMIT   = 6400;
  localparam int  SPACING_MIN     = 6;
  localparam int  QUIET_CYCLES    = 512;
  localparam int  WAIT_MIN        = 5;
  localparam int  WAIT_LIMIT      = 10;
  localparam int  HCLK_HALF_PS    = 1250;
  localparam int  HCLK_PHASE_PS   = 1414;
  localparam real SRST_NS         = 20.0;

  // After srst_n rises, the first access ends with ERROR and the next may
  // too. Beats may leave for 4 sclk edges after srst_n falls.
  localparam int  SRST_RELEASE_ERRORS = 2;
  localparam int  SRST_SILENT_CYCLES  = 4;

  // A miss is counted EVENT_EDGE sclk edges after the edge that takes the
  // ADC sample issuing its newest symbol. A counter write launched at a
  // rising hclk edge takes effect ACCESS_EDGE sclk edges after the last
  // one before it: two synchronizer stages, capture, decode and the write.
  // Both are counts of sclk edges, so they hold at every sclk period. The
  // two MISSED trials bound their sum from both sides and fail if it is
  // wrong by any number of edges.
  localparam int  EVENT_EDGE  = 34;
  localparam int  ACCESS_EDGE = 5;

  // Cycles between the aiming of a trial's write and its event
  localparam int  TRIAL_LEAD  = 160;

  // Words of info.hex
  localparam int INFO_ADC_WORDS     = 0;
  localparam int INFO_BEATS         = 1;
  localparam int INFO_CONFIG_WORDS  = 2;
  localparam int INFO_RRC_TAPS      = 24;
  localparam int INFO_DRAIN_CYCLES  = 25;
  localparam int INFO_WATCHDOG      = 27;
  localparam int INFO_EARLY         = 29;
  localparam int INFO_BEAT_SPACING  = 30;
  localparam int INFO_POINTS        = 32;
  localparam int INFO_MISSES        = 33;

  // Words of a point in points.hex
  localparam int POINT_ACTION = 0;
  localparam int POINT_CYCLE  = 1;
  localparam int POINT_NEXT   = 2;
  localparam int POINT_BEATS  = 3;
  localparam int POINT_COUNTS = 4;

  localparam int ACTION_CHECK   = 0;
  localparam int ACTION_DESCEND = 1;
  localparam int ACTION_ASCEND  = 2;
  localparam int ACTION_RESET   = 3;

  // Words of a missed frame in misses.hex
  localparam int MISS_REFUSED = 0;
  localparam int MISS_HOLD    = 1;
  localparam int MISS_ISSUE   = 2;
  localparam int MISS_TRIAL   = 3;

  localparam logic [31:0] NO_CHECK = 32'hFFFF_FFFF;

  // ====================================================================
  // Register map
  // ====================================================================

  localparam logic [11:0] REG_PARAMS = 12'h004;
  localparam logic [11:0] REG_CTRL   = 12'h010;
  localparam logic [11:0] REG_BEYOND = 12'h060;

  localparam logic [7:0]  VERSION_VALUE = 8'h02;

  localparam int COUNTERS = 8;
  localparam int MISSED   = 1;
  localparam int FLAGGED  = 6;
  localparam int REFUSED  = 7;

  localparam logic [11:0] COUNTER_ADDR [COUNTERS] = '{
    12'h040, 12'h044, 12'h048, 12'h04C, 12'h050, 12'h054, 12'h058, 12'h05C
  };

  localparam string COUNTER_NAME [COUNTERS] = '{
    "FRAMES", "MISSED", "LOCKLOSS", "PREMISS", "GAPS", "SYMBOLS", "FLAGGED", "REFUSED"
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
  string        cases_dir;
  real          period_ns = 0.8;
  int           errors = 0;
  string        last_error;

  logic [31:0]  adc_mem    [ADC_WORDS];
  logic [127:0] expect_mem [EXPECT_WORDS];
  logic [79:0]  config_mem [CONFIG_WORDS];
  logic [31:0]  info_mem   [INFO_WORDS];
  logic [31:0]  point_mem  [POINTS_MAX * POINT_WORDS];
  logic [31:0]  miss_mem   [MISSES_MAX * MISS_WORDS];

  task automatic fail(input string message);
    errors     = errors + 1;
    last_error = $sformatf("%0.3f ns ERROR %s", $realtime, message);
    if (errors <= ERRORS_SHOWN) begin
      $display("%s", last_error);
    end
  endtask

  // The case folders lie under tests/cases, or under +cases=DIR
  function automatic string case_file(input string name);
    return {cases_dir, "/", case_name, "/", name};
  endfunction

  function automatic logic [31:0] point_word(input int point, input int word);
    return point_mem[point * POINT_WORDS + word];
  endfunction

  function automatic logic [31:0] miss_word(input int miss, input int word);
    return miss_mem[miss * MISS_WORDS + word];
  endfunction

  // ====================================================================
  // Clocks
  // ====================================================================

  // Half periods in whole picoseconds, so that the time of every edge is
  // known ahead. The time of the last falling hclk edge is kept, because
  // real time does not convert exactly in every simulator.
  longint high_ps;
  longint low_ps;
  longint period_ps;
  longint hclk_fall_ps = 0;

  // Because the clocks are asynchronous, any phase of hclk is legal. A
  // slip set after a falling hclk edge lengthens, once, the low phase that
  // starts at the next one.
  longint hclk_slip_ps = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ps   = longint'($rtoi(period_ns * 500.0));
    period_ps = longint'($rtoi(period_ns * 1000.0 + 0.5));
    low_ps    = period_ps - high_ps;
    #(real'(low_ps) / 1000.0);
    forever begin
      sclk = 1'b1;
      #(real'(high_ps) / 1000.0);
      sclk = 1'b0;
      #(real'(low_ps) / 1000.0);
    end
  end

  initial begin
    longint fall_ps;
    longint slip_ps;
    fall_ps = HCLK_PHASE_PS + HCLK_HALF_PS;
    #(real'(HCLK_PHASE_PS) / 1000.0);
    forever begin
      hclk = 1'b1;
      #(real'(HCLK_HALF_PS) / 1000.0);
      hclk_fall_ps = fall_ps;
      hclk = 1'b0;
      slip_ps      = hclk_slip_ps;
      hclk_slip_ps = 0;
      #(real'(HCLK_HALF_PS + slip_ps) / 1000.0);
      fall_ps = fall_ps + 2 * HCLK_HALF_PS + slip_ps;
    end
  end

  // Rising sclk edges so far, read only away from the edges
  int unsigned cycle = 0;

  always @(posedge sclk) begin
    cycle <= cycle + 1;
  end

  // Rising sclk edges before a time, and whether one falls on it
  function automatic longint edges_before(input longint time_ps);
    if (time_ps <= low_ps) begin
      return 0;
    end
    return (time_ps - low_ps + period_ps - 1) / period_ps;
  endfunction

  function automatic bit edge_at(input longint time_ps);
    return time_ps >= low_ps && (time_ps - low_ps) % period_ps == 0;
  endfunction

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

  // Edge that takes ADC cycle n of the case
  function automatic int unsigned adc_edge(input int unsigned n);
    return segment_start + n;
  endfunction

  task automatic wait_adc_cycle(input int unsigned n);
    while (cycle < adc_edge(n)) begin
      @(negedge sclk);
    end
  endtask

  // ====================================================================
  // Stream monitor
  // ====================================================================

  bit          comparing = 0;
  bit          silent = 0;
  int          beat_index = 0;
  int          latency_max = 0;
  bit          beat_seen = 0;
  int unsigned beat_cycle = 0;

  always @(negedge sclk) begin
    logic [127:0] expected;
    int           latency;
    int unsigned  spacing;
    if ((comparing || silent) && $isunknown(m_axis_tvalid)) begin
      fail("m_axis_tvalid unknown");
    end
    if (silent && m_axis_tvalid === 1'b1) begin
      fail($sformatf("beat 0x%016h after srst_n", m_axis_tdata));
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
  // edge samples. The response and wait states are returned.
  task automatic bus_access(input logic write, input logic [11:0] address,
                            input logic [31:0] write_data, output logic [31:0] read_data,
                            output logic response, output int waits);
    ahb_hsel   = 1'b1;
    ahb_htrans = HTRANS_NONSEQ;
    ahb_hwrite = write;
    ahb_haddr  = address;
    @(negedge hclk);
    ahb_hsel   = 1'b0;
    ahb_htrans = HTRANS_IDLE;
    ahb_hwdata = write ? write_data : $urandom();
    waits      = 0;
    while (ahb_hreadyout !== 1'b1 && waits <= 2 * WAIT_LIMIT) begin
      @(negedge hclk);
      waits = waits + 1;
    end
    read_data = ahb_hrdata;
    response  = ahb_hresp;
    if (ahb_hreadyout !== 1'b1) begin
      fail($sformatf("access to 0x%03h still waiting after %0d cycles", address, waits));
    end
    @(negedge hclk);
  endtask

  // A sample-domain access that must end with OKAY within the bounds
  task automatic sample_access(input logic write, input logic [11:0] address,
                               input logic [31:0] write_data, output logic [31:0] read_data);
    logic response;
    int   waits;
    @(negedge hclk);
    bus_access(write, address, write_data, read_data, response, waits);
    if (response !== 1'b0) begin
      fail($sformatf("%s 0x%03h answered with ERROR", write ? "write" : "read", address));
    end
    if (waits < WAIT_MIN || waits > WAIT_LIMIT) begin
      fail($sformatf("%s 0x%03h with %0d wait states, not %0d to %0d", write ? "write" : "read",
                     address, waits, WAIT_MIN, WAIT_LIMIT));
    end
  endtask

  task automatic bus_check(input logic [11:0] address, input logic [31:0] expected,
                           input string what);
    logic [31:0] data;
    sample_access(1'b0, address, '0, data);
    if (data !== expected) begin
      fail($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h", what, address, data, expected));
    end
  endtask

  // An address outside the map: ERROR in two cycles, for a read and a write
  task automatic bus_refused(input logic [11:0] address);
    logic [31:0] data;
    logic        response;
    int          waits;
    for (int write = 0; write < 2; write++) begin
      @(negedge hclk);
      bus_access(1'(write), address, 32'hFFFF_FFFF, data, response, waits);
      if (response !== 1'b1 || waits != 1) begin
        fail($sformatf("%s 0x%03h: response %0d after %0d wait states, expected ERROR after 1",
                       write ? "write" : "read", address, response, waits));
      end
    end
  endtask

  // ====================================================================
  // Counters
  // ====================================================================

  // Expected counts since the last pass, NO_CHECK where unknown
  logic [31:0] expected_count [COUNTERS];

  task automatic check_counters(input string what);
    for (int k = 0; k < COUNTERS; k++) begin
      if (expected_count[k] !== NO_CHECK) begin
        bus_check(COUNTER_ADDR[k], expected_count[k], {what, " ", COUNTER_NAME[k]});
      end
    end
  endtask

  // Every counter written in turn, and after each write every counter read,
  // so that a write clearing another counter as well is seen
  task automatic counter_pass(input bit descending, input string what);
    logic [31:0] data;
    int          k;
    if (expected_count[MISSED] == 0 || expected_count[REFUSED] == 0
        || expected_count[MISSED] == expected_count[REFUSED]) begin
      fail($sformatf("%s: MISSED %0d and REFUSED %0d are not different nonzero counts", what,
                     expected_count[MISSED], expected_count[REFUSED]));
    end
    if (expected_count[FLAGGED] == 0) begin
      fail($sformatf("%s: FLAGGED is zero", what));
    end
    for (int n = 0; n < COUNTERS; n++) begin
      k = descending ? COUNTERS - 1 - n : n;
      sample_access(1'b1, COUNTER_ADDR[k], $urandom(), data);
      expected_count[k] = 32'h0;
      check_counters($sformatf("%s, after writing %s,", what, COUNTER_NAME[k]));
    end
  endtask

  // ====================================================================
  // Clears in the cycle of an event
  // ====================================================================

  // Four clears, each on its own refused frame: MISSED and REFUSED each in
  // the cycle of the event, which the counter keeps, and one cycle after
  // it, which clears it. MISSED is release 1.1's counter and shows that the
  // launch times are right.
  localparam int TRIALS = 4;

  localparam int TRIAL_COUNTER [TRIALS] = '{MISSED, MISSED, REFUSED, REFUSED};
  localparam int TRIAL_OFFSET  [TRIALS] = '{0, 1, 0, 1};

  bit trial_done [TRIALS];
  int trials_made = 0;

  // The counts of MISSED and REFUSED after a trial, which the points use:
  // the miss of the last trial on each counter, and what it left
  int cleared_at [COUNTERS];
  int cleared_to [COUNTERS];

  // Edge at which a miss is counted
  function automatic int unsigned miss_edge(input int miss);
    return adc_edge(miss_word(miss, MISS_ISSUE)) + EVENT_EDGE;
  endfunction

  // Edge at which a write takes effect when its address phase is driven at
  // the falling hclk edge at time_ps: it is launched two rising edges later
  function automatic longint write_edge(input longint time_ps);
    longint launch_ps;
    launch_ps = time_ps + 3 * HCLK_HALF_PS;
    if (edge_at(launch_ps)) begin
      return -1;
    end
    return edges_before(launch_ps) + ACCESS_EDGE;
  endfunction

  // Falling hclk edge for a write that takes effect at edge target. Its
  // launch is placed half an sclk period after the edge before it, away
  // from both sclk edges.
  function automatic longint address_for(input longint target);
    longint launch_ps;
    launch_ps = low_ps + (target - ACCESS_EDGE - 1) * period_ps + period_ps / 2;
    return launch_ps - 3 * HCLK_HALF_PS;
  endfunction

  // The first trial not yet made, on this miss. A slip set at a falling
  // hclk edge moves only the edges after the next one, so the address
  // phase must lie some hclk periods ahead.
  task automatic try_trial(input int miss);
    logic [31:0] data;
    logic        response;
    int          waits;
    longint      address_ps;
    longint      target;
    int          pick;
    int          counter;
    int unsigned event_edge;

    pick = -1;
    for (int t = 0; t < TRIALS && pick < 0; t++) begin
      if (!trial_done[t]) begin
        pick = t;
      end
    end
    if (pick < 0) begin
      return;
    end

    event_edge = miss_edge(miss);
    while (cycle + TRIAL_LEAD < event_edge) begin
      @(negedge sclk);
    end
    @(negedge hclk);

    // Phase of hclk for the write
    counter    = TRIAL_COUNTER[pick];
    target     = longint'(event_edge) + TRIAL_OFFSET[pick];
    address_ps = address_for(target);
    if (write_edge(address_ps) != target || address_ps < hclk_fall_ps + 6 * HCLK_HALF_PS) begin
      fail($sformatf("trial on miss %0d: edge %0d cannot be aimed at", miss, target));
      return;
    end
    hclk_slip_ps = (address_ps - hclk_fall_ps) % (2 * HCLK_HALF_PS);

    // Clearing write
    while (hclk_fall_ps < address_ps) begin
      @(negedge hclk);
    end
    if (hclk_fall_ps != address_ps) begin
      fail($sformatf("trial on miss %0d: falling hclk edge at %0d ps not met", miss, address_ps));
      return;
    end
    bus_access(1'b1, COUNTER_ADDR[counter], $urandom(), data, response, waits);
    if (response !== 1'b0) begin
      fail($sformatf("clearing write of %s answered with ERROR", COUNTER_NAME[counter]));
    end
    while (cycle < event_edge + 16) begin
      @(negedge sclk);
    end

    // The event is kept when the write is in its cycle, and cleared one cycle later
    cleared_at[counter] = miss;
    cleared_to[counter] = (TRIAL_OFFSET[pick] == 0) ? 1 : 0;
    bus_check(COUNTER_ADDR[counter], 32'(cleared_to[counter]),
              $sformatf("%s cleared %0d cycles after its event", COUNTER_NAME[counter],
                        TRIAL_OFFSET[pick]));
    $display("trial: %s cleared at edge %0d, event of miss %0d at edge %0d",
             COUNTER_NAME[counter], target, miss, event_edge);
    trial_done[pick] = 1;
    trials_made = trials_made + 1;
  endtask

  // MISSED and REFUSED at a point, from the last trial on them if any
  function automatic logic [31:0] after_trial(input int counter, input int point);
    int count;
    count = cleared_to[counter];
    for (int j = cleared_at[counter] + 1; j < int'(info_mem[INFO_MISSES]); j++) begin
      if (miss_word(j, MISS_ISSUE) < point_word(point, POINT_CYCLE)
          && (counter == MISSED || miss_word(j, MISS_REFUSED) != 0)) begin
        count = count + 1;
      end
    end
    return 32'(count);
  endfunction

  // ====================================================================
  // Sample-domain reset
  // ====================================================================

  // srst_n is asynchronous, so it is asserted and released off both edges.
  // Reads of REFUSED start in the first hclk cycle after it rises. The
  // first must end with ERROR, the next may, and the first one made must
  // read 0.
  task automatic reset_in_count();
    logic [31:0] data;
    logic        response;
    int          waits;
    int          refused;

    #0.211;
    srst_n = 1'b0;
    fork
      begin
        repeat (SRST_SILENT_CYCLES) @(negedge sclk);
        comparing = 0;
        silent    = 1;
      end
    join_none
    #(SRST_NS);
    srst_n = 1'b1;

    refused = 0;
    forever begin
      @(negedge hclk);
      bus_access(1'b0, COUNTER_ADDR[REFUSED], '0, data, response, waits);
      if (response === 1'b0) begin
        break;
      end
      refused = refused + 1;
      if (refused > SRST_RELEASE_ERRORS) begin
        break;
      end
    end
    if (refused == 0) begin
      fail("REFUSED read in the first cycle after srst_n made with OKAY");
    end
    if (refused > SRST_RELEASE_ERRORS) begin
      fail($sformatf("%0d reads of REFUSED after srst_n ended with ERROR", refused));
    end
    if (response === 1'b0 && data !== 32'h0) begin
      fail($sformatf("REFUSED reads 0x%08h in the first access after srst_n", data));
    end
    $display("srst_n: %0d reads with ERROR, then REFUSED reads 0x%08h", refused, data);
    for (int k = 0; k < COUNTERS; k++) begin
      expected_count[k] = 32'h0;
    end
    check_counters("after srst_n");
    bus_check(REG_CTRL, 32'h0, "CTRL after srst_n");
  endtask

  // ====================================================================
  // Run
  // ====================================================================

  task automatic finish_run();
    if (errors > ERRORS_SHOWN) begin
      $display("last: %s", last_error);
    end
    $display("beats %0d, latency at most %0d cycles, %0d trials, errors %0d", beat_index,
             latency_max, trials_made, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("case %s failed with %0d errors", case_name, errors);
    end
    $finish;
  endtask

  task automatic run_point(input int point);
    int          action;
    int unsigned start;
    action = int'(point_word(point, POINT_ACTION));
    wait_adc_cycle(point_word(point, POINT_CYCLE));
    if (action == ACTION_DESCEND || action == ACTION_ASCEND) begin
      start = cycle;
      while (beat_index < int'(point_word(point, POINT_BEATS))
             && cycle - start < info_mem[INFO_DRAIN_CYCLES]) begin
        @(negedge sclk);
      end
      if (beat_index < int'(point_word(point, POINT_BEATS))) begin
        fail($sformatf("point %0d: %0d beats of %0d after %0d cycles", point, beat_index,
                       point_word(point, POINT_BEATS), info_mem[INFO_DRAIN_CYCLES]));
      end
      repeat (QUIET_CYCLES) @(negedge sclk);
    end

    for (int k = 0; k < COUNTERS; k++) begin
      expected_count[k] = point_word(point, POINT_COUNTS + k);
    end
    for (int k = 0; k < COUNTERS; k++) begin
      if (cleared_at[k] >= 0 && expected_count[k] !== NO_CHECK) begin
        expected_count[k] = after_trial(k, point);
      end
    end
    check_counters($sformatf("point %0d", point));
    $display("point %0d at ADC cycle %0d: MISSED %0d, REFUSED %0d", point,
             point_word(point, POINT_CYCLE), expected_count[MISSED], expected_count[REFUSED]);

    if (action == ACTION_DESCEND || action == ACTION_ASCEND) begin
      counter_pass(action == ACTION_DESCEND, $sformatf("pass at point %0d", point));
      for (int k = 0; k < COUNTERS; k++) begin
        cleared_at[k] = -1;
      end
    end
    if (action == ACTION_RESET) begin
      reset_in_count();
    end
    if (action != ACTION_RESET && cycle >= adc_edge(point_word(point, POINT_NEXT))) begin
      fail($sformatf("point %0d: register accesses still going when the next burst starts",
                     point));
    end
  endtask

  initial begin
    logic [79:0] entry;
    logic [31:0] data;
    logic        response;
    int          waits;
    int          miss;

    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = "refused";
    end
    if (!$value$plusargs("cases=%s", cases_dir)) begin
      cases_dir = "tests/cases";
    end
    $display("case %s, sclk period %0.4f ns", case_name, period_ns);
    $readmemh(case_file("adc.hex"), adc_mem);
    $readmemh(case_file("expect.hex"), expect_mem);
    $readmemh(case_file("config.hex"), config_mem);
    $readmemh(case_file("info.hex"), info_mem);
    $readmemh(case_file("points.hex"), point_mem);
    $readmemh(case_file("misses.hex"), miss_mem);
    if (info_mem[INFO_EARLY] !== 32'd0) begin
      fail($sformatf("%0d frames acquired one slot early, on a quantum symbol",
                     info_mem[INFO_EARLY]));
    end
    for (int k = 0; k < COUNTERS; k++) begin
      cleared_at[k] = -1;
      cleared_to[k] = 0;
    end
    for (int t = 0; t < TRIALS; t++) begin
      trial_done[t] = 0;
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

    // Register map of release 1.2
    @(negedge hclk);
    bus_access(1'b0, REG_PARAMS, '0, data, response, waits);
    if (response !== 1'b0 || waits != 0
        || data !== {16'h0000, VERSION_VALUE, info_mem[INFO_RRC_TAPS][7:0]}) begin
      fail($sformatf("PARAMS reads 0x%08h with response %0d after %0d wait states", data,
                     response, waits));
    end
    bus_check(COUNTER_ADDR[REFUSED], 32'h0, "REFUSED after power-up");
    bus_refused(REG_BEYOND);

    // Configuration, CTRL last
    for (int k = 0; k < int'(info_mem[INFO_CONFIG_WORDS]); k++) begin
      entry = config_mem[k];
      sample_access(1'b1, entry[75:64], entry[63:32], data);
      if (entry[76]) begin
        bus_check(entry[75:64], entry[31:0], "configuration");
      end
    end
    repeat (16) @(negedge sclk);

    // Samples in the background, and the trials and points in their order
    driving = 1;
    @(negedge sclk);
    miss = 0;
    for (int point = 0; point < int'(info_mem[INFO_POINTS]); point++) begin
      while (miss < int'(info_mem[INFO_MISSES])
             && miss_word(miss, MISS_ISSUE) < point_word(point, POINT_CYCLE)) begin
        if (miss_word(miss, MISS_TRIAL) != 0 && trials_made < TRIALS) begin
          try_trial(miss);
        end
        miss = miss + 1;
      end
      run_point(point);
    end
    if (trials_made < TRIALS) begin
      fail($sformatf("only %0d of %0d clears in the cycle of an event were made", trials_made,
                     TRIALS));
    end

    @(negedge hclk);
    bus_access(1'b0, REG_PARAMS, '0, data, response, waits);
    if (response !== 1'b0 || data !== {16'h0000, VERSION_VALUE, info_mem[INFO_RRC_TAPS][7:0]}) begin
      fail($sformatf("PARAMS reads 0x%08h after srst_n", data));
    end
    while (driving) begin
      @(negedge sclk);
    end
    repeat (QUIET_CYCLES) @(negedge sclk);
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
