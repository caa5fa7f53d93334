// ----------------------------------------------------------------------
// prfe_qbuf.sv    Quantum symbol store, two symbols a word
// ----------------------------------------------------------------------

module prfe_qbuf (
  input  logic             clk,
  input  logic             rst,
  input  logic             qsym_valid,
  input  logic [15:0]      qsym_i,
  input  logic [15:0]      qsym_q,
  input  logic             frame_end,
  input  logic             symbol_rd_ce,
  input  logic [8:0]       symbol_rd_addr,
  output logic [1:0][63:0] symbol_rd_data,
  output logic [10:0]      symbol_count,
  output logic             symbol_flush,
  output logic             busy
);

  // ====================================================================
  // Word assembly
  // ====================================================================

  logic [31:0] low_half;
  logic [63:0] write_word;
  logic [8:0]  write_addr;
  logic        write_pending;
  logic        write_done;
  logic        flush_wait;
  logic        complete;
  logic        partial;

  assign complete = qsym_valid & symbol_count[0];
  assign partial  = frame_end & symbol_count[0];

  always_ff @(posedge clk) begin
    if (qsym_valid & !symbol_count[0])
      low_half <= {qsym_q, qsym_i};
  end

  always_ff @(posedge clk) begin
    if (complete) begin
      write_word <= {qsym_q, qsym_i, low_half};
      write_addr <= symbol_count[9:1];
    end else if (partial) begin
      write_word <= {32'h0, low_half};
      write_addr <= symbol_count[9:1];
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      symbol_count <= '0;
    else if (qsym_valid | partial)
      symbol_count <= symbol_count + 11'd1;
  end

  always_ff @(posedge clk) begin
    if (rst)
      write_pending <= 1'b0;
    else if (complete | partial)
      write_pending <= 1'b1;
    else if (write_done)
      write_pending <= 1'b0;
  end

  // ====================================================================
  // RAM ports
  // ====================================================================

  logic [1:0]       ram_ce;
  logic [1:0]       ram_we;
  logic [1:0][7:0]  ram_addr;
  logic [1:0]       read_pending;
  logic [1:0][63:0] ram_rdata;
  logic [1:0]       read_hit;
  logic [1:0]       write_hit;

  // Reads go first, and a write that meets one waits a cycle
  always_comb begin
    for (int r = 0; r < 2; r++) begin
      read_hit[r]  = symbol_rd_ce & (symbol_rd_addr[8] == r[0]);
      write_hit[r] = write_pending & (write_addr[8] == r[0]) & !read_hit[r];
    end
    write_done = |write_hit;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ram_ce       <= '0;
      ram_we       <= '0;
      read_pending <= '0;
    end else begin
      for (int r = 0; r < 2; r++) begin
        ram_ce[r]       <= read_hit[r] | write_hit[r];
        ram_we[r]       <= write_hit[r];
        read_pending[r] <= ram_ce[r] & !ram_we[r];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < 2; r++) begin
      if (read_hit[r])
        ram_addr[r] <= symbol_rd_addr[7:0];
      else if (write_hit[r])
        ram_addr[r] <= write_addr[7:0];
    end
  end

  prfe_sram_256x64 u_sym_ram0 (
    .clk   (clk),
    .ce    (ram_ce[0]),
    .we    (ram_we[0]),
    .addr  (ram_addr[0]),
    .wdata (write_word),
    .rdata (ram_rdata[0])
  );

  prfe_sram_256x64 u_sym_ram1 (
    .clk   (clk),
    .ce    (ram_ce[1]),
    .we    (ram_we[1]),
    .addr  (ram_addr[1]),
    .wdata (write_word),
    .rdata (ram_rdata[1])
  );

  always_ff @(posedge clk) begin
    for (int r = 0; r < 2; r++) begin
      if (read_pending[r])
        symbol_rd_data[r] <= ram_rdata[r];
    end
  end

  // ====================================================================
  // Flush
  // ====================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      flush_wait   <= 1'b0;
      symbol_flush <= 1'b0;
    end else begin
      flush_wait   <= frame_end | (flush_wait & write_pending);
      symbol_flush <= flush_wait & !write_pending;
    end
  end

  // ====================================================================
  // Busy
  // ====================================================================

  assign busy = write_pending | flush_wait | symbol_flush | (|ram_ce) | (|read_pending);

  // ====================================================================
  // Checks
  // ====================================================================

  // The write buffer must be empty before the next word completes
  a_buffer_free : assert property (
    @(posedge clk) disable iff (rst)
    (complete | partial) |-> (!write_pending | write_done)
  );

  // The flush count is taken from symbol_count at the pulse
  a_no_symbol_in_flush : assert property (
    @(posedge clk) disable iff (rst)
    qsym_valid |-> !(frame_end | flush_wait | symbol_flush)
  );

  // A read never meets the pending write of its own word
  a_read_after_write : assert property (
    @(posedge clk) disable iff (rst)
    (symbol_rd_ce & write_pending) |-> (symbol_rd_addr != write_addr)
  );

endmodule
