// ----------------------------------------------------------------------
// prfe_tb_ahb.svh    AHB-Lite manager of the testbench
// ----------------------------------------------------------------------

// ======================================================================
// Transfer queue
// ======================================================================

typedef struct {
  logic        sel;
  logic [1:0]  trans;
  logic        write;
  logic [11:0] addr;
  logic [2:0]  size;
  logic [2:0]  burst;
  logic [3:0]  prot;
  logic [31:0] wdata;
  logic [31:0] rdata;
  logic        resp;
  int          waits;
} ahb_transfer_t;

ahb_transfer_t ahb_queue[$];

localparam logic [1:0] HTRANS_IDLE   = 2'b00;
localparam logic [1:0] HTRANS_BUSY   = 2'b01;
localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
localparam logic [2:0] HSIZE_WORD    = 3'b010;

int ahb_wait_limit = ACCESS_WAIT_LIMIT;

function automatic ahb_transfer_t ahb_make(input logic write, input logic [11:0] addr,
                                           input logic [31:0] wdata);
  ahb_transfer_t transfer;
  transfer.sel   = 1'b1;
  transfer.trans = HTRANS_NONSEQ;
  transfer.write = write;
  transfer.addr  = addr;
  transfer.size  = HSIZE_WORD;

  // Single transfers, as SINGLE or as INCR, with any protection
  transfer.burst = 3'($urandom_range(1));
  transfer.prot  = 4'($urandom_range(15));

  transfer.wdata = wdata;
  transfer.rdata = '0;
  transfer.resp  = 1'b0;
  transfer.waits = 0;
  return transfer;
endfunction

task automatic ahb_bus_idle();
  ahb_hsel   = 1'b0;
  ahb_htrans = HTRANS_IDLE;
  ahb_haddr  = 12'h000;
  ahb_hwrite = 1'b0;
  ahb_hsize  = HSIZE_WORD;
  ahb_hburst = 3'b000;
  ahb_hprot  = 4'b0011;
endtask

// ======================================================================
// Pipelined engine
// ======================================================================

// Inputs change on the falling edge of hclk and the outputs are read there.
// The outputs come from registers, so the value read at a falling edge is the
// value that the next rising edge samples.
task automatic ahb_run(input bit release_hreset = 0);
  int  address_index = 0;
  int  data_index    = -1;
  bit  error_seen    = 0;
  int  waits         = 0;

  while (address_index < ahb_queue.size() || data_index >= 0) begin
    @(negedge hclk);
    if (release_hreset) begin
      hresetn        = 1'b1;
      release_hreset = 0;
    end
    // A manager in reset abandons its transfers
    if (hresetn !== 1'b1) begin
      ahb_bus_idle();
      break;
    end

    // Address phase
    if (address_index < ahb_queue.size()) begin
      ahb_hsel   = ahb_queue[address_index].sel;
      ahb_htrans = ahb_queue[address_index].trans;
      ahb_hwrite = ahb_queue[address_index].write;
      ahb_haddr  = ahb_queue[address_index].addr;
      ahb_hsize  = ahb_queue[address_index].size;
      ahb_hburst = ahb_queue[address_index].burst;
      ahb_hprot  = ahb_queue[address_index].prot;
    end else begin
      ahb_bus_idle();
    end

    // Data phase
    if (data_index >= 0 && ahb_queue[data_index].write) begin
      ahb_hwdata = ahb_queue[data_index].wdata;
    end else begin
      ahb_hwdata = $urandom();
    end

    // Response sampled by the coming rising edge
    if (ahb_hreadyout === 1'b1) begin
      if (data_index >= 0) begin
        ahb_queue[data_index].rdata = ahb_hrdata;
        ahb_queue[data_index].resp  = ahb_hresp;
        ahb_queue[data_index].waits = waits;
        if (verbose) begin
          $display("%0.3f ns AHB %s 0x%03h data 0x%08h resp %0d after %0d wait states", $realtime,
                   ahb_queue[data_index].write ? "write" : "read ", ahb_queue[data_index].addr,
                   ahb_queue[data_index].write ? ahb_queue[data_index].wdata : ahb_hrdata,
                   ahb_hresp, waits);
        end
        if (ahb_hresp === 1'b1 && !error_seen) begin
          fail($sformatf("AHB ERROR at 0x%03h without its first cycle", ahb_queue[data_index].addr));
        end
      end else if (ahb_hresp !== 1'b0) begin
        fail("AHB response other than OKAY with no transfer in its data phase");
      end
      error_seen = 0;
      waits      = 0;
      if (address_index < ahb_queue.size()) begin
        data_index    = address_index;
        address_index = address_index + 1;
      end else begin
        data_index = -1;
      end
    end else begin
      if (data_index < 0) begin
        fail("AHB wait state with no transfer in its data phase");
      end
      error_seen = (ahb_hresp === 1'b1);
      waits      = waits + 1;
      if (waits > ahb_wait_limit) begin
        fail($sformatf("AHB access to 0x%03h still waiting after %0d cycles",
                       ahb_queue[data_index].addr, waits));
        ahb_bus_idle();
        break;
      end
    end
  end
endtask

// ======================================================================
// Single accesses
// ======================================================================

task automatic ahb_write(input logic [11:0] addr, input logic [31:0] data,
                         input bit expect_error = 0);
  ahb_queue.delete();
  ahb_queue.push_back(ahb_make(1'b1, addr, data));
  ahb_run();
  if (ahb_queue[0].resp !== expect_error) begin
    fail($sformatf("write 0x%03h: response %0d, expected %0d", addr, ahb_queue[0].resp, expect_error));
  end
endtask

task automatic ahb_read(input logic [11:0] addr, output logic [31:0] data,
                        input bit expect_error = 0);
  ahb_queue.delete();
  ahb_queue.push_back(ahb_make(1'b0, addr, '0));
  ahb_run();
  data = ahb_queue[0].rdata;
  if (ahb_queue[0].resp !== expect_error) begin
    fail($sformatf("read 0x%03h: response %0d, expected %0d", addr, ahb_queue[0].resp, expect_error));
  end
endtask

task automatic ahb_check(input logic [11:0] addr, input logic [31:0] expected, input string what);
  logic [31:0] data;
  ahb_read(addr, data);
  if (data !== expected) begin
    fail($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h", what, addr, data, expected));
  end
endtask
