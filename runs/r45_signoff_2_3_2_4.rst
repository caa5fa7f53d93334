..
   ----------------------------------------------------------------------
   r45_signoff_2_3_2_4.rst    Sign-off runs of releases 2.3 and 2.4 on the relocked run gaps
   ----------------------------------------------------------------------

==============================================================
Runs r45 and r46: releases 2.3 and 2.4
==============================================================

Runs r45 and r46 signed off the layouts of releases 2.3 and 2.4 again
after the locked data of run gaps were written anew for the cut hold of
407 slots (commit fc5c6ea). The lock's adc.hex, expect.hex and info.hex of
run gaps changed, config.hex did not, and the copied files equal what
``tests/cases/generate.py`` writes for the run at that commit
(8,453 beats, FRAMES 28, MISSED 9, GAPS 28, REFUSED 3). Before the runs,
``make -f tests/bench.mk vectors-check`` passed with run gaps compared, and
``make -f tests/bench.mk bench-gaps`` (locked testbench, locked data) gave
BENCH PASS in the working folder.

Run r45 was ``make signoff`` as one call from a clean clone of commit
fc5c6ea, with ``build/`` empty, the lock folder beside the clone and no
home set, from 06:20 to 07:41 UTC on 2026-12-28. Run r46 was ``make
compact-signoff`` in the same way from another clean clone of fc5c6ea,
from 07:45 to 09:04, after run r45 had ended; CI (``.ci/run``, a third
clean clone, empty home, cores 8 to 14 for the flow) ran beside it from
07:46 to 08:10 and gave "CI: 15 passed, 0 failed".

Both builds' final DEF, GDS and final netlist are byte-equal to those of
the working build of run r42, from which the views and pictures were
committed. ``--record`` left ``runs/signoff.csv`` unchanged in both
clones: every recorded figure equals the committed one.

Project checks
==============

Both calls ran ``make signoff-checks`` of their build first. Every check
passed but the listed proof ``sync_line_write.prove``, which ``make
formal`` reports open from its row in ``signoff/pending``. Each damaged
copy that a check must fail failed.

.. code-block:: text

   check_floorplan: floorplan passed, place passed            (both builds)
   clock mean sclk  ss func   13971 flip-flops   251.3 ps, release 2.0  256.5 ps, change  -5.2 ps, window 8 ps
   clock mean hclk  ss func     110 flip-flops    90.9 ps, release 2.0   90.9 ps, change  -0.0 ps, window 8 ps
   clock mean sclk  ss func   13953 flip-flops   252.8 ps, release 2.2  252.7 ps, change  +0.1 ps, window 8 ps
   clock mean hclk  ss func     106 flip-flops    84.3 ps, release 2.2   84.5 ps, change  -0.2 ps, window 8 ps
   VIEWS PASS, LEF-RELEASE PASS (both), PIN-PLAN PASS (compact)
   power_full           29.307 mW  limit 30 mW  pass       (compact 29.535)
   power_ratio_idle       1.81%  limit 14%  pass           (compact 1.77%)
   power_ratio_partial   29.62%  limit 40%  pass           (compact 29.51%)
   PENDING CASES PASS: 0 failing cases, 0 problems
   RESET-X PASS: clock phases sclk 0.579 ns, hclk 2.337 ns, 512 sclk cycles watched
   refused-reset-broken: the copy without REFUSED's reset fails
   bench-cases: eos_twice, preamble_change_13/_25, cut_hold_13/_25, start_load_13/_25: BENCH PASS
   SCAN-SHIFT PASS: 8 chains, 4008 shifts at 10.0 ns        (compact 4004)
   SLVT share PASS: 7.93% of 72855 cells, limit 32%         (compact 7.31% of 72577)
   SPARES PASS: 93 clusters, 1781 spares, 227.5 um2, every kind within 18.1 um (compact 84, 1606, 204.5, 18.7)
   REVISION PASS: 0x00 from 8 tie pairs into the read selection, placed side by side
   formal: sync_line_write.prove did not pass, open in signoff/pending
   formal: every other proof passed
   formal-bad: every planted fault failed its proof
   formal-witness: every witness trace was found

Sign-off of release 2.3 (run r45)
=================================

.. code-block:: text

   PASS  lock, rebuilt, size, structure, design, placement, grid, bench (16 of 16),
         coverage (3 of 3), equiv, crossings, parasitics, electrical, slack (36 of 36),
         corners, lvs, macros, power, exceptions, clocks, constrained, sdc, gatesim (24 of 24),
         ir, drc, routing, mutants (2 of 2), rtl, goals (3 of 3), faults (17 of 17)
   coverage: lines 98.6%, branches 98.2% by the design's own bench alone
   mutants: all 93.3% (28 of 30), control 85.0% (17 of 20); survivors 17, 30, 92, 107, 108
   SIGNOFF PASS prfe: 30 passed; not applicable: frozen, antenna, levels, record
   make signoff: passed

Setup +23.0 ps at SS (u_sync.scaled_now to left_product), hold +1.1 ps at
FF (u_phase.fwd_addr to the forward RAM's address pin; +9.8 SS, +7.4 TT),
shift +7.67 ns (worst of input and output paths), port skew at most 18.3 ps (hclk, SS), IR drop 0.80 % VDD
and 0.65 % VSS, DRC and LVS passing. Clock check: sclk insertion 233.5 to
268.7 ps at SS and 143.8 to 165.4 ps at FF, skew 35.2 and 21.5 ps.

Sign-off of release 2.4 (run r46)
=================================

.. code-block:: text

   PASS  the same 30 checks, goals 4 of 4 (die 24,396 um2), faults 17 of 17
   coverage: lines 98.6%, branches 98.2% by the design's own bench alone
   mutants: all 93.3% (28 of 30), control 85.0% (17 of 20); survivors 17, 30, 92, 107, 108
   SIGNOFF PASS prfe-compact: 30 passed; not applicable: frozen, antenna, levels, record
   make signoff: passed

Setup +27.3 ps at SS, hold +2.0 ps at FF (+10.0 SS, +7.4 TT), shift +7.76
ns, IR drop 0.68 % VDD and 0.92 % VSS, DRC and LVS passing. Clock check:
sclk insertion 236.3 to 275.4 ps at SS and 142.8 to 166.4 ps at FF, skew
39.1 and 23.6 ps.

Release runs (r45b and r46b)
============================

``signoff run signoff/prfe.toml --release -j 10`` ran on run r45's build
from 09:05 to 09:47 UTC, and ``signoff run signoff/prfe_compact.toml
--release -j 10`` on run r46's build from 10:03 to 10:47, one after the
other and each with its own output folder.

.. code-block:: text

   PASS  lock (3 of 3), record (23 of 23), faults (17 of 17), mutants (2 of 2) and the other checks
   SIGNOFF PASS prfe: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS prfe-compact: 31 passed; not applicable: frozen, antenna, levels

Survivors
=========

Survivors 17 (``busy_qbuf``) and 92 (``first_ram``) are those of earlier
draws. Survivors 30 and 108 (``held_eos``) and 107 (``near_end``
inverted) rest on written arguments (PRFE project checks, section
Mutants). Mutant 107 was killed by run gaps in the draws up to release 2.2;
the relocked run does not kill it.
