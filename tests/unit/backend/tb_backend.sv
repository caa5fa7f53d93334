// ----------------------------------------------------------------------
// tb_backend.sv    Unit testbench of phase, qbuf and derot
// ----------------------------------------------------------------------

`timescale 1ns / 1ps

module tb_backend;

  logic sclk = 1'b0;
  logic rst;

  always #1 sclk = ~sclk;

  // ====================================================================
  // Gate outputs
  // ====================================================================

  logic        ref_valid;
  logic [15:0] ref_i;
  logic [15:0] ref_q;
  logic        ref_acq;
  logic        ref_first;
  logic        ref_preamble;
  logic [11:0] ref_frame;
  logic        qsym_valid;
  logic [15:0] qsym_i;
  logic [15:0] qsym_q;
  logic        frame_end;
  logic [31:0] cfg_gain;
  logic [15:0] cfg_floor;

  // ====================================================================
  // Unit clock gates, as the clock controller builds them
  // ====================================================================

  logic busy_sync;
  logic busy_phase;
  logic busy_qbuf;
  logic busy_derot;
  logic enable_phase;
  logic enable_qbuf;
  logic enable_derot;
  logic gclk_phase;
  logic gclk_qbuf;
  logic gclk_derot;

  assign busy_sync = ref_valid | qsym_valid | frame_end;

  // Enables settle after the stimulus, which changes at the falling edge
  always @(negedge sclk) begin
    #0.5;
    enable_phase <= busy_sync | busy_phase | busy_derot | rst;
    enable_qbuf  <= busy_sync | busy_qbuf | busy_derot | rst;
    enable_derot <= busy_phase | busy_qbuf | busy_derot | rst;
  end

  assign gclk_phase = sclk & enable_phase;
  assign gclk_qbuf  = sclk & enable_qbuf;
  assign gclk_derot = sclk & enable_derot;

  int edges_phase = 0;
  int collisions  = 0;
  int edges_qbuf  = 0;
  int edges_derot = 0;

  always @(posedge gclk_phase) edges_phase <= edges_phase + 1;
  always @(posedge gclk_qbuf)  edges_qbuf  <= edges_qbuf + 1;
  always @(posedge gclk_derot) edges_derot <= edges_derot + 1;

  // References held back by a derotator pass on the CORDIC
  always @(posedge gclk_phase) begin
    if (u_phase.reference_pending & rotate_valid)
      collisions <= collisions + 1;
  end

  // Phase of each forward update within a running backward step
  int pass_phase [4] = '{0, 0, 0, 0};

  always @(posedge gclk_phase) begin
    if (u_phase.ref_event & u_phase.backward_running)
      pass_phase[u_phase.u_backward.time_count[1:0]] <= pass_phase[u_phase.u_backward.time_count[1:0]] + 1;
  end

  // ====================================================================
  // Back end
  // ====================================================================

  logic             fwd_free;
  logic [3:0][8:0]  block_length;
  logic [3:0][11:0] block_frame;
  logic [3:0]       block_first;
  logic [3:0]       block_tail_symbol;
  logic [3:0]       block_frame_last;
  logic [3:0]       block_gap_end;
  logic [3:0]       block_closed;
  logic [3:0]       block_ready;
  logic [3:0]       block_ram;
  logic             block_done;
  logic [1:0]       smooth_rd_ce;
  logic [1:0][7:0]  smooth_rd_addr;
  logic [1:0][31:0] smooth_rd_data;
  logic             symbol_rd_ce;
  logic [8:0]       symbol_rd_addr;
  logic [1:0][63:0] symbol_rd_data;
  logic [10:0]      symbol_count;
  logic             symbol_flush;
  logic             rotate_valid;
  logic [15:0]      rotate_i;
  logic [15:0]      rotate_q;
  logic [15:0]      rotate_phase;
  logic             rotated_valid;
  logic [18:0]      rotated_i;
  logic [18:0]      rotated_q;
  logic             m_axis_tvalid;
  logic [63:0]      m_axis_tdata;
  logic             m_axis_tlast;
  logic             ev_symbol;
  logic             ev_flagged;

  prfe_phase u_phase (
    .clk               (gclk_phase),
    .rst               (rst),
    .ref_valid         (ref_valid),
    .ref_i             (ref_i),
    .ref_q             (ref_q),
    .ref_acq           (ref_acq),
    .ref_first         (ref_first),
    .ref_preamble      (ref_preamble),
    .ref_frame         (ref_frame),
    .qsym_valid        (qsym_valid),
    .frame_end         (frame_end),
    .cfg_gain          (cfg_gain),
    .cfg_floor         (cfg_floor),
    .fwd_free          (fwd_free),
    .block_length      (block_length),
    .block_frame       (block_frame),
    .block_first       (block_first),
    .block_tail_symbol (block_tail_symbol),
    .block_frame_last  (block_frame_last),
    .block_gap_end     (block_gap_end),
    .block_closed      (block_closed),
    .block_ready       (block_ready),
    .block_ram         (block_ram),
    .block_done        (block_done),
    .smooth_rd_ce      (smooth_rd_ce),
    .smooth_rd_addr    (smooth_rd_addr),
    .smooth_rd_data    (smooth_rd_data),
    .rotate_valid      (rotate_valid),
    .rotate_i          (rotate_i),
    .rotate_q          (rotate_q),
    .rotate_phase      (rotate_phase),
    .rotated_valid     (rotated_valid),
    .rotated_i         (rotated_i),
    .rotated_q         (rotated_q),
    .busy              (busy_phase)
  );

  prfe_qbuf u_qbuf (
    .clk            (gclk_qbuf),
    .rst            (rst),
    .qsym_valid     (qsym_valid),
    .qsym_i         (qsym_i),
    .qsym_q         (qsym_q),
    .frame_end      (frame_end),
    .symbol_rd_ce   (symbol_rd_ce),
    .symbol_rd_addr (symbol_rd_addr),
    .symbol_rd_data (symbol_rd_data),
    .symbol_count   (symbol_count),
    .symbol_flush   (symbol_flush),
    .busy           (busy_qbuf)
  );

  prfe_derot u_derot (
    .clk               (gclk_derot),
    .rst               (rst),
    .cfg_floor         (cfg_floor),
    .block_length      (block_length),
    .block_frame       (block_frame),
    .block_first       (block_first),
    .block_tail_symbol (block_tail_symbol),
    .block_frame_last  (block_frame_last),
    .block_gap_end     (block_gap_end),
    .block_closed      (block_closed),
    .block_ready       (block_ready),
    .block_ram         (block_ram),
    .block_done        (block_done),
    .smooth_rd_ce      (smooth_rd_ce),
    .smooth_rd_addr    (smooth_rd_addr),
    .smooth_rd_data    (smooth_rd_data),
    .symbol_rd_ce      (symbol_rd_ce),
    .symbol_rd_addr    (symbol_rd_addr),
    .symbol_rd_data    (symbol_rd_data),
    .symbol_count      (symbol_count),
    .symbol_flush      (symbol_flush),
    .rotate_valid      (rotate_valid),
    .rotate_i          (rotate_i),
    .rotate_q          (rotate_q),
    .rotate_phase      (rotate_phase),
    .rotated_valid     (rotated_valid),
    .rotated_i         (rotated_i),
    .rotated_q         (rotated_q),
    .m_axis_tvalid     (m_axis_tvalid),
    .m_axis_tdata      (m_axis_tdata),
    .m_axis_tlast      (m_axis_tlast),
    .ev_symbol         (ev_symbol),
    .ev_flagged        (ev_flagged),
    .busy              (busy_derot)
  );

  // ====================================================================
  // RAM word shadows
  // ====================================================================

  // A word may be written only after it was read since its last write. A
  // smoothed word that no symbol needs is released with its block.
  int errors = 0;

  localparam string RAM_NAME [6] = '{"fwd_ram0", "fwd_ram1", "smooth_ram0", "smooth_ram1",
                                      "sym_ram0", "sym_ram1"};

  logic [255:0] unread [6];

  initial begin
    for (int r = 0; r < 6; r++)
      unread[r] = '0;
  end

  task automatic shadow(input int ram, input logic ce, input logic we, input logic [7:0] addr);
    if (ce & we) begin
      if (unread[ram][addr]) begin
        $display("ERROR %s word %0d overwritten before it was read", RAM_NAME[ram], addr);
        errors++;
      end
      unread[ram][addr] = 1'b1;
    end else if (ce) begin
      unread[ram][addr] = 1'b0;
    end
  endtask

  always @(posedge gclk_phase) begin
    shadow(0, u_phase.fwd_ce[0], u_phase.fwd_we[0], u_phase.fwd_addr[0]);
    shadow(1, u_phase.fwd_ce[1], u_phase.fwd_we[1], u_phase.fwd_addr[1]);
    shadow(2, u_phase.smooth_ce[0], u_phase.smooth_we[0], u_phase.smooth_addr[0]);
    shadow(3, u_phase.smooth_ce[1], u_phase.smooth_we[1], u_phase.smooth_addr[1]);
    if (block_done)
      unread[2 + int'(block_ram[u_phase.oldest_seq[1:0]])] = '0;
  end

  always @(posedge gclk_qbuf) begin
    shadow(4, u_qbuf.ram_ce[0], u_qbuf.ram_we[0], u_qbuf.ram_addr[0]);
    shadow(5, u_qbuf.ram_ce[1], u_qbuf.ram_we[1], u_qbuf.ram_addr[1]);
  end

  // ====================================================================
  // RAM schedule trace
  // ====================================================================

  bit trace;
  int trace_cycle = 0;

  initial trace = $test$plusargs("trace");

  always @(posedge sclk) begin
    trace_cycle <= trace_cycle + 1;
    if (trace & enable_phase) begin
      if (u_phase.start_block)
        $display("TRACE %0d block %0d fills fwd_ram%0d", trace_cycle, u_phase.head_seq, u_phase.new_fwd);
      if (u_phase.ref_event & !u_phase.start_block & (u_phase.new_length == 9'd256))
        $display("TRACE %0d block %0d ends full", trace_cycle, u_phase.head_seq - 3'd1);
      if (u_phase.end_event & u_phase.tail_open)
        $display("TRACE %0d block %0d ends at frame_end, %0d references", trace_cycle,
                 u_phase.head_seq - 3'd1, block_length[u_phase.current]);
      if (u_phase.backward_start)
        $display("TRACE %0d block %0d backward pass into smooth_ram%0d", trace_cycle,
                 u_phase.backward_seq, u_phase.new_smooth);
      if (u_phase.backward_done)
        $display("TRACE %0d block %0d backward pass done, fwd_ram%0d free", trace_cycle,
                 u_phase.backward_seq, u_phase.backward_fwd);
      if (block_done)
        $display("TRACE %0d block %0d released, smooth_ram%0d free", trace_cycle,
                 u_phase.oldest_seq, block_ram[u_phase.oldest_seq[1:0]]);
    end
    if (trace & frame_end)
      $display("TRACE %0d frame_end", trace_cycle);
    if (trace & ref_valid & ref_acq)
      $display("TRACE %0d acquisition", trace_cycle);
  end

  // ====================================================================
  // Stimulus and capture
  // ====================================================================

  initial begin
    string input_name;
    string output_name;
    string kind;
    int    input_file;
    int    output_file;
    int    fields;
    int    cycle;
    int    event_cycle;
    int    values [6];
    int    last_beat;
    int    end_cycle;
    int    idle_cycles;
    int    free_from;
    int    reset_left;
    bit    have_event;

    if (!$value$plusargs("input=%s", input_name))
      $fatal(1, "no +input");
    if (!$value$plusargs("output=%s", output_name))
      $fatal(1, "no +output");
    if (!$value$plusargs("gain=%h", cfg_gain))
      cfg_gain = 32'h7000_2000;
    if (!$value$plusargs("floor=%h", cfg_floor))
      cfg_floor = 16'h0000;

    input_file  = $fopen(input_name, "r");
    output_file = $fopen(output_name, "w");

    ref_valid    = 1'b0;
    ref_i        = '0;
    ref_q        = '0;
    ref_acq      = 1'b0;
    ref_first    = 1'b0;
    ref_preamble = 1'b0;
    ref_frame    = '0;
    qsym_valid   = 1'b0;
    qsym_i       = '0;
    qsym_q       = '0;
    frame_end    = 1'b0;

    // Reset, after which no control output may be unknown
    rst = 1'b1;
    repeat (4) @(negedge sclk);
    rst = 1'b0;
    if ($isunknown({m_axis_tvalid, m_axis_tdata, m_axis_tlast, ev_symbol, ev_flagged, fwd_free,
                    busy_phase, busy_qbuf, busy_derot, block_ready, block_closed, block_done,
                    smooth_rd_ce, symbol_rd_ce, symbol_count, symbol_flush})) begin
      $display("ERROR control output unknown after reset");
      errors++;
    end

    cycle       = 0;
    last_beat   = -100;
    end_cycle   = 0;
    idle_cycles = 0;
    free_from   = -1;
    reset_left  = 0;
    have_event  = 1'b0;

    forever begin

      // Next event line
      if (!have_event) begin
        fields = $fscanf(input_file, "%s %d", kind, event_cycle);
        if (fields != 2)
          break;
        case (kind)
          "R": fields = $fscanf(input_file, "%d %d %d %d %d %d", values[0], values[1], values[2], values[3], values[4], values[5]);
          "Q": fields = $fscanf(input_file, "%d %d", values[0], values[1]);
          "X": fields = $fscanf(input_file, "%d", values[0]);
          default: fields = 0;
        endcase
        have_event = 1'b1;
      end

      // Outputs of the previous edge
      if (m_axis_tvalid) begin
        $fwrite(output_file, "B %0d %016h %0d\n", cycle, m_axis_tdata, m_axis_tlast);
        if (cycle - last_beat < 6) begin
          $display("ERROR cycle %0d: beats %0d cycles apart", cycle, cycle - last_beat);
          errors++;
        end
        last_beat = cycle;
        if (!busy_derot) begin
          $display("ERROR cycle %0d: beat while busy is low", cycle);
          errors++;
        end
        if (ev_symbol != 1'b1 || ev_flagged != (|m_axis_tdata[63:60])) begin
          $display("ERROR cycle %0d: events do not match the beat", cycle);
          errors++;
        end
      end else if (ev_symbol | ev_flagged) begin
        $display("ERROR cycle %0d: event without a beat", cycle);
        errors++;
      end

      // Time from a frame end to a free forward RAM
      if (free_from >= 0 && fwd_free) begin
        $fwrite(output_file, "F %0d %0d\n", free_from, cycle - free_from);
        free_from = -1;
      end

      // Drive this cycle's event
      ref_valid  = 1'b0;
      qsym_valid = 1'b0;
      frame_end  = 1'b0;
      if (reset_left > 0)
        reset_left--;
      rst = reset_left > 0;
      if (have_event && event_cycle == cycle) begin
        have_event = 1'b0;
        case (kind)
          "R": begin
            ref_valid    = 1'b1;
            ref_i        = values[0][15:0];
            ref_q        = values[1][15:0];
            ref_acq      = values[2][0];
            ref_first    = values[3][0];
            ref_preamble = values[4][0];
            ref_frame    = values[5][11:0];
            if (ref_acq && !fwd_free) begin
              $display("ERROR cycle %0d: acquisition while no forward RAM is free", cycle);
              errors++;
            end
          end
          "Q": begin
            qsym_valid = 1'b1;
            qsym_i     = values[0][15:0];
            qsym_q     = values[1][15:0];
          end
          "E": begin
            frame_end = 1'b1;
            free_from = cycle;
          end
          "X": begin
            $fwrite(output_file, "X %0d\n", cycle);
            reset_left = values[0];
            rst        = 1'b1;
            free_from  = -1;
            for (int r = 0; r < 6; r++)
              unread[r] = '0;
          end
          "D": begin
            if (!fwd_free) begin
              $display("ERROR cycle %0d: detection while no forward RAM is free", cycle);
              errors++;
            end
          end
          default: begin
            end_cycle = event_cycle;
          end
        endcase
      end
      if (kind == "END" && have_event == 1'b0 && cycle >= end_cycle)
        break;

      if (!(busy_phase | busy_qbuf | busy_derot))
        idle_cycles++;
      cycle++;
      @(negedge sclk);
    end

    // Drain, then the back end must go idle
    repeat (20000) begin
      cycle++;
      @(negedge sclk);
      if (m_axis_tvalid) begin
        $fwrite(output_file, "B %0d %016h %0d\n", cycle, m_axis_tdata, m_axis_tlast);
        last_beat = cycle;
      end
      if (free_from >= 0 && fwd_free) begin
        $fwrite(output_file, "F %0d %0d\n", free_from, cycle - free_from);
        free_from = -1;
      end
      ref_valid  = 1'b0;
      qsym_valid = 1'b0;
      frame_end  = 1'b0;
    end

    if (busy_phase | busy_qbuf | busy_derot) begin
      $display("ERROR back end still busy after the drain (phase %0d, qbuf %0d, derot %0d)",
               busy_phase, busy_qbuf, busy_derot);
      errors++;
    end

    $fwrite(output_file, "C %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d\n", cycle, idle_cycles,
            edges_phase, edges_qbuf, edges_derot, errors, collisions,
            pass_phase[0], pass_phase[1], pass_phase[2], pass_phase[3]);
    $fclose(output_file);
    if (errors != 0)
      $display("ERROR %0d errors", errors);
    $finish;
  end

endmodule
