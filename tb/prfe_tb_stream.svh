// ----------------------------------------------------------------------
// prfe_tb_stream.svh    ADC driver and stream monitor
// ----------------------------------------------------------------------

// ======================================================================
// Cycle count
// ======================================================================

// Rising edges of sclk since time zero, read only on falling edges
int unsigned cycle = 0;

always @(posedge sclk) begin
  cycle <= cycle + 1;
end

// ======================================================================
// ADC driver
// ======================================================================

// A word is either one cycle of samples ({valid, data1, data0} in bits 24:0)
// or, with bit 31 set, a run of bits 23:0 cycles with valid low.
bit          drive_active = 0;
bit          drive_stop   = 0;
int          drive_index  = 0;
int          drive_end    = 0;
int          drive_first  = 0;
int unsigned idle_left    = 0;

// Rising edge that takes the segment's first word, and the time of its last
int unsigned segment_start  = 0;
realtime     segment_end_ns = 0.0;

// A blanked detector leaves the ADC converting its own noise of a few LSB
task automatic drive_noise();
  adc_valid = 1'b0;
  adc_data0 = 12'($signed($urandom_range(7)) - 4);
  adc_data1 = 12'($signed($urandom_range(7)) - 4);
endtask

always @(negedge sclk) begin
  logic [31:0] word;
  if (drive_active && drive_stop) begin
    drive_active = 0;
    idle_left    = 0;
  end
  if (drive_active) begin
    if (idle_left > 0) begin
      idle_left = idle_left - 1;
      drive_noise();
    end else begin
      word = adc_mem[drive_index];
      if (drive_index == drive_first) begin
        segment_start = cycle + 1;
      end
      drive_index = drive_index + 1;
      if (word[31]) begin
        idle_left = word[23:0] - 1;
        drive_noise();
      end else begin
        adc_valid = word[24];
        adc_data0 = word[11:0];
        adc_data1 = word[23:12];
      end
    end
    if (idle_left == 0 && drive_index >= drive_end) begin
      drive_active   = 0;
      segment_end_ns = $realtime;
    end
  end else begin
    drive_noise();
  end
end

// Drive words first to last - 1 and return once the last is on the pins
task automatic drive_words(input int first, input int last);
  drive_first  = first;
  drive_index  = first;
  drive_end    = last;
  idle_left    = 0;
  drive_stop   = 0;
  drive_active = (last > first);
  while (drive_active) begin
    @(negedge sclk);
  end
endtask

// Start driving in the background
task automatic drive_start(input int first, input int last);
  drive_first  = first;
  drive_index  = first;
  drive_end    = last;
  idle_left    = 0;
  drive_stop   = 0;
  drive_active = (last > first);
endtask

task automatic drive_wait_index(input int index);
  while (drive_active && drive_index < index) begin
    @(negedge sclk);
  end
endtask

// ======================================================================
// Stream monitor
// ======================================================================

// Mode of the monitor: compare beats, ignore them, or allow none
localparam int MONITOR_SILENT  = 0;
localparam int MONITOR_COMPARE = 1;
localparam int MONITOR_IGNORE  = 2;

// Nothing is judged before the power-up reset has acted
int          monitor_mode  = MONITOR_IGNORE;
int          beat_index    = 0;
int          beat_end      = 0;
int          beats_seen    = 0;
int          latency_max   = 0;
int unsigned steady_first_cycle = 0;
int unsigned steady_last_cycle  = 0;
realtime     steady_first_ns    = 0.0;
realtime     steady_last_ns     = 0.0;
int          steady_first  = -1;
int          steady_last   = -1;

// Rising edge of the last beat, for the spacing rule
bit          spacing_armed   = 0;
int unsigned last_beat_cycle = 0;
int unsigned closest_beats   = 0;

// tdata and tlast hold their last beat between beats, and reset to zero
bit          hold_check    = 0;
logic [63:0] held_tdata    = '0;
logic        held_tlast    = 1'b0;

always @(negedge sclk) begin
  logic [127:0] expected;
  int           latency;
  int unsigned  spacing;
  if (hold_check && monitor_mode != MONITOR_IGNORE && m_axis_tvalid === 1'b0
      && (m_axis_tdata !== held_tdata || m_axis_tlast !== held_tlast)) begin
    fail($sformatf("tdata 0x%016h tlast %0d between beats, held 0x%016h tlast %0d",
                   m_axis_tdata, m_axis_tlast, held_tdata, held_tlast));
    held_tdata = m_axis_tdata;
    held_tlast = m_axis_tlast;
  end
  if (m_axis_tvalid === 1'b1 && monitor_mode != MONITOR_IGNORE) begin
    spacing = (info_mem[INFO_BEAT_SPACING] > BEAT_SPACING_MIN) ? info_mem[INFO_BEAT_SPACING]
                                                               : BEAT_SPACING_MIN;
    if (spacing_armed && cycle - last_beat_cycle < spacing) begin
      fail($sformatf("beat %0d only %0d cycles after the previous, at least %0d required",
                     beat_index, cycle - last_beat_cycle, spacing));
    end
    if (spacing_armed && (closest_beats == 0 || cycle - last_beat_cycle < closest_beats)) begin
      closest_beats = cycle - last_beat_cycle;
    end
    spacing_armed   = 1;
    last_beat_cycle = cycle;
    held_tdata = m_axis_tdata;
    held_tlast = m_axis_tlast;
    beats_seen = beats_seen + 1;
    if (monitor_mode == MONITOR_SILENT) begin
      fail($sformatf("beat 0x%016h while the stream must be silent", m_axis_tdata));
    end else if (beat_index >= beat_end) begin
      fail($sformatf("unexpected beat %0d: 0x%016h", beat_index, m_axis_tdata));
    end else begin
      expected = expect_mem[beat_index];
      if (m_axis_tdata !== expected[63:0] || m_axis_tlast !== expected[64]) begin
        fail($sformatf("beat %0d: tdata 0x%016h tlast %0d, expected 0x%016h tlast %0d",
                       beat_index, m_axis_tdata, m_axis_tlast, expected[63:0], expected[64]));
      end
      latency = int'(cycle) - int'(segment_start) - int'(expected[127:96]);
      if (latency > latency_max) begin
        latency_max = latency;
      end
      if (latency < 0) begin
        fail($sformatf("beat %0d comes out %0d cycles before the sample it depends on",
                       beat_index, -latency));
      end
      if (beat_index == steady_first) begin
        steady_first_cycle = cycle;
        steady_first_ns    = $realtime;
      end
      if (beat_index == steady_last) begin
        steady_last_cycle = cycle;
        steady_last_ns    = $realtime;
      end
    end
    beat_index = beat_index + 1;
  end
end

// Compare the beats of one stretch of the expected list
task automatic monitor_expect(input int first, input int last);
  beat_index   = first;
  beat_end     = last;
  monitor_mode = MONITOR_COMPARE;
endtask

// After a sample-domain reset the outputs read zero
task automatic monitor_after_reset();
  held_tdata    = '0;
  held_tlast    = 1'b0;
  hold_check    = 1;
  spacing_armed = 0;
endtask

// Wait for every expected beat, then for a quiet stretch
task automatic monitor_drain(input int unsigned limit_cycles, input int unsigned quiet_cycles);
  int unsigned start;
  start = cycle;
  while (beat_index < beat_end && cycle - start < limit_cycles) begin
    @(negedge sclk);
  end
  if (beat_index < beat_end) begin
    fail($sformatf("beats %0d to %0d missing after %0d cycles", beat_index, beat_end - 1,
                   limit_cycles));
  end
  repeat (quiet_cycles) @(negedge sclk);
endtask
