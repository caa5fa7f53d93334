..
   ----------------------------------------------------------------------
   regs.rst    Register block and its clock crossing
   ----------------------------------------------------------------------

Register block
==============

The register block (``prfe_regs``) is the block's AHB-Lite subordinate. It
has two halves joined by a request and acknowledge handshake. The fabric side
(``prfe_regs_host``) runs on ``hclk``. It decodes every transfer, answers ID
and PARAMS itself and drives the bus outputs straight from flops. The sample
side (``prfe_regs_sample``) runs on ``gclk_regs``, the register block's gated
sample clock. It holds the configuration registers, STATUS and the eight
event counters (seven before release 1.2), and drives the ``cfg_*`` outputs
straight from flops. The register map and what firmware sees are given in
the PRFE interface specification.

The ports are listed below. The ``cfg_*`` outputs, ``locked``, ``idle`` and
the ``ev_*`` inputs are in the sample domain.

.. table:: Ports of prfe_regs

   ======================  ====  ============  ==========================================
   Port                    Dir   Width         Use
   ======================  ====  ============  ==========================================
   ``hclk``                in    1             Fabric clock
   ``hresetn``             in    1             Fabric reset, active low, synchronous
   ``srst_h``              in    1             ``srst_n`` seen in ``hclk``, active high
   ``sclk``                in    1             Free-running sample clock
   ``clk_s``               in    1             Gated sample clock (``gclk_regs``)
   ``srst_s``              in    1             Sample-domain reset, active high
   ``ahb_*``               in    see below     AHB-Lite inputs
   ``ahb_hreadyout``       out   1             Ready, from a flop
   ``ahb_hrdata``          out   32            Read data, from flops
   ``ahb_hresp``           out   1             Error response, from a flop
   ``cfg_run``             out   1             CTRL.RUN
   ``cfg_nco_freq``        out   32            NCO_FREQ
   ``cfg_frame``           out   32            FRAME, reserved bits 0
   ``cfg_corr``            out   32            CORR, reserved bits 0
   ``cfg_preamble``        out   64            {PREAMBLE1, PREAMBLE0}
   ``cfg_timing``          out   32            TIMING
   ``cfg_gain``            out   32            GAIN
   ``cfg_floor``           out   16            FLOOR[15:0]
   ``cfg_coef``            out   16 RRC_TAPS   COEF[k] in bits 16k + 15 to 16k
   ``locked``              in    1             STATUS.LOCKED
   ``idle``                in    1             STATUS.IDLE
   ``ev_*``                in    1 each        Counter events, one-cycle pulses
   ``busy``                out   1             Clock request to the clock controller
   ======================  ====  ============  ==========================================

The AHB inputs are ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``,
``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hburst[2:0]``, ``ahb_hprot[3:0]``,
``ahb_hwdata[31:0]`` and ``ahb_hready``. ``ahb_hburst``, ``ahb_hprot`` and
``ahb_htrans[0]`` do not change any response.

Fabric side
-----------

A transfer starts when ``ahb_hsel``, ``ahb_htrans[1]`` and ``ahb_hready``
are high at a rising edge of ``hclk``. The address phase is decoded in the
cycle before that edge, within the 1.4 ns that the AHB input budget leaves,
and the outcome is registered. A transfer is malformed when ``ahb_hsize`` is
not 2, when ``ahb_haddr[1:0]`` is not 0 or when its word is not in the
register map. The sample-domain words are decoded as three ranges of byte
addresses: 0x010 to 0x034 for the configuration registers and STATUS, 0x040
to 0x05C for the counters and 0x100 up to 0x100 + 4 (RRC_TAPS - 1) for the
coefficients. Release 1.2 extended the counter range by one word for
REFUSED, and releases 1.0 and 1.1 end it at 0x058, so they answer ERROR at
0x05C. The four outcomes are below.

.. table:: Outcome of an address phase

   ======================================  ==================================================
   Transfer                                Data phase
   ======================================  ==================================================
   Malformed                               ERROR, two cycles
   Sample-domain word, ``srst_h`` high     ERROR, two cycles
   ID or PARAMS                            OKAY with no wait state, a write ignored
   Sample-domain word                      Wait states until the crossing answers, then OKAY
   ======================================  ==================================================

