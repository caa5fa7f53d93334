..
   ----------------------------------------------------------------------
   r13_first_gds.rst    First GDS and the test-enable slew
   ----------------------------------------------------------------------

============================================
Run r13: first GDS and the test-enable slew
============================================

Run r12b was the first to reach GDS and views with the SRAM clock pins on
the tree. Its final DEF went through the sign-off timing groups slack and
electrical. Setup and hold passed in both modes at both corners, with
39.7 ps of setup and 7.6 ps of hold slack, but the slew check failed on the
test enables of the unit clock gates.

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 429 s
         fail slew/func/SS: 8 pins over; worst u_clkctl.u_icg_qbuf.u_cell/SE 0.4392 ns (at most 0.32), u_clkctl.u_icg_derot.u_cell/SE 0.4334 ns (at most 0.32)
         fail slew/shift/SS: 8 pins over; worst u_clkctl.u_icg_qbuf.u_cell/SE 0.4392 ns (at most 0.32), u_clkctl.u_icg_derot.u_cell/SE 0.4334 ns (at most 0.32)

The test enable of the eight unit gates is one net, driven by a single OR2x2
of ``scan_mode`` and the buffered ``scan_en``, and the gates stand all over
the core. Both inputs are held by case analysis in both modes, so the layout
tool took the net as constant, read no slew on it and never repaired it.
Sign-off reads the slew whatever the case. The route and ECO stages now lift
the cases on ``scan_en`` and ``scan_mode`` for the design repair and read the
constraints again after it (``test_ports`` in ``flow/prfe/setup.tcl``). The
repair added 14 buffers on 5 nets.

The table below compares the two runs on the netlist of 64,918 cells (17
filter taps). Slacks come from the sign-off command on extracted parasitics.

.. table:: Final figures before and after the test-enable repair

   ============================  ============  ============
   Figure                        r12b          r13
   ============================  ============  ============
   Sign-off setup slack          39.7 ps       40.0 ps
   Sign-off hold slack           7.6 ps        7.5 ps
   Slew faults (func, shift)     8, 8          0, 0
   Router markers                0             0
   Cell area, final              11,623 um2    11,581 um2
   SLVT share                    12.6 %        8.3 %
   ============================  ============  ============

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 373 s
   PASS  slack        36 of 36 items passed, 374 s
   figures: period_ns=0.8889 setup_slack_ns=0.039952 hold_slack_ns=0.007494

The clock measurement of run r13 passed at SS and FF in both modes. At SS the
``sclk`` sinks arrive at 236.7 to 265.4 ps (skew 28.7 ps), and at FF at
143.4 to 159.1 ps (skew 15.7 ps). The worst slew on the clock network is
70.8 ps at SS, at the clock pin of a leaf gate in ``u_sync``.

The check was seen to fail three ways: on the layout of run r12a (skew
134.1 ps over 80 ps), on a copy of the constraints with
``set_max_transition -clock_path 40`` added (1,751 pins over, worst 70.8
ps), and on a view folder without a SPEF (the timer stopped, exit 1).

The same final DEF then passed the sign-off groups placement, macros, grid,
routing, clocks, sdc, constrained and exceptions (antenna is not applicable
on this kit). The routing group took 15 minutes of the 18.

.. code-block:: text

   PASS  routing      6 of 6 items passed, 916 s
   PASS  clocks       16 of 16 items passed, 1107 s
   SIGNOFF PARTIAL prfe (not signed off): 8 passed; not applicable: antenna

The netlist is not that of the final RTL. DRC, LVS, power, static drop and
the function groups were not run on this layout, and no whole sign-off run
was made.
