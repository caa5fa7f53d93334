// ----------------------------------------------------------------------
// tb_regs.sv    Unit testbench of the register block and clkctl
// ----------------------------------------------------------------------

`timescale 1ns / 1ps

module tb_regs;

  import prfe_pkg::*;

  localparam int RRC_TAPS = 17;

  // Wait-state bounds of a sample-domain access, from the Bus interface
  // section of the PRFE interface specification: crossing free, directly
  // after another access, and meeting a reset or a request left in flight by it
  localparam int    WAIT_LIMIT [3] = '{7, 10, 15};
  localparam string WAIT_CASE  [3] = '{"free", "after", "reset"};

  // Reset lengths under test, as the specification states them
  localparam realtime SRST_MIN   = 20.0;
  localparam int      HRESET_MIN = 1;

  // Bus settling delay after a clock edge
  localparam realtime SKEW = 0.010;

  // ====================================================================
  // Clocks
  // ====================================================================

  logic    sclk = 1'b0;
  logic    hclk = 1'b0;
  real     period_ns = 0.8;
  int      period_ps;
  realtime sclk_high;
  realtime sclk_low;
  int      sclk_start_ps;
  int      hclk_offset_ps;
  int      hclk_phase_ps;
  int      edge_grid_ps;
  bit      edges_meet;

  function automatic int gcd(int a, int b);
    while (b != 0) begin
      int r = a % b;
      a = b;
      b = r;
    end
    return a;
  endfunction

  // Both start phases are drawn from the seed, each over a whole period.
  // The halves are whole picoseconds, so the period is exact.
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps      = $rtoi(period_ns * 1000.0 + 0.5);
    sclk_high      = real'($rtoi(period_ns * 500.0)) / 1000.0;
    sclk_low       = real'(period_ps) / 1000.0 - sclk_high;
    sclk_start_ps  = $urandom_range(period_ps, 1);
    hclk_offset_ps = $urandom_range(2500, 1);

    // An hclk edge meets an sclk edge only when the phase is a multiple of
    // the step common to both clocks (100 ps at 0.8 ns, 1 ps at 0.8889 ns).
    // One seed in four is moved onto that step, because a uniform draw
    // would almost never meet it at 0.8 ns.
    edge_grid_ps = gcd(gcd(2500, period_ps), $rtoi(sclk_high * 1000.0 + 0.5));
    if ($urandom_range(3, 0) == 0) begin
      hclk_offset_ps -= ((hclk_offset_ps - sclk_start_ps) % edge_grid_ps + edge_grid_ps)
                        % edge_grid_ps;
      if (hclk_offset_ps < 1) begin
        hclk_offset_ps += 2500;
      end
    end
    hclk_phase_ps = ((hclk_offset_ps - sclk_start_ps) % period_ps + period_ps) % period_ps;
    edges_meet    = (hclk_phase_ps % edge_grid_ps) == 0;
    fork
      begin
        #(real'(sclk_start_ps) / 1000.0);
        forever begin
          sclk = 1'b1;
          #(sclk_high);
          sclk = 1'b0;
          #(sclk_low);
        end
      end
      begin
        #(real'(hclk_offset_ps) / 1000.0);
        forever begin
          hclk = 1'b1;
          #1.25;
          hclk = 1'b0;
          #1.25;
        end
      end
    join_none
  end

  // ====================================================================
  // Design under test
  // ====================================================================

  logic srst_n;
  logic hresetn;
  logic scan_en;
  logic scan_mode;

  logic busy_ddc;
  logic busy_rrc;
  logic busy_timing;
  logic busy_sync;
  logic busy_phase;
  logic busy_qbuf;
  logic busy_derot;
  logic busy_regs;

  logic gclk_ddc;
  logic gclk_rrc;
  logic gclk_timing;
  logic gclk_sync;
  logic gclk_phase;
  logic gclk_qbuf;
  logic gclk_derot;
  logic gclk_regs;

  logic srst_s;
  logic srst_h;
  logic idle;

  logic        hsel;
  logic [11:0] haddr;
  logic [1:0]  htrans;
  logic        hwrite;
  logic [2:0]  hsize;
  logic [2:0]  hburst;
  logic [3:0]  hprot;
  logic [31:0] hwdata;
  logic        hreadyout;
  logic [31:0] hrdata;
  logic        hresp;

  logic                   cfg_run;
  logic [31:0]            cfg_nco_freq;
  logic [31:0]            cfg_frame;
  logic [31:0]            cfg_corr;
  logic [63:0]            cfg_preamble;
  logic [31:0]            cfg_timing;
  logic [31:0]            cfg_gain;
  logic [15:0]            cfg_floor;
  logic [RRC_TAPS*16-1:0] cfg_coef;

  logic       locked;
  logic [7:0] events;

  prfe_clkctl u_clkctl (
    .sclk        (sclk),
    .hclk        (hclk),
    .srst_n      (srst_n),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .busy_ddc    (busy_ddc),
    .busy_rrc    (busy_rrc),
    .busy_timing (busy_timing),
    .busy_sync   (busy_sync),
    .busy_phase  (busy_phase),
    .busy_qbuf   (busy_qbuf),
    .busy_derot  (busy_derot),
    .busy_regs   (busy_regs),
    .gclk_ddc    (gclk_ddc),
    .gclk_rrc    (gclk_rrc),
    .gclk_timing (gclk_timing),
    .gclk_sync   (gclk_sync),
    .gclk_phase  (gclk_phase),
    .gclk_qbuf   (gclk_qbuf),
    .gclk_derot  (gclk_derot),
    .gclk_regs   (gclk_regs),
    .srst_s      (srst_s),
    .srst_h      (srst_h),
    .idle        (idle)
  );

  prfe_regs #(
    .RRC_TAPS (RRC_TAPS)
  ) u_regs (
    .hclk             (hclk),
    .hresetn          (hresetn),
    .srst_h           (srst_h),
    .sclk             (sclk),
    .clk_s            (gclk_regs),
    .srst_s           (srst_s),
    .ahb_hsel         (hsel),
    .ahb_haddr        (haddr),
    .ahb_htrans       (htrans),
    .ahb_hwrite       (hwrite),
    .ahb_hsize        (hsize),
    .ahb_hburst       (hburst),
    .ahb_hprot        (hprot),
    .ahb_hwdata       (hwdata),
    .ahb_hready       (hreadyout),
    .ahb_hreadyout    (hreadyout),
    .ahb_hrdata       (hrdata),
    .ahb_hresp        (hresp),
    .cfg_run          (cfg_run),
    .cfg_nco_freq     (cfg_nco_freq),
    .cfg_frame        (cfg_frame),
    .cfg_corr         (cfg_corr),
    .cfg_preamble     (cfg_preamble),
    .cfg_timing       (cfg_timing),
    .cfg_gain         (cfg_gain),
    .cfg_floor        (cfg_floor),
    .cfg_coef         (cfg_coef),
    .locked           (locked),
    .idle             (idle),
    .ev_acquired      (events[0]),
    .ev_missed        (events[1]),
    .ev_lock_lost     (events[2]),
    .ev_preamble_miss (events[3]),
    .ev_gap           (events[4]),
    .ev_symbol        (events[5]),
    .ev_flagged       (events[6]),
    .ev_refused       (events[7]),
    .busy             (busy_regs)
  );

  // ====================================================================
  // Register map
  // ====================================================================

  typedef struct {
    string       name;
    logic [9:0]  word;
    logic [31:0] reset;
    logic [31:0] mask;
    bit          counter;
  } reg_t;

  reg_t        regs [$];
  logic [31:0] shadow [int];
  int          errors = 0;
  int          checks = 0;
  int          max_waits = 0;
  int          max_case_waits [3] = '{0, 0, 0};

  function automatic void add_reg(string name, int word, logic [31:0] reset,
                                  logic [31:0] mask, bit counter);
    reg_t r;
    r.name    = name;
    r.word    = 10'(word);
    r.reset   = reset;
    r.mask    = mask;
    r.counter = counter;
    regs.push_back(r);
  endfunction

  function automatic void build_map();
    add_reg("CTRL",      'h04, 32'h0000_0000, 32'h0000_0001, 0);
    add_reg("NCO_FREQ",  'h05, 32'h0000_0000, 32'hFFFF_FFFF, 0);
    add_reg("FRAME",     'h06, 32'h0000_0203, 32'h0000_0F0F, 0);
    add_reg("CORR",      'h07, 32'h0000_0080, 32'h0000_00FF, 0);
    add_reg("PREAMBLE0", 'h08, 32'h0000_0000, 32'hFFFF_FFFF, 0);
    add_reg("PREAMBLE1", 'h09, 32'h0000_0000, 32'hFFFF_FFFF, 0);
    add_reg("TIMING",    'h0A, 32'h0040_0E14, 32'hFFFF_FFFF, 0);
    add_reg("GAIN",      'h0B, 32'h7000_2000, 32'hFFFF_FFFF, 0);
    add_reg("FLOOR",     'h0C, 32'h0000_0000, 32'h0000_FFFF, 0);
    add_reg("FRAMES",    'h10, 32'h0000_0000, 32'h0000_0000, 1);
    add_reg("MISSED",    'h11, 32'h0000_0000, 32'h0000_0000, 1);
    add_reg("LOCKLOSS",  'h12, 32'h0000_0000, 32'h0000_0000, 1);
    add_reg("PREMISS",   'h13, 32'h0000_0000, 32'h0000_0000, 1);
    add_reg("GAPS",      'h14, 32'h0000_0000, 32'h0000_0000, 1);
    add_reg("SYMBOLS",   'h15, 32'h0000_0000, 32'h0000_0000, 1);
    add_reg("FLAGGED",   'h16, 32'h0000_0000, 32'h0000_0000, 1);
    add_reg("REFUSED",   'h17, 32'h0000_0000, 32'h0000_0000, 1);
    for (int k = 0; k < RRC_TAPS; k++) begin
      add_reg($sformatf("COEF%0d", k), 'h40 + k, 32'h0000_0000, 32'h0000_FFFF, 0);
    end
  endfunction

  function automatic void shadow_reset();
    foreach (regs[i]) begin
      shadow[int'(regs[i].word)] = regs[i].reset;
    end
  endfunction

  function automatic void fail(string text);
    errors++;
    $display("BENCH FAIL %0t: %s", $realtime, text);
  endfunction

  function automatic void expect_eq(string what, logic [31:0] seen, logic [31:0] want);
    checks++;
    if (seen !== want) begin
      fail($sformatf("%s: read 0x%08x, expected 0x%08x", what, seen, want));
    end
  endfunction

  // ====================================================================
  // Configuration outputs against the shadow
  // ====================================================================

  function automatic logic [31:0] export_of(int word);
    case (word)
      'h04: return {31'h0, cfg_run};
      'h05: return cfg_nco_freq;
      'h06: return cfg_frame;
      'h07: return cfg_corr;
      'h08: return cfg_preamble[31:0];
      'h09: return cfg_preamble[63:32];
      'h0A: return cfg_timing;
      'h0B: return cfg_gain;
      'h0C: return {16'h0, cfg_floor};
      default: return {16'h0, cfg_coef[(word - 'h40)*16 +: 16]};
    endcase
  endfunction

  function automatic void check_exports(string when);
    foreach (regs[i]) begin
      if (!regs[i].counter) begin
        expect_eq($sformatf("%s export %s", when, regs[i].name),
                  export_of(int'(regs[i].word)), shadow[int'(regs[i].word)]);
      end
    end
  endfunction

  // ====================================================================
  // AHB manager
  // ====================================================================

  typedef struct {
    bit          write;
    logic [11:0] addr;
    logic [2:0]  size;
    logic [31:0] wdata;
    logic [1:0]  trans;
  } xfer_t;

  typedef struct {
    logic [31:0] rdata;
    bit          error;
    bit          error_prior;
    int          waits;
    bit          saw_srst_h;
    bit          saw_hreset;
    bit          crossing_busy;
    bit          after_hreset;
  } result_t;

  // A request launched before hresetn completes after it. The crossing
  // counts as left busy by the reset until it is seen free again.
  bit hreset_in_flight = 1'b0;

  always @(posedge hclk) begin
    if (!hresetn) begin
      hreset_in_flight <= 1'b1;
    end
    else if (u_regs.u_host.xfer_free) begin
      hreset_in_flight <= 1'b0;
    end
  end

  task automatic step();
    @(posedge hclk);
    #(SKEW);
  endtask

  task automatic drive_idle();
    hsel   <= 1'b0;
    htrans <= 2'b00;
    haddr  <= 12'(($urandom() & 32'hFFC));
    hwrite <= 1'($urandom());
    hsize  <= 3'b010;
  endtask

  task automatic drive_addr(xfer_t x);
    hsel   <= 1'b1;
    htrans <= x.trans;
    haddr  <= x.addr;
    hwrite <= x.write;
    hsize  <= x.size;
    hburst <= 3'($urandom());
    hprot  <= 4'($urandom());
  endtask

  // Pipelined: the next address phase overlaps the current data phase.
  task automatic ahb_run(input xfer_t list [$], output result_t results [$]);
    int n = list.size();
    results = {};
    drive_addr(list[0]);
    while (!hreadyout) begin
      step();
    end

    for (int i = 0; i < n; i++) begin
      result_t r;
      int      wait_case;

      r.saw_srst_h    = srst_h;
      r.saw_hreset    = !hresetn;
      r.crossing_busy = !u_regs.u_host.xfer_free;
      r.after_hreset  = hreset_in_flight;
      r.waits         = 0;
      r.error_prior   = 1'b0;
      step();

      hwdata <= list[i].wdata;
      if (i + 1 < n) begin
        drive_addr(list[i + 1]);
      end
      else begin
        drive_idle();
      end

      // An ERROR shows hresp in the last wait state only
      while (!hreadyout) begin
        if (r.error_prior) begin
          fail($sformatf("hresp high before the last wait state at 0x%03x", list[i].addr));
        end
        r.error_prior = hresp;
        r.saw_srst_h = r.saw_srst_h || srst_h;
        r.saw_hreset = r.saw_hreset || !hresetn;
        r.waits++;
        step();
      end
      r.error = hresp;
      r.rdata = hrdata;
      // hresetn cuts a response short, and the manager is reset with it
      r.saw_hreset = r.saw_hreset || !hresetn;
      if (!r.saw_hreset && r.error != r.error_prior) begin
        fail($sformatf("response at 0x%03x is not a two-cycle ERROR or an OKAY", list[i].addr));
      end

      // Wait states against the bound of their case
      if (r.saw_srst_h || r.saw_hreset || (r.after_hreset && r.crossing_busy)) begin
        wait_case = 2;
      end
      else if (r.crossing_busy) begin
        wait_case = 1;
      end
      else begin
        wait_case = 0;
      end
      if (list[i].trans[1] && r.waits > max_waits) begin
        max_waits = r.waits;
      end
      if (list[i].trans[1] && r.waits > max_case_waits[wait_case]) begin
        max_case_waits[wait_case] = r.waits;
      end
      if (r.waits > WAIT_LIMIT[wait_case]) begin
        fail($sformatf("%0d wait states at 0x%03x, %s access bound %0d", r.waits,
                       list[i].addr, WAIT_CASE[wait_case], WAIT_LIMIT[wait_case]));
      end
      results.push_back(r);
    end

    step();
  endtask

  function automatic xfer_t mk(bit write, int addr, logic [31:0] wdata = 0,
                               logic [2:0] size = 3'b010, logic [1:0] trans = 2'b10);
    xfer_t x;
    x.write = write;
    x.addr  = 12'(addr);
    x.size  = size;
    x.wdata = wdata;
    x.trans = trans;
    return x;
  endfunction

  task automatic ahb_one(xfer_t x, output result_t r);
    xfer_t   list [$];
    result_t res [$];
    list.push_back(x);
    ahb_run(list, res);
    r = res[0];
  endtask

  task automatic ahb_write(int addr, logic [31:0] data, output result_t r);
    ahb_one(mk(1, addr, data), r);
  endtask

  task automatic ahb_read(int addr, output result_t r);
    ahb_one(mk(0, addr), r);
  endtask

  task automatic write_ok(int addr, logic [31:0] data);
    result_t r;
    ahb_write(addr, data, r);
    checks++;
    if (r.error) begin
      fail($sformatf("write 0x%03x got ERROR", addr));
    end
  endtask

  task automatic read_expect(int addr, logic [31:0] want, string what);
    result_t r;
    ahb_read(addr, r);
    checks++;
    if (r.error) begin
      fail($sformatf("%s: read 0x%03x got ERROR", what, addr));
    end
    expect_eq(what, r.rdata, want);
  endtask

  task automatic expect_error(xfer_t x, string what);
    result_t r;
    ahb_one(x, r);
    checks++;
    if (!r.error || !r.error_prior || r.waits != 1) begin
      fail($sformatf("%s: no two-cycle ERROR (error %0d, prior %0d, waits %0d)",
                     what, r.error, r.error_prior, r.waits));
    end
  endtask

  // ====================================================================
  // Event sources, sample domain
  // ====================================================================

  // Each source fires with a probability of rate/256 per sclk cycle
  int          event_rate = 0;
  int          event_count [8];
  bit          event_on_capture = 1'b0;
  int          event_offset = 0;
  logic [9:0]  event_word;
  logic [7:0]  event_pulse = '0;

  // Directed events are placed around the clearing write: offset 0 is
  // the cycle before it, 1 the cycle in which it executes, 2 the one after.
  always @(posedge sclk) begin
    logic [7:0] next;
    bit         hit;
    next = '0;
    for (int k = 0; k < 8; k++) begin
      if (event_rate > 0 && ($urandom() % 256) < event_rate) begin
        next[k] = 1'b1;
      end
    end
    if (event_on_capture) begin
      case (event_offset)
        0:       hit = u_regs.u_sample.capture;
        1:       hit = u_regs.u_sample.decode;
        default: hit = u_regs.u_sample.exec;
      endcase
      if (hit && u_regs.xfer_addr == event_word) begin
        next[int'(event_word) - 'h10] = 1'b1;
      end
    end
    next = next | event_pulse;

    // A refused frame is also a missed one, as the frame gate reports it,
    // and the register block's clock request counts on that
    next[1] = next[1] || next[7];
    if (srst_s) begin
      next = '0;
    end
    events <= next;
    for (int k = 0; k < 8; k++) begin
      if (next[k]) begin
        event_count[k]++;
      end
    end
  end

  task automatic events_quiet();
    event_rate = 0;
    repeat (4) @(posedge sclk);
    #(SKEW);
  endtask

  // ====================================================================
  // Reset control
  // ====================================================================

  task automatic wait_srst_released();
    while (srst_h || srst_s) begin
      step();
    end
  endtask

  // Forked reset pulses count themselves here
  int pulses_running = 0;

  task automatic pulse_srst(realtime length);
    srst_n = 1'b0;
    #(length);
    srst_n = 1'b1;
  endtask

  task automatic wait_pulses();
    while (pulses_running > 0) begin
      step();
    end
  endtask

  // ====================================================================
  // Gate monitors
  // ====================================================================

  int gate_edges [8];
  int sclk_edges;

  always @(posedge sclk)        sclk_edges++;
  always @(posedge gclk_ddc)    gate_edges[0]++;
  always @(posedge gclk_rrc)    gate_edges[1]++;
  always @(posedge gclk_timing) gate_edges[2]++;
  always @(posedge gclk_sync)   gate_edges[3]++;
  always @(posedge gclk_phase)  gate_edges[4]++;
  always @(posedge gclk_qbuf)   gate_edges[5]++;
  always @(posedge gclk_derot)  gate_edges[6]++;
  always @(posedge gclk_regs)   gate_edges[7]++;

  // Configuration outputs may only ever hold a value that was written
  logic [31:0] allowed_gain [$];

  always @(posedge sclk) begin
    if (!srst_s && allowed_gain.size() > 0) begin
      automatic bit found = 1'b0;
      foreach (allowed_gain[i]) begin
        if (cfg_gain == allowed_gain[i]) begin
          found = 1'b1;
        end
      end
      if (!found) begin
        fail($sformatf("cfg_gain took 0x%08x, never written", cfg_gain));
      end
    end
  end

  // ====================================================================
  // Tests
  // ====================================================================

  task automatic test_reset_values(string when);
    read_expect('h000, ID_VALUE, {when, " ID"});
    read_expect('h004, {16'h0, VERSION_VALUE, 8'(RRC_TAPS)}, {when, " PARAMS"});
    foreach (regs[i]) begin
      read_expect(int'(regs[i].word) * 4, regs[i].reset, {when, " ", regs[i].name});
    end
    check_exports(when);
  endtask

  task automatic test_read_write();
    foreach (regs[i]) begin
      if (!regs[i].counter) begin
        logic [31:0] value = $urandom();
        write_ok(int'(regs[i].word) * 4, value);
        shadow[int'(regs[i].word)] = value & regs[i].mask;
      end
    end
    foreach (regs[i]) begin
      read_expect(int'(regs[i].word) * 4, shadow[int'(regs[i].word)],
                  {"read-back ", regs[i].name});
    end
    check_exports("after writes");

    // Writes to the read-only words are ignored with OKAY
    write_ok('h000, 32'hFFFF_FFFF);
    write_ok('h004, 32'hFFFF_FFFF);
    write_ok('h034, 32'hFFFF_FFFF);
    read_expect('h000, ID_VALUE, "ID after write");
    read_expect('h004, {16'h0, VERSION_VALUE, 8'(RRC_TAPS)}, "PARAMS after write");
    check_exports("after read-only writes");
  endtask

  task automatic test_errors();
    int unmapped [] = '{'h008, 'h00C, 'h038, 'h03C, 'h060, 'h0FC,
                        'h100 + 4 * RRC_TAPS, 'h1FC, 'h800, 'hFFC};
    foreach (unmapped[i]) begin
      expect_error(mk(0, unmapped[i]), $sformatf("read unmapped 0x%03x", unmapped[i]));
      expect_error(mk(1, unmapped[i], 32'hDEAD_BEEF),
                   $sformatf("write unmapped 0x%03x", unmapped[i]));
    end
    for (int size = 0; size < 8; size++) begin
      if (size != 2) begin
        expect_error(mk(0, 'h014, 0, 3'(size)), $sformatf("read size %0d", size));
        expect_error(mk(1, 'h02C, 32'h1234_5678, 3'(size)), $sformatf("write size %0d", size));
        expect_error(mk(0, 'h000, 0, 3'(size)), $sformatf("ID read size %0d", size));
      end
    end
    for (int offset = 1; offset < 4; offset++) begin
      expect_error(mk(0, 'h014 + offset), $sformatf("read misaligned +%0d", offset));
      expect_error(mk(1, 'h02C + offset, 32'h1234_5678), $sformatf("write misaligned +%0d", offset));
      expect_error(mk(0, 'h000 + offset), $sformatf("ID misaligned +%0d", offset));
    end
    check_exports("after errors");
  endtask

  task automatic test_idle_busy_transfers();
    xfer_t   list [$];
    result_t res [$];
    list = '{mk(0, 'h014, 0, 3'b010, 2'b00), mk(1, 'h02C, 32'h5555_AAAA, 3'b010, 2'b01),
             mk(0, 'h008, 0, 3'b000, 2'b00), mk(0, 'h000, 0, 3'b010, 2'b01)};
    ahb_run(list, res);
    foreach (res[i]) begin
      checks++;
      if (res[i].error || res[i].waits != 0) begin
        fail($sformatf("IDLE/BUSY transfer %0d: error %0d waits %0d", i, res[i].error, res[i].waits));
      end
    end
    check_exports("after IDLE/BUSY");
  endtask

  task automatic test_pipelined();
    xfer_t   list [$];
    result_t res [$];
    logic [31:0] value = $urandom();
    list = '{mk(1, 'h02C, value), mk(0, 'h02C), mk(0, 'h008), mk(0, 'h000),
             mk(0, 'h004), mk(1, 'h029, 0), mk(0, 'h02C), mk(1, 'h000, 0), mk(0, 'h104)};
    shadow['h0B] = value;
    ahb_run(list, res);
    checks++;
    if (res[0].error || res[1].error || !res[2].error || res[3].error || res[4].error
        || !res[5].error || res[6].error || res[7].error || res[8].error) begin
      fail("pipelined sequence: responses out of order");
    end
    expect_eq("pipelined read GAIN", res[1].rdata, value);
    expect_eq("pipelined read ID", res[3].rdata, ID_VALUE);
    expect_eq("pipelined read GAIN again", res[6].rdata, value);
    expect_eq("pipelined read COEF1", res[8].rdata, shadow['h41]);
    check_exports("after pipelined");
  endtask

  // Long pipelined runs of random transfers, checked against the shadow
  task automatic test_back_to_back();
    for (int run = 0; run < 20; run++) begin
      xfer_t       list [$];
      result_t     res [$];
      logic [31:0] want [$];
      bit          check [$];

      for (int n = 0; n < 16; n++) begin
        int   pick = $urandom_range(9, 0);
        reg_t r = regs[$urandom_range(regs.size() - 1, 0)];
        if (r.counter) begin
          r = regs[1];
        end
        if (pick < 4) begin
          logic [31:0] value = $urandom();
          list.push_back(mk(1, int'(r.word) * 4, value));
          shadow[int'(r.word)] = value & r.mask;
          want.push_back(0);
          check.push_back(0);
        end
        else if (pick < 8) begin
          list.push_back(mk(0, int'(r.word) * 4));
          want.push_back(shadow[int'(r.word)]);
          check.push_back(1);
        end
        else if (pick == 8) begin
          list.push_back(mk(0, 'h000));
          want.push_back(ID_VALUE);
          check.push_back(1);
        end
        else begin
          list.push_back(mk(0, 'h038));
          want.push_back(0);
          check.push_back(0);
        end
      end

      ahb_run(list, res);
      foreach (res[i]) begin
        checks++;
        if (res[i].error != (list[i].addr == 12'h038)) begin
          fail($sformatf("back-to-back %0d: error %0d at 0x%03x", i, res[i].error, list[i].addr));
        end
        if (check[i]) begin
          expect_eq($sformatf("back-to-back read %0d at 0x%03x", i, list[i].addr), res[i].rdata,
                    want[i]);
        end
      end
    end
    check_exports("after back-to-back");
  endtask

  task automatic test_counters();
    result_t r;

    // Free-running events, then counts
    events_quiet();
    foreach (regs[i]) begin
      if (regs[i].counter) begin
        write_ok(int'(regs[i].word) * 4, $urandom());
      end
    end
    for (int k = 0; k < 8; k++) begin
      event_count[k] = 0;
    end
    event_rate = 96;
    repeat (3000) @(posedge sclk);
    events_quiet();
    for (int k = 0; k < 8; k++) begin
      read_expect(('h10 + k) * 4, event_count[k], $sformatf("counter %0d after events", k));
    end

    // Reads while events arrive: never below the last read, never above the source
    event_rate = 128;
    for (int n = 0; n < 20; n++) begin
      int k = $urandom_range(7, 0);
      int lowest = event_count[k];
      ahb_read(('h10 + k) * 4, r);
      checks++;
      if (int'(r.rdata) < lowest || int'(r.rdata) > event_count[k]) begin
        fail($sformatf("counter %0d read %0d outside [%0d, %0d]", k, r.rdata, lowest,
                       event_count[k]));
      end
    end
    events_quiet();

    // Clearing write against an event before, in and after the clearing cycle
    for (int k = 0; k < 8; k++) begin
      for (int offset = 0; offset < 3; offset++) begin
        int want;
        write_ok(('h10 + k) * 4, 0);
        event_word       = 10'('h10 + k);
        event_offset     = offset;
        event_on_capture = 1'b1;
        write_ok(('h10 + k) * 4, $urandom());
        event_on_capture = 1'b0;
        events_quiet();
        want = (offset == 0) ? 0 : 1;
        read_expect(('h10 + k) * 4, want,
                    $sformatf("counter %0d, event at clear offset %0d", k, offset));
      end
    end

    // Wrap at 32 bits
    force u_regs.u_sample.count_q[5] = 32'hFFFF_FFFE;
    @(posedge sclk);
    #(SKEW);
    release u_regs.u_sample.count_q[5];
    event_count[5] = 0;
    event_rate = 0;
    repeat (3) begin
      event_pulse = 8'b0010_0000;
      @(posedge sclk);
      #(SKEW);
      event_pulse = 8'b0000_0000;
      @(posedge sclk);
      #(SKEW);
    end
    events_quiet();
    read_expect('h054, 32'h0000_0001, "SYMBOLS after wrap");

    foreach (regs[i]) begin
      if (regs[i].counter) begin
        write_ok(int'(regs[i].word) * 4, 0);
      end
    end
  endtask

  task automatic test_status();
    locked = 1'b1;
    {busy_ddc, busy_rrc, busy_timing, busy_sync, busy_phase, busy_qbuf, busy_derot} = '0;
    repeat (4) @(posedge sclk);
    read_expect('h034, 32'h0000_0003, "STATUS locked and idle");
    locked   = 1'b0;
    busy_phase = 1'b1;
    repeat (4) @(posedge sclk);
    read_expect('h034, 32'h0000_0000, "STATUS busy");
    busy_phase = 1'b0;
    repeat (4) @(posedge sclk);
    read_expect('h034, 32'h0000_0002, "STATUS idle");
  endtask

  // An access in idle must open the gate, complete, and let it close again
  task automatic test_idle_access();
    int edges;
    events_quiet();
    repeat (20) @(posedge sclk);
    edges = gate_edges[7];
    repeat (50) @(posedge sclk);
    checks++;
    if (gate_edges[7] != edges) begin
      fail($sformatf("regs gate ran %0d edges in idle", gate_edges[7] - edges));
    end
    write_ok('h030, 32'h0000_1234);
    shadow['h0C] = 32'h0000_1234;
    read_expect('h030, 32'h0000_1234, "FLOOR written in idle");
    repeat (20) @(posedge sclk);
    edges = gate_edges[7];
    repeat (50) @(posedge sclk);
    checks++;
    if (gate_edges[7] != edges) begin
      fail("regs gate did not close after the access");
    end
  endtask

  task automatic test_gates();
    int   start_edges [8];
    int   start;
    logic [7:0] expected [8];

    // Enable of each gate: own busy and upstream busy
    expected[0] = 8'b0000_0011;
    expected[1] = 8'b0000_0110;
    expected[2] = 8'b0000_1100;
    expected[3] = 8'b0011_1000;
    expected[4] = 8'b0101_0000;
    expected[5] = 8'b0110_0000;
    expected[6] = 8'b0111_0000;
    expected[7] = 8'b1000_0000;

    events_quiet();
    for (int source = 0; source < 7; source++) begin
      logic [6:0] busy = 7'(1 << source);
      logic [7:0] want = 8'h00;
      {busy_derot, busy_qbuf, busy_phase, busy_sync, busy_timing, busy_rrc, busy_ddc} = busy;
      @(posedge sclk);
      #(SKEW);
      start_edges = gate_edges;
      start  = sclk_edges;
      repeat (10) @(posedge sclk);
      #(SKEW);
      for (int unit = 0; unit < 8; unit++) begin
        bit open = (unit == source) || expected[source][unit];
        int edges = gate_edges[unit] - start_edges[unit];
        checks++;
        if (open && edges != sclk_edges - start) begin
          fail($sformatf("busy %0d: gate %0d passed %0d of %0d edges", source, unit, edges,
                         sclk_edges - start));
        end
        if (!open && unit != 7 && edges != 0) begin
          fail($sformatf("busy %0d: gate %0d passed %0d edges, expected none", source, unit, edges));
        end
      end
    end
    {busy_derot, busy_qbuf, busy_phase, busy_sync, busy_timing, busy_rrc, busy_ddc} = '0;

    // Test enable opens every gate
    @(posedge sclk);
    #(SKEW);
    scan_en = 1'b1;
    @(posedge sclk);
    #(SKEW);
    start_edges = gate_edges;
    start  = sclk_edges;
    repeat (10) @(posedge sclk);
    #(SKEW);
    for (int unit = 0; unit < 8; unit++) begin
      checks++;
      if (gate_edges[unit] - start_edges[unit] != sclk_edges - start) begin
        fail($sformatf("scan_en: gate %0d passed %0d edges", unit, gate_edges[unit] - start_edges[unit]));
      end
    end
    scan_en = 1'b0;

    // Test mode opens every gate too
    @(posedge sclk);
    #(SKEW);
    scan_mode = 1'b1;
    @(posedge sclk);
    #(SKEW);
    start_edges = gate_edges;
    start  = sclk_edges;
    repeat (10) @(posedge sclk);
    #(SKEW);
    for (int unit = 0; unit < 8; unit++) begin
      checks++;
      if (gate_edges[unit] - start_edges[unit] != sclk_edges - start) begin
        fail($sformatf("scan_mode: gate %0d passed %0d edges", unit, gate_edges[unit] - start_edges[unit]));
      end
    end
    scan_mode = 1'b0;
    repeat (4) step();
    shadow_reset();
  endtask

  // Every gate passes every edge while srst_s is asserted, with no busy
  task automatic test_reset_gates();
    int start_edges [8];
    int start;
    events_quiet();
    {busy_derot, busy_qbuf, busy_phase, busy_sync, busy_timing, busy_rrc, busy_ddc} = '0;
    srst_n = 1'b0;
    while (!srst_s) @(posedge sclk);
    #(SKEW);
    start_edges = gate_edges;
    start  = sclk_edges;
    repeat (12) @(posedge sclk);
    #(SKEW);
    for (int unit = 0; unit < 8; unit++) begin
      checks++;
      if (gate_edges[unit] - start_edges[unit] != sclk_edges - start) begin
        fail($sformatf("srst_s: gate %0d passed %0d of %0d edges", unit,
                       gate_edges[unit] - start_edges[unit], sclk_edges - start));
      end
    end
    checks++;
    if (idle) begin
      fail("idle asserted during reset");
    end
    srst_n = 1'b1;
    wait_srst_released();
    shadow_reset();
    repeat (4) @(posedge sclk);
    checks++;
    if (!idle) begin
      fail("idle not asserted after reset");
    end
  endtask

  // srst_n asserted in each cycle of an access to the sample domain
  task automatic test_srst_in_flight();
    for (int offset = -3; offset < 16; offset++) begin
      for (int kind = 0; kind < 2; kind++) begin
        bit          is_write = (kind == 1);
        result_t     r;
        logic [31:0] value = $urandom();
        logic [31:0] old_gain = shadow['h0B];
        realtime     delay;

        wait_srst_released();
        repeat (10) step();

        // The address phase is sampled four edges after the fork
        delay = 2.5 * real'(offset + 3) + real'($urandom_range(2499, 0)) / 1000.0;
        pulses_running++;
        fork
          begin
            #(delay);
            pulse_srst(SRST_MIN);
            pulses_running--;
          end
        join_none
        repeat (3) step();
        ahb_one(is_write ? mk(1, 'h02C, value) : mk(0, 'h02C), r);
        checks++;
        if (r.error != r.saw_srst_h) begin
          fail($sformatf("srst_n at cycle %0d, %s: error %0d, srst_h seen %0d", offset,
                         is_write ? "write" : "read", r.error, r.saw_srst_h));
        end
        if (!r.error && !is_write) begin
          expect_eq("read before srst_n", r.rdata, old_gain);
        end

        // While the reset lasts, ID answers and a sample access follows the rule
        if (srst_h) begin
          read_expect('h000, ID_VALUE, "ID during srst_n");
          ahb_one(mk(0, 'h014), r);
          checks++;
          if (r.error != r.saw_srst_h) begin
            fail($sformatf("access during srst_n: error %0d, srst_h seen %0d", r.error,
                           r.saw_srst_h));
          end
        end

        wait_pulses();
        shadow_reset();

        // First cycle after the release, as seen in hclk
        wait_srst_released();
        write_ok('h02C, value ^ 32'hFFFF_0000);
        read_expect('h02C, value ^ 32'hFFFF_0000, "first access after srst_n");
        shadow['h0B] = value ^ 32'hFFFF_0000;
        foreach (regs[i]) begin
          if (regs[i].word != 10'h0B) begin
            read_expect(int'(regs[i].word) * 4, regs[i].reset,
                        {"after srst_n in flight ", regs[i].name});
          end
        end
        check_exports("after srst_n in flight");
      end
    end
  endtask

  // hresetn asserted in each cycle of a write on the crossing
  task automatic test_hresetn_in_flight();
    for (int offset = 0; offset < 14; offset++) begin
      for (int pass = 0; pass < 2; pass++) begin
        logic [31:0] old_value  = $urandom();
        logic [31:0] new_value  = $urandom();
        logic [31:0] next_value = $urandom();
        int          length     = HRESET_MIN + (offset % 3);

        write_ok('h02C, old_value);
        repeat (10) step();
        allowed_gain = {};
        allowed_gain.push_back(old_value);
        allowed_gain.push_back(new_value);
        if (pass == 1) begin
          allowed_gain.push_back(next_value);
        end

        // Address phase at edge 0, hresetn sampled low from edge offset
        drive_addr(mk(1, 'h02C, new_value));
        if (offset == 0) begin
          hresetn <= 1'b0;
        end
        step();
        hwdata <= new_value;
        drive_idle();
        for (int i = 1; i < offset; i++) begin
          step();
        end
        if (offset > 0) begin
          hresetn <= 1'b0;
        end
        for (int i = 0; i < length; i++) begin
          step();
        end
        hresetn <= 1'b1;

        // The request is launched at edge 1, so from offset 2 on it completes
        if (pass == 0) begin
          write_ok('h028, next_value);
          read_expect('h028, next_value, "first access after hresetn");
          shadow['h0A] = next_value;
          shadow['h0B] = (offset >= 2) ? new_value : old_value;
          read_expect('h02C, shadow['h0B], $sformatf("GAIN after hresetn at cycle %0d", offset));
        end
        else begin
          write_ok('h02C, next_value);
          read_expect('h02C, next_value, $sformatf("GAIN rewritten after hresetn at cycle %0d",
                                                   offset));
          shadow['h0B] = next_value;
        end
        repeat (10) step();
        allowed_gain = {};
      end
    end
    check_exports("after hresetn tests");
  endtask

  // Both resets at their minimum length, overlapping, during traffic
  task automatic test_both_resets();
    for (int n = 0; n < 12; n++) begin
      xfer_t   list [$];
      result_t res [$];
      int      hreset_at = $urandom_range(10, 0);
      realtime srst_at = real'($urandom_range(25000, 0)) / 1000.0;

      list.push_back(mk(1, 'h014, $urandom()));
      list.push_back(mk(0, 'h02C));
      list.push_back(mk(1, 'h100, $urandom()));
      pulses_running += 2;
      fork
        begin
          #(srst_at);
          pulse_srst(SRST_MIN);
          pulses_running--;
        end
        begin
          repeat (hreset_at) step();
          hresetn <= 1'b0;
          repeat (HRESET_MIN) step();
          hresetn <= 1'b1;
          pulses_running--;
        end
      join_none
      ahb_run(list, res);
      wait_pulses();
      step();
      wait_srst_released();
      shadow_reset();
      test_reset_values("after both resets");
    end
  endtask

  // ====================================================================
  // Sequence
  // ====================================================================

  initial begin
    int    seed;
    string meet;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    wait (period_ps > 0);
    if (edges_meet) begin
      meet = ", edges meet";
    end
    $display("tb_regs: seed %0d, sclk %0.4f ns, sclk start %0d ps, hclk offset %0d ps, phase %0d ps%s",
             seed, real'(period_ps) / 1000.0, sclk_start_ps, hclk_offset_ps, hclk_phase_ps,
             meet);

    build_map();
    shadow_reset();

    srst_n      = 1'b0;
    hresetn     = 1'b0;
    scan_en     = 1'b0;
    scan_mode   = 1'b0;
    locked      = 1'b0;
    busy_ddc    = 1'b0;
    busy_rrc    = 1'b0;
    busy_timing = 1'b0;
    busy_sync   = 1'b0;
    busy_phase  = 1'b0;
    busy_qbuf   = 1'b0;
    busy_derot  = 1'b0;
    hwdata      = '0;
    hburst      = '0;
    hprot       = '0;
    drive_idle();

    // Power-up: both resets at their minimum length
    #(SRST_MIN);
    srst_n = 1'b1;
    step();
    hresetn <= 1'b1;
    wait_srst_released();
    step();

    checks++;
    if ($isunknown({hreadyout, hresp, hrdata, busy_regs, srst_s, srst_h, idle,
                    cfg_run, cfg_nco_freq, cfg_frame, cfg_corr, cfg_preamble, cfg_timing,
                    cfg_gain, cfg_floor, cfg_coef})) begin
      fail("control or configuration output unknown after reset");
    end

    test_reset_values("after power-up");
    test_read_write();
    test_errors();
    test_idle_busy_transfers();
    test_pipelined();
    test_back_to_back();
    test_status();
    test_idle_access();
    test_counters();
    test_gates();
    test_reset_gates();
    test_reset_values("after srst_n in idle");
    test_srst_in_flight();
    test_hresetn_in_flight();
    test_both_resets();

    $display("FIGURE regs_max_wait_states %0d", max_waits);
    foreach (max_case_waits[k]) begin
      $display("WAIT %s %0d bound %0d", WAIT_CASE[k], max_case_waits[k], WAIT_LIMIT[k]);
    end
    $display("%0d checks, %0d errors", checks, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #2ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
