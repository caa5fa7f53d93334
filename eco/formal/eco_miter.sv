// ----------------------------------------------------------------------
// eco_miter.sv    Release 1.1 and 1.2 register block and frame gate
// ----------------------------------------------------------------------

`define SAME(path) (u_r11.path == u_r12.path)

// ======================================================================
// Release 1.1 copy
// ======================================================================

module eco_miter_r11 (
  input  logic         sclk,
  input  logic         hclk,
  input  logic         srst_n,
  input  logic         hresetn,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [6:0]   busy_other,

  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [2:0]   ahb_hburst,
  input  logic [3:0]   ahb_hprot,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,

  input  logic         step_gate,
  input  logic         step_found,
  input  logic         step_peak,
  input  logic         step_rok,
  input  logic         step_cut,
  input  logic         step_reach,
  input  logic         step_eos,
  input  logic [31:0]  symbol,
  input  logic [31:0]  gate_frame,
  input  logic [63:0]  gate_preamble,
  input  logic         fwd_free,

  input  logic         status_locked,
  input  logic         status_idle,
  input  logic         ev_symbol,
  input  logic         ev_flagged,

  output logic [7:0]   gclk,
  output logic [472:0] outputs,
  output logic [31:0]  hrdata,
  output logic [46:0]  gate_data
);

  logic        srst_s;
  logic        srst_h;
  logic        idle;
  logic        busy_sync;
  logic        busy_regs;
  logic        busy_gate;

  logic        hreadyout;
  logic        hresp;
  logic        cfg_run;
  logic [31:0] cfg_nco_freq;
  logic [31:0] cfg_frame;
  logic [31:0] cfg_corr;
  logic [63:0] cfg_preamble;
  logic [31:0] cfg_timing;
  logic [31:0] cfg_gain;
  logic [15:0] cfg_floor;
  logic [207:0] cfg_coef;

  logic        ref_valid;
  logic        ref_acq;
  logic        ref_first;
  logic        ref_preamble;
  logic [11:0] ref_frame;
  logic        qsym_valid;
  logic [15:0] out_i;
  logic [15:0] out_q;
  logic        frame_end;
  logic        locked;
  logic        ev_acquired;
  logic        ev_missed;
  logic        ev_lock_lost;
  logic        ev_preamble_miss;
  logic        ev_gap;

  assign busy_sync = busy_other[3] || busy_gate;

  prfe_clkctl_r11 u_clkctl (
    .sclk        (sclk),
    .hclk        (hclk),
    .srst_n      (srst_n),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .busy_ddc    (busy_other[0]),
    .busy_rrc    (busy_other[1]),
    .busy_timing (busy_other[2]),
    .busy_sync   (busy_sync),
    .busy_phase  (busy_other[4]),
    .busy_qbuf   (busy_other[5]),
    .busy_derot  (busy_other[6]),
    .busy_regs   (busy_regs),
    .gclk_ddc    (gclk[0]),
    .gclk_rrc    (gclk[1]),
    .gclk_timing (gclk[2]),
    .gclk_sync   (gclk[3]),
    .gclk_phase  (gclk[4]),
    .gclk_qbuf   (gclk[5]),
    .gclk_derot  (gclk[6]),
    .gclk_regs   (gclk[7]),
    .srst_s      (srst_s),
    .srst_h      (srst_h),
    .idle        (idle)
  );

  prfe_sync_gate_r11 u_gate (
    .clk              (gclk[3]),
    .rst              (srst_s),
    .step_gate        (step_gate),
    .step_found       (step_found),
    .step_peak        (step_peak),
    .step_rok         (step_rok),
    .step_cut         (step_cut),
    .step_reach       (step_reach),
    .step_eos         (step_eos),
    .symbol           (symbol),
    .cfg_frame        (gate_frame),
    .cfg_preamble     (gate_preamble),
    .fwd_free         (fwd_free),
    .ref_valid        (ref_valid),
    .ref_acq          (ref_acq),
    .ref_first        (ref_first),
    .ref_preamble     (ref_preamble),
    .ref_frame        (ref_frame),
    .qsym_valid       (qsym_valid),
    .out_i            (out_i),
    .out_q            (out_q),
    .frame_end        (frame_end),
    .locked           (locked),
    .ev_acquired      (ev_acquired),
    .ev_missed        (ev_missed),
    .ev_lock_lost     (ev_lock_lost),
    .ev_preamble_miss (ev_preamble_miss),
    .ev_gap           (ev_gap),
    .busy             (busy_gate)
  );

  prfe_regs_r11 #(
    .RRC_TAPS (13)
  ) u_regs (
    .hclk             (hclk),
    .hresetn          (hresetn),
    .srst_h           (srst_h),
    .sclk             (sclk),
    .clk_s            (gclk[7]),
    .srst_s           (srst_s),
    .ahb_hsel         (ahb_hsel),
    .ahb_haddr        (ahb_haddr),
    .ahb_htrans       (ahb_htrans),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_hsize        (ahb_hsize),
    .ahb_hburst       (ahb_hburst),
    .ahb_hprot        (ahb_hprot),
    .ahb_hwdata       (ahb_hwdata),
    .ahb_hready       (ahb_hready),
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
    .locked           (status_locked),
    .idle             (status_idle),
    .ev_acquired      (ev_acquired),
    .ev_missed        (ev_missed),
    .ev_lock_lost     (ev_lock_lost),
    .ev_preamble_miss (ev_preamble_miss),
    .ev_gap           (ev_gap),
    .ev_symbol        (ev_symbol),
    .ev_flagged       (ev_flagged),
    .busy             (busy_regs)
  );

  assign outputs = {gclk, srst_s, srst_h, idle,
                    hreadyout, hresp,
                    cfg_run, cfg_nco_freq, cfg_frame, cfg_corr, cfg_preamble,
                    cfg_timing, cfg_gain, cfg_floor, cfg_coef, busy_regs,
                    ref_valid, qsym_valid, frame_end, locked,
                    ev_acquired, ev_missed, ev_lock_lost, ev_preamble_miss, ev_gap,
                    busy_gate};

  assign gate_data = {ref_acq, ref_first, ref_preamble, ref_frame, out_i, out_q};

endmodule

// ======================================================================
// Release 1.2 copy
// ======================================================================

module eco_miter_r12 (
  input  logic         sclk,
  input  logic         hclk,
  input  logic         srst_n,
  input  logic         hresetn,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [6:0]   busy_other,

  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [2:0]   ahb_hburst,
  input  logic [3:0]   ahb_hprot,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,

  input  logic         step_gate,
  input  logic         step_found,
  input  logic         step_peak,
  input  logic         step_rok,
  input  logic         step_cut,
  input  logic         step_reach,
  input  logic         step_eos,
  input  logic [31:0]  symbol,
  input  logic [31:0]  gate_frame,
  input  logic [63:0]  gate_preamble,
  input  logic         fwd_free,

  input  logic         status_locked,
  input  logic         status_idle,
  input  logic         ev_symbol,
  input  logic         ev_flagged,

  output logic [7:0]   gclk,
  output logic [472:0] outputs,
  output logic [31:0]  hrdata,
  output logic [46:0]  gate_data,
  output logic         ev_refused
);

  logic        srst_s;
  logic        srst_h;
  logic        idle;
  logic        busy_sync;
  logic        busy_regs;
  logic        busy_gate;

  logic        hreadyout;
  logic        hresp;
  logic        cfg_run;
  logic [31:0] cfg_nco_freq;
  logic [31:0] cfg_frame;
  logic [31:0] cfg_corr;
  logic [63:0] cfg_preamble;
  logic [31:0] cfg_timing;
  logic [31:0] cfg_gain;
  logic [15:0] cfg_floor;
  logic [207:0] cfg_coef;

  logic        ref_valid;
  logic        ref_acq;
  logic        ref_first;
  logic        ref_preamble;
  logic [11:0] ref_frame;
  logic        qsym_valid;
  logic [15:0] out_i;
  logic [15:0] out_q;
  logic        frame_end;
  logic        locked;
  logic        ev_acquired;
  logic        ev_missed;
  logic        ev_lock_lost;
  logic        ev_preamble_miss;
  logic        ev_gap;

  assign busy_sync = busy_other[3] || busy_gate;

  prfe_clkctl u_clkctl (
    .sclk        (sclk),
    .hclk        (hclk),
    .srst_n      (srst_n),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .busy_ddc    (busy_other[0]),
    .busy_rrc    (busy_other[1]),
    .busy_timing (busy_other[2]),
    .busy_sync   (busy_sync),
    .busy_phase  (busy_other[4]),
    .busy_qbuf   (busy_other[5]),
    .busy_derot  (busy_other[6]),
    .busy_regs   (busy_regs),
    .gclk_ddc    (gclk[0]),
    .gclk_rrc    (gclk[1]),
    .gclk_timing (gclk[2]),
    .gclk_sync   (gclk[3]),
    .gclk_phase  (gclk[4]),
    .gclk_qbuf   (gclk[5]),
    .gclk_derot  (gclk[6]),
    .gclk_regs   (gclk[7]),
    .srst_s      (srst_s),
    .srst_h      (srst_h),
    .idle        (idle)
  );

  prfe_sync_gate u_gate (
    .clk              (gclk[3]),
    .rst              (srst_s),
    .step_gate        (step_gate),
    .step_found       (step_found),
    .step_peak        (step_peak),
    .step_rok         (step_rok),
    .step_cut         (step_cut),
    .step_reach       (step_reach),
    .step_eos         (step_eos),
    .symbol           (symbol),
    .cfg_frame        (gate_frame),
    .cfg_preamble     (gate_preamble),
    .fwd_free         (fwd_free),
    .ref_valid        (ref_valid),
    .ref_acq          (ref_acq),
    .ref_first        (ref_first),
    .ref_preamble     (ref_preamble),
    .ref_frame        (ref_frame),
    .qsym_valid       (qsym_valid),
    .out_i            (out_i),
    .out_q            (out_q),
    .frame_end        (frame_end),
    .locked           (locked),
    .ev_acquired      (ev_acquired),
    .ev_missed        (ev_missed),
    .ev_refused       (ev_refused),
    .ev_lock_lost     (ev_lock_lost),
    .ev_preamble_miss (ev_preamble_miss),
    .ev_gap           (ev_gap),
    .busy             (busy_gate)
  );

  prfe_regs #(
    .RRC_TAPS (13)
  ) u_regs (
    .hclk             (hclk),
    .hresetn          (hresetn),
    .srst_h           (srst_h),
    .sclk             (sclk),
    .clk_s            (gclk[7]),
    .srst_s           (srst_s),
    .ahb_hsel         (ahb_hsel),
    .ahb_haddr        (ahb_haddr),
    .ahb_htrans       (ahb_htrans),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_hsize        (ahb_hsize),
    .ahb_hburst       (ahb_hburst),
    .ahb_hprot        (ahb_hprot),
    .ahb_hwdata       (ahb_hwdata),
    .ahb_hready       (ahb_hready),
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
    .locked           (status_locked),
    .idle             (status_idle),
    .ev_acquired      (ev_acquired),
    .ev_missed        (ev_missed),
    .ev_refused       (ev_refused),
    .ev_lock_lost     (ev_lock_lost),
    .ev_preamble_miss (ev_preamble_miss),
    .ev_gap           (ev_gap),
    .ev_symbol        (ev_symbol),
    .ev_flagged       (ev_flagged),
    .busy             (busy_regs)
  );

  assign outputs = {gclk, srst_s, srst_h, idle,
                    hreadyout, hresp,
                    cfg_run, cfg_nco_freq, cfg_frame, cfg_corr, cfg_preamble,
                    cfg_timing, cfg_gain, cfg_floor, cfg_coef, busy_regs,
                    ref_valid, qsym_valid, frame_end, locked,
                    ev_acquired, ev_missed, ev_lock_lost, ev_preamble_miss, ev_gap,
                    busy_gate};

  assign gate_data = {ref_acq, ref_first, ref_preamble, ref_frame, out_i, out_q};

endmodule

// ======================================================================
// Miter
// ======================================================================

module eco_miter (
  input  logic         sclk,
  input  logic         hclk,
  input  logic         start,
  input  logic         srst_n,
  input  logic         hresetn,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [6:0]   busy_other,

  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [2:0]   ahb_hburst,
  input  logic [3:0]   ahb_hprot,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,

  input  logic         step_gate,
  input  logic         step_found,
  input  logic         step_peak,
  input  logic         step_rok,
  input  logic         step_cut,
  input  logic         step_reach,
  input  logic         step_eos,
  input  logic [31:0]  symbol,
  input  logic [31:0]  gate_frame,
  input  logic [63:0]  gate_preamble,
  input  logic         fwd_free,

  input  logic         status_locked,
  input  logic         status_idle,
  input  logic         ev_symbol,
  input  logic         ev_flagged,

  output logic [472:0] outputs_r11,
  output logic [472:0] outputs_r12,
  output logic [31:0]  hrdata_r11,
  output logic [31:0]  hrdata_r12,
  output logic [31:0]  hrdata_compared,
  output logic [46:0]  gate_data_r11,
  output logic [46:0]  gate_data_r12,
  output logic         gate_data_loaded,
  output logic [2:0]   refused_check,
  output logic [31:0]  refused_count,
  output logic [12:0]  invariant,
  output logic [3:0]   refused_invariant
);

  localparam logic [9:0] WORD_STATUS  = 10'h00D;
  localparam logic [9:0] WORD_REFUSED = 10'h017;

  // Host states of prfe_regs_host
  localparam logic [1:0] ST_READY  = 2'd0;
  localparam logic [1:0] ST_WAIT   = 2'd1;
  localparam logic [1:0] ST_ERROR2 = 2'd3;

  // ====================================================================
  // Address seen by release 1.1
  // ====================================================================

  // Release 1.1 answers ERROR at 0x05C, so its copy is given STATUS
  // (0x034) instead. STATUS is the only sample-side word that a write
  // leaves unchanged, so release 1.1 then takes the same path and wait
  // states, and only the read data differs.
  function automatic logic [9:0] released_word(input logic [9:0] word);
    return (word == WORD_REFUSED) ? WORD_STATUS : word;
  endfunction

  logic [11:0] haddr_r11;

  assign haddr_r11 = {released_word(ahb_haddr[11:2]), ahb_haddr[1:0]};

  // ====================================================================
  // Copies
  // ====================================================================

  logic [7:0] gclk_r11;
  logic [7:0] gclk_r12;
  logic       ev_refused;

  eco_miter_r11 u_r11 (
    .sclk          (sclk),
    .hclk          (hclk),
    .srst_n        (srst_n),
    .hresetn       (hresetn),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .busy_other    (busy_other),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (haddr_r11),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .step_gate     (step_gate),
    .step_found    (step_found),
    .step_peak     (step_peak),
    .step_rok      (step_rok),
    .step_cut      (step_cut),
    .step_reach    (step_reach),
    .step_eos      (step_eos),
    .symbol        (symbol),
    .gate_frame    (gate_frame),
    .gate_preamble (gate_preamble),
    .fwd_free      (fwd_free),
    .status_locked (status_locked),
    .status_idle   (status_idle),
    .ev_symbol     (ev_symbol),
    .ev_flagged    (ev_flagged),
    .gclk          (gclk_r11),
    .outputs       (outputs_r11),
    .hrdata        (hrdata_r11),
    .gate_data     (gate_data_r11)
  );

  eco_miter_r12 u_r12 (
    .sclk          (sclk),
    .hclk          (hclk),
    .srst_n        (srst_n),
    .hresetn       (hresetn),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .busy_other    (busy_other),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .step_gate     (step_gate),
    .step_found    (step_found),
    .step_peak     (step_peak),
    .step_rok      (step_rok),
    .step_cut      (step_cut),
    .step_reach    (step_reach),
    .step_eos      (step_eos),
    .symbol        (symbol),
    .gate_frame    (gate_frame),
    .gate_preamble (gate_preamble),
    .fwd_free      (fwd_free),
    .status_locked (status_locked),
    .status_idle   (status_idle),
    .ev_symbol     (ev_symbol),
    .ev_flagged    (ev_flagged),
    .gclk          (gclk_r12),
    .outputs       (outputs_r12),
    .hrdata        (hrdata_r12),
    .gate_data     (gate_data_r12),
    .ev_refused    (ev_refused)
  );

  // ====================================================================
  // Read data tags
  // ====================================================================

  // The tags follow the read data from its source to ahb_hrdata. A
  // sample-side read of word 0x017 (REFUSED, or STATUS in release 1.1)
  // tags xfer_rdata, the host copies that tag when it loads hrdata_q, and
  // a read of PARAMS tags hrdata_q by itself. Load conditions are taken
  // from the release 1.1 copy.
  localparam logic [1:0] TAG_NONE    = 2'd0;
  localparam logic [1:0] TAG_PARAMS  = 2'd1;
  localparam logic [1:0] TAG_REFUSED = 2'd2;

  logic       rdata_tag;
  logic [1:0] hrdata_tag;

  // xfer_rdata has no reset, so it stays tagged until the first read
  always_ff @(posedge gclk_r11[7]) begin
    if (start) begin
      rdata_tag <= 1'b1;
    end
    else if (u_r11.u_regs.u_sample.exec && !u_r11.u_regs.u_sample.write_q) begin
      rdata_tag <= (u_r12.u_regs.u_sample.addr_q == WORD_REFUSED);
    end
  end

  logic [1:0] host_state;

  assign host_state = u_r11.u_regs.u_host.state;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      hrdata_tag <= TAG_NONE;
    end
    else if ((host_state == ST_READY || host_state == ST_ERROR2)
             && u_r11.u_regs.u_host.start && !u_r11.u_regs.u_host.bad
             && !u_r11.u_regs.u_host.hit_sample && !ahb_hwrite) begin
      hrdata_tag <= u_r11.u_regs.u_host.hit_params ? TAG_PARAMS : TAG_NONE;
    end
    else if (host_state == ST_WAIT && !u_r11.u_regs.u_host.srst_h
             && u_r11.u_regs.u_host.done && !u_r11.u_regs.u_host.pend_write) begin
      hrdata_tag <= rdata_tag ? TAG_REFUSED : TAG_NONE;
    end
  end

  // PARAMS differs in VERSION (bits 15:8) only
  always_comb begin
    case (hrdata_tag)
      TAG_NONE:   hrdata_compared = 32'hFFFF_FFFF;
      TAG_PARAMS: hrdata_compared = 32'hFFFF_00FF;
      default:    hrdata_compared = 32'h0000_0000;
    endcase
  end

  // ====================================================================
  // Gate output data
  // ====================================================================

  // out_i, out_q and the ref_* fields have no reset, so they are
  // compared from their first load after the initial reset on.
  always_ff @(posedge gclk_r11[3]) begin
    if (start) begin
      gate_data_loaded <= 1'b0;
    end
    else if (u_r11.u_gate.gate_ref || u_r11.u_gate.gate_quantum) begin
      gate_data_loaded <= 1'b1;
    end
  end

  // ====================================================================
  // New event and count
  // ====================================================================

  // Reference for REFUSED, from release 1.1's own frame decision: a
  // missed frame with the cut hold nonzero, registered twice like the
  // missed-frame event. The count runs on the free sample clock, so it
  // also shows that the regs clock gate never drops an event or a clear.
  logic        gate_refused_model;
  logic        ev_refused_model;
  logic [31:0] refused_model;
  logic        refused_clear;

  always_ff @(posedge gclk_r11[3]) begin
    if (u_r11.srst_s) begin
      gate_refused_model <= 1'b0;
      ev_refused_model   <= 1'b0;
    end
    else begin
      gate_refused_model <= u_r11.u_gate.missed && (u_r11.u_gate.cut_hold != 9'd0);
      ev_refused_model   <= gate_refused_model;
    end
  end

  assign refused_clear = u_r12.u_regs.u_sample.exec && u_r12.u_regs.u_sample.write_q
                      && (u_r12.u_regs.u_sample.addr_q == WORD_REFUSED);

  always_ff @(posedge sclk) begin
    if (u_r12.srst_s) begin
      refused_model <= 32'h0000_0000;
    end
    else if (refused_clear) begin
      refused_model <= 32'(ev_refused_model);
    end
    else if (ev_refused_model) begin
      refused_model <= refused_model + 32'd1;
    end
  end

  assign refused_count = u_r12.u_regs.u_sample.count_q[7];

  assign refused_check[0] = (u_r12.u_gate.gate_refused == gate_refused_model);
  assign refused_check[1] = (ev_refused == ev_refused_model);
  assign refused_check[2] = (refused_count == refused_model);

  // ====================================================================
  // Invariants
  // ====================================================================

  // Registers of the same logic in both copies are equal (0 to 3, 8, 9,
  // 11). A register without a reset is equal whenever it can be read,
  // because it holds power-up data until its first load (4 to 7, 12).
  // Sample-side read data is equal unless it came from word 0x017 (10).
  // Addresses compare through released_word.

  // 0: reset synchronizers, idle flag and every clock gate latch
  assign invariant[0] = `SAME(u_clkctl.u_srst_sync_s.stage1_q)
                      & `SAME(u_clkctl.u_srst_sync_s.stage2_q)
                      & `SAME(u_clkctl.u_srst_sync_h.stage1_q)
                      & `SAME(u_clkctl.u_srst_sync_h.stage2_q)
                      & `SAME(u_clkctl.idle_q)
                      & `SAME(u_clkctl.u_icg_ddc.u_cell.enable_latch)
                      & `SAME(u_clkctl.u_icg_rrc.u_cell.enable_latch)
                      & `SAME(u_clkctl.u_icg_timing.u_cell.enable_latch)
                      & `SAME(u_clkctl.u_icg_sync.u_cell.enable_latch)
                      & `SAME(u_clkctl.u_icg_phase.u_cell.enable_latch)
                      & `SAME(u_clkctl.u_icg_qbuf.u_cell.enable_latch)
                      & `SAME(u_clkctl.u_icg_derot.u_cell.enable_latch)
                      & `SAME(u_clkctl.u_icg_regs.u_cell.enable_latch);

  // 1: host transfer state and the request it drives
  assign invariant[1] = `SAME(u_regs.u_host.state)
                      & `SAME(u_regs.u_host.launched)
                      & `SAME(u_regs.u_host.hreadyout_q)
                      & `SAME(u_regs.u_host.hresp_q)
                      & `SAME(u_regs.u_host.xfer_req);

  // 2: handshake synchronizers
  assign invariant[2] = `SAME(u_regs.u_req_sync.stage1_q)
                      & `SAME(u_regs.u_req_sync.stage2_q)
                      & `SAME(u_regs.u_ack_sync.stage1_q)
                      & `SAME(u_regs.u_ack_sync.stage2_q);

  // 3: sample-side handshake
  assign invariant[3] = `SAME(u_regs.u_sample.decode)
                      & `SAME(u_regs.u_sample.exec)
                      & `SAME(u_regs.u_sample.xfer_ack);

  // 4: pending access, read in the wait state
  assign invariant[4] = (host_state != ST_WAIT)
                      | ((u_r11.u_regs.u_host.pend_addr == released_word(u_r12.u_regs.u_host.pend_addr))
                         & `SAME(u_regs.u_host.pend_write));

  // 5: crossing address and data, read while a request is on its way
  assign invariant[5] = !(u_r11.u_regs.u_host.xfer_req
                          | u_r11.u_regs.u_req_sync.stage1_q
                          | u_r11.u_regs.u_req_sync.stage2_q)
                      | ((u_r11.u_regs.u_host.xfer_addr == released_word(u_r12.u_regs.u_host.xfer_addr))
                         & `SAME(u_regs.u_host.xfer_write)
                         & `SAME(u_regs.u_host.xfer_wdata));

  // 6: captured access, read in decode and exec
  assign invariant[6] = !(u_r11.u_regs.u_sample.decode | u_r11.u_regs.u_sample.exec)
                      | ((u_r11.u_regs.u_sample.addr_q == released_word(u_r12.u_regs.u_sample.addr_q))
                         & `SAME(u_regs.u_sample.write_q)
                         & `SAME(u_regs.u_sample.wdata_q));

  // 7: write selects, read in exec
  assign invariant[7] = !u_r11.u_regs.u_sample.exec
                      | (`SAME(u_regs.u_sample.config_select_q)
                         & (u_r11.u_regs.u_sample.count_select_q == u_r12.u_regs.u_sample.count_select_q[6:0])
                         & `SAME(u_regs.u_sample.coef_select_q));

  // 8: configuration registers
  assign invariant[8] = `SAME(u_regs.u_sample.run_q)
                      & `SAME(u_regs.u_sample.nco_freq_q)
                      & `SAME(u_regs.u_sample.frame_blocks_q)
                      & `SAME(u_regs.u_sample.miss_limit_q)
                      & `SAME(u_regs.u_sample.corr_q)
                      & `SAME(u_regs.u_sample.preamble0_q)
                      & `SAME(u_regs.u_sample.preamble1_q)
                      & `SAME(u_regs.u_sample.timing_q)
                      & `SAME(u_regs.u_sample.gain_q)
                      & `SAME(u_regs.u_sample.floor_q);

  // 9: coefficients and the counters of release 1.1
  logic [12:0] coef_same;
  logic [6:0]  count_same;

  for (genvar k = 0; k < 13; k++) begin : g_coef
    assign coef_same[k] = `SAME(u_regs.u_sample.coef_q[k]);
  end

  for (genvar k = 0; k < 7; k++) begin : g_count
    assign count_same[k] = `SAME(u_regs.u_sample.count_q[k]);
  end

  assign invariant[9] = (&coef_same) & (&count_same);

  // 10: sample-side read data unless it came from word 0x017
  assign invariant[10] = rdata_tag | `SAME(u_regs.u_sample.xfer_rdata);

  // 11: frame state, holds and gate stage flags
  assign invariant[11] = `SAME(u_gate.locked)
                       & `SAME(u_gate.position)
                       & `SAME(u_gate.misses)
                       & `SAME(u_gate.frame_count)
                       & `SAME(u_gate.miss_hold)
                       & `SAME(u_gate.cut_hold)
                       & `SAME(u_gate.gate_ref)
                       & `SAME(u_gate.gate_quantum)
                       & `SAME(u_gate.gate_acquired)
                       & `SAME(u_gate.gate_missed)
                       & `SAME(u_gate.gate_lock_lost)
                       & `SAME(u_gate.gate_preamble_miss)
                       & `SAME(u_gate.gate_gap)
                       & `SAME(u_gate.gate_frame_end);

  // 12: gate stage data, read under gate_ref or gate_quantum
  assign invariant[12] = !(u_r11.u_gate.gate_ref | u_r11.u_gate.gate_quantum)
                       | (`SAME(u_gate.gate_acq)
                          & `SAME(u_gate.gate_first)
                          & `SAME(u_gate.gate_preamble)
                          & `SAME(u_gate.gate_turns)
                          & `SAME(u_gate.gate_frame)
                          & `SAME(u_gate.gate_symbol));

  // ====================================================================
  // Invariants of the new count
  // ====================================================================

  // 0: REFUSED's clear select, read in exec
  assign refused_invariant[0] = !u_r12.u_regs.u_sample.exec
                              | (u_r12.u_regs.u_sample.count_select_q[7]
                                 == (u_r12.u_regs.u_sample.write_q
                                     && u_r12.u_regs.u_sample.addr_q == WORD_REFUSED));

  // 1 to 3: a refused frame is also a missed one at each stage, which
  // keeps the regs clock gate open for its count
  assign refused_invariant[1] = !u_r12.u_gate.gate_refused | u_r12.u_gate.gate_missed;
  assign refused_invariant[2] = !ev_refused | u_r12.u_gate.ev_missed;
  assign refused_invariant[3] = !gate_refused_model | u_r11.u_gate.gate_missed;

endmodule

`undef SAME