An ERROR holds ``ahb_hreadyout`` low and ``ahb_hresp`` high for one cycle and
both high for the next. In that second cycle a new address phase is accepted
like any other. A read of ID or PARAMS loads ``ahb_hrdata`` at the address
edge. PARAMS holds RRC_TAPS, the register map version and the metal
revision. The version is 0x02 from release 1.2 and 0x01 in releases 1.0
and 1.1, and the metal revision is given below. A
sample-domain access keeps its word address and direction in a pending
register and waits in state WAIT with ``ahb_hreadyout`` low. In every
WAIT cycle ``srst_h`` takes priority and turns the access into an ERROR. The
access is launched at the first WAIT edge at which the crossing is free, and
that edge also takes ``ahb_hwdata``. When the answer has come back, the read data is
loaded into ``ahb_hrdata``, ``ahb_hreadyout`` rises and the data phase ends.

Metal revision
--------------

PARAMS bits 23:16 (REVISION) come from ``prfe_revision``, instance
``u_regs.u_host.u_revision``, which holds a pair of tie cells for each bit
b: a tie-high ``g_bit[b].u_hi`` and a tie-low ``g_bit[b].u_lo``
(TIEHIx1 and TIELOx1, RVT). The bit's net is on the cell that gives its
value in REVISION_VALUE (``prfe_pkg``), which is ``u_lo`` for all eight
bits in release 2.1, and the other cell's output is open. The net reaches the data
input of ``hrdata_q[16 + b]`` through the read selection, as the other
bits of PARAMS do.

The pairs are instances and not constants, so that synthesis cannot fold
them into the read selection and a later metal-only change finds both
cells in place. Synthesis keeps the tie cells of the RTL. The layout
places each pair side by side, abutting in one row, next to the loads of
its bit net after the first global placement, and fixes it there. A
metal-only change moves a bit's net from one cell of its pair to the
other, in metal and vias alone.

The timer sees the constant of each tie and ends paths at the other input
of the gate that the bit net feeds. The flow's endpoint check lists these
pins (five in release 2.1) as held by a revision tie and does not count
them as unconstrained endpoints. The revision check (PRFE project checks,
section Metal revision) finds all eight pairs in the netlist and the
layout.

Crossing
--------

The crossing is a four-phase handshake. The request register ``xfer_req``
and its held data (``xfer_addr``, ``xfer_write`` and ``xfer_wdata``) are in
the ``hclk`` domain. The acknowledge ``xfer_ack`` and the read data
``xfer_rdata`` are in the sample domain. Each handshake signal crosses
through its own ``prfe_cdc_sync`` of two stages. The request is synchronized
on the free-running ``sclk``, because it is what opens the sample side's
gate.

1. The fabric side loads the held data and sets ``xfer_req``.
2. The sample side sees the synchronized request, captures the held data into
   its own registers, decodes the address in the next cycle and makes the
   access in the cycle after. In that cycle it loads ``xfer_rdata`` and sets
   ``xfer_ack``.
3. The fabric side sees the synchronized acknowledge, ends the data phase and
   clears ``xfer_req``.
4. The sample side sees the request low and clears ``xfer_ack``. The crossing
   is free again when the fabric side sees the acknowledge low.

The held data does not change while the request is high, and the sample side
captures it at least two ``sclk`` periods after the request changed, so it is
stable when captured. ``xfer_rdata`` does not change while the acknowledge is
high, and the fabric side reads it at least two ``hclk`` periods after it
changed. An assertion in the RTL checks that the held data is stable while a
request waits.

A four-phase handshake is used in place of a two-phase toggle because of the
two resets. The fabric side withdraws its request when it sees ``srst_n``,
and the sample side drops its acknowledge when ``srst_s`` resets it. With
levels, a reset can only take the acknowledge low, which the fabric side
never reads as an answer. With toggles, the sample side's reset can move the
acknowledge toggle to the value that the fabric side waits for while the
fabric side has not yet seen the reset, and an access would end with OKAY
without having been made.

