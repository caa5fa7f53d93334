..
   ----------------------------------------------------------------------
   r31_slvt_synthesis.rst    Threshold lever: SLVT admitted in synthesis
   ----------------------------------------------------------------------

================================================
Run r31: SLVT in synthesis, tried and not taken
================================================

Run r31 took the same commit as run r30 through synthesis and every
layout stage in a folder of its own, with SLVT admitted in synthesis
(``SYNTH_VT="LVT RVT SLVT"``), from 23:48 UTC on 2026-12-26 to 00:04. The
plan names threshold voltage as the first lever. Run r30 had no failing
endpoint left, so the run asked whether SLVT in synthesis buys margin or
area.

.. table:: r31 against r30 (flow timer, ps)

   ============================  ==========  ==========
   Figure                        r30         r31
   ============================  ==========  ==========
   Synthesis area                12,809.8    12,630.5
   Synthesis SLVT share          0.0%        1.3%
   Estimate with clock trees     -22         -4
   Placement WNS (ideal clocks)  +31.4       +26.8
   Clock tree WNS                +16.1       +14.4
   Detailed route WNS            +21.1       +17.1
   Final hold (worse corner)     +7.1        +7.5
   Final cell area um2           11,607.1    11,418.5
   Final SLVT share              5.2%        7.1%
   ============================  ==========  ==========

Synthesis with SLVT saved 179 um2 and estimated 18 ps more slack, but the
layout lost 2 to 5 ps of setup at every stage; the cause was not traced,
and the figures above are what the run gave. The area saving is not needed, since r30
is inside the 340 um2 of design review G3. The flow keeps synthesis on LVT
and RVT, and SLVT stays a repair choice (5 to 11% of cells in runs r30 to
r33). No power run was made for r31.
