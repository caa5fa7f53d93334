..
   ----------------------------------------------------------------------
   r47_signoff_2_3_2_4.rst    Sign-off runs of releases 2.3 and 2.4 with case eos_locked
   ----------------------------------------------------------------------

==============================================================
Runs r47 to r48b: releases 2.3 and 2.4
==============================================================

Runs r47 and r48 signed off the layouts of releases 2.3 and 2.4 again
after the formal proof of the look-ahead line's write mutant was taken out
and the case eos_locked killed that mutant instead (commit 3b72d8b). The
proof's claim, that no output depends on a line read that differs in the
mutant, is false since eos sets the write pointer to 0: a frame still open
at its eos decides its last step on entry 0, which the mutant rewrites
after the eos. No RTL, constraint or flow file changed.

Run r47 was ``make signoff`` as one call from a clean clone of commit
3b72d8b, with ``build/`` empty, the lock folder beside the clone and no
home set, from 16:10 to 17:24 UTC on 2026-12-28. CI (``.ci/run``, another
clean clone, empty home, cores 8 to 14) ran beside it from 16:13 to 16:39
and gave "CI: 16 passed, 0 failed". Run r48 was ``make compact-signoff``
in the same way from another clean clone of 3b72d8b, from 18:00 to
19:14, after run r47 had ended.

Both builds' final DEF, GDS and final netlist are byte-equal to those of
runs r45 and r46. ``--record`` left ``runs/signoff.csv`` unchanged in both
clones.

Project checks
==============

Both calls ran ``make signoff-checks`` of their build first, and every
check passed. ``signoff/pending`` holds no row. Each damaged copy that a
check must fail failed, and the line write mutant failed case eos_locked.

.. code-block:: text

   check_floorplan: floorplan passed, place passed            (both builds)
   clock mean sclk  ss func   13971 flip-flops   251.3 ps, release 2.0  256.5 ps, change  -5.2 ps, window 8 ps
   clock mean hclk  ss func     110 flip-flops    90.9 ps, release 2.0   90.9 ps, change  -0.0 ps, window 8 ps
   VIEWS PASS, LEF-RELEASE PASS (both), PIN-PLAN PASS (compact)
   power_full           29.307 mW  limit 30 mW  pass       (compact 29.535)
   PENDING CASES PASS: 0 failing cases, 0 problems
   RESET-X PASS: clock phases sclk 0.579 ns, hclk 2.337 ns, 512 sclk cycles watched
   bench-cases: eos_twice, eos_locked, preamble_change_13/_25, cut_hold_13/_25, start_load_13/_25: BENCH PASS
   bench-line-mutant: eos_locked fails on the mutant: ERROR beat 270: tdata 0x000019d4fb6411b4 tlast 0, expected 0x000019d4fb6411b5 tlast 0
   SCAN-SHIFT PASS: 8 chains, 4008 shifts at 10.0 ns
   SLVT share PASS: 7.93% of 72855 cells, limit 32%
   SPARES PASS: 93 clusters, 1781 spares, 227.5 um2, every kind within 18.1 um (bar 20 um)
   REVISION PASS: 0x00 from 8 tie pairs into the read selection, placed side by side
   formal: every proof passed
   formal-bad: every planted fault failed its proof
   formal-witness: every witness trace was found

Sign-off of release 2.3 (run r47)
=================================

.. code-block:: text

   PASS  lock, rebuilt, size, structure, design, placement, grid, bench (16 of 16),
         coverage (3 of 3), equiv, crossings, parasitics, electrical, slack (36 of 36),
         corners, lvs, macros, power, exceptions, clocks, constrained, sdc, gatesim (24 of 24),
         ir, drc, routing, mutants (2 of 2), rtl, goals (3 of 3), faults (17 of 17)
   coverage: lines 98.902 % (1711 of 1730), branches 98.596 % (843 of 855)
   mutants: all 93.3% (28 of 30), control 85.0% (17 of 20); survivors 17, 30, 92, 107, 108
   SIGNOFF PASS prfe: 30 passed; not applicable: frozen, antenna, levels, record
   make signoff: passed

Coverage counts the extra benches, so case eos_locked raised it from 98.6 %
and 98.2 % (run r45). Gate-level simulation runs the twelve counted runs
only. Setup, hold, shift, IR drop and the clock figures equal run r45's:
setup +23.0 ps at SS, hold +1.1 ps at FF.

Sign-off of release 2.4 (run r48)
=================================

.. code-block:: text

   PASS  the same 30 checks, goals 4 of 4 (die 24,396 um2), faults 17 of 17
   coverage: lines 98.902 % (1711 of 1730), branches 98.596 % (843 of 855)
   mutants: all 93.3% (28 of 30), control 85.0% (17 of 20); survivors 17, 30, 92, 107, 108
   SIGNOFF PASS prfe-compact: 30 passed; not applicable: frozen, antenna, levels, record
   make signoff: passed

Its own checks gave the derivative's figures of run r46: power 29.535 mW
(idle 1.77 %, partial 29.51 %), SLVT 7.31 % of 72,577 cells, 84 spare
clusters within 18.7 um, scan shift in 8 chains, and its damaged abstract,
pin plan and floorplan copies failed as they must. Setup +27.3 ps at SS
and hold +2.0 ps at FF, as in run r46.

Release runs (r47b and r48b)
============================

``signoff run signoff/prfe.toml --release -j 10`` ran on run r47's build
from 19:14 to 19:49 UTC, and ``signoff run signoff/prfe_compact.toml
--release -j 10`` on run r48's build from 19:49 to 20:26, one after the
other and each with its own output folder.

.. code-block:: text

   PASS  lock (3 of 3), record (23 of 23), faults (17 of 17), mutants (2 of 2) and the other checks
   SIGNOFF PASS prfe: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS prfe-compact: 31 passed; not applicable: frozen, antenna, levels

Survivors
=========

The draw is that of runs r45 and r46, and its survivors are the same:
17 (``busy_qbuf``), 30 and 108 (``held_eos``), 92 (``first_ram``) and 107
(``near_end`` inverted). The line write mutant is not in this draw.
