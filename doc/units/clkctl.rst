..
   ----------------------------------------------------------------------
   clkctl.rst    Clock and reset controller
   ----------------------------------------------------------------------

Clock and reset control
=======================

The clock and reset controller (``prfe_clkctl``) synchronizes the two reset
inputs into the clocks that use them, gates the sample clock of each unit and
reports when the data path is idle. It holds three reset synchronizers, eight
unit clock gates and one flag register. Every synchronizer is an instance of
``prfe_cdc_sync`` and every gate an instance of ``prfe_icg``, so the
controller names no library cell.

The ports are listed below. The ``busy_*`` inputs and the ``gclk_*`` outputs
exist once for each of the units ddc, rrc, timing, sync, phase, qbuf, derot
and regs.

.. table:: Ports of prfe_clkctl

   ===============  ====  =====  ==========  =============================================
   Port             Dir   Width  Clock       Use
   ===============  ====  =====  ==========  =============================================
   ``sclk``         in    1                  Sample clock, free running
   ``hclk``         in    1                  Fabric clock
   ``srst_n``       in    1      async       Sample-domain reset, active low
   ``scan_en``      in    1                  Scan shift enable, test enable of every gate
   ``scan_mode``    in    1                  Test mode, opens every unit gate
   ``busy_*``       in    1      ``sclk``    Clock request of the unit
   ``gclk_*``       out   1                  Gated sample clock of the unit
   ``srst_s``       out   1      ``sclk``    Sample-domain reset, active high
   ``srst_h``       out   1      ``hclk``    ``srst_n`` as seen in ``hclk``, active high
   ``idle``         out   1      ``sclk``    No data-path unit busy and no reset
   ===============  ====  =====  ==========  =============================================

Resets
------

Each reset output comes from a two-stage synchronizer whose input is the raw
reset pin. The synchronizer has no reset of its own, so both the assertion
and the release of the output are synchronous to its clock. The output is
the inverted second stage. It changes on the second or, when the first stage
resolves late, on the third edge of its clock after the input changes.

.. table:: Reset outputs

   ==========  ===========  =========  ==============================================
   Output      Input        Clock      Used by
   ==========  ===========  =========  ==============================================
   ``srst_s``  ``srst_n``   ``sclk``   Every sample-domain register, every gate enable
   ``srst_h``  ``srst_n``   ``hclk``   Register block, fabric side
   ==========  ===========  =========  ==============================================

