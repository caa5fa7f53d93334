..
   ----------------------------------------------------------------------
   r41_release_2_2.rst    Release 2.2 sign-off and its metal change
   ----------------------------------------------------------------------

===========================================================
Runs r41 and r41b: the compact derivative and its metal change
===========================================================

Run r41 was ``make compact-signoff`` as one call from a clean clone of
commit 8153e89, with ``build/`` empty, the lock folder beside the clone and
no home set, from 14:37 to 16:41 UTC on 2026-12-27. Run r40's
make call shared the machine until 15:33, its metal sign-off beside this
run's sign-off command from 15:12, and run r40b from 15:56. The final DEF
came out byte-equal to the last layout of run r39, from which the
derivative's views and mean clock arrivals were committed.

Project checks
==============

.. code-block:: text

   check_floorplan: floorplan passed          (503 rows of 3144 sites, start 60.11 %)
   check_floorplan: place passed
   clock_check: ss func passed                (and ss shift, ff func, ff shift)
   clock mean sclk  ss func   13887 flip-flops   252.7 ps, release 2.2  252.7 ps, change  +0.0 ps, window 8 ps
   clock mean hclk  ss func     104 flip-flops    84.5 ps, release 2.2   84.5 ps, change  +0.0 ps, window 8 ps
   VIEWS PASS
   LEF-RELEASE PASS
   PIN-PLAN PASS
   check-lef-release-broken: the moved pin failed
   check-pin-plan-broken: both moved pins failed
   FAIL  utilization at the start is 53.33 %, under the target
   check-floorplan-broken: the floorplan of 534 rows failed
   POWER PASS                                 (29.062 mW, idle 1.77%, partial 29.54%)
   PENDING CASES PASS: 0 failing cases, 0 problems
   SCAN-SHIFT PASS: 8 chains, 3984 shifts at 10.0 ns
   SLVT share PASS: 6.54% of 72354 cells, limit 32%
   SPARES PASS: 86 clusters, 1642 spares, 208.6 um2, every kind within 17.3 um (bar 20 um)
   REVISION PASS: 0x00 from 8 tie pairs into the read selection, placed side by side
   formal: every proof passed
   formal-bad: every planted fault failed its proof
   formal-witness: every witness trace was found

The clock check read ``sclk`` from 234.5 to 271.8 ps with 37.3 ps of skew
at SS and from 144.8 to 167.7 ps with 22.9 ps at FF, and ``hclk`` from 81.1
to 86.8 ps and 48.2 to 52.1 ps.

Sign-off
========

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 402 s
   PASS  slack        36 of 36 items passed, 509 s
   PASS  power        4 of 4 items passed, 1396 s
   PASS  clocks       16 of 16 items passed, 1490 s
   PASS  drc          3 of 3 items passed, 1610 s
   PASS  ir           2 of 2 items passed, 1644 s
   PASS  mutants      2 of 2 items passed, 1786 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       17 of 17 items passed, 594 s
   SIGNOFF PASS prfe-compact: 30 passed; not applicable: frozen, antenna, levels, record

The faults that name a layout object picked theirs on this layout: the
spare cluster 6, whose removal leaves a tie-low 33.0 um away; the leaf net
``clknet_leaf_8_sclk`` of the ADC capture register of ``adc_data0[0]``,
whose wire at 1,000 times its resistance gives 244.5 ps of skew; and the
root net ``clknet_0_sclk``, which at 3 times moves the ``sclk`` mean at SS
to 275.8 ps, +23.1 ps off the derivative's own 252.7 ps.

