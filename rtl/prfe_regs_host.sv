// ----------------------------------------------------------------------
// prfe_regs_host.sv    AHB-Lite side of the register block
// ----------------------------------------------------------------------

module prfe_regs_host #(
  parameter int RRC_TAPS   = 17,
  parameter int WAIT_LIMIT = 16
) (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        srst_h,

  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,

  output logic        xfer_req,
  output logic [9:0]  xfer_addr,
  output logic        xfer_write,
  output logic [31:0] xfer_wdata,
  input  logic        xfer_ack,
  input  logic [31:0] xfer_rdata
);

  import prfe_pkg::*;

  // ====================================================================
  // Address map, word addresses
  // ====================================================================

  localparam logic [9:0] WORD_ID      = 10'h000;
  localparam logic [9:0] WORD_PARAMS  = 10'h001;
  localparam logic [9:0] WORD_CFG_LO  = 10'h004;
  localparam logic [9:0] WORD_CFG_HI  = 10'h00D;
  localparam logic [9:0] WORD_CNT_LO  = 10'h010;
  localparam logic [9:0] WORD_CNT_HI  = 10'h017;
  localparam logic [9:0] WORD_COEF_LO = 10'h040;
  localparam logic [9:0] WORD_COEF_HI = 10'h040 + 10'(RRC_TAPS - 1);

  // PARAMS: bits 23:16 are the metal revision, which comes from tie
  // cells and not from a constant (prfe_revision)
  logic [7:0]  revision;
  logic [31:0] params_value;

  prfe_revision #(
    .VALUE (REVISION_VALUE)
  ) u_revision (
    .revision (revision)
  );

  assign params_value = {8'h00, revision, VERSION_VALUE, 8'(RRC_TAPS)};

  // ====================================================================
  // Address phase decode
  // ====================================================================

  logic       start;
  logic [9:0] word;
  logic       hit_id;
  logic       hit_params;
  logic       hit_sample;
  logic       bad;

  assign start = ahb_hsel && ahb_htrans[1] && ahb_hready;
  assign word  = ahb_haddr[11:2];

  assign hit_id     = (word == WORD_ID);
  assign hit_params = (word == WORD_PARAMS);
  assign hit_sample = ((word >= WORD_CFG_LO)  && (word <= WORD_CFG_HI))
                   || ((word >= WORD_CNT_LO)  && (word <= WORD_CNT_HI))
                   || ((word >= WORD_COEF_LO) && (word <= WORD_COEF_HI));

  assign bad = (ahb_hsize != 3'b010)
            || (ahb_haddr[1:0] != 2'b00)
            || !(hit_id || hit_params || hit_sample);

  // ====================================================================
  // Transfer state
  // ====================================================================

  typedef enum logic [1:0] {
    ST_READY,
    ST_WAIT,
    ST_ERROR1,
    ST_ERROR2
  } state_t;

  state_t      state;
  logic        launched;
  logic [9:0]  pend_addr;
  logic        pend_write;
  logic        hreadyout_q;
  logic        hresp_q;
  logic [31:0] hrdata_q;

  logic        xfer_free;
  logic        launch;
  logic        done;

  assign xfer_free = !xfer_req && !xfer_ack;
  assign launch    = hresetn && !srst_h && (state == ST_WAIT) && !launched && xfer_free;
  assign done      = (state == ST_WAIT) && launched && xfer_req && xfer_ack;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      state       <= ST_READY;
      launched    <= 1'b0;
      hreadyout_q <= 1'b1;
      hresp_q     <= 1'b0;
      hrdata_q    <= 32'h0000_0000;
    end
    else begin
      case (state)
        ST_READY,
        ST_ERROR2: begin
          state       <= ST_READY;
          hreadyout_q <= 1'b1;
          hresp_q     <= 1'b0;

          if (start) begin
            if (bad || (hit_sample && srst_h)) begin
              state       <= ST_ERROR1;
              hreadyout_q <= 1'b0;
              hresp_q     <= 1'b1;
            end
            else if (hit_sample) begin
              state       <= ST_WAIT;
              hreadyout_q <= 1'b0;
            end
            else if (!ahb_hwrite) begin
              hrdata_q <= hit_id ? ID_VALUE : params_value;
            end
          end
        end

        ST_WAIT: begin
          if (srst_h) begin
            state    <= ST_ERROR1;
            launched <= 1'b0;
            hresp_q  <= 1'b1;
          end
          else if (done) begin
            state       <= ST_READY;
            launched    <= 1'b0;
            hreadyout_q <= 1'b1;
            if (!pend_write) begin
              hrdata_q <= xfer_rdata;
            end
          end
          else if (launch) begin
            launched <= 1'b1;
          end
        end

        ST_ERROR1: begin
          state       <= ST_ERROR2;
          hreadyout_q <= 1'b1;
          hresp_q     <= 1'b1;
        end

        default: begin
          state <= ST_READY;
        end
      endcase
    end
  end

  // Pending access, held through the wait states
  always_ff @(posedge hclk) begin
    if (start && (state != ST_WAIT)) begin
      pend_addr  <= word;
      pend_write <= ahb_hwrite;
    end
  end

  assign ahb_hreadyout = hreadyout_q;
  assign ahb_hresp     = hresp_q;
  assign ahb_hrdata    = hrdata_q;

  // ====================================================================
  // Crossing request
  // ====================================================================

  // Neither the request nor its address and data see hresetn. A request
  // that is already launched therefore completes with the data it was
  // launched with, and a new one waits until the handshake is back at
  // rest. srst_h withdraws the request, because the sample side is then
  // held in reset and will never answer it.
  always_ff @(posedge hclk) begin
    if (srst_h) begin
      xfer_req <= 1'b0;
    end
    else if (launch) begin
      xfer_req <= 1'b1;
    end
    else if (xfer_ack) begin
      xfer_req <= 1'b0;
    end
  end

  always_ff @(posedge hclk) begin
    if (launch) begin
      xfer_addr  <= pend_addr;
      xfer_write <= pend_write;
      xfer_wdata <= ahb_hwdata;
    end
  end

  // ====================================================================
  // Assertions
  // ====================================================================

  // Consecutive wait states, kept for the bound below only
  logic [$clog2(WAIT_LIMIT+1)-1:0] wait_cycles;

  always_ff @(posedge hclk) begin
    if (!hresetn || hreadyout_q) begin
      wait_cycles <= '0;
    end
    else begin
      wait_cycles <= wait_cycles + 1'b1;
    end
  end

  a_wait_bound : assert property (
    @(posedge hclk) disable iff (!hresetn)
    !hreadyout_q |-> (32'(wait_cycles) < WAIT_LIMIT)
  );

  a_held_request : assert property (
    @(posedge hclk) disable iff (srst_h || !hresetn)
    (xfer_req && !xfer_ack) |=> $stable({xfer_addr, xfer_write, xfer_wdata})
  );

endmodule