The crossing's data paths need bounds in the constraints, because the
synchronizers' latency is all that separates launch and capture. The paths
from ``xfer_addr``, ``xfer_write`` and ``xfer_wdata`` to the sample side's
capture registers must be at most one ``sclk`` period (0.8 ns), and the
path from ``xfer_rdata`` to ``ahb_hrdata``'s flops at most one ``hclk``
period (2.5 ns), both without clock latency. The paths into the first stages
of ``u_req_sync`` and ``u_ack_sync`` are bounded like every other
synchronizer input.

Wait states
-----------

A sample-domain access is launched at the first edge after its address phase
when the crossing is free. The request reaches the sample side's output of
``u_req_sync`` two or three ``sclk`` edges later, and three more edges take it
through capture, decode and access, so the acknowledge rises at most 4.8 ns
after the launch. It reaches the fabric side two or three ``hclk`` edges after
that, and the data phase ends at the next edge. The bounds that follow, each
with every synchronizer taking its late edge, are the ones that the interface
specification states.

.. table:: Wait states of a sample-domain access

   ========================================================  ======
   Case                                                      Bound
   ========================================================  ======
   Crossing free                                             7
   Previous sample-domain access still returning to rest     10
   First access after ``hresetn`` with a request in flight   15
   ========================================================  ======

With every synchronizer on its early edge the first case takes 5 wait
states. The second row adds the return of the previous handshake, at most 3
cycles. The third adds the rest of the request that ``hresetn`` left on the
crossing, at most 8 cycles. The RTL asserts that no data phase has more than
WAIT_LIMIT (16) wait states while ``hresetn`` is high.

Sample side
-----------

The configuration registers reset on ``srst_s`` to the values of the register
map. Only the defined fields are stored. Reserved bits of CTRL, FRAME, CORR,
FLOOR and COEF read as 0 and are 0 in ``cfg_*``. TIMING keeps all 32 bits,
and its reset value TIMING_RESET (0x0040_0E14) must stay equal to the one in
the timing unit's section. A write takes effect at one ``clk_s`` edge for the
whole register.

Each counter is 32 bits wide and wraps. In its clearing cycle a write loads
the event input of that cycle, so an event that coincides with the clear is
counted. A read returns the count up to the cycle before the access cycle.
STATUS is read in the access cycle, from ``locked`` and the registered
``idle`` flag.

REFUSED, added in release 1.2, is the eighth counter, at byte address 0x05C.
It counts ``ev_refused`` under the same rules of clearing, reading and
wrapping as the other counters, and ``srst_s`` resets it with them.

The address is decoded into write selects in the cycle after the capture, so
the access cycle only gates the selects with one flop. This keeps the
decoder out of the counters' paths, which hold a 32-bit increment.

``busy`` is high while the synchronized request differs from the
acknowledge, in the decode and access cycles, and in every cycle in which an
``ev_*`` input is high. ``ev_refused`` is high only in a cycle in which
``ev_missed`` is high, so it has no term of its own in ``busy``. The clock
controller also keeps the gate open during ``srst_s``. The gate is closed
otherwise, so in idle the sample side costs no clock power, and an access
in idle opens it for four ``sclk`` edges.

Resets
------

While ``srst_h`` is high, every access to a sample-domain word ends with
ERROR, including one that is waiting on the crossing. The request is
withdrawn at the first edge with ``srst_h`` high. ID and PARAMS answer as
usual. The sample side is held in reset, so its configuration and counters
return to their reset values, and a write that completed just before the
reset is lost to it. The access in the first cycle after ``srst_h`` falls is
made normally. The sample side may still be in reset for a fraction of a
cycle, in which case it serves the request when the reset ends.

``hresetn`` resets the fabric side's state, ``ahb_hreadyout`` (to 1),
``ahb_hresp`` (to 0) and ``ahb_hrdata`` (to 0) at its first low edge.
``xfer_req`` and the held data are reset only by ``srst_h``. A request that
was launched before ``hresetn`` therefore always completes with the data that
it was launched with. A read so completed is discarded. A request is launched
only at an edge at which ``hresetn`` is high, so an access whose address phase
or first WAIT edge falls on a low ``hresetn`` is never made. After the
release, the fabric side accepts a transfer in the first cycle, and a
sample-domain access waits until the crossing is free (the third row of the
wait state table).

Verification
------------