.. table:: Figures of release 2.2 (run r41) against release 2.1 (run r40)

   ==================================  ===============  ===============
   Figure                              Release 2.1      Release 2.2
   ==================================  ===============  ===============
   Die                                 27,409 um2       24,396 um2
   Setup at SS (sign-off)              +24.1 ps         +25.6 ps
   Hold at FF / SS / TT (sign-off)     +2.9 / +14.5 /   +1.9 / +11.8 /
                                       +7.5 ps          +8.4 ps
   Hold at FF, flow's final figure     +4.1 ps          +4.0 ps
   Placed cells, cell area             72,693,          72,354,
                                       11,650.3 um2     11,594.9 um2
   Utilization, final (sign-off)       56.2 %           63.1 %
   Wire length                         335,348 um       320,165 um
   SLVT share                          9.08%            6.54%
   Sign-off clock skew, slew at TT     26.8, 30.6 ps    32.5, 25.7 ps
   Port register spread, sclk at SS    8.8 ps           11.3 ps
   Static drop VDD / VSS               0.72 / 0.55%     0.68 / 1.03%
   Full-load power, idle, partial      29.427 mW,       29.062 mW,
                                       1.91%, 29.69%    1.77%, 29.54%
   Hold buffers, tree / global /       573 / 35 / 174   436 / 42 / 251
   after detailed route
   Mutants, all / control              29/30, 18/20     29/30, 18/20
   ==================================  ===============  ===============

Metal change
============

``make signoff`` ended with ``make metal-signoff``, which made release
2.1's rehearsed change on this build's final database into
``build/prfe_compact_metal`` by the same stage and patches, and signed it
off with ``signoff/prfe_compact_metal.toml``. Every step passed: the
patched benches, the broken copies, the lock run failing on the
unpatched RTL, synthesis of the patched RTL, the change, its GDS,
REVISION 0xFF and the scan shift.

.. code-block:: text

   metal: the lock enters the read selection at u_regs._3905_/A1 (inverted 0)
   metal: spares spare_c79_dff_0 spare_c79_inv_0 spare_c79_buf_0 spare_c30_nor2_0
   metal: hold at spare_c79_dff_0/D on estimates 29.0 ps, 2 delay cells
   metal: 19 nets touched
   REVISION PASS: 0xFF from 8 tie pairs into the read selection, placed side by side
   SCAN-SHIFT PASS: 8 chains, 3984 shifts at 10.0 ns
   PASS  frozen       5 of 5 items passed, 483 s
   SIGNOFF PASS prfe-compact-metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The stage found the spares by query: cluster 79 at (79.1, 78.6) um, on
``u_sync``'s gated clock as release 2.1's cluster 80, gave the flip-flop,
inverter, buffer and both delay cells, and cluster 30 at (69.9, 70.5) um,
beside the register unit's read selection, the NOR2. The frozen check
read 0 changes in ports, pins, pin order, outline and base layers, 19
nets rerouted, 0 cells added, moved or resized, and the 8 tie-low cells
of the pairs counted as removed since their outputs are now open, as on
release 2.1.

.. table:: Changed paths, setup / hold slack in ps

   ===============================  ===============  ===============  ===============  ===============
   Path                             2.1, SS          2.1, FF          2.2, SS          2.2, FF
   ===============================  ===============  ===============  ===============  ===============
   Lock to read selection, before   +401.4 / +201.5  +588.9 / +92.2   +390.8 / +209.2  +586.4 / +92.2
   Lock to spare flip-flop          +445.5 / +202.4  +606.0 / +103.9  +423.3 / +208.1  +600.8 / +98.8
   Spare flip-flop to read          +422.7 / +182.7  +597.0 / +84.0   +381.7 / +190.5  +585.7 / +87.8
   RUN to read                      +423.7 / +204.5  +605.5 / +92.6   +381.7 / +235.3  +590.1 / +104.1
   ===============================  ===============  ===============  ===============  ===============

On both builds the changed paths keep at least 381 ps of setup slack and
84 ps of hold at FF. Its rows joined
``runs/signoff.csv`` beside the derivative's.

Release run
===========

Run r41b was ``signoff run signoff/prfe_compact.toml --release`` on run
r41's build, from 16:41 to 17:17 UTC, with the record rows that run r41
wrote.

.. code-block:: text

   PASS  rebuilt      3 of 3 items passed, 1 s
   PASS  lock         3 of 3 items passed, 1 s
   PASS  mutants      2 of 2 items passed, 1081 s
   PASS  faults       17 of 17 items passed, 576 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS prfe-compact: 31 passed; not applicable: frozen, antenna, levels
