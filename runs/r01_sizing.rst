..
   ----------------------------------------------------------------------
   r01_sizing.rst    First synthesis and the filter length
   ----------------------------------------------------------------------

=========================================
Run r01: first synthesis and filter length
=========================================

The whole RTL was synthesized at the planned 17 filter taps, with LVT and
RVT cells at the slow corner and the 888.9 ps clock, to count cells per unit
and set RRC_TAPS. The run used the synthesis recipe of ``make synth`` on the
working tree of 2026-12-25 at 19:15 UTC, before the commit that added the
register block. Its cell counts per unit are below, next to the plan's
estimates.

.. table:: Cells per unit at 17 taps (run r01a)

   ========  ======  ======  ========
   Unit      Plan    Cells   Flops
   ========  ======  ======  ========
   ddc        6,000   6,187     745
   rrc       20,000  18,071   2,123
   timing     8,000  11,757   1,732
   sync      10,000  13,052   3,895
   phase      7,000   9,080   2,273
   qbuf       1,000     673     269
   derot      3,500   7,666   1,805
   regs       3,000   3,762     896
   clkctl       300      31       5
   Total     58,800  70,355  13,743
   ========  ======  ======  ========

The filter costs about 1,060 cells a tap in this run, so even the shortest
accepted filter (13 taps) leaves the block well above the planned 50,000
cells. RRC_TAPS was therefore set to 13, the end of the range nearest the
plan, and the planned size is corrected to the measured one. Nothing was
padded or cut. The derotator then gave its rotation to the phase unit's
CORDIC, which saved about 5,100 cells net.

.. table:: Cells per unit at 13 taps (run r01b, 20:01 UTC, commit 241fcd9)

   ========  ======  ======
   Unit      Cells   Flops
   ========  ======  ======
   ddc        5,707     751
   rrc       12,332   1,614
   timing    10,861   1,740
   sync      14,791   4,189
   phase      9,866   2,516
   qbuf         669     269
   derot      1,764     554
   regs       2,696     828
   clkctl        27       5
   Total     58,740  12,466
   ========  ======  ======

Run r01b came before the correlation-peak and fill changes of commit
e1de15f, which add about 2,800 cells to sync in a unit synthesis. The count
of the current RTL is in the run table. Both runs report slack from the
synthesis tool's own estimate of the layout, before any repair, and are not
timing results.
