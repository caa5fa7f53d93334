..
   ----------------------------------------------------------------------
   r16_freeze.rst    Frozen RTL through every stage and sign-off
   ----------------------------------------------------------------------

====================================================
Run r16: frozen RTL through every stage and sign-off
====================================================

The RTL is frozen at commit 6a816bc. The last changes before the freeze came
from failing tests and review findings: the correlation-peak acquisition and
the fill cut (review A1 and A2), the early clearing of the restart tag (A7),
and the end of a frame by the gap at a failing preamble check (the ppm runs
counted a preamble miss where the specification says none). Later RTL
changes need such a reason too.

``make gds views clock-check picture check-floorplan`` built the layout from
that commit in 12 minutes on 8 threads. The stage figures below are the
flow's own, at SS for setup and the worse of SS and FF for hold.

.. table:: Stage figures (run r16)

   ======================  ========  =======  ========  ========  =======
   Stage                   sclk WNS  TNS      Hold WNS  Overflow  Markers
   ======================  ========  =======  ========  ========  =======
   final                   24.7 ps   0        9.5 ps    0         0
   ======================  ========  =======  ========  ========  =======

The sign-off command then ran whole on the final DEF and GDS (run r16a,
31 minutes). It passed 27 checks and failed two. ``crossings`` failed on a
stale entry for the reset bypass that had been removed from the RTL, and
``record`` failed because ``runs/signoff.csv`` did not exist yet.

.. code-block:: text

   FAIL  crossings    7 of 8 items passed, 336 s
         fail other/srst_n: srst_n: matches no crossing that an earlier entry has not taken
   PASS  slack        36 of 36 items passed, 446 s
   PASS  drc          3 of 3 items passed, 1458 s
   PASS  mutants      2 of 2 items passed, 1569 s
   PASS  rtl          7 of 7 items passed, 1848 s
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL prfe (not signed off): 27 passed; failed: crossings, record

The entry was removed (commit da5cfc3), and ``--only crossings`` then passed
on the same layout.

.. table:: Sign-off figures (run r16a)

   ===========================  ==============
   Figure                       Value
   ===========================  ==============
   Setup slack, func SS         33.3 ps
   Hold slack, func FF          8.7 ps
   Setup slack, shift SS        7.72 ns
   Clock latency (mean, SS)     233 ps
   Clock skew                   27.1 ps
   Port skew                    9.6 ps
   Clock slew at TT             25.1 ps
   Static drop                  0.73% (5.1 mV)
   Workload power at TT         49.4 mW, of it 26.0 mW in the SRAMs
   Die                          179.5 x 144.5 um
   Utilization (sign-off)       54.8%
   Mutants, all and control     90% and 85%
   Lines and branches covered   99.5% and 99.5%
   ===========================  ==============

The static drop and the SRAM power rest on the SRAMs' typical-only views and
the specification's figures for their power, so they are estimates.

A second whole run on the same layout with ``--record`` (run r16b, 37
minutes, while CI ran beside it) wrote ``runs/signoff.csv`` and ended:

.. code-block:: text

   PASS  crossings    7 of 7 items passed, 439 s
   SIGNOFF PASS prfe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures equal those of run r16a in the table above.
