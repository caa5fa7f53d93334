// ----------------------------------------------------------------------
// prfe_tb_runs.svh    Runs of the top-level testbench
// ----------------------------------------------------------------------

// ======================================================================
// Resets
// ======================================================================

task automatic reset_power_up();
  srst_n  = 1'b0;
  hresetn = 1'b0;
  #(SRST_MIN_NS);
  repeat (HRST_MIN_CYCLES) @(negedge hclk);
  #0.137;
  srst_n = 1'b1;
  @(negedge hclk);
  hresetn = 1'b1;
  repeat (8) @(negedge hclk);
  repeat (16) @(negedge sclk);
  monitor_mode = MONITOR_SILENT;
  monitor_after_reset();
endtask

// srst_n is asynchronous, so it is asserted and released off both clock edges
task automatic srst_pulse(input realtime length_ns);
  #0.211;
  srst_n = 1'b0;
  #(length_ns);
  srst_n = 1'b1;
endtask

// hresetn is asserted and released on falling edges of hclk
task automatic hrst_assert();
  @(negedge hclk);
  hresetn = 1'b0;
  ahb_bus_idle();
  repeat (HRST_MIN_CYCLES - 1) @(negedge hclk);
endtask

// ======================================================================
// Register access
// ======================================================================

task automatic program_config();
  logic [79:0] entry;
  logic [31:0] data;
  for (int k = 0; k < int'(info_mem[INFO_CONFIG_WORDS]); k++) begin
    entry = config_mem[k];
    ahb_write(entry[75:64], entry[63:32]);
    if (entry[76]) begin
      ahb_read(entry[75:64], data);
      if (data !== entry[31:0]) begin
        fail($sformatf("configuration 0x%03h reads 0x%08h after writing 0x%08h, expected 0x%08h",
                       entry[75:64], data, entry[63:32], entry[31:0]));
      end
    end
  end
  repeat (16) @(negedge sclk);
endtask

// Every configuration register against the values in config.hex
task automatic check_config(input string what);
  logic [79:0] entry;
  for (int k = 0; k < int'(info_mem[INFO_CONFIG_WORDS]); k++) begin
    entry = config_mem[k];
    if (entry[76]) begin
      ahb_check(entry[75:64], entry[31:0], what);
    end
  end
endtask

task automatic check_reset_values(input string what);
  logic [31:0] data;
  ahb_check(REG_ID, ID_VALUE, what);
  ahb_check(REG_PARAMS, {16'h0000, VERSION_VALUE, info_mem[INFO_RRC_TAPS][7:0]}, what);
  for (int k = 0; k < CONFIG_REGS; k++) begin
    ahb_check(CONFIG_ADDR[k], CONFIG_RESET[k] & CONFIG_MASK[k], {what, " ", CONFIG_NAME[k]});
  end
  for (int k = 0; k < COUNTERS; k++) begin
    ahb_check(COUNTER_ADDR[k], 32'h0, {what, " ", COUNTER_NAME[k]});
  end
  for (int k = 0; k < int'(info_mem[INFO_RRC_TAPS]); k++) begin
    ahb_check(REG_COEF + 12'(4 * k), 32'h0, $sformatf("%s COEF[%0d]", what, k));
  end
  ahb_read(REG_STATUS, data);
  if (data[STATUS_LOCKED] !== 1'b0) begin
    fail({what, ": STATUS.LOCKED set"});
  end
endtask

task automatic check_counters(input int base, input string what);
  for (int k = 0; k < COUNTERS; k++) begin
    if (info_mem[base + k] !== NO_CHECK) begin
      ahb_check(COUNTER_ADDR[k], info_mem[base + k], {what, " ", COUNTER_NAME[k]});
    end
  end
endtask

task automatic wait_idle(input string what);
  logic [31:0] status;
  int unsigned start;
  start = cycle;
  forever begin
    ahb_read(REG_STATUS, status);
    if (status[STATUS_IDLE] === 1'b1) begin
      break;
    end
    if (cycle - start > IDLE_ENTRY_LIMIT) begin
      fail({what, ": STATUS.IDLE still 0"});
      break;
    end
    repeat (64) @(negedge sclk);
  end
endtask

// ======================================================================
// Segments
// ======================================================================

// Drive a stretch of adc.hex and compare its stretch of expect.hex
task automatic run_segment(input int adc_first, input int adc_last,
                           input int beat_first, input int beat_last,
                           input int sent_word, input string what);
  monitor_expect(beat_first, beat_last);
  $display("%s: ADC words from cycle %0d", what, cycle);
  drive_words(adc_first, adc_last);
  monitor_drain(info_mem[INFO_DRAIN_CYCLES], QUIET_CYCLES);
  monitor_mode = MONITOR_SILENT;
  if (info_mem[sent_word] !== NO_CHECK && beat_last - beat_first != int'(info_mem[sent_word])) begin
    fail($sformatf("%s: %0d symbols expected out, %0d sent", what, beat_last - beat_first,
                   info_mem[sent_word]));
  end
endtask

task automatic print_latency();
  $display("FIGURE latency_cycles %0d", latency_max);
  if (latency_max > LATENCY_LIMIT) begin
    fail($sformatf("latency %0d cycles over %0d", latency_max, LATENCY_LIMIT));
  end
endtask

// ======================================================================
// Traffic runs
// ======================================================================

// workload, ppm_plus, ppm_minus, partial, gaps, lock, edge and preamble_echo
task automatic run_traffic(input bit measure);
  real     interval;
  realtime start;
  program_config();
  steady_first = int'(info_mem[INFO_STEADY_FIRST]);
  steady_last  = int'(info_mem[INFO_STEADY_LAST]);
  start = $realtime;
  run_segment(0, int'(info_mem[INFO_ADC_WORDS]), 0, int'(info_mem[INFO_BEATS]), INFO_SENT, test);
  check_counters(INFO_COUNTS, test);
  print_latency();

  // A frame must start on its first reference. The generator finds the
  // frames that the model, and so the block, starts on the quantum symbol
  // before it, because the correlator passes its threshold there first.
  if (info_mem[INFO_EARLY] != 0) begin
    fail($sformatf("%0d frames acquired one slot early, on a quantum symbol", info_mem[INFO_EARLY]));
  end

  // The partial load is measured over its whole bursts and gaps
  if (test == "partial") begin
    $display("FIGURE partial_start_ns %0.1f", start);
    $display("FIGURE partial_end_ns %0.1f", segment_end_ns);
  end
  if (measure && steady_last > steady_first) begin
    interval = real'(steady_last_cycle - steady_first_cycle) / real'(steady_last - steady_first);
    $display("FIGURE symbol_interval_cycles %0.3f", interval);
    $display("FIGURE load_start_ns %0.1f", steady_first_ns);
    $display("FIGURE load_end_ns %0.1f", steady_last_ns);
    if (interval > INTERVAL_LIMIT) begin
      fail($sformatf("mean output interval %0.3f cycles over %0.1f", interval, INTERVAL_LIMIT));
    end
  end
endtask

// ======================================================================
// Idle
// ======================================================================

task automatic run_idle();
  logic [31:0] status;
  logic [31:0] data;
  program_config();
  run_segment(0, int'(info_mem[INFO_ADC_WORDS]), 0, int'(info_mem[INFO_BEATS]), INFO_SENT, test);
  wait_idle("idle entry");

  // No register access in the measured stretch
  $display("FIGURE idle_start_ns %0.1f", $realtime);
  repeat (info_mem[INFO_IDLE_CYCLES]) @(negedge sclk);
  $display("FIGURE idle_end_ns %0.1f", $realtime);

  ahb_read(REG_STATUS, status);
  if (status[STATUS_IDLE] !== 1'b1) begin
    fail("STATUS.IDLE is 0 after the idle stretch");
  end
  check_counters(INFO_COUNTS, test);

  // Sample-domain accesses in idle
  ahb_write(REG_GAIN, 32'h1234_5678);
  ahb_check(REG_GAIN, 32'h1234_5678, "GAIN written in idle");
  ahb_write(REG_FRAMES, 32'h0);
  ahb_check(REG_FRAMES, 32'h0, "FRAMES cleared in idle");
  ahb_read(REG_STATUS, data);
  if (data[STATUS_IDLE] !== 1'b1) begin
    fail("STATUS.IDLE is 0 after accesses in idle");
  end
endtask

// ======================================================================
// Sample-domain reset
// ======================================================================

// Reads of CTRL from the first hclk cycle after srst_n rises. srst_n reaches
// hclk through two stages, so the first access must end with ERROR, the one
// after it may, and the next must be made with the reset value.
task automatic srst_release_reads(input string what);
  int refused;
  refused = 0;
  forever begin
    ahb_queue.delete();
    ahb_queue.push_back(ahb_make(1'b0, REG_CTRL, '0));
    ahb_run();
    if (ahb_queue[0].resp === 1'b0) begin
      break;
    end
    refused = refused + 1;
    if (refused > SRST_RELEASE_ERRORS) begin
      break;
    end
  end
  if (refused == 0) begin
    fail({what, ": access in the first cycle after srst_n made with OKAY"});
  end
  if (refused > SRST_RELEASE_ERRORS) begin
    fail($sformatf("%s: %0d accesses after srst_n ended with ERROR", what, refused));
  end
  if (ahb_queue[0].resp === 1'b0 && ahb_queue[0].rdata !== 32'h0) begin
    fail($sformatf("%s: CTRL reads 0x%08h after srst_n", what, ahb_queue[0].rdata));
  end
  ahb_write(REG_GAIN, 32'h1357_9BDF);
  ahb_check(REG_GAIN, 32'h1357_9BDF, {what, ": GAIN written after srst_n"});
  ahb_write(REG_GAIN, 32'h7000_2000);
endtask

task automatic run_sreset();
  logic [31:0] data;
  int          segment_adc;
  int          segment_beat;
  bit          write;
  segment_adc  = int'(info_mem[INFO_SEGMENT_ADC]);
  segment_beat = int'(info_mem[INFO_SEGMENT_BEAT]);

  // Reset in mid-traffic at its minimum length, the ADC still running
  program_config();
  monitor_expect(0, segment_beat);
  drive_start(0, segment_adc);
  drive_wait_index(int'(info_mem[INFO_EVENT_ADC]));
  hold_check = 0;
  fork
    srst_pulse(SRST_MIN_NS);
    begin
      repeat (SRST_SILENT_CYCLES) @(negedge sclk);
      monitor_mode = MONITOR_SILENT;
    end
    begin
      @(negedge hclk);
      ahb_read(REG_CTRL, data, 1);
      ahb_check(REG_ID, ID_VALUE, "ID during srst_n");
    end
  join
  repeat (256) @(negedge sclk);
  drive_stop = 1;
  repeat (QUIET_CYCLES) @(negedge sclk);
  monitor_after_reset();
  check_reset_values("after srst_n");

  // Accesses from the first cycle after the release
  srst_pulse(SRST_MIN_NS);
  srst_release_reads("srst_n with the bus idle");

  // srst_n from 3 cycles before to 11 cycles after the address phase of a
  // read or a write. Up to the address phase the access must meet the
  // reset, because its wait states outlast the synchronizer. One that has
  // ended before the reset is always made.
  for (int offset = -3; offset < SRESET_SWEEP; offset++) begin
    write = (offset % 2 != 0);
    ahb_queue.delete();
    ahb_queue.push_back(write ? ahb_make(1'b1, REG_GAIN, 32'h0BAD_CAFE) : ahb_make(1'b0, REG_CORR, '0));
    fork
      begin
        repeat (offset < 0 ? -offset : 0) @(negedge hclk);
        ahb_run();
      end
      begin
        repeat (offset > 0 ? offset : 0) @(negedge hclk);
        srst_pulse(SRST_MIN_NS);
      end
    join
    if (offset <= 0 && ahb_queue[0].resp !== 1'b1) begin
      fail($sformatf("access made with OKAY although srst_n fell %0d cycles before it", -offset));
    end
    if (offset >= SRESET_DONE && ahb_queue[0].resp !== 1'b0) begin
      fail($sformatf("access ended before srst_n refused (offset %0d)", offset));
    end
    if (!write && ahb_queue[0].resp === 1'b0 && ahb_queue[0].rdata !== 32'h80) begin
      fail($sformatf("CORR reads 0x%08h with srst_n at offset %0d", ahb_queue[0].rdata, offset));
    end
    repeat (4) @(negedge hclk);
    ahb_check(REG_GAIN, 32'h7000_2000, $sformatf("GAIN after srst_n at offset %0d", offset));
    ahb_check(REG_CORR, 32'h0000_0080, $sformatf("CORR after srst_n at offset %0d", offset));
  end
  check_reset_values("after srst_n in accesses");

  // Traffic resumes after reprogramming
  program_config();
  run_segment(segment_adc, int'(info_mem[INFO_ADC_WORDS]), segment_beat, int'(info_mem[INFO_BEATS]),
              INFO_SENT + 1, "after srst_n");
  check_counters(INFO_COUNTS + COUNTERS, "after srst_n");
  print_latency();

  // srst_n in idle
  wait_idle("before srst_n in idle");
  hold_check = 0;
  srst_pulse(SRST_MIN_NS);
  repeat (QUIET_CYCLES) @(negedge sclk);
  monitor_after_reset();
  check_reset_values("after srst_n in idle");
  wait_idle("after srst_n in idle");
endtask

// ======================================================================
// Fabric-domain reset
// ======================================================================

// Transfers from the first cycle after hresetn is released. One launched on
// the crossing before the reset still completes there, so these may wait longer.
task automatic hrst_release_run();
  ahb_wait_limit = ACCESS_WAIT_AFTER_HRESET;
  ahb_run(1);
  ahb_wait_limit = ACCESS_WAIT_LIMIT;
  foreach (ahb_queue[k]) begin
    if (ahb_queue[k].resp !== 1'b0) begin
      fail($sformatf("ERROR at 0x%03h in the first cycles after hresetn", ahb_queue[k].addr));
    end
  end
endtask

task automatic run_hreset();
  logic [31:0] floor;
  logic [31:0] other;
  logic [31:0] expected;
  floor = info_floor();
  other = info_mem[INFO_FLOOR_ALT];
  program_config();
  monitor_expect(0, int'(info_mem[INFO_BEATS]));
  drive_start(0, int'(info_mem[INFO_ADC_WORDS]));
  drive_wait_index(int'(info_mem[INFO_EVENT_ADC]));

  // Alone, with the bus idle, then a write and its read-back in the first cycle
  hrst_assert();
  ahb_queue.delete();
  ahb_queue.push_back(ahb_make(1'b1, REG_FLOOR, other));
  ahb_queue.push_back(ahb_make(1'b0, REG_FLOOR, '0));
  hrst_release_run();
  if (ahb_queue[1].rdata !== other) begin
    fail($sformatf("FLOOR reads 0x%08h after writing 0x%08h in the first cycle after hresetn",
                   ahb_queue[1].rdata, other));
  end
  ahb_write(REG_FLOOR, floor);
  check_config("after hresetn");

  // hresetn in each cycle of a write. The write is made when hresetn is high
  // at its address edge and at the next edge, where it is launched.
  for (int offset = 0; offset < HRESET_SWEEP; offset++) begin
    ahb_queue.delete();
    ahb_queue.push_back(ahb_make(1'b1, REG_FLOOR, other));
    fork
      ahb_run();
      begin
        repeat (offset) @(negedge hclk);
        hrst_assert();
      end
    join
    expected = (offset >= 2) ? other : floor;
    ahb_queue.delete();
    ahb_queue.push_back(ahb_make(1'b0, REG_FLOOR, '0));
    ahb_queue.push_back(ahb_make(1'b1, REG_FLOOR, floor));
    ahb_queue.push_back(ahb_make(1'b0, REG_FLOOR, '0));
    hrst_release_run();
    if (ahb_queue[0].rdata !== expected) begin
      fail($sformatf("FLOOR reads 0x%08h after hresetn at write cycle %0d, expected 0x%08h",
                     ahb_queue[0].rdata, offset, expected));
    end
    if (ahb_queue[2].rdata !== floor) begin
      fail($sformatf("FLOOR reads 0x%08h after writing 0x%08h", ahb_queue[2].rdata, floor));
    end
    check_config($sformatf("after hresetn at write cycle %0d", offset));
  end

  while (drive_active) begin
    @(negedge sclk);
  end
  monitor_drain(info_mem[INFO_DRAIN_CYCLES], QUIET_CYCLES);
  monitor_mode = MONITOR_SILENT;
  check_counters(INFO_COUNTS, test);
  print_latency();
endtask

function automatic logic [31:0] info_floor();
  logic [79:0] entry;
  for (int k = 0; k < int'(info_mem[INFO_CONFIG_WORDS]); k++) begin
    entry = config_mem[k];
    if (entry[75:64] == REG_FLOOR) begin
      return entry[63:32];
    end
  end
  return 32'h0;
endfunction

// ======================================================================
// Register map
// ======================================================================

localparam int UNMAPPED = 11;

localparam logic [11:0] UNMAPPED_ADDR [UNMAPPED] = '{
  12'h008, 12'h00C, 12'h038, 12'h03C, 12'h060,
  12'h0FC, 12'h200, 12'h400, 12'h800, 12'hFFC, 12'h0A0
};

task automatic run_regs();
  logic [31:0] data;
  logic [31:0] pattern [4] = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_A5A5, 32'h5A5A_5A5A};
  int          taps;
  taps = int'(info_mem[INFO_RRC_TAPS]);

  check_reset_values("after power-up");
  ahb_read(REG_STATUS, data);
  if (data[STATUS_IDLE] !== 1'b1) begin
    fail("STATUS.IDLE is 0 after power-up");
  end

  // Read and write
  foreach (pattern[p]) begin
    for (int k = 0; k < CONFIG_REGS; k++) begin
      ahb_write(CONFIG_ADDR[k], pattern[p] ^ 32'(k));
    end
    for (int k = 0; k < taps; k++) begin
      ahb_write(REG_COEF + 12'(4 * k), pattern[p] ^ 32'(k << 4));
    end
    for (int k = 0; k < CONFIG_REGS; k++) begin
      ahb_check(CONFIG_ADDR[k], (pattern[p] ^ 32'(k)) & CONFIG_MASK[k], CONFIG_NAME[k]);
    end
    for (int k = 0; k < taps; k++) begin
      ahb_check(REG_COEF + 12'(4 * k), (pattern[p] ^ 32'(k << 4)) & COEF_MASK,
                $sformatf("COEF[%0d]", k));
    end
  end

  // Write then read of one address in back-to-back transfers
  ahb_queue.delete();
  ahb_queue.push_back(ahb_make(1'b1, REG_GAIN, 32'h0BAD_F00D));
  ahb_queue.push_back(ahb_make(1'b0, REG_GAIN, '0));
  ahb_queue.push_back(ahb_make(1'b1, REG_GAIN, 32'h7000_2000));
  ahb_queue.push_back(ahb_make(1'b0, REG_GAIN, '0));
  ahb_run();
  if (ahb_queue[1].rdata !== 32'h0BAD_F00D || ahb_queue[3].rdata !== 32'h7000_2000) begin
    fail($sformatf("GAIN back-to-back reads 0x%08h and 0x%08h", ahb_queue[1].rdata,
                   ahb_queue[3].rdata));
  end

  // Read-only registers ignore writes
  ahb_write(REG_ID, 32'h0);
  ahb_write(REG_PARAMS, 32'h0);
  ahb_write(REG_STATUS, 32'hFFFF_FFFF);
  ahb_check(REG_ID, ID_VALUE, "ID after a write");
  ahb_check(REG_PARAMS, {16'h0000, VERSION_VALUE, info_mem[INFO_RRC_TAPS][7:0]}, "PARAMS after a write");

  // ERROR responses, without side effects
  ahb_write(REG_FLOOR, 32'h0000_1111);
  for (int k = 0; k < UNMAPPED; k++) begin
    ahb_write(UNMAPPED_ADDR[k], 32'hFFFF_FFFF, 1);
    ahb_read(UNMAPPED_ADDR[k], data, 1);
  end
  ahb_write(REG_COEF + 12'(4 * taps), 32'hFFFF_FFFF, 1);
  ahb_read(REG_COEF + 12'(4 * taps), data, 1);
  for (int offset = 1; offset < 4; offset++) begin
    ahb_write(REG_FLOOR + 12'(offset), 32'hFFFF_FFFF, 1);
    ahb_read(REG_FLOOR + 12'(offset), data, 1);
  end
  for (int size = 0; size < 8; size++) begin
    if (size == int'(HSIZE_WORD)) begin
      continue;
    end
    ahb_queue.delete();
    ahb_queue.push_back(ahb_make(1'b1, REG_FLOOR, 32'hFFFF_FFFF));
    ahb_queue.push_back(ahb_make(1'b0, REG_FLOOR, '0));
    ahb_queue[0].size = 3'(size);
    ahb_queue[1].size = 3'(size);
    ahb_run();
    if (ahb_queue[0].resp !== 1'b1 || ahb_queue[1].resp !== 1'b1) begin
      fail($sformatf("access of size %0d to FLOOR without ERROR", size));
    end
  end
  ahb_check(REG_FLOOR, 32'h0000_1111, "FLOOR after ERROR accesses");

  // IDLE and BUSY transfers and an unselected bus do nothing
  ahb_queue.delete();
  ahb_queue.push_back(ahb_make(1'b1, REG_FLOOR, 32'h0000_2222));
  ahb_queue[0].trans = HTRANS_IDLE;
  ahb_queue.push_back(ahb_make(1'b1, REG_FLOOR, 32'h0000_3333));
  ahb_queue[1].trans = HTRANS_BUSY;
  ahb_queue.push_back(ahb_make(1'b1, REG_FLOOR, 32'h0000_4444));
  ahb_queue[2].sel = 1'b0;
  ahb_queue.push_back(ahb_make(1'b0, REG_FLOOR, '0));
  ahb_run();
  for (int k = 0; k < 3; k++) begin
    if (ahb_queue[k].resp !== 1'b0 || ahb_queue[k].waits != 0) begin
      fail($sformatf("transfer %0d without NONSEQ: response %0d after %0d wait states", k,
                     ahb_queue[k].resp, ahb_queue[k].waits));
    end
  end
  if (ahb_queue[3].rdata !== 32'h0000_1111) begin
    fail($sformatf("FLOOR reads 0x%08h after IDLE, BUSY and unselected writes", ahb_queue[3].rdata));
  end

  // Counters after traffic, then cleared one at a time
  program_config();
  run_segment(0, int'(info_mem[INFO_ADC_WORDS]), 0, int'(info_mem[INFO_BEATS]), INFO_SENT, test);
  check_counters(INFO_COUNTS, "after traffic");
  for (int k = 0; k < COUNTERS; k++) begin
    ahb_write(COUNTER_ADDR[k], $urandom());
    ahb_check(COUNTER_ADDR[k], 32'h0, {COUNTER_NAME[k], " after a write"});
    for (int j = k + 1; j < COUNTERS; j++) begin
      if (info_mem[INFO_COUNTS + j] !== NO_CHECK) begin
        ahb_check(COUNTER_ADDR[j], info_mem[INFO_COUNTS + j],
                  {COUNTER_NAME[j], " after clearing ", COUNTER_NAME[k]});
      end
    end
  end
endtask

// ======================================================================
// Both resets
// ======================================================================

// The bench cannot set internal state, so the start state is whatever the
// first segment's traffic, register accesses and a random reset point leave.
bit stop_accesses = 0;

task automatic random_accesses();
  logic [31:0] data;
  while (hresetn === 1'b1 && !stop_accesses) begin
    ahb_queue.delete();
    case ($urandom_range(3))
      0: ahb_queue.push_back(ahb_make(1'b0, COUNTER_ADDR[$urandom_range(COUNTERS - 1)], '0));
      1: ahb_queue.push_back(ahb_make(1'b0, CONFIG_ADDR[$urandom_range(CONFIG_REGS - 1)], '0));
      2: ahb_queue.push_back(ahb_make(1'b1, REG_FLOOR, 32'($urandom_range(16'hFFFF))));
      default: ahb_queue.push_back(ahb_make(1'b0, REG_STATUS, '0));
    endcase
    ahb_run();
    repeat ($urandom_range(3)) @(negedge hclk);
  end
endtask

task automatic both_resets();
  fork
    srst_pulse(SRST_MIN_NS);
    hrst_assert();
  join_any
  @(negedge hclk);
  hresetn = 1'b1;
  wait fork;
endtask

task automatic run_resets_both();
  int segment_adc;
  int point;
  segment_adc = int'(info_mem[INFO_SEGMENT_ADC]);
  point = int'(info_mem[INFO_EVENT_ADC])
          + int'($urandom_range(segment_adc - 1 - int'(info_mem[INFO_EVENT_ADC])));

  // Random traffic and accesses, then both resets at their minimum length.
  // Small timing loop shifts drive the loop into its limits before the reset.
  program_config();
  ahb_write(REG_TIMING, {19'h0, 5'($urandom_range(8)), 3'b000, 5'($urandom_range(8))});
  ahb_write(REG_CORR, 32'($urandom_range(255)));
  monitor_mode = MONITOR_IGNORE;
  hold_check = 0;
  drive_start(0, segment_adc);
  fork
    random_accesses();
    begin
      drive_wait_index(point);
      $display("both resets at ADC word %0d", point);
      stop_accesses = 1;
      both_resets();
    end
  join
  drive_stop = 1;
  repeat (SRST_SILENT_CYCLES) @(negedge sclk);
  monitor_mode = MONITOR_SILENT;
  repeat (QUIET_CYCLES) @(negedge sclk);
  monitor_after_reset();
  check_reset_values("after both resets");

  // Both resets in each cycle of a write crossing
  for (int offset = 0; offset < HRESET_SWEEP; offset++) begin
    ahb_queue.delete();
    ahb_queue.push_back(ahb_make(1'b1, REG_GAIN, 32'h0BAD_CAFE));
    fork
      ahb_run();
      begin
        repeat (offset) @(negedge hclk);
        both_resets();
      end
    join
    repeat (4) @(negedge hclk);
    ahb_check(REG_GAIN, 32'h7000_2000, $sformatf("GAIN after both resets at write cycle %0d", offset));
  end
  check_reset_values("after both resets in a write");

  // Traffic from reset
  program_config();
  run_segment(segment_adc, int'(info_mem[INFO_ADC_WORDS]), int'(info_mem[INFO_SEGMENT_BEAT]),
              int'(info_mem[INFO_BEATS]), INFO_SENT + 1, "after both resets");
  check_counters(INFO_COUNTS + COUNTERS, "after both resets");
  print_latency();
endtask
