..
   ----------------------------------------------------------------------
   r17_start_line.rst    Timing start line through every stage
   ----------------------------------------------------------------------

===============================================
Run r17: the timing unit's start line to GDS
===============================================

The RTL of commit ac7c5cd adds the timing unit's start line and its power
triggered estimate (design review S1 and B1). ``make synth``, then ``make
gds views`` at 8 threads, built it in about 14 minutes, with other work
sharing the machine.

Cells
=====

Synthesis gave 62,487 cells against 59,392 for the frozen RTL (run r16).
The table below gives them per unit. The timing unit accounts for the whole
growth. The other units move by up to 105 cells because synthesis maps the
same logic slightly differently from one netlist to the next.

.. table:: Synthesized cells per unit (runs r16 and r17)

   ==========  ========  ========  ========  ==============  ==============
   Unit        r16       r17       Change    Flops, r17      Area, r17
   ==========  ========  ========  ========  ==============  ==============
   u_ddc       5,823     5,737     -86       751             791.0 um2
   u_rrc       12,366    12,261    -105      1,614           1,807.8 um2
   u_timing    11,066    14,419    +3,353    3,029           2,274.9 um2
   u_sync      14,920    14,888    -32       4,201           2,524.2 um2
   u_phase     9,933     9,929     -4        2,516           3,049.8 um2
   u_qbuf      671       670       -1        269             1,483.7 um2
   u_derot     1,781     1,775     -6        554             290.0 um2
   u_regs      2,769     2,755     -14       828             424.9 um2
   u_clkctl    30        27        -3        5               4.7 um2
   top         39        26        -13       0               1.9 um2
   Total       59,392    62,487    +3,095    13,767          12,652.9 um2
   ==========  ========  ========  ========  ==============  ==============

The timing unit gained 1,289 flops: 1,088 in the 32 entries of 34 bits of
the start line and about 200 in the estimate (rounded samples, power, the
two sums, the CORDIC and the trigger state). Its area grew by 653 um2, of
which about 380 um2 are the line's flops and clock gates and the rest the
line's read multiplexer and the estimate's arithmetic. The area figures
include the SRAM outlines of the units that hold them.

Outline
=======

At 53% starting utilization and 1.25:1, the floorplan sized the core at
179.874 x 143.910 um and the die at 184.194 x 148.230 um, that is
27,303 um2, against the goal of at most 25,930 um2 that the frozen netlist
gave. The goal cannot hold at the required starting utilization once the
start line is in. The item is listed in ``signoff/pending``.

Stages
======

The stage figures below are the flow's own, at SS for setup and the worse
of SS and FF for hold.

.. table:: Stage figures (run r17)

   ==================  ========  =====  ========  ==========  =======  ===========
   Stage               sclk WNS  TNS    Hold WNS  Overflow    Markers  Cell area
   ==================  ========  =====  ========  ==========  =======  ===========
   place               33.8 ps   0      -4.5 ps   n/a         n/a      n/a
   cts                 16.4 ps   0      3.2 ps    n/a         n/a      n/a
   grt, before repair  15.2 ps   0      -3.4 ps   0           n/a      11,160 um2
   grt                 14.2 ps   0      5.9 ps    0           n/a      11,249 um2
   route               20.5 ps   0      5.5 ps    0           0        11,249 um2
   final, after ECO    20.5 ps   0      7.6 ps    0           0        11,271 um2
   ==================  ========  =====  ========  ==========  =======  ===========

Global routing wrote no congestion report, which it does only on overflow.
The final netlist has 66,179 cells, 4.7% of them SLVT, at 54.6%
utilization.

Next
====

The reference of the equivalence check found an x index in the estimate's
arctangent table, read past its twelve entries once the step counter has
passed the last step. The table was padded (commit e47cfb4), global
routing was set to report its usage, and the flow was run again as r18,
which also gives the worst paths. The
database of r17 was rebuilt over by mistake before its paths were listed,
so r17 has no worst-path list. The rebuilt database came out byte for byte
equal to that of r18, which confirms that the flow repeats exactly at a
fixed thread count.
