// ----------------------------------------------------------------------
// refused_sync.sv    ECO gates of the refused event
// ----------------------------------------------------------------------

// An input ends in _n where the layout has only the register's inverted
// output, and an *_old input is the net that fed a changed register's D
// pin in release 1.1.
module refused_sync (
  input  logic       sync_rst,
  input  logic       gate_missed_old,
  input  logic [8:0] cut_hold_n,
  input  logic       gate_refused_n,
  output logic       gate_refused_new,
  output logic       ev_refused_new
);

  // gate_missed's D pin is the missed-frame term already cleared by reset
  assign gate_refused_new = gate_missed_old && (cut_hold_n != 9'h1ff);
  assign ev_refused_new   = !sync_rst && !gate_refused_n;

endmodule
