..
   ----------------------------------------------------------------------
   README.rst    Miter proof of release 1.1 and 1.2
   ----------------------------------------------------------------------

===================================
Release 1.1 and 1.2 miter proof
===================================

.. sectnum::

Design
======

Release 1.2 adds the REFUSED counter at 0x05C and raises PARAMS.VERSION to
0x02 (PRFE interface specification, section Register map). The ECO
netlist is proved equal to the patched RTL, and that proof cannot show that
the patch leaves the rest of the block as release 1.1 has it. A decode slip
that clears REFUSED on a write to 0x058 and FLAGGED on a write to 0x05C
would pass it. The miter in this folder therefore compares the two
releases directly.

``eco_miter.sv`` holds two complete copies of the clock control
(``prfe_clkctl``), the frame gate (``prfe_sync_gate``) and the register
block (``prfe_regs`` with ``prfe_regs_host``, ``prfe_regs_sample`` and its
synchronizers), wired as in ``prfe.sv``. In each copy the gate's events
drive that copy's register block, and each unit runs on its own copy's
gated clock (``gclk_sync``, ``gclk_regs``) through the behavioural model of
the clock gate cell in ``tests/formal``. Copy ``u_r11`` is release 1.1:
``formal.mk`` copies its eight files from ``rtl/`` at run time and appends
``_r11`` to every module and package name, so that both releases elaborate
together. Copy ``u_r12`` is release 1.2, read from the patched copy that
``make eco-src`` writes to ``build/prfe_eco/src``. No RTL copy is committed.
``eco_miter_check.sv`` drives the inputs and holds the assumptions and
assertions.

Both copies share every input, and all are free in every step after the
initial reset. The groups are listed below.

.. table:: Free inputs

   ======================  ==========================================================
   Group                   Inputs
   ======================  ==========================================================
   Clocks and resets       ``sclk``, ``hclk``, ``srst_n``, ``hresetn``
   Test mode               ``scan_en``, ``scan_mode``
   Other units             Busy flags of ddc, rrc, timing, the rest of sync, phase,
                           qbuf and derot
   AHB                     Every ``ahb_*`` input
   Frame gate              The seven step flags, ``symbol``, ``cfg_frame``,
                           ``cfg_preamble``, ``fwd_free``
   Register block          ``locked``, ``idle``, ``ev_symbol``, ``ev_flagged``
   ======================  ==========================================================

The gate's configuration and the register block's ``locked`` and ``idle``
are free, not taken from the other unit, so every value that unit can give
them is covered. The outputs that drive them in the block are compared.
The sample clock toggles on every solver step and the fabric clock at free
steps.

Claims
======

The claims below are asserted in every solver step after the initial
reset.

.. table:: Claims

   ====================  =====================================================================
   Claim                 Compared
   ====================  =====================================================================
   Ports                 473 bits in every step: the eight gated clocks, ``srst_s``,
                         ``srst_h`` and ``idle``, ``ahb_hreadyout`` and ``ahb_hresp``, every
                         configuration output and the register block's ``busy``, and the
                         gate's ``ref_valid``, ``qsym_valid``, ``frame_end``, ``locked``,
                         five events and ``busy``
   Read data             ``ahb_hrdata`` in every step, except the bits that its tag
                         excludes (section Exceptions)
   Gate data             ``out_i``, ``out_q``, ``ref_acq``, ``ref_first``, ``ref_preamble``
                         and ``ref_frame`` in every step after their first load, because
                         they have no reset
   New count             Release 1.2's ``gate_refused``, ``ev_refused`` and REFUSED equal
                         a reference built from release 1.1 (section New count)
   ====================  =====================================================================

Exceptions
==========

Release 1.1 answers ERROR at 0x05C, and release 1.2 answers OKAY with a
sample-side access. Release 1.1's copy is therefore given STATUS (0x034)
wherever the shared address is 0x05C. STATUS is the only sample-side word
that ignores a write, so release 1.1 takes the same path through the
crossing with the same wait states and changes no register. Every
response and wait state of a 0x05C transfer is compared with it, and a
write to 0x05C in release 1.2 must change nothing that release 1.1's
STATUS write leaves alone.