``make -C tests/unit/regs`` builds the unit testbench of ``prfe_regs`` and
``prfe_clkctl`` in the simulator and runs it for each of 64 seeds. The
``sclk`` period is the plusarg ``+period_ns`` (make variable
``PERIOD_NS``), 0.8 ns by default, and ``hclk`` runs at 2.5 ns. Each seed
draws the start of ``sclk`` and the offset of ``hclk``, each over a whole
period, so the two clocks meet at a random phase. At 0.8 ns the edges of
the two clocks can coincide only on a 100 ps grid, which a uniform draw
would almost never reach, so one seed in four is moved onto it. The design
starts from random flop values. An AHB manager in the testbench issues
single and pipelined transfers. The testbench covers the following:

* the reset value of every register after power-up and after each reset,
  and a write and read-back of every read-write register, compared with the
  ``cfg_*`` outputs,
* ERROR for every non-word size, every misalignment and ten unmapped
  addresses, OKAY with no wait state for IDLE and BUSY transfers, and ignored
  writes to ID, PARAMS and STATUS,
* 20 pipelined runs of 16 random reads, writes, ID reads and malformed
  transfers, so that sample-domain accesses follow each other at once,
* counts of random events on all eight counters, with each REFUSED event
  raised together with a MISSED event as the frame gate does, reads during
  events, a clearing write against an event in the cycle before, in and
  after the clear, and the wrap from 0xFFFF_FFFE (set by forcing the
  counter),
* ``srst_n`` of 20 ns starting in each ``hclk`` cycle from 3 before a read or
  a write to 15 after it, at a random phase, with the response checked
  against ``srst_h`` as the rule above gives, and a write and read-back in
  the first cycle after the release,
* ``hresetn`` of 1 to 3 cycles starting at each of 14 edges of a write, with
  the result (old or new value) checked, ``cfg_gain`` checked in every cycle
  for a value that was never written, and a write in the first cycle after
  the release, to another register and to the same one,
* both resets at their minimum length, overlapping at random during
  pipelined traffic, followed by a check of every reset value,
* the gate enables, scan mode and the idle flag of the clock controller.

Every access is held to the wait state bound of its case in the table
above, where an access that meets either reset, or follows ``hresetn`` while
a request is in flight, takes the third bound. The run ends with the largest
number of wait states seen in each case over all seeds. ``make negative`` runs the testbench at the same
period on two altered copies of the RTL, one in which events no longer
request the clock and one in which a waiting access ignores ``srst_h``, and
passes only when both fail. CI runs the testbench on every seed, through
``make -f tests/units.mk unit-check``. The results at 0.8 ns are below.

.. table:: Unit testbench results at 0.8 ns

   ====================================================  ============================================
   Run                                                   Result
   ====================================================  ============================================
   Seeds 1 to 64, two-state from random flop values      64 passed, 6,274 to 6,310 checks each
   Largest wait states, crossing free                    5 (bound 7)
   Largest wait states, after another access             6 (bound 10)
   Largest wait states, across a reset                   9 (bound 15)
   ``make negative``                                     Both altered designs fail
   ====================================================  ============================================

The earlier results are of release 1.1's RTL, without REFUSED, at
888.9 ps. There, five seeds were also run in four states, three from unknown
values and two from a random start of the design, with no unknown output
after reset. Fifteen further alterations, each run once on three seeds,
failed the testbench, and one that leaves ``ahb_hrdata`` without a reset
failed the four-state run. Three passed it, because at those clock rates
they change nothing at the ports: ``hresetn`` also clearing ``xfer_req``,
no reset of ``xfer_ack``, and ``xfer_rdata`` also loaded on writes. The
four-state runs and the fifteen alterations have not been repeated at
0.8 ns.

The simulator does not model metastability, so each synchronizer always
takes its early edge. The bounds of the wait state table that rest on late
edges are derived, not observed. No gate-level simulation of the unit has
been run.

A trial synthesis at the SS corner with RVT cells, at release 1.0's 889 ps
clock, gave 3,769 cells, of which 896 are flops, and 469.0 um2, against the
estimate of 3,000. Most of its 846 OAI22 cells and many of its 816
inverters hold the flops' enables, which inferred leaf clock gates would
replace. The longest path is a counter's
increment. Its estimate is 4 ps over release 1.0's 889 ps period with RVT
cells only, and 4 ps under it (3,671 cells) with LVT cells allowed.
