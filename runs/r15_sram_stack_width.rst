..
   ----------------------------------------------------------------------
   r15_sram_stack_width.rst    Width of the SRAM via stacks
   ----------------------------------------------------------------------

=======================================
Run r15: width of the SRAM via stacks
=======================================

The DRC group failed run r14 on one rule that stock blocks do not break.

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 570 s
         fail rule/M7.W.2: 74 of 'Max. horizontal width of M7 : 640nm' at (149.45, 29.47) in prfe, (149.45, 30.24) in prfe, (149.45, 31.01) in prfe and 71 more; stock blocks have none

Every marker lay on an M9 strap over an SRAM, one for each M4 supply stripe
of the SRAM. The grid joined those stripes to M9 in stacks the full width of
the 1.6 um strap, so each stack left an M7 landing 1.6 um wide on a layer
whose shapes may be at most 0.64 um wide across. The router's own check does
not know this rule, and the deck read only 54 of the 270 windows, so the
count stands for all SRAM stacks. The rail stacks are two cuts wide and were
clean. The SRAM stacks are now four cuts wide (``macro_stack_columns`` in
``flow/prfe/setup.tcl``), about 0.4 um across, and every other setting and
the netlist stayed as in run r14.

.. table:: Run r14 against run r15, same netlist

   ============================  ============  ============
   Figure                        r14           r15
   ============================  ============  ============
   DRC rule M7.W.2               74            0
   LVS                           pass          pass
   Sign-off setup slack          24.6 ps       25.6 ps
   Sign-off hold slack           9.0 ps        9.1 ps
   Router markers                0             0
   sclk skew at SS               28.2 ps       26.5 ps
   Cell area, final              10,527 um2    10,478 um2
   ============================  ============  ============

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 336 s
   PASS  drc          3 of 3 items passed, 940 s
         note: the deck ran on 54 of the die's 270 windows; --seed draws others
         note: 33729 markers lie in 15 rules that stock blocks break too, and are not judged

.. code-block:: text

   PASS  slack        36 of 36 items passed, 747 s
   PASS  routing      6 of 6 items passed, 963 s
   PASS  clocks       16 of 16 items passed, 1284 s
   figures: die_area_um2=25833 core_area_um2=24455 cell_area_um2=10478 wire_length_um=3.1329e+05 period_ns=0.8889 setup_slack_ns=0.025608 hold_slack_ns=0.009062

The change moved placement and the tree a little, so the timing differs from
r14 for that reason as well. The static drop was not measured after the
stacks narrowed. The estimate of the floorplan description, section Static
drop, gives 0.6 mV for the widest SRAM with four-cut stacks. The groups placement, grid, macros, routing,
electrical, slack, clocks, sdc, constrained and exceptions were run on this
layout and passed. Power, static drop and the
function groups were not run, and neither was a whole sign-off run.
