..
   ----------------------------------------------------------------------
   r43_releases_2_3_2_4.rst    Sign-off runs of releases 2.3 and 2.4
   ----------------------------------------------------------------------

==============================================================
Runs r43, r43b and r44: releases 2.3 and 2.4
==============================================================

Run r43 was ``make signoff`` as one call from a clean clone of commit
8d4612f, with ``build/`` empty, the lock folder beside the clone and no
home set, from 03:14 to 04:27 UTC on 2026-12-28. Its final DEF, GDS and
synthesized netlist came out byte-equal to the working build of run r42.
Run r44 made the compact build's own checks with ``make
compact-signoff-checks`` at commit 6bae303 on the working build of run
r42 (03:14 to 03:40, beside run r43's flow and checks), and then the
sign-off command, ``signoff run signoff/prfe_compact.toml --record -j
10``, at commit 7633c0b, from 04:27, after run r43's had ended.

Project checks
==============

Both builds passed every own check but two. ``formal-bad`` failed on
``derot_first_ram.bad``: the engine found the planted fault's trace, and
the witness converter then stopped with an assertion, so SymbiYosys gave
ERROR. The same happened to ``derot_first_ram.reach`` and ``.fast`` of
``formal-witness`` in a run alone. The proof now maps memories to flops
(commit 2aa077b), and ``formal``, ``formal-bad`` and ``formal-witness``
then passed at that commit, but for the listed ``sync_line_write.prove``.
That proof fails, as ``signoff/pending`` lists.

.. code-block:: text

   check_floorplan: floorplan passed          (standard 53.50 %, compact 60.33 % at the start)
   clock mean sclk  ss func   13971 flip-flops   251.3 ps, release 2.0  256.5 ps, change  -5.2 ps, window 8 ps
   clock mean hclk  ss func     110 flip-flops    90.9 ps, release 2.0   90.9 ps, change  -0.0 ps, window 8 ps
   clock mean sclk  ss func   13953 flip-flops   252.8 ps, release 2.2  252.7 ps, change  +0.1 ps, window 8 ps
   clock mean hclk  ss func     106 flip-flops    84.3 ps, release 2.2   84.5 ps, change  -0.2 ps, window 8 ps
   VIEWS PASS, LEF-RELEASE PASS, PIN-PLAN PASS (both builds)
   POWER PASS                                 (29.307 mW, idle 1.81 %, partial 29.62 %; compact 29.535, 1.77, 29.51)
   PENDING CASES PASS: 0 failing cases, 0 problems
   bench-cases: all seven cases pass; gaps now, bench and case bench: BENCH PASS
   SCAN-SHIFT PASS: 8 chains, 4008 shifts at 10.0 ns (compact 4004)
   SLVT share PASS: 7.93% of 72855 cells (compact 7.31% of 72577)
   SPARES PASS: 93 clusters, 1781 spares, 227.5 um2, every kind within 18.1 um (compact 84, 1606, 204.5, 18.7)
   REVISION PASS: 0x00 from 8 tie pairs into the read selection, placed side by side
   formal: sync_line_write.prove did not pass, open in signoff/pending
   formal-bad: derot_first_ram.bad did not fail      (before 2aa077b)

Sign-off of release 2.3
=======================

.. code-block:: text

   PASS  lock, rebuilt, placement, size, structure, design, grid, equiv, parasitics, electrical,
         slack, corners, crossings, lvs, exceptions, constrained, clocks, sdc, macros, routing,
         drc, power, rtl, ir, goals, faults (17 of 17)
   OPEN  bench        15 of 16 items passed      (run gaps, listed)
   FAIL  gatesim      22 of 24 items passed      (run gaps on the synthesized and final netlists)
   ERROR coverage, mutants                       (run gaps fails with no mutant on)
   SIGNOFF FAIL prfe (not signed off): 26 passed; failed: coverage, mutants, gatesim; open: bench;
         not applicable: frozen, antenna, levels, record

Setup +23.0 ps at SS, hold +1.1 ps at FF (+9.8 SS, +7.4 TT), shift +7.67
ns, clock skew 35.2 ps, port skew 18.3 ps, IR drop 0.80 % VDD and 0.65 %
VSS, DRC and LVS passing. ``--record`` wrote the figures of release 2.3
into ``runs/signoff.csv`` (synthesized cells 68,285, cell area 11,657.2
um2, wire 333,641 um, hold 1.085 ps).

The rows of the locked run gaps on the netlists and of mutants and
coverage were added to ``signoff/pending`` after run r43 (commit
7633c0b). Run r43b, ``signoff run signoff/prfe.toml --only
gatesim,mutants,coverage`` on run r43's build with those rows, gave the
result below.

.. code-block:: text

   OPEN  coverage     1 of 2 items passed      (run gaps, listed)
   OPEN  mutants      0 of 1 items passed      (run gaps fails with no mutant on, listed)
   OPEN  gatesim      22 of 24 items passed    (run gaps on both netlists, listed)
   SIGNOFF PARTIAL prfe (not signed off): 0 passed; open: coverage, mutants, gatesim

In a scratch copy of commit 7633c0b with run gaps' present output in
place of its locked data, ``signoff run signoff/prfe.toml --only
mutants,coverage`` passed both: 28 of 30 mutants and 17 of 20 in control
logic caught by the design's own bench, survivors 17, 30, 92, 107 and
108, and 98.6 % of lines and 98.2 % of branches covered.

Sign-off of release 2.4
=======================

.. code-block:: text

   PASS  lock, rebuilt, size, placement, structure, grid, design, crossings, equiv, macros,
         parasitics, electrical, slack, corners, lvs, exceptions, constrained, clocks, sdc,
         routing, power, drc, ir, rtl, goals (4 of 4, die 24,396 um2), faults (17 of 17)
   OPEN  bench, coverage, mutants, gatesim       (run gaps, listed)
   SIGNOFF OPEN prfe-compact (not signed off): 26 passed; open: bench, coverage, mutants, gatesim;
         not applicable: frozen, antenna, levels, record

Setup +27.3 ps at SS, hold +2.0 ps at FF (+10.0 SS, +7.4 TT), shift +7.76
ns, clock skew 33.8 ps, port skew 13.0 ps, IR drop 0.68 % VDD and 0.92 %
VSS, DRC and LVS passing. ``--record`` wrote the figures of release 2.4
into ``runs/signoff.csv`` (synthesized cells 68,285, cell area 11,657.6
um2, wire 328,165 um, hold 1.985 ps). The run took 41 minutes, from 04:27
to 05:09 UTC, beside run r43b and a CI run on a clean clone.