``hresetn`` is released synchronously to ``hclk`` as AHB requires. It resets
the ``hclk`` registers directly, so the first transfer after its release is
accepted. The sample domain does not see ``hresetn`` at all, because the
register block lets a request already on the crossing complete (see the
register block's section on resets).

There is no reset bypass for test. The synchronizers are scan flops like any
other, so a tester sets the sample-domain reset through the chains.

Unit clock gates
----------------

Each unit runs on its own gated copy of ``sclk``. A gate is enabled while
the sample-domain reset is applied, while the unit is busy and while its
upstream neighbour is busy, as the table below gives.

.. table:: Gate enables

   ==========  ===================================================
   Gate        Enable
   ==========  ===================================================
   ddc         ``srst_s``, ``busy_ddc``
   rrc         ``srst_s``, ``busy_rrc``, ``busy_ddc``
   timing      ``srst_s``, ``busy_timing``, ``busy_rrc``
   sync        ``srst_s``, ``busy_sync``, ``busy_timing``
   phase       ``srst_s``, ``busy_phase``, ``busy_sync``, ``busy_derot``
   qbuf        ``srst_s``, ``busy_qbuf``, ``busy_sync``, ``busy_derot``
   derot       ``srst_s``, ``busy_derot``, ``busy_phase``, ``busy_qbuf``
   regs        ``srst_s``, ``busy_regs``
   ==========  ===================================================

The enable is the OR of these signals without a register. The gate's latch
takes it while ``sclk`` is low, so a busy flag that is high in a cycle opens
the gate for the edge at the end of that same cycle. This is the edge that
captures an upstream unit's output valid, and the edge that counts an event
in the register block. The path from a unit's busy flag to the gate's enable
pin is therefore a full-cycle path of ``sclk`` ending at the gate, and it is
timed as such. The test enable of every unit gate is ``scan_en`` OR
``scan_mode``, so every gate passes the clock during scan shift, and in a
capture cycle of test mode every unit is clocked whatever its busy flag.

The gates open one ``sclk`` edge after ``srst_s`` rises and pass every edge
until it falls. The first synchronizer stage is not used to open them
earlier. A first stage must feed nothing but the second, because it can be
metastable and the crossing check rejects any other load. The gates
therefore open about one ``sclk`` cycle later than they could, and the
minimum length of ``srst_n`` covers that edge.

Idle flag
---------

``idle`` is a register on ``sclk``. It is high one cycle after a cycle in
which ``srst_s`` and the busy flags of ddc, rrc, timing, sync, phase, qbuf and
derot were all low. The register block's busy flag is left out, because it is
high while firmware reads STATUS, which would then never show IDLE. The
events that the register block counts come from sync and derot, whose busy
flags already cover them.

Minimum reset lengths
---------------------

``srst_n`` must stay low for at least 20 ns, with both clocks running. That
is 8 ``hclk`` periods or 25 ``sclk`` periods of 800 ps. The table below
derives the time that the block needs, from the fall of ``srst_n`` at 0 ns,
with every synchronizer taking its late edge.

.. table:: Time needed by srst_n

   =====================================================================  ==========
   Event                                                                  Latest
   =====================================================================  ==========
   ``srst_s`` rises (three ``sclk`` edges)                                2.4 ns
   Every gated register has seen one reset edge                           3.2 ns
   ``srst_h`` rises (three ``hclk`` edges)                                7.5 ns
   The register crossing withdraws its request (next ``hclk`` edge)       10.0 ns
   The withdrawn request reaches the sample side (three ``sclk`` edges)   12.4 ns
   =====================================================================  ==========

The withdrawn request must reach the sample side before ``srst_s`` falls, or
the sample side would serve a request whose bus access has already ended with
ERROR. ``srst_s`` falls no earlier than one ``sclk`` period after ``srst_n``
rises, so the block needs about 11.6 ns of ``srst_n``. The 20 ns minimum keeps
the rest as margin. The data-path units reset synchronously on ``srst_s`` and
need only the one gated edge of the table. While ``srst_n`` is applied, the
fabric side keeps running. ID and PARAMS answer, and every access to a
sample-domain register ends with ERROR.

``hresetn`` must stay low for at least one ``hclk`` cycle, that is, for one
rising edge of ``hclk``. That edge resets every ``hclk`` register that
``hresetn`` controls. A pulse of one ``hclk`` cycle lasts 2.5 ns, longer
than two ``sclk`` periods. While ``hresetn`` is applied, the sample domain keeps running on its
configuration and its counters keep counting.

At power-up both resets must be applied with both clocks running, and
``srst_n`` must meet its minimum length. The crossing's request register is
reset only by ``srst_h``, so ``hresetn`` alone does not bring it to a known
state.

Wrappers
--------

``prfe_icg`` has the ports ``clk``, ``en``, ``test_en`` and ``gclk``. It is
the only module that names the kit's clock gate, ``ICGx1_ASAP7_75t_R``, with
``CLK``, ``ENA``, ``SE`` and ``GCLK`` connected in that order. The cell holds
a latch that is open while ``CLK`` is low, so ``gclk`` is ``clk`` AND the
latched ``en OR test_en``.

``prfe_cdc_sync`` has the parameters WIDTH (default 1) and STAGES (default 2,
at least 2) and the ports ``clk``, ``d`` and ``q``. Its flops have no reset.
The stages are named ``stage1_q`` and ``stage2_q``, with ``g_more.stage_q``
after them when STAGES is above 2, so the first stage can be found by name
in the netlist. Each bit is synchronized on its own, so a bus must change in
one bit at a time or be held, as the register block's crossing does.

Verification and size
---------------------

The controller is tested together with the register block in
``tests/unit/regs`` (see the register block's section). The testbench checks
every row of the gate enable table with one busy flag at a time, that every
gate passes every edge while ``srst_s`` is high and no unit is busy, that
``scan_en`` and ``scan_mode`` each open every gate,
and the idle flag during and after reset. It runs the kit's cell model of the
clock gate.

A trial synthesis at the SS corner with RVT cells, at release 1.0's 889 ps
clock, gave 33 cells, of which 7 are flops and 8 are clock gates, against
the estimate of 300. No layout has been run, and the skew that the gates add
is not yet measured.