The read data is excluded by tags that follow it from its source to
``ahb_hrdata``. They are set as listed below, on the edges at which release
1.1's copy loads the register.

.. table:: Read data tags

   ==========  ===============================================================  ==================
   Tag         Set when                                                         Bits compared
   ==========  ===============================================================  ==================
   None        ``hresetn`` is low, or ``hrdata_q`` loads ID or an untagged      31:0
               ``xfer_rdata``
   PARAMS      ``hrdata_q`` loads PARAMS                                        31:16 and 7:0
   REFUSED     ``hrdata_q`` loads a tagged ``xfer_rdata``                       None
   ==========  ===============================================================  ==================

The sample side tags ``xfer_rdata`` when it reads word 0x017, and the host
copies that tag when it loads ``hrdata_q``. ``xfer_rdata`` has no reset, so
it is tagged from the initial reset until the first sample-side read. The
tag follows the data rather than the address because a read can return
data that another access left. An ``srst_n`` pulse shorter than the
specification's minimum that only the fabric side sees withdraws a request
that the sample side still makes, and the acknowledge of that access then
ends the next transfer, which returns ``xfer_rdata`` as it was. A cover run
on the miter, tried once, found such a read of COEF[0] at step 32, with
``xfer_rdata`` still holding power-up data. Releases 1.1 and 1.2 behave
alike there. Release 1.2's ``ev_refused`` is not compared with release
1.1, which has no such output.

New count
=========

The reference registers release 1.1's own decision, a missed frame
(``missed``) with the cut hold nonzero, twice on the gate's clock, as the
missed-frame event is registered. It counts on the free sample clock,
clears on an access cycle that writes word 0x017 and keeps an event of that
cycle, and returns to 0 in reset. Because it runs on ``sclk``, the claim
also shows that the register block's clock gate never drops a refused frame
or a clear. The claim ties REFUSED's decode to its own address, which the
port claims cannot do, since a read of 0x05C is excluded there.

Invariants
==========

The port claims alone are not inductive, because a register can differ
between the copies while no output shows it. The proof carries the
invariants below, all proved with the claims. A register without a reset
holds power-up data until its first load, so it is compared only when it
can be read. Addresses compare with 0x05C taken as STATUS.

.. table:: Invariants

   ====  ===========================================================================
   Bit   Holds
   ====  ===========================================================================
   0     Reset synchronizers, ``idle_q`` and every clock gate latch are equal
   1     Host ``state``, ``launched``, ``hreadyout_q``, ``hresp_q``, ``xfer_req``
   2     Request and acknowledge synchronizers are equal
   3     Sample-side ``decode``, ``exec`` and ``xfer_ack`` are equal
   4     ``pend_addr`` and ``pend_write`` are equal in the wait state
   5     ``xfer_addr``, ``xfer_write`` and ``xfer_wdata`` are equal while a request
         is in ``xfer_req`` or its synchronizer
   6     ``addr_q``, ``write_q`` and ``wdata_q`` are equal in decode and exec
   7     Release 1.1's write selects are equal in exec
   8     Configuration registers are equal
   9     Coefficients and release 1.1's seven counters are equal
   10    ``xfer_rdata`` is equal unless it is tagged as read from word 0x017
   11    Frame state, miss hold, cut hold and gate stage flags are equal
   12    Gate stage data is equal while ``gate_ref`` or ``gate_quantum`` is set
   ====  ===========================================================================

Four more hold for the new count: REFUSED's clear select in exec is the
write of word 0x017, and ``gate_refused``, ``ev_refused`` and the
reference's first stage each imply the missed-frame flag of their own
stage.

Assumptions
===========

The proof makes the assumptions below and no other. There is no
congruence assumption and no assumption on the inputs after the initial
reset.

