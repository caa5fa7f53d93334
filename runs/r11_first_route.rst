..
   ----------------------------------------------------------------------
   r11_first_route.rst    First detailed route and the grid spacing
   ----------------------------------------------------------------------

==============================================
Run r11: first detailed route and grid spacing
==============================================

The first run past the clock tree took the netlist of 64,918 cells (the RTL
of 2026-12-25 at 19:38 UTC, 17 filter taps) through global route, repair and
detailed route with ``flow/prfe/route.tcl``. Global routing ended with no
overflow, and the signal nets routed clean in five rounds. The router's
final check, which reads the fixed supply wires as well, then left 2,144
markers, all but one on the power grid.

.. code-block:: text

   Violations left: 1112 Cut Spacing on V8, 1031 Metal Spacing on M8, 1 Metal Spacing on M4.
     3 at ( 3.69 3.80 ) - ( 3.87 3.85 ): pins or wires hemmed in by obstructions or supply wires
   [WARNING DRT-9910] 2144 violations are left after 8 rounds; this layout does not close.

Every V8 and M8 marker lay where an M2 to M9 rail stack met an M8 strap, one
row below the strap's centre. The grid takes the M8 offset as the strap's
centre line, while the setting had been computed as its lower edge, so each
strap sat 0.04 um below the middle of its row. The rail stack's V8 cut then
stood 0.055 um from the strap's V8 cuts, against 0.057 um, and the stack's M8
landing stood 0.035 um from the strap, against 0.040 um. The offset is now
the middle of the row (1.755 um), which leaves 0.095 um to both rails.

The M4 marker lay on the shared edge of ``u_phase.u_fwd_ram1`` and
``u_phase.u_smooth_ram0``, which stood back to back with no gap. Their M4
obstructions come closer than the M4 spacing, so the floorplan now leaves one
site (0.054 um) between the pairs.

The table below compares the run with the first run after both changes
(r11b), on the same netlist. Slacks are at SS on extracted parasitics.

.. table:: Routed figures before and after the grid change

   ===================  ==========  ==========
   Figure               r11         r11b
   ===================  ==========  ==========
   Setup WNS, sclk      15.3 ps     31.2 ps
   Hold WNS, sclk       2.2 ps      7.1 ps
   Router markers       2,144       0
   Cell area            11,530 um2  11,535 um2
   ===================  ==========  ==========

Run r11b also had the SRAM clock pins tapped early (run r12), so its timing
differs from r11 for that reason too. Neither run was checked with the
sign-off command, and the grid's static drop was not measured again after the
strap moved.
