..
   ----------------------------------------------------------------------
   r28_eco.rst    First build of the release 1.2 ECO
   ----------------------------------------------------------------------

================================================
Run r28: the REFUSED ECO on release 1.1's layout
================================================

Run r28 built release 1.2 in the working folder from 15:38 to 17:12 UTC:
the patched copy, its workload activity run and synthesis, the three gate
modules, the ECO steps on release 1.1's final database (the database of
run r27, rebuilt here with equal files), GDS and views, and trial runs of
the sign-off command on the ECO's configuration. It decided the shape of
the ECO steps, and found two faults of the first scripts.

Start
=====

Synthesis of the whole patched RTL gave 63,036 cells against 62,557 for
release 1.1, 35 registers more (the register unit 108 cells and 33
registers more, the frame gate two registers). The rest of the difference
is synthesis moving gates between units (about 370 cells). The three gate
modules, synthesized on their own, have 5, 173 and 18 cells. With 35 scan
flip-flops and two leaf buffers, the estimate was 233 cells.

Faults found
============

The first repair round ran the router's timing repair over the whole block
on global-route parasitics. It added 9 setup buffers on paths of the
filter that the ECO does not touch, and 311 hold buffers, because the
repair pads every endpoint whose hold slack is narrow. That made 552 cells
against the cap of 400. The repair now runs after the detailed route, on
extracted parasitics, repairs only failing paths, and holds release 1.1's
cells against resizing. With a hold margin just under zero it adds
nothing: no path through the new cells fails.

The first trial of the sign-off command failed its parasitics check on 78
nets, each with a pin of a new register. The new registers had been named
with plain brackets, where the database keeps the escaped names that it
read from the netlist, so the parasitics of their pins did not match.
They are now named as synthesis of the patched RTL names them, with the
brackets escaped, and the check passes.

A trial of the bench checks failed on the new case, because each entry of
an extra bench's list of arguments is a run of its own: the case and its
folder were given as two runs. They are one run now.

Results
=======

The table gives the figures of the ECO's build.

.. table:: ECO of run r28

   ===============================  =================================================
   Figure                           Result
   ===============================  =================================================
   Cells added                      233 (35 scan flip-flops, 196 gates, 2 leaf
                                    buffers), none moved, removed or resized
   Filler                           1,064 taken out under the new cells, 381,083 kept,
                                    110 added in the gaps beside them
   Nets                             331 changed by the ECO, 363 rerouted by the sign-off
                                    command's count, 0 router markers
   New ``u_regs`` leaf              ``clkbuf_eco_refused_u_regs``, BUFx12f on
                                    ``clknet_leaf_2__0008_``, 33 sinks, slew 34.1 ps,
                                    arrival 262.7 to 264.2 ps at SS
   New ``u_sync`` leaf              ``clkbuf_eco_refused_u_sync``, BUFx4 on
                                    ``clknet_3_4__f__0007_``, 2 sinks, slew 14.2 ps,
                                    arrival 250.6 ps at SS
   Scan chains                      1,954, 1,954, 1,989, 1,955, 1,954, 1,954, 1,955
                                    and 96 flip-flops; the 35 new ones in chain 2
   Worst path through new cells     setup +67.3 ps at ``xfer_rdata[0]``, hold +21.8 ps
   Paths repaired                   none
   Power at TT                      25.614 mW full load (release 1.1 25.594 mW),
                                    idle 1.67%, partial 29.08%
   Clock check                      sclk 234.5 to 275.8 ps, skew 41.2 ps (SS); 139.8 to
                                    163.9 ps, skew 24.1 ps (FF); mean arrival -2.9 and
                                    -5.4 ps (sclk), +5.2 and +3.1 ps (hclk) against 1.0
   ===============================  =================================================

The sign-off command's trials on this build passed every check that they
ran (frozen, equivalence with the resynthesized patched RTL, the check
against the patched RTL, structure, crossings, placement, grid, routing,
parasitics, slack, clocks, electrical, power, drop, DRC and LVS, then
design, bench, coverage and mutants). The frozen check's lines:

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 363 s
           pass ports: 0 changes
           pass pins: 0 changes
           pass pin_order: 0 changes
           pass outline: 0 changes
           pass placement: 0 changes
   figures: cells_added=233 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=363

The sign-off command does not count filler among the cells that it
compares, so the frozen table names no filler. The mutant draw on the
patched RTL caught 29 of 30 over all modules and 17 of 20 in control
logic with the design's own bench (bars 26 and 14). Its survivors are
release 1.1's: ``busy_qbuf``, ``first_ram`` and the CORDIC's
``any_stage``. None lies in the changed RTL.

Not run here: the faults of the configuration, the record, and a whole
sign-off run. Those ran in run r29.
