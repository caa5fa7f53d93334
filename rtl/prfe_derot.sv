// ----------------------------------------------------------------------
// prfe_derot.sv    Symbol release, derotation and output stream
// ----------------------------------------------------------------------

module prfe_derot (
  input  logic             clk,
  input  logic             rst,
  input  logic [15:0]      cfg_floor,
  input  logic [3:0][8:0]  block_length,
  input  logic [3:0][11:0] block_frame,
  input  logic [3:0]       block_first,
  input  logic [3:0]       block_tail_symbol,
  input  logic [3:0]       block_frame_last,
  input  logic [3:0]       block_gap_end,
  input  logic [3:0]       block_closed,
  input  logic [3:0]       block_ready,
  input  logic [3:0]       block_ram,
  output logic             block_done,
  output logic [1:0]       smooth_rd_ce,
  output logic [1:0][7:0]  smooth_rd_addr,
  input  logic [1:0][31:0] smooth_rd_data,
  output logic             symbol_rd_ce,
  output logic [8:0]       symbol_rd_addr,
  input  logic [1:0][63:0] symbol_rd_data,
  input  logic [10:0]      symbol_count,
  input  logic             symbol_flush,
  output logic             rotate_valid,
  output logic [15:0]      rotate_i,
  output logic [15:0]      rotate_q,
  output logic [15:0]      rotate_phase,
  input  logic             rotated_valid,
  input  logic [18:0]      rotated_i,
  input  logic [18:0]      rotated_q,
  output logic             m_axis_tvalid,
  output logic [63:0]      m_axis_tdata,
  output logic             m_axis_tlast,
  output logic             ev_symbol,
  output logic             ev_flagged,
  output logic             busy
);

  import prfe_pkg::*;

  // ====================================================================
  // Release decision
  // ====================================================================

  logic [10:0] slot;
  logic [2:0]  block_seq;
  logic [8:0]  position;
  logic [3:0]  spacing;
  logic        flush_active;
  logic [10:0] flush_end;

  logic [1:0]  entry;
  logic [1:0]  following;
  logic [8:0]  length;
  logic [8:0]  count;
  logic        near_end;
  logic        at_last;
  logic        edge_symbol;
  logic        need_next;
  logic [10:0] stored;
  logic        depth_ok;
  logic        covered;
  logic        spacing_ok;
  logic        available;
  logic        release_symbol;
  logic        finish_block;

  assign entry       = block_seq[1:0];
  assign following   = entry + 2'd1;
  assign length      = block_length[entry];
  assign count       = length - 9'd1 + 9'(block_tail_symbol[entry]);
  assign near_end    = 10'(position) + 10'd2 >= 10'(length);
  assign at_last     = position == length - 9'd1;
  assign edge_symbol = at_last & block_gap_end[entry];
  assign need_next   = at_last & !block_gap_end[entry];
  assign stored      = symbol_count - slot;
  assign covered     = flush_active & (slot != flush_end);
  assign spacing_ok  = depth_ok ? (spacing >= 4'd6) : (spacing >= 4'd8);

  // Near the end of a block the symbol count is known only once the tail is closed
  assign available   = !near_end | (block_closed[entry] & (position < count));

  assign release_symbol = block_ready[entry] & available
                        & (!need_next | block_ready[following])
                        & (depth_ok | covered) & spacing_ok;

  // The 4-cycle wait lets the last reads of the block's RAM finish
  assign finish_block = block_ready[entry] & block_closed[entry]
                      & (position >= count) & (spacing >= 4'd4);

  logic [10:0] slot_next;

  always_comb begin
    slot_next = slot;
    if (release_symbol)
      slot_next = slot + 11'd1;
    else if (finish_block & block_gap_end[entry])
      slot_next = slot + 11'(slot[0]);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot         <= '0;
      depth_ok     <= 1'b0;
      block_seq    <= '0;
      position     <= '0;
      spacing      <= 4'hf;
      block_done   <= 1'b0;
      flush_active <= 1'b0;
      flush_end    <= '0;
    end else begin
      slot       <= slot_next;
      block_done <= finish_block;

      // The depth lags the slot by a cycle, which the release spacing covers
      depth_ok   <= stored > 11'(RELEASE_DEPTH);

      if (release_symbol) begin
        position <= position + 9'd1;
        spacing  <= 4'd1;
      end else begin
        if (finish_block) begin
          block_seq <= block_seq + 3'd1;
          position  <= '0;
        end
        if (spacing != 4'hf)
          spacing <= spacing + 4'd1;
      end
      if (symbol_flush) begin
        flush_end    <= symbol_count;
        flush_active <= 1'b1;
      end else if (slot == flush_end) begin
        flush_active <= 1'b0;
      end
    end
  end

  // ====================================================================
  // Read requests
  // ====================================================================

  logic        first_ram;
  logic        second_ram;
  logic        second_read;
  logic [7:0]  second_addr;
  logic        symbol_half;
  logic        symbol_ram;
  logic        info_edge;
  logic        info_preamble;
  logic        info_first;
  logic        info_last;
  logic [11:0] info_frame;
  logic [7:0]  stage;

  always_ff @(posedge clk) begin
    if (release_symbol) begin
      first_ram     <= block_ram[entry];
      second_ram    <= need_next ? block_ram[following] : block_ram[entry];
      second_read   <= !edge_symbol;
      second_addr   <= need_next ? 8'd0 : 8'(position + 9'd1);
      symbol_half   <= slot[0];
      symbol_ram    <= slot[9];
      info_edge     <= edge_symbol;
      info_preamble <= block_first[entry] & (position < 9'(PREAMBLE_REFS));
      info_first    <= block_first[entry] & (position == 9'd0);
      info_last     <= block_frame_last[entry] & (position == count - 9'd1);
      info_frame    <= block_frame[entry];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stage        <= '0;
      smooth_rd_ce <= '0;
      symbol_rd_ce <= 1'b0;
    end else begin
      stage        <= {stage[6:0], release_symbol};
      symbol_rd_ce <= release_symbol;
      if (release_symbol)
        smooth_rd_ce <= block_ram[entry] ? 2'b10 : 2'b01;
      else if (stage[0] & second_read)
        smooth_rd_ce <= second_ram ? 2'b10 : 2'b01;
      else
        smooth_rd_ce <= 2'b00;
    end
  end

  always_ff @(posedge clk) begin
    if (release_symbol) begin
      smooth_rd_addr[block_ram[entry]] <= position[7:0];
      symbol_rd_addr                   <= slot[9:1];
    end else if (stage[0] & second_read) begin
      smooth_rd_addr[second_ram] <= second_addr;
    end
  end

  // ====================================================================
  // Neighbour mean
  // ====================================================================

  logic [15:0] phase0;
  logic [15:0] magnitude0;
  logic [15:0] phase1;
  logic [15:0] magnitude1;
  logic [31:0] symbol;

  always_ff @(posedge clk) begin
    if (stage[3]) begin
      phase0     <= smooth_rd_data[first_ram][15:0];
      magnitude0 <= smooth_rd_data[first_ram][31:16];
      symbol     <= symbol_half ? symbol_rd_data[symbol_ram][63:32] : symbol_rd_data[symbol_ram][31:0];
    end
    if (stage[4]) begin
      phase1     <= smooth_rd_data[second_ram][15:0];
      magnitude1 <= smooth_rd_data[second_ram][31:16];
    end
  end

  logic [15:0] difference;
  logic [16:0] magnitude_sum;
  logic        weak_symbol;
  logic [15:0] mean_base;
  logic [31:0] mean_symbol;
  logic        mean_edge;
  logic        mean_preamble;
  logic        mean_first;
  logic        mean_last;
  logic [11:0] mean_frame;

  always_ff @(posedge clk) begin
    if (stage[5]) begin
      difference    <= phase1 - phase0;
      magnitude_sum <= 17'(magnitude0) + 17'(magnitude1);
      weak_symbol          <= (magnitude0 < cfg_floor) | (magnitude1 < cfg_floor);
      mean_base     <= phase0;
      mean_symbol   <= symbol;
      mean_edge     <= info_edge;
      mean_preamble <= info_preamble;
      mean_first    <= info_first;
      mean_last     <= info_last;
      mean_frame    <= info_frame;
    end
  end

  logic [15:0] magnitude;

  // Half the difference rounded up is the difference shifted down plus its low bit
  always_ff @(posedge clk) begin
    if (stage[6]) begin
      rotate_phase <= mean_base + {difference[15], difference[15:1]} + 16'(difference[0]);
      rotate_i     <= mean_symbol[15:0];
      rotate_q     <= mean_symbol[31:16];
    end
  end

  // The phase estimator's CORDIC turns the symbol, 19 cycles after this
  assign rotate_valid = stage[7];

  assign magnitude = 16'((magnitude_sum + 17'd1) >> 1);

  // ====================================================================
  // Field queue
  // ====================================================================

  logic [32:0] field_queue [4];
  logic [1:0]  field_write;
  logic [1:0]  field_read;
  logic [2:0]  field_count;
  logic [32:0] field;

  always_ff @(posedge clk) begin
    if (stage[6])
      field_queue[field_write] <= {mean_last, mean_first, mean_preamble, mean_edge, weak_symbol, mean_frame, magnitude};
  end

  assign field = field_queue[field_read];

  always_ff @(posedge clk) begin
    if (rst) begin
      field_write <= '0;
      field_read  <= '0;
      field_count <= '0;
    end else begin
      if (stage[6])
        field_write <= field_write + 2'd1;
      if (rotated_valid)
        field_read <= field_read + 2'd1;
      field_count <= field_count + 3'(stage[6]) - 3'(rotated_valid);
    end
  end

  // ====================================================================
  // Output registers
  // ====================================================================

  function automatic logic [15:0] saturate(input logic [18:0] value);
    if (value[18] & !(&value[17:15]))
      return 16'h8000;
    else if (!value[18] & (|value[17:15]))
      return 16'h7fff;
    else
      return value[15:0];
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tdata  <= '0;
      m_axis_tlast  <= 1'b0;
      ev_symbol     <= 1'b0;
      ev_flagged    <= 1'b0;
    end else begin
      m_axis_tvalid <= rotated_valid;
      ev_symbol     <= rotated_valid;
      ev_flagged    <= rotated_valid & (|field[31:28]);
      if (rotated_valid) begin
        m_axis_tdata <= {field[31:28], field[27:16], field[15:0], saturate(rotated_q), saturate(rotated_i)};
        m_axis_tlast <= field[32];
      end
    end
  end

  // ====================================================================
  // Busy
  // ====================================================================

  assign busy = (stored != 11'd0) | (|stage) | (field_count != 3'd0)
              | m_axis_tvalid | ev_symbol | ev_flagged | block_done
              | (|smooth_rd_ce) | symbol_rd_ce;

  // ====================================================================
  // Checks
  // ====================================================================

`ifndef SYNTHESIS
  // Both counts are differences of registers that hold random values until
  // the first reset, so these two checks wait for its end.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst)
      reset_seen <= 1'b1;
  end

  // The store holds 1,024 slots, so a slot is never written before it is read
  a_store_capacity : assert property (
    @(posedge clk) disable iff (rst || !reset_seen)
    stored <= 11'd1024
  );

  a_field_queue : assert property (
    @(posedge clk) disable iff (rst || !reset_seen)
    field_count <= 3'd4
  );
`endif

  a_release_spacing : assert property (
    @(posedge clk) disable iff (rst)
    release_symbol |-> (spacing >= 4'd6)
  );

endmodule
