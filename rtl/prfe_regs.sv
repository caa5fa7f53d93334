// ----------------------------------------------------------------------
// prfe_regs.sv    Register block with its clock crossing
// ----------------------------------------------------------------------

module prfe_regs #(
  parameter int RRC_TAPS = 17
) (
  // Fabric domain
  input  logic                   hclk,
  input  logic                   hresetn,
  input  logic                   srst_h,

  // Sample domain
  input  logic                   sclk,
  input  logic                   clk_s,
  input  logic                   srst_s,

  // AHB-Lite subordinate
  input  logic                   ahb_hsel,
  input  logic [11:0]            ahb_haddr,
  input  logic [1:0]             ahb_htrans,
  input  logic                   ahb_hwrite,
  input  logic [2:0]             ahb_hsize,
  input  logic [2:0]             ahb_hburst,
  input  logic [3:0]             ahb_hprot,
  input  logic [31:0]            ahb_hwdata,
  input  logic                   ahb_hready,
  output logic                   ahb_hreadyout,
  output logic [31:0]            ahb_hrdata,
  output logic                   ahb_hresp,

  // Configuration
  output logic                   cfg_run,
  output logic [31:0]            cfg_nco_freq,
  output logic [31:0]            cfg_frame,
  output logic [31:0]            cfg_corr,
  output logic [63:0]            cfg_preamble,
  output logic [31:0]            cfg_timing,
  output logic [31:0]            cfg_gain,
  output logic [15:0]            cfg_floor,
  output logic [RRC_TAPS*16-1:0] cfg_coef,

  // Status and events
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

  // hburst and hprot do not change the response

  logic        xfer_req;
  logic [9:0]  xfer_addr;
  logic        xfer_write;
  logic [31:0] xfer_wdata;
  logic        xfer_ack;
  logic [31:0] xfer_rdata;
  logic        req_s;
  logic        ack_h;

  // ====================================================================
  // Fabric side
  // ====================================================================

  prfe_regs_host #(
    .RRC_TAPS (RRC_TAPS)
  ) u_host (
    .hclk          (hclk),
    .hresetn       (hresetn),
    .srst_h        (srst_h),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .xfer_req      (xfer_req),
    .xfer_addr     (xfer_addr),
    .xfer_write    (xfer_write),
    .xfer_wdata    (xfer_wdata),
    .xfer_ack      (ack_h),
    .xfer_rdata    (xfer_rdata)
  );

  // ====================================================================
  // Handshake synchronizers
  // ====================================================================

  // The request is synchronized on the free-running clock, because it is
  // what opens the gate of clk_s.
  prfe_cdc_sync u_req_sync (
    .clk (sclk),
    .d   (xfer_req),
    .q   (req_s)
  );

  prfe_cdc_sync u_ack_sync (
    .clk (hclk),
    .d   (xfer_ack),
    .q   (ack_h)
  );

  // ====================================================================
  // Sample side
  // ====================================================================

  prfe_regs_sample #(
    .RRC_TAPS (RRC_TAPS)
  ) u_sample (
    .clk              (clk_s),
    .rst              (srst_s),
    .req              (req_s),
    .xfer_addr        (xfer_addr),
    .xfer_write       (xfer_write),
    .xfer_wdata       (xfer_wdata),
    .xfer_ack         (xfer_ack),
    .xfer_rdata       (xfer_rdata),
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
    .ev_acquired      (ev_acquired),
    .ev_missed        (ev_missed),
    .ev_refused       (ev_refused),
    .ev_lock_lost     (ev_lock_lost),
    .ev_preamble_miss (ev_preamble_miss),
    .ev_gap           (ev_gap),
    .ev_symbol        (ev_symbol),
    .ev_flagged       (ev_flagged),
    .busy             (busy)
  );

endmodule
