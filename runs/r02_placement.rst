..
   ----------------------------------------------------------------------
   r02_placement.rst    Placement of the 13-tap netlist
   ----------------------------------------------------------------------

=====================================
Run r02: placement of the 13-tap RTL
=====================================

The RTL of commit 7285ccc (13 filter taps, restart tag cleared early in a
gap) was synthesized and taken through the floorplan, scan insertion and
timing-driven placement with ``make place`` at 8 threads, in 2 min 46 s. The
figures below are those that the place stage prints, timed at SS with scan
flops, clock gates, 5% OCV, 27 ps of sclk uncertainty, ideal clocks and
parasitics estimated from placement.

.. table:: Placed figures (run r02)

   ======================  ==========  =======================
   Figure                  Value       Limit
   ======================  ==========  =======================
   Synthesized cells       59,150      corrected plan
   Placed cells            60,198
   Flops, all scanned      12,466
   sclk setup WNS          +34.1 ps    -44 ps (5% of period)
   sclk TNS                0
   hclk setup WNS          +870.9 ps   0
   sclk hold WNS           -1.8 ps     repaired after the tree
   SLVT share              4.6%        32%
   Utilization             53.7%       53% at the start
   Farthest port register  7.4 um      15 um (flow's own bar)
   ======================  ==========  =======================

The worst sclk endpoint is ``u_phase.u_cordic.steer_z[11]``. The equivalence
job proved ``place.v`` equal to the RTL, the floorplan check passed on the
floorplan and placement databases, and the early sign-off run on
``place.def`` passed lock, placement (taps), constrained, exceptions and sdc.
The synthesis tool's own slack estimate before any repair (-506 ps) does not
carry over to placement, because it leaves high-fanout nets unbuffered.
