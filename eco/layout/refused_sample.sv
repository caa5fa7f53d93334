// ----------------------------------------------------------------------
// refused_sample.sv    ECO gates of the REFUSED count
// ----------------------------------------------------------------------

// An input ends in _n where the layout has only the register's inverted
// output, and rdata_old is the net that fed a read data register's D pin
// in release 1.1.
module refused_sample (
  input  logic        regs_rst,
  input  logic        ev_refused_n,
  input  logic        decode_n,
  input  logic        exec_n,
  input  logic        write_n,
  input  logic [9:0]  addr_n,
  input  logic        select_n,
  input  logic [31:0] count_n,
  input  logic [31:0] rdata_old,
  output logic        select_new,
  output logic [31:0] count_new,
  output logic [31:0] rdata_new
);

  localparam logic [9:0] WORD_REFUSED = 10'h017;

  logic [9:0]  addr;
  logic [31:0] count;
  logic        select;
  logic        event_in;
  logic        hit;
  logic        clear;

  assign addr     = ~addr_n;
  assign count    = ~count_n;
  assign select   = !select_n;
  assign event_in = !ev_refused_n;
  assign hit      = (addr == WORD_REFUSED);
  assign clear    = !exec_n && select;

  // Write select, loaded in the decode cycle
  assign select_new = !decode_n ? (!write_n && hit) : select;

  // Count
  always_comb begin
    if (regs_rst) begin
      count_new = 32'h0000_0000;
    end
    else if (clear) begin
      count_new = 32'(event_in);
    end
    else if (event_in) begin
      count_new = count + 32'd1;
    end
    else begin
      count_new = count;
    end
  end

  // Release 1.1 reads zero at this address
  assign rdata_new = rdata_old | (hit ? count : 32'h0000_0000);

endmodule
