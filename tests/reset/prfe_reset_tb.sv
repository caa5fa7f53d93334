// ----------------------------------------------------------------------
// prfe_reset_tb.sv    Unknown control outputs after power-up reset
// ----------------------------------------------------------------------

`timescale 1ns/1fs

module prfe_reset_tb #(
  parameter real SRST_NS        = 20.0,
  parameter int  HRST_CYCLES    = 1,
  parameter int  READ_DELAY     = 8,
  parameter int  WAIT_LIMIT     = 64,
  parameter int  WATCH_CYCLES   = 512,
  parameter real TIMEOUT_NS     = 5000.0
);

  localparam real SCLK_PERIOD_NS = 0.8;
  localparam real HCLK_PERIOD_NS = 2.5;

  localparam logic [11:0] STATUS_ADDR   = 12'h034;
  localparam logic [11:0] REFUSED_ADDR  = 12'h05C;
  localparam logic [1:0]  HTRANS_IDLE   = 2'b00;
  localparam logic [1:0]  HTRANS_NONSEQ = 2'b10;
  localparam logic [2:0]  HSIZE_WORD    = 3'b010;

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
  logic [2:0]  ahb_hsize = HSIZE_WORD;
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

  // Single subordinate on the bus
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
  // Clocks
  // ====================================================================

  // Start phases are drawn from the seed, so that runs with other seeds
  // see other edge orders between the two clocks.
  realtime sclk_start;
  realtime hclk_start;

  initial begin
    sclk_start = SCLK_PERIOD_NS * $urandom_range(999, 0) / 1000.0;
    hclk_start = HCLK_PERIOD_NS * $urandom_range(999, 0) / 1000.0;
    fork
      begin
        #(sclk_start);
        forever begin
          sclk = 1'b1;
          #(SCLK_PERIOD_NS / 2.0);
          sclk = 1'b0;
          #(SCLK_PERIOD_NS / 2.0);
        end
      end
      begin
        #(hclk_start);
        forever begin
          hclk = 1'b1;
          #(HCLK_PERIOD_NS / 2.0);
          hclk = 1'b0;
          #(HCLK_PERIOD_NS / 2.0);
        end
      end
    join_none
  end

  // ====================================================================
  // Output watch
  // ====================================================================

  int  problems = 0;
  bit  watch_stream = 0;
  bit  watch_bus = 0;
  bit  stream_reported = 0;
  bit  bus_reported = 0;

  task automatic problem(input string text);
    problems++;
    $error("%0.3f ns: %s", $realtime, text);
  endtask

  // Outputs are read mid-cycle, where a netlist has settled as well
  always @(negedge sclk) begin
    if (watch_stream && !stream_reported && $isunknown({m_axis_tvalid, m_axis_tlast})) begin
      problem($sformatf("stream control unknown after reset: m_axis_tvalid %b, m_axis_tlast %b",
                        m_axis_tvalid, m_axis_tlast));
      stream_reported = 1;
    end
  end

  always @(negedge hclk) begin
    if (watch_bus && !bus_reported && $isunknown({ahb_hreadyout, ahb_hresp})) begin
      problem($sformatf("bus control unknown after reset: ahb_hreadyout %b, ahb_hresp %b",
                        ahb_hreadyout, ahb_hresp));
      bus_reported = 1;
    end
  end

  // ====================================================================
  // Reset sequence
  // ====================================================================

  // The units' assertions are held off until both resets are released.
  // Their disable condition is the synchronized reset, which is unknown
  // until the synchronizer has filled, so they would fire on the first
  // edges from any start state.
  initial begin
    $assertoff(0, dut);
    wait (watch_bus && watch_stream);
    $asserton(0, dut);
  end

  // hresetn is released just after a rising edge of hclk, as AHB asks
  initial begin
    repeat (HRST_CYCLES) @(posedge hclk);
    @(negedge hclk);
    hresetn = 1'b1;
    watch_bus = 1;
  end

  initial begin
    #(SRST_NS);
    srst_n = 1'b1;
    watch_stream = 1;
  end

  // ====================================================================
  // Register reads
  // ====================================================================

  task automatic read_after_reset(input logic [11:0] address, input string name,
                                  output logic [31:0] data);
    int waits;

    // Address phase, once the bus is ready
    waits = 0;
    while (ahb_hreadyout !== 1'b1 && waits <= WAIT_LIMIT) begin
      @(negedge hclk);
      waits++;
    end
    if (ahb_hreadyout !== 1'b1) begin
      problem($sformatf("bus not ready for the %s read after %0d cycles", name, waits));
    end
    ahb_hsel   = 1'b1;
    ahb_htrans = HTRANS_NONSEQ;
    ahb_haddr  = address;
    ahb_hwrite = 1'b0;
    ahb_hsize  = HSIZE_WORD;

    // Data phase, read at the falling edge before the completing edge
    @(negedge hclk);
    ahb_hsel   = 1'b0;
    ahb_htrans = HTRANS_IDLE;
    ahb_haddr  = 12'h000;
    waits = 0;
    while (ahb_hreadyout === 1'b0 && waits < WAIT_LIMIT) begin
      @(negedge hclk);
      waits++;
    end

    data = ahb_hrdata;
    if (ahb_hreadyout !== 1'b1) begin
      problem($sformatf("%s read not ended after %0d wait states (ahb_hreadyout %b)",
                        name, waits, ahb_hreadyout));
    end
    else if (ahb_hresp !== 1'b0) begin
      problem($sformatf("%s read ended with ahb_hresp %b", name, ahb_hresp));
    end
    else if ($isunknown(ahb_hrdata)) begin
      problem($sformatf("%s read returned unknown bits: ahb_hrdata %b", name, ahb_hrdata));
    end
    else begin
      $display("%s read 0x%08h after %0d wait states", name, ahb_hrdata, waits);
    end
    @(negedge hclk);
  endtask

  // STATUS, and REFUSED, which must read a known 0
  initial begin
    logic [31:0] data;

    wait (watch_bus && watch_stream);
    repeat (READ_DELAY) @(negedge hclk);
    read_after_reset(STATUS_ADDR, "STATUS", data);
    read_after_reset(REFUSED_ADDR, "REFUSED", data);
    if (data !== 32'h0 && !$isunknown(data)) begin
      problem($sformatf("REFUSED reads 0x%08h after reset", data));
    end

    repeat (WATCH_CYCLES) @(negedge sclk);

    if (problems == 0) begin
      $display("RESET-X PASS: clock phases sclk %0.3f ns, hclk %0.3f ns, %0d sclk cycles watched",
               sclk_start, hclk_start, WATCH_CYCLES);
    end
    else begin
      $display("RESET-X FAIL: %0d problems", problems);
    end
    $finish;
  end

  initial begin
    #(TIMEOUT_NS);
    $fatal(1, "RESET-X FAIL: no verdict after %0.1f ns", TIMEOUT_NS);
  end

endmodule
