..
   ----------------------------------------------------------------------
   r34_release.rst    Release 2.0: make signoff and the release run
   ----------------------------------------------------------------------

=================================================
Runs r34 and r34b: release 2.0 signed off
=================================================

Run r34 was ``make signoff`` as one call from a clean clone of commit
3362fa5, with ``build/`` a link to an empty folder, the lock folder beside
the clone and no home folder set, from 01:19 to 02:36 UTC on 2026-12-27
(77 minutes, 8 layout threads). Run r34b was ``signoff run
signoff/prfe.toml --release`` on the same build. It ran from 02:38 to 03:20 UTC with the lock folder beside the clone and compared the record that r34 had written.

Verdicts
========

.. code-block:: text

   check_floorplan: floorplan passed / place passed
   clock_check: ss func, ss shift, ff func, ff shift passed
   VIEWS PASS
   LEF-RELEASE PASS
   POWER PASS (29.073 mW, limit 30 mW; idle 2.00%; partial 29.36%)
   PENDING CASES PASS: 0 failing cases, 0 problems
   RESET-X PASS
   refused-data, refused-bench pass; refused-broken: 4 of 4 damaged copies fail;
   refused-reset-broken: the copy without REFUSED's reset fails
   SCAN-SHIFT PASS: 8 chains, 3936 shifts at 10.0 ns
   SLVT share PASS: 10.91% of 70976 cells, limit 32%
   formal: 7 proofs PASS, every planted fault failed its proof, every witness found
   SIGNOFF PASS prfe: 30 passed; not applicable: frozen, antenna, levels, record
   make signoff: passed

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  mutants      2 of 2 items passed (survivors 17, 92, 109 and, by the
                      design's own bench alone, 110 second_eos, which the
                      eos_twice extra bench kills)
   PASS  faults       14 of 14 items passed
   PASS  record       23 of 23 items passed
   SIGNOFF PASS prfe: 31 passed; not applicable: frozen, antenna, levels

The layout equals run r33's: the same stage figures, cell count (70,976)
and mean clock arrivals, so the clock check's values, measured on r33's
views, hold for it, and the views committed from r33 passed the rebuilt
check.

Figures
=======

.. table:: Sign-off command and own checks, run r34

   ====================================  ==========================================
   Figure                                Value
   ====================================  ==========================================
   Setup, SS / TT / FF (func)            +39.2 / +195.2 / +227.7 ps
   Hold, FF / TT / SS (func)             +2.5 / +6.7 / +11.1 ps
   Shift-mode setup at SS                +7.68 ns
   Clock latency (sign-off's mean), SS   sclk 236.2 ps, hclk 83.1 ps
   Clock skew, clock-pin slew at TT      25.1 ps, 29.5 ps
   Port register spread                  11.0 ps (limit 40 ps)
   Own clock check, sclk SS / FF         242.5-270.1 ps, skew 27.6 / 144.4-165.9 ps, 21.5
   Own mean arrival, sclk / hclk, SS     256.5 / 90.9 ps (FF 155.0 / 52.7 ps)
   Power at TT, full / idle / partial    29.073 mW / 2.00% / 29.36%
   Static drop, VDD / VSS                0.84% / 0.78%
   Synthesized cells, placed cells       68,152, 70,976 (13,811 registers)
   Cell area, utilization                11,452.1 um2, 55.5%
   Latency, interval                     3,579 cycles, 8.000 cycles
   Coverage, lines / branches            99.41% / 99.39%
   Mutants, all / control                29 of 30 / 17 of 20 (own bench)
   Faults                                14 of 14
   DRC, LVS, router markers              0, pass, 0
   ====================================  ==========================================

The sign-off command's mutant run left survivors 17 (``busy_qbuf``), 92
(``first_ram``, proved equivalent) and 109 (CORDIC ``any_stage``), the
same as release 1.1's draw.

CI (``.ci/run``) on a clean clone of the same commit with an empty home,
beside run r34: 9 passed, 0 failed, 963 s.
