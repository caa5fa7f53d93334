// ----------------------------------------------------------------------
// refused_host.sv    ECO gates of the host decode and PARAMS
// ----------------------------------------------------------------------

// state_n holds the transfer state's inverted register outputs, and each
// *_old input is the net that fed a changed register's D pin in release
// 1.1. The state codes are READY 0, WAIT 1, ERROR1 2 and ERROR2 3.
module refused_host (
  input  logic        hsel,
  input  logic        htrans_1,
  input  logic        hready,
  input  logic [11:0] haddr,
  input  logic [2:0]  hsize,
  input  logic        hresetn,
  input  logic        srst_h,
  input  logic [1:0]  state_n,
  input  logic [1:0]  state_old,
  input  logic        hresp_old,
  input  logic [1:0]  hrdata_old,
  output logic [1:0]  state_new,
  output logic        hresp_new,
  output logic [1:0]  hrdata_new
);

  localparam logic [11:0] ADDR_REFUSED = 12'h05C;

  logic ready;
  logic accept;

  // READY or ERROR2, where a new transfer is decoded
  assign ready = (state_n[0] == state_n[1]);

  // A transfer of 0x05C that release 1.1 answered with ERROR goes to the
  // sample side instead, unless the sample side is held in reset
  assign accept = hresetn && ready && hsel && htrans_1 && hready && !srst_h
               && (haddr == ADDR_REFUSED) && (hsize == 3'b010);

  assign state_new[0] = state_old[0] || accept;
  assign state_new[1] = state_old[1] && !accept;
  assign hresp_new    = hresp_old && !accept;

  // PARAMS and ID agree in bits 8 and 9 from version 2 on
  assign hrdata_new[0] = hrdata_old[0] && !(hresetn && ready);
  assign hrdata_new[1] = hrdata_old[1] || (hresetn && ready);

endmodule
