..
   ----------------------------------------------------------------------
   integration.rst    Notes for integrating the PRFE block
   ----------------------------------------------------------------------

===========================
PRFE integration notes
===========================

.. sectnum::

Block
=====

PRFE is delivered as one hard macro named ``prfe``, with its GDS, a LEF
abstract, Liberty timing views at the slow (SS, 0.63 V, 100 C) and fast (FF,
0.77 V, 0 C) corners, the routed netlist, its SPEF and the constraints of both
modes. ``make views`` builds them from a clean checkout. The ports, registers
and their timing are given in the PRFE interface specification, and the
floorplan and power grid in the PRFE floorplan document.

Clocks and modes
================

The block has two clocks, asynchronous to each other, and two modes. The
constraints for each mode are in ``constraints/``.

.. table:: Clocks

   =========  ======  ===============  ===============  ===========================
   Clock      Edge    Mode func        Mode shift       Uncertainty, setup / hold
   =========  ======  ===============  ===============  ===========================
   ``sclk``   West    888.9 ps         10 ns            27 ps / 8 ps
   ``hclk``   North   2.5 ns           10 ns            75 ps / 8 ps
   =========  ======  ===============  ===============  ===========================

The sample clock's insertion delay inside the block is limited to 350 ps and
its skew to 80 ps. Port budgets count from the mean clock arrival at the
block's registers, so the integrator balances the block's clock pin to that
arrival, which the Liberty views carry.

In mode ``func``, ``scan_en`` and ``scan_mode`` must be held low. In mode
``shift`` both are high, every clock gate passes the clock, and the eight
chains shift at 100 MHz.

Port budgets
============

The outside delays below are part of the specification. Each ADC input goes
straight into a capture register beside its pin, and each stream and AHB
output comes straight from a register.

.. table:: Port budgets, mode func

   ===============  =========  ============  =============
   Ports            Edge       Input delay   Output delay
   ===============  =========  ============  =============
   ``adc_*``        West       355 ps
   ``m_axis_*``     East                     445 ps
   ``ahb_*``        North      1.1 ns        1.25 ns
   ``hresetn``      North      1.1 ns
   ===============  =========  ============  =============

Every input is constrained as driven by a BUFx4 cell and every output as
loaded with 4 fF, the input of such a buffer and about 18 um of M4 wire.

Resets
======

``srst_n`` is asynchronous and active low. It resets the sample domain and
must be held low for at least 20 ns with both clocks running. While it is
low the stream is silent and every AHB access to a sample-domain register
ends with an ERROR response. ``hresetn`` is the AHB reset. It must be
released synchronously to ``hclk`` and held low for at least one ``hclk``
cycle. While it is low the data path keeps running on its configuration. At
power-up both resets must be applied.

Stream
======

``m_axis_*`` has no ``tready``. The sink must accept a beat in every cycle
in which ``m_axis_tvalid`` is high. Beats average one every 8 cycles at the
nominal symbol rate and are never closer than 6 cycles.

Power
=====

The supplies are VDD and VSS. The block's power pins are its M9 straps, and
the grid uses M8 and M9 only, so the top level connects to it from above.
The static drop limit of 3% of the supply applies to the block alone. In a
hierarchy it is shared out between the levels, because their drops add, so
the top level must budget its own drop against what the block leaves.
Signals use M1 to M7.
