// ----------------------------------------------------------------------
// prfe_pkg.sv    Shared constants of the phase-reference front end
// ----------------------------------------------------------------------

package prfe_pkg;

  // Frame format
  localparam int BLOCK_REFS     = 256;
  localparam int PREAMBLE_REFS  = 32;
  localparam int LINE_SLOTS     = 70;

  // Front end
  localparam int FLUSH_CYCLES   = 384;
  localparam int RESTART_CYCLES = 1409;

  // Gate steps without acquisition after a frame cut inside a segment
  localparam int CUT_RESTART_SLOTS = 407;

  // Back end
  localparam int RELEASE_DEPTH  = 400;

  // Register block identity
  localparam logic [31:0] ID_VALUE      = 32'h5052_4645;
  localparam logic [7:0]  VERSION_VALUE = 8'h02;
  // Metal revision in PARAMS bits 23:16, given by the tie pairs of
  // prfe_revision; a metal-only change raises it with its fix
  localparam logic [7:0]  REVISION_VALUE = 8'h00;

endpackage
