..
   ----------------------------------------------------------------------
   r36_metal_change.rst    First build of the rehearsed metal change
   ----------------------------------------------------------------------

=================================================
Run r36: the rehearsed metal change, first build
=================================================

Run r36 built the metal-only change on release 2.1's final database of
run r35 in the working folder, from about 05:58 to 06:12 UTC on 2026-12-27,
with trial runs of the sign-off command on it. It found four faults of the
first scripts.

Faults found
============

- The change's target listed release 2.1's final database as a
  prerequisite, so a call with another thread count took release 2.1's
  stages again (run r35). It now only reads the database.
- The spares and their tie nets are marked don't-touch against repair,
  and the database then refuses any edit of them (ODB-0370). The stage
  lifts the mark on the spares and ties that it takes and sets it again
  after the edit.
- The first lookup kept one spare of each kind in a cluster, so a second
  delay cell could not be found. Spares are now listed by cluster and
  kind.
- The report of the changed paths was written to the file that the
  stage's own figures report replaces at the end. It is now
  ``metal.changed.rpt``.

Result
======

The lock reached the read selection at one gate input of the register
unit, with its true polarity, so the stage took a NOR2. The spares came
from two clusters: the flip-flop, inverter, buffer and both delay cells
from cluster 80, clocked from ``u_sync``'s gate, and the NOR2 from
cluster 86 beside the register unit. On placement estimates the new
flop's input held by 30.5 ps at FF without the delay cells; the rehearsal
takes them in any case, so that they are tried.

.. table:: Changed paths before and after, extracted parasitics (ps)

   ===============================  ================  ================
   Path                             Setup at SS       Hold at FF
   ===============================  ================  ================
   Lock to read selection, before   +401.4            +92.2
   Lock to spare flip-flop          +445.5            +103.9
   Spare flip-flop to read          +422.7            +84.0
   RUN to read                      +423.7            +92.6
   ===============================  ================  ================

The stage printed setup at SS and hold at FF only; it now prints both at
both corners, and run r38d repeated these four figures with the others
(README, section Spare cells and metal revision).

.. table:: Figures of the change

   ===============================  =================================
   Figure                           Run r36
   ===============================  =================================
   Spares used                      6 (flip-flop, inverter, buffer,
                                    two delay cells, NOR2)
   REVISION bits moved              8 (0x00 to 0xFF)
   Nets touched and rerouted        19
   Router markers                   0
   Cells added, moved, resized      0, 0, 0 (base layers: 0 changes)
   Block setup / hold after         +18.5 ps / +4.1 ps (flow timer)
   ===============================  =================================

Trials of the sign-off command on ``signoff/prfe_metal.toml`` passed
frozen (ports, pins, pin order, outline and base layers with 0 changes,
19 nets rerouted), equivalence with the synthesized patched RTL,
structure, design and bench (the twelve counted runs and the extra
benches on the patched testbench). The frozen check counts 8 cells as
removed: the tie-low cells of the revision pairs, whose outputs the change
left open. They stay in place, as the base layers' comparison shows. The
revision check read 0xFF from the eight pairs, and the scan shift passed
through all eight chains of the changed netlist. The whole sign-off of
the change ran in runs r38c and r38d.
