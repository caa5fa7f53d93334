// ----------------------------------------------------------------------
// prfe_regs_sample.sv    Sample-domain registers and event counters
// ----------------------------------------------------------------------

module prfe_regs_sample #(
  parameter int RRC_TAPS = 17
) (
  input  logic                   clk,
  input  logic                   rst,

  input  logic                   req,
  input  logic [9:0]             xfer_addr,
  input  logic                   xfer_write,
  input  logic [31:0]            xfer_wdata,
  output logic                   xfer_ack,
  output logic [31:0]            xfer_rdata,

  output logic                   cfg_run,
  output logic [31:0]            cfg_nco_freq,
  output logic [31:0]            cfg_frame,
  output logic [31:0]            cfg_corr,
  output logic [63:0]            cfg_preamble,
  output logic [31:0]            cfg_timing,
  output logic [31:0]            cfg_gain,
  output logic [15:0]            cfg_floor,
  output logic [RRC_TAPS*16-1:0] cfg_coef,

  input  logic                   locked,
  input  logic                   idle,
  input  logic                   ev_acquired,
  input  logic                   ev_missed,
  input  logic                   ev_refused,
  input  logic                   ev_lock_lost,
  input  logic                   ev_preamble_miss,
  input  logic                   ev_gap,
  input  logic                   ev_symbol,
  input  logic                   ev_flagged,

  output logic                   busy
);

  // ====================================================================
  // Word addresses and reset values
  // ====================================================================

  localparam logic [9:0] WORD_CTRL      = 10'h004;
  localparam logic [9:0] WORD_NCO_FREQ  = 10'h005;
  localparam logic [9:0] WORD_FRAME     = 10'h006;
  localparam logic [9:0] WORD_CORR      = 10'h007;
  localparam logic [9:0] WORD_PREAMBLE0 = 10'h008;
  localparam logic [9:0] WORD_PREAMBLE1 = 10'h009;
  localparam logic [9:0] WORD_TIMING    = 10'h00A;
  localparam logic [9:0] WORD_GAIN      = 10'h00B;
  localparam logic [9:0] WORD_FLOOR     = 10'h00C;
  localparam logic [9:0] WORD_STATUS    = 10'h00D;
  localparam logic [9:0] WORD_CNT_LO    = 10'h010;
  localparam logic [9:0] WORD_COEF_LO   = 10'h040;

  localparam int COUNTERS = 8;

  // KP = 20 and KI = 14, as the timing unit defines them. Keep this value
  // equal to the reset value in the timing unit's section.
  localparam logic [31:0] TIMING_RESET = 32'h0040_0E14;

  localparam logic [3:0]  FRAME_BLOCKS_RESET = 4'h3;
  localparam logic [3:0]  MISS_LIMIT_RESET   = 4'h2;
  localparam logic [7:0]  CORR_RESET         = 8'h80;
  localparam logic [31:0] GAIN_RESET         = 32'h7000_2000;

  // ====================================================================
  // Request handshake
  // ====================================================================

  // The request is already synchronized into sclk. The address and data
  // from hclk are held for the whole request, so they are stable when
  // captured here. The address is decoded in the next cycle and the
  // access is made in the one after.
  logic        capture;
  logic        decode;
  logic        exec;
  logic [9:0]  addr_q;
  logic        write_q;
  logic [31:0] wdata_q;

  assign capture = req && !xfer_ack && !decode && !exec;

  always_ff @(posedge clk) begin
    if (rst) begin
      decode   <= 1'b0;
      exec     <= 1'b0;
      xfer_ack <= 1'b0;
    end
    else if (capture) begin
      decode <= 1'b1;
    end
    else if (decode) begin
      decode <= 1'b0;
      exec   <= 1'b1;
    end
    else if (exec) begin
      exec     <= 1'b0;
      xfer_ack <= 1'b1;
    end
    else if (!req) begin
      xfer_ack <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      addr_q  <= xfer_addr;
      write_q <= xfer_write;
      wdata_q <= xfer_wdata;
    end
  end

  // ====================================================================
  // Write selects
  // ====================================================================

  localparam int CONFIGS = 9;

  logic [CONFIGS-1:0]  config_select_q;
  logic [COUNTERS-1:0] count_select_q;
  logic [RRC_TAPS-1:0] coef_select_q;
  logic [CONFIGS-1:0]  config_write;
  logic [COUNTERS-1:0] count_write;
  logic [RRC_TAPS-1:0] coef_write;

  always_ff @(posedge clk) begin
    if (decode) begin
      for (int k = 0; k < CONFIGS; k++) begin
        config_select_q[k] <= write_q && (addr_q == WORD_CTRL + 10'(k));
      end
      for (int k = 0; k < COUNTERS; k++) begin
        count_select_q[k] <= write_q && (addr_q == WORD_CNT_LO + 10'(k));
      end
      for (int k = 0; k < RRC_TAPS; k++) begin
        coef_select_q[k] <= write_q && (addr_q == WORD_COEF_LO + 10'(k));
      end
    end
  end

  assign config_write = exec ? config_select_q : '0;
  assign count_write  = exec ? count_select_q  : '0;
  assign coef_write   = exec ? coef_select_q   : '0;

  // ====================================================================
  // Configuration registers
  // ====================================================================

  logic        run_q;
  logic [31:0] nco_freq_q;
  logic [3:0]  frame_blocks_q;
  logic [3:0]  miss_limit_q;
  logic [7:0]  corr_q;
  logic [31:0] preamble0_q;
  logic [31:0] preamble1_q;
  logic [31:0] timing_q;
  logic [31:0] gain_q;
  logic [15:0] floor_q;
  logic [15:0] coef_q [RRC_TAPS];

  // Selects in word order from CTRL
  always_ff @(posedge clk) begin
    if (rst) begin
      run_q          <= 1'b0;
      nco_freq_q     <= 32'h0000_0000;
      frame_blocks_q <= FRAME_BLOCKS_RESET;
      miss_limit_q   <= MISS_LIMIT_RESET;
      corr_q         <= CORR_RESET;
      preamble0_q    <= 32'h0000_0000;
      preamble1_q    <= 32'h0000_0000;
      timing_q       <= TIMING_RESET;
      gain_q         <= GAIN_RESET;
      floor_q        <= 16'h0000;
    end
    else begin
      if (config_write[0]) begin
        run_q <= wdata_q[0];
      end
      if (config_write[1]) begin
        nco_freq_q <= wdata_q;
      end
      if (config_write[2]) begin
        frame_blocks_q <= wdata_q[3:0];
        miss_limit_q   <= wdata_q[11:8];
      end
      if (config_write[3]) begin
        corr_q <= wdata_q[7:0];
      end
      if (config_write[4]) begin
        preamble0_q <= wdata_q;
      end
      if (config_write[5]) begin
        preamble1_q <= wdata_q;
      end
      if (config_write[6]) begin
        timing_q <= wdata_q;
      end
      if (config_write[7]) begin
        gain_q <= wdata_q;
      end
      if (config_write[8]) begin
        floor_q <= wdata_q[15:0];
      end
    end
  end

  for (genvar k = 0; k < RRC_TAPS; k++) begin : g_coef
    always_ff @(posedge clk) begin
      if (rst) begin
        coef_q[k] <= 16'h0000;
      end
      else if (coef_write[k]) begin
        coef_q[k] <= wdata_q[15:0];
      end
    end

    assign cfg_coef[k*16 +: 16] = coef_q[k];
  end

  assign cfg_run      = run_q;
  assign cfg_nco_freq = nco_freq_q;
  assign cfg_frame    = {20'h00000, miss_limit_q, 4'h0, frame_blocks_q};
  assign cfg_corr     = {24'h000000, corr_q};
  assign cfg_preamble = {preamble1_q, preamble0_q};
  assign cfg_timing   = timing_q;
  assign cfg_gain     = gain_q;
  assign cfg_floor    = floor_q;

  // ====================================================================
  // Event counters
  // ====================================================================

  // A write clears the counter and keeps an event of the same cycle.
  // A refused frame is also a missed one, so the gate request needs no
  // term for REFUSED's event.
  logic [COUNTERS-2:0] events;
  logic [COUNTERS-1:0] counted;
  logic [31:0]         count_q [COUNTERS];

  assign events  = {ev_flagged, ev_symbol, ev_gap, ev_preamble_miss,
                    ev_lock_lost, ev_missed, ev_acquired};
  assign counted = {ev_refused, events};

  for (genvar k = 0; k < COUNTERS; k++) begin : g_count
    always_ff @(posedge clk) begin
      if (rst) begin
        count_q[k] <= 32'h0000_0000;
      end
      else if (count_write[k]) begin
        count_q[k] <= 32'(counted[k]);
      end
      else if (counted[k]) begin
        count_q[k] <= count_q[k] + 32'd1;
      end
    end
  end

  // ====================================================================
  // Read data
  // ====================================================================

  logic [31:0] read_value;

  always_comb begin
    read_value = 32'h0000_0000;
    case (addr_q)
      WORD_CTRL:      read_value = {31'h0000_0000, run_q};
      WORD_NCO_FREQ:  read_value = nco_freq_q;
      WORD_FRAME:     read_value = cfg_frame;
      WORD_CORR:      read_value = cfg_corr;
      WORD_PREAMBLE0: read_value = preamble0_q;
      WORD_PREAMBLE1: read_value = preamble1_q;
      WORD_TIMING:    read_value = timing_q;
      WORD_GAIN:      read_value = gain_q;
      WORD_FLOOR:     read_value = {16'h0000, floor_q};
      WORD_STATUS:    read_value = {30'h0000_0000, idle, locked};
      default: begin
        for (int k = 0; k < COUNTERS; k++) begin
          if (addr_q == WORD_CNT_LO + 10'(k)) begin
            read_value = count_q[k];
          end
        end
        for (int k = 0; k < RRC_TAPS; k++) begin
          if (addr_q == WORD_COEF_LO + 10'(k)) begin
            read_value = {16'h0000, coef_q[k]};
          end
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (exec && !write_q) begin
      xfer_rdata <= read_value;
    end
  end

  // ====================================================================
  // Clock request
  // ====================================================================

  assign busy = (req != xfer_ack) || decode || exec || (|events);

endmodule
