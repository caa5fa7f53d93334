// ----------------------------------------------------------------------
// prfe_tb_regs.svh    Register map as the testbench sees it
// ----------------------------------------------------------------------

// ======================================================================
// Addresses
// ======================================================================

localparam logic [11:0] REG_ID        = 12'h000;
localparam logic [11:0] REG_PARAMS    = 12'h004;
localparam logic [11:0] REG_CTRL      = 12'h010;
localparam logic [11:0] REG_NCO_FREQ  = 12'h014;
localparam logic [11:0] REG_FRAME     = 12'h018;
localparam logic [11:0] REG_CORR      = 12'h01C;
localparam logic [11:0] REG_PREAMBLE0 = 12'h020;
localparam logic [11:0] REG_PREAMBLE1 = 12'h024;
localparam logic [11:0] REG_TIMING    = 12'h028;
localparam logic [11:0] REG_GAIN      = 12'h02C;
localparam logic [11:0] REG_FLOOR     = 12'h030;
localparam logic [11:0] REG_STATUS    = 12'h034;
localparam logic [11:0] REG_FRAMES    = 12'h040;
localparam logic [11:0] REG_MISSED    = 12'h044;
localparam logic [11:0] REG_LOCKLOSS  = 12'h048;
localparam logic [11:0] REG_PREMISS   = 12'h04C;
localparam logic [11:0] REG_GAPS      = 12'h050;
localparam logic [11:0] REG_SYMBOLS   = 12'h054;
localparam logic [11:0] REG_FLAGGED   = 12'h058;
localparam logic [11:0] REG_COEF      = 12'h100;

localparam logic [31:0] ID_VALUE      = 32'h5052_4645;
localparam logic [7:0]  VERSION_VALUE = 8'h02;

localparam int STATUS_LOCKED = 0;
localparam int STATUS_IDLE   = 1;

// ======================================================================
// Configuration registers
// ======================================================================

localparam int CONFIG_REGS = 9;

localparam logic [11:0] CONFIG_ADDR [CONFIG_REGS] = '{
  REG_CTRL,      REG_NCO_FREQ,  REG_FRAME,
  REG_CORR,      REG_PREAMBLE0, REG_PREAMBLE1,
  REG_TIMING,    REG_GAIN,      REG_FLOOR
};

localparam string CONFIG_NAME [CONFIG_REGS] = '{
  "CTRL",   "NCO_FREQ",  "FRAME",
  "CORR",   "PREAMBLE0", "PREAMBLE1",
  "TIMING", "GAIN",      "FLOOR"
};

localparam logic [31:0] CONFIG_RESET [CONFIG_REGS] = '{
  32'h0000_0000, 32'h0000_0000, 32'h0000_0203,
  32'h0000_0080, 32'h0000_0000, 32'h0000_0000,
  TIMING_RESET,  32'h7000_2000, 32'h0000_0000
};

// Bits that hold a value; the others read as zero
localparam logic [31:0] CONFIG_MASK [CONFIG_REGS] = '{
  32'h0000_0001, 32'hFFFF_FFFF, 32'h0000_0F0F,
  32'h0000_00FF, 32'hFFFF_FFFF, 32'hFFFF_FFFF,
  TIMING_MASK,   32'hFFFF_FFFF, 32'h0000_FFFF
};

localparam logic [31:0] COEF_MASK = 32'h0000_FFFF;

// ======================================================================
// Counters
// ======================================================================

localparam int COUNTERS = 7;

localparam logic [11:0] COUNTER_ADDR [COUNTERS] = '{
  REG_FRAMES, REG_MISSED,  REG_LOCKLOSS, REG_PREMISS,
  REG_GAPS,   REG_SYMBOLS, REG_FLAGGED
};

localparam string COUNTER_NAME [COUNTERS] = '{
  "FRAMES", "MISSED",  "LOCKLOSS", "PREMISS",
  "GAPS",   "SYMBOLS", "FLAGGED"
};