.. table:: Assumptions

   ==================  ======================================================================
   Assumption          Meaning
   ==================  ======================================================================
   Initial reset       ``srst_n`` and ``hresetn`` are low in the first 10 solver steps, and
                       ``hclk`` toggles in each of them, which gives five rising edges of
                       each clock. Nothing is assumed of the power-up state. The interface
                       specification asks for more (section Clocks and resets).
   Clock ratio         ``hclk`` is never faster than ``sclk``, since ``sclk`` toggles on
                       every solver step. The block's clocks are 400 MHz and 1.125 GHz.
   ==================  ======================================================================

Runs
====

The runs are listed below, with the wall-clock times measured on this
machine. Each is a task of ``eco_miter.sby``.

.. table:: Runs

   ==========================  ===============================  ============================  ==================  ==========
   Run                         Properties                       Engine, depth                 Result              Time
   ==========================  ===============================  ============================  ==================  ==========
   ``eco_miter.prove``         Every claim and invariant        k-induction, 12 steps,        PASS                53 to 65 s
                                                                smtbmc Yices
   ``eco_miter.bad_shared``    Port claims and invariants 0     BMC, 40 steps, smtbmc Yices   FAIL, invariant 7,  33 to 41 s
                               to 12, planted fault                                           step 25
   ``eco_miter.bad_refused``   Every claim, planted fault       BMC, 40 steps, smtbmc Yices   FAIL, new count,    25 to 30 s
                                                                                              step 27
   ``eco_miter.witness``       Cover: REFUSED nonzero           BMC, 40 steps, smtbmc Yices   Reached, step 23    11 s
   ==========================  ===============================  ============================  ==================  ==========

Induction closes in 10 steps, which is the length of the initial reset.
The same proof with Z3 also passed, in 288 s. Every run has a time limit of
600 s, and a run that reaches it fails its target.

The planted fault (``plant_fault.py``) decodes the clears of FLAGGED and
REFUSED in release 1.2's copy without byte address bit 2, so a write to
0x058 also clears REFUSED and a write to 0x05C also clears FLAGGED. In
``bad_shared`` a write to 0x05C reaches exec at step 25 with FLAGGED's
clear selected in release 1.2 and nothing selected in release 1.1. In
``bad_refused`` a write to 0x058 clears REFUSED at step 27, and the
reference keeps its count. The fault's FLAGGED half reaches
``ahb_hrdata`` only through a later read of 0x058, about 60 steps in. A
search for it with the port claims alone did not end in 25 minutes, so
the runs assert the invariants and the new count.

Three edits of the miter, tried once and not kept as runs, made the claims
fail at the ports: PARAMS compared in full (step 11), 0x05C given to
release 1.1 unchanged (``ahb_hresp`` at step 15) and data read from 0x05C
compared (step 32). Each exception is therefore needed and is seen by the
claims. The witness trace acquires at step 14, cuts a frame inside a
segment at step 17 (cut hold 305), refuses a detection at step 18 and
counts it at step 23.

Limits
======

The proof does not cover the following:

* the other units, whose busy flags, step flags and events are free
* the register block's read selection at 0x05C, whose data is excluded
  (the new case reads REFUSED)
* PARAMS.VERSION itself, of which only the other bits are compared
* the gate's output data before its first load after the initial reset,
  and read data that returns ``xfer_rdata`` before the first sample-side
  read
* ``hclk`` faster than ``sclk``, and tap counts other than 13
* scan shift, since ``scan_en`` and ``scan_mode`` only open the clock
  gates, and the clock gate cell itself, for which the behavioural model
  stands in
* timing, X propagation and the netlist, since it is a proof on the RTL

Running
=======

The targets run from the repository root and build the patched copy
first::

   make eco-formal
   make -j2 eco-formal-bad
   make eco-formal-witness

``eco-formal`` fails unless the proof ends PASS, ``eco-formal-bad`` unless
both runs end FAIL with a counterexample, and ``eco-formal-witness``
unless the cover is reached. Each prints one verdict line. Copies, logs
and traces go to ``build/prfe_eco/formal`` (``ECO_FORMAL_DIR``). Every
run starts two solver processes at most.
