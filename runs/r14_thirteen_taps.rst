..
   ----------------------------------------------------------------------
   r14_thirteen_taps.rst    Layout of the 13-tap netlist
   ----------------------------------------------------------------------

=====================================
Run r14: layout of the 13-tap netlist
=====================================

The RTL of the working tree at 20:37 UTC, at 13 filter taps (commit f6ee053
with uncommitted changes to the down-converter, the phase unit and the
package), was synthesized to 59,150 cells and taken through every stage to
GDS and views with the flow of run r13. The SRAM clock pins stay on the
tree, and the design repair on global routes lifts the cases on the test
pins. Nothing else changed.

Global routes read the setup slack much worse than the tree stage did. The
worst path, from ``u_rrc.operand[15]`` into a partial product of tap 11,
spent 286 ps in one AO32x1 stage with 2.4 fF of load. That stage was not
analysed further, because the repair on global routes mended the path.

.. code-block:: text

   figure: stage              grt_before_repair
   figure: wns_sclk           -112.2
   figure: tns_sclk           -4331.9
        1    2.4   44.1  286.3  675.4 v u_rrc._19893_/Y (AO32x1_ASAP7_75t_R)

The repair on global routes brought it to +2.1 ps, and the routed layout
read +18.1 ps. The router left no marker, and global routing no overflow.
The table below compares the final figures with run r13. Slacks are the
sign-off command's.

.. table:: Final figures, 17-tap and 13-tap netlists

   ============================  ============  ============
   Figure                        r13           r14
   ============================  ============  ============
   Cells after synthesis         64,918        59,150
   Cells, final                  68,242        62,378
   Cell area, final              11,581 um2    10,527 um2
   SLVT share                    8.3 %         4.9 %
   Sign-off setup slack          40.0 ps       24.6 ps
   Sign-off hold slack           7.5 ps        9.0 ps
   sclk insertion at SS          237 to 265    230 to 258
   sclk skew at SS, FF           28.7, 15.7    28.2, 14.8
   Router markers                0             0
   ============================  ============  ============

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 300 s
   PASS  slack        36 of 36 items passed, 302 s
   figures: period_ns=0.8889 setup_slack_ns=0.02456 hold_slack_ns=0.008962
   PASS  lvs          7 of 7 items passed, 243 s

The clock measurement passed at SS and FF in both modes, the floorplan check
passed on the floorplan and placed databases, and the SLVT share of the final
netlist is 4.94 %. The DRC group failed on one rule that stock blocks do not
break, on the via stacks of the SRAM grid (run r15).

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 570 s
         fail rule/M7.W.2: 74 of 'Max. horizontal width of M7 : 640nm' at (149.45, 29.47) in prfe, (149.45, 30.24) in prfe, (149.45, 31.01) in prfe and 71 more; stock blocks have none
         note: the deck ran on 54 of the die's 270 windows; --seed draws others

Placement, routing, grid, clocks and the other layout groups were run on
run r13 and not again here. Power,
static drop and the function groups were not run.
