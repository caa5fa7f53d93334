..
   ----------------------------------------------------------------------
   specification.rst    PRFE block specification
   ----------------------------------------------------------------------

=============================================
PRFE phase-reference front end: specification
=============================================

.. sectnum::

Design
======

The phase-reference front end (PRFE) is the whole phase path of a
continuous-variable QKD receiver whose local oscillator is generated at the
receiver. It takes the two 12-bit samples that the heterodyne ADC delivers in
every cycle of the sample clock, downconverts and filters them, recovers
symbol timing, finds frames, estimates the carrier phase from the strong
reference pulses and emits every weak quantum symbol rotated by the smoothed
phase at its position. The output is a 64-bit AXI4-Stream without
backpressure. Firmware controls the block over a 32-bit AHB-Lite port on the
fabric clock.

The block is one flat level named ``prfe`` in ASAP7, with about 50,000 cells
and six single-port SRAMs. Release 2.0 is timed for a sample clock of
1.25 GHz (800 ps) at the slow corner (SS, 0.63 V, 100 C). It is a speed
grade of release 1.2 and keeps its function, registers and stream
unchanged. Release 1.2 was closed at 1.125 GHz (888.9 ps). Release 2.1 is
release 2.0 with spare cells and a metal revision field (PARAMS.REVISION)
in its base layers, so that a later fix can be made in metal and vias
alone. It keeps release 2.0's function, targets and abstract. Release 2.2
is a compact derivative of release 2.1, the same netlist and targets in a
die of 174.096 x 140.130 um (24,396 um2 against 27,409 um2), with its own
abstract, pin places and mean clock arrivals. The ports and
registers are given in the PRFE interface specification. The floorplan, the
power grid and the clock tree are derived in the PRFE floorplan document.

The data path runs west to east through the units below. Each unit is one
module, instantiated as ``u_`` followed by the unit's name.

.. table:: Units

   ========  ===============  ====================================================  ==========================
   Unit      Module           Function                                              Rate at its output
   ========  ===============  ====================================================  ==========================
   ddc       ``prfe_ddc``     NCO, complex mixer, decimating CIC by 4               1 complex sample / 2 cycles
   rrc       ``prfe_rrc``     Root-raised-cosine matched filter, RRC_TAPS taps      1 complex sample / 2 cycles
   timing    ``prfe_timing``  Cubic Farrow interpolator, Gardner loop               1 symbol / 4 cycles (mean)
   sync      ``prfe_sync``    Look-ahead line, preamble correlator, frame gate      1 pair / 8 cycles (mean)
   phase     ``prfe_phase``   CORDIC, forward and backward Kalman passes            1 phase / 4 cycles in bursts
   qbuf      ``prfe_qbuf``    Quantum symbol store, two symbols a word              1 symbol / 8 cycles
   derot     ``prfe_derot``   Neighbour mean, rotation, stream formatter            1 symbol / 8 cycles
   regs      ``prfe_regs``    AHB-Lite subordinate, registers, counters, crossing
   clkctl    ``prfe_clkctl``  Reset synchronizers, unit clock gates, idle state
   ========  ===============  ====================================================  ==========================

Signal and frame format
=======================

The ADC delivers two real samples in every cycle of ``sclk``
(``adc_data0`` is the earlier), and a symbol slot is 8 samples or 4 cycles.
At 1.25 GHz this is 2.5 GS/s and 312.5 MBd, and at release 1.2's 1.125 GHz
it was 2.25 GS/s and 281.25 MBd. Slots alternate between a strong
reference and a weak quantum symbol, and a pair takes 8 cycles. A block is 256
pairs (2,048 cycles). A frame is FRAME_BLOCKS blocks (1 to 16, default 4).

The first 32 references of a frame carry the preamble. Reference j of the
preamble is the reference symbol turned by PREAMBLE[2j+1:2j] quarter turns.
All other references are unmodulated. Quantum symbol k lies between
references k and k+1 and is rotated by the mean of their smoothed phases.

Phases are 16-bit unsigned fractions of a turn. Every narrowing rounds half up
(one is added at the highest dropped bit before the arithmetic shift), and the
filter, interpolator and derotator outputs saturate to the 16-bit signed range.
The RTL is bit-exact against the reference model in ``model/``.

A burst starts on its preamble, at any symbol phase against the timing held
from the previous burst. The timing unit stores the first samples of every
segment and estimates the symbol timing over them before it interpolates
the first, so the preamble is sampled on time and no lead-in is needed.

The transmitter's symbol clock may differ from the ADC's by up to 200 ppm
either way. The interpolator can then owe two interpolants in one input
sample, so two pairs can arrive 6 cycles apart. Across the start
estimate's load the timing unit can give two symbols 1 cycle apart. The
sync unit spaces them by 2 cycles at its input, so that two references or
two quantum symbols arrive at least 4 cycles apart, and every unit after it
accepts that.

Streams between units
=====================

Every stream between units is in the ``sclk`` domain, qualified by a valid
bit, and has no backpressure. A unit accepts a beat in every cycle in which
its upstream neighbour offers one. Samples and symbols are signed 16-bit I and
Q. Each stream carries two side bits with its beats.

.. table:: Stream side bits

   ======  ======================================================================
   Bit     Meaning
   ======  ======================================================================
   eos     End of segment. It is asserted once, with the last beat of a segment
           or in a later cycle, and no beat of the next segment comes before it.
   rok     Restart allowed. It travels with each beat as a data bit and allows a
           new frame to be acquired on that beat.
   fill    The newest ADC input of the beat is a flush zero, not a sample.
   ======  ======================================================================

A segment is a stretch of samples without a long gap. When ``adc_valid`` has
been low for FLUSH_CYCLES (384) cycles, the downconverter has taken zeros in
place of the missing samples, which keeps symbol timing and pushes every
symbol already received through the timing unit's start line and the
look-ahead line to the gate. It then emits eos and holds. The flush is
320 cycles for the look-ahead line and the gate, and 64 more for the 32
samples of the start line, which are dropped at the eos. Each unit passes eos on after all outputs derived from
inputs up to the one that carried it. The fill bit marks the flush, and the
gate ends the frame a fixed number of slots after the first filled slot, so
no symbol made of flush zeros is output. When ``adc_valid`` returns, a new
segment starts and every unit resumes from its held state. A gap shorter than
FLUSH_CYCLES is filled with zeros and ends no segment.

The rok bit is 1 from reset. The downconverter clears it in the 192nd zero
cycle of a gap, before any gap is long enough to cut a frame, and sets it
again RESTART_CYCLES (1,409) cycles later, counted in every cycle of
``sclk``. A frame is acquired only on a detection whose triggering symbol
carries rok. A blanking whose zero runs are all shorter than 192 cycles can
still cut a frame through the fill rule without clearing rok, so the gate
also refuses an acquisition for CUT_RESTART_SLOTS (407) slots after such a
cut. The block schedule shows that a forward RAM is then always free, so
acquisition is a function of the data and the gap lengths alone, and the
reference model decides it from rok and the slots since the last cut.

From release 1.2 a frame missed while that hold runs is counted in the
REFUSED register as well as in MISSED, and a frame missed for rok alone in
MISSED only, so firmware can tell the frames lost to blanking cuts. The
sections on the frame synchronizer and the register block give the event
and the counter.

.. include:: units/ddc.rst

.. include:: units/rrc.rst

.. include:: units/timing.rst

.. include:: units/sync.rst

.. include:: units/phase.rst

.. include:: units/qbuf.rst

.. include:: units/derot.rst

.. include:: units/schedule.rst

.. include:: units/regs.rst

.. include:: units/clkctl.rst

Latency and throughput
======================

Output is paced by arrivals. Quantum symbol n is released when symbol
n + RELEASE_DEPTH has entered the store and both of its neighbours' smoothed
phases are ready, so the stream follows the transmitter's symbol clock and
averages one symbol every 8 cycles at the nominal rate. At a frame end or a
gap the remaining symbols are released one every 8 cycles once their phases
are ready.

The latency from an ADC sample to its output symbol is budgeted in the table
below against the limit of 6,400 cycles. The block schedule gives the exact
figures and the worst case after a gap.

.. table:: Latency budget

   =========================================  ========
   Stage                                      Cycles
   =========================================  ========
   ddc, rrc and timing pipelines              about 60
   Timing start line, 32 samples              64
   Look-ahead line, 70 slots                  about 266
   Release depth, 400 quantum symbols         3,200
   Derotation and output register             about 20
   Total in steady state                      about 3,610
   Worst case, after a gap delays a pass      about 4,360
   =========================================  ========

The testbench measures the mean output interval (limit 8.0 cycles) and the
worst latency on the sustained workload.

Clock gating and power
======================

Gating has two levels. ``prfe_clkctl`` holds one gate for each unit, at the
head of that unit's subtree. Synthesis infers the lower gates from the
registers' enables, and prices switching power by the workload run's
activity when it groups them. Registers whose enables are true in the same
cycles share one gate, which stands higher in the unit's subtree than a gate
for each bank would, so the tree below it stops with it. Release 1.0 put one
gate on each bank of eight or more bits (1,615 inferred gates in the netlist
without the operand isolation), and release 1.1 has 281 (PRFE power at low
load, section Clock gates). Every RTL gate is an instance of the wrapper
``prfe_icg``, and the test enable of every gate is ``scan_en``.

A unit's gate is enabled while the unit or its upstream neighbour is busy, and
while the sample-domain reset is applied, so every register behind a gate is
reset. A unit's busy output is high whenever it holds data in flight, has an
output valid or event register at 1, or has work pending. The enables come
from registered valid bits that travel with the data, so no enable net reaches
the whole block from a port.

.. table:: Unit gate enables

   ==============  ==================================================
   Gate            Enabled by busy of
   ==============  ==================================================
   ddc             ddc (its captured ADC valid included)
   rrc             ddc, rrc
   timing          rrc, timing
   sync            timing, sync
   phase           sync, phase, derot
   qbuf            sync, qbuf, derot
   derot           phase, qbuf, derot
   regs            regs (a pending access or a counter event)
   ==============  ==================================================

In idle (``adc_valid`` low, the back end drained) only the trunk to the unit
gates, the ADC capture registers, the idle controller, the synchronizers and
the ungated registers of the ``hclk`` domain toggle. The plan allows 8% of
full-load standard-cell power for that and for leakage, against the limit of
14%. At 25% duty the partial load is then about 0.25 + 0.75 x 0.08 of full
load plus the back end's drain after each burst, about 34%, against the limit
of 40%.

Floorplan and clocking
======================

The block is placed along its data flow. ddc sits at the west edge beside the
ADC pins, rrc west of centre, timing and sync in the centre and derot at the
east edge beside the stream pins. regs sits under the north edge beside the
AHB pins, and the scan pins are on the south edge. The four phase RAMs form a
row along the south edge and the two symbol RAMs a row along the north-east
edge. The PRFE floorplan document derives the core size, the macro and pin
placement, the power grid and the clock budget. The compact derivative of
release 2.2 keeps these places in a core derived at 60 % starting
utilization, 503 rows of 3,144 sites against release 2.1's 534 of 3,338,
with each edge's pins in release 1.0's order.

From release 2.1 clusters of spare cells cover the standard-cell area,
with two in each of the three SRAM pin channels, so that no standard cell
is more than 20 um from a spare of any kind. A cluster holds what a small
fix needs: scan flip-flops, inverters, buffers, hold-delay cells, two-input
gates, an AOI22 and an OAI22, all LVT, and its own tie cells. The clusters
are placed and fixed after the first global placement, before the scan
stitch and the clock tree. Each ``sclk`` spare flip-flop takes the clock of
the unit gate whose region holds its cluster, so the tree balances it with
that unit's registers and it stops with the unit at idle. The clusters
within reach of the register unit's ``hclk`` registers also hold two
``hclk`` spare flip-flops. The PRFE floorplan document gives the mix and
the grid in its section Spare cells.

The sample clock enters on the west edge. The insertion delay limit of 350 ps
and the skew limit of 80 ps are shared as about 140 ps of trunk, 40 ps for a
unit gate, 110 ps of unit subtree and 40 ps for a leaf gate, with 20 ps left.

Test
====

The design is fully scanned in eight chains. Seven carry ``sclk`` registers
and are balanced to within 5%. One carries the ``hclk`` registers, so no chain
crosses a domain and no lockup latch is needed. No chain ends on a
synchronizer's first stage. Scan shift runs at 100 MHz in mode ``shift``, in
which ``scan_en`` is 1 and every clock gate passes the clock. The spare
flip-flops are on the chains like any other register, with scan enable on
``scan_en`` and only their data input tied, so a spare taken into use by a
metal-only change is already scanned.

The self-checking testbench compares every output beat with the reference
model. Its runs are listed below.

.. table:: Testbench runs

   ===============  ============================================================
   Run              Purpose
   ===============  ============================================================
   workload         Sustained full load at the nominal rate, throughput, latency
   ppm_plus         Transmitter symbol clock 200 ppm fast, 6-cycle beat spacing
   ppm_minus        Transmitter symbol clock 200 ppm slow, other gains, high threshold
   idle             Idle activity, stream silent, STATUS.IDLE, early traffic
   partial          Frames at 25% duty with valid low between them
   gaps             Blocks ended early, restart gaps around the limit, blanks,
                    blocks of one reference, frame cuts that leave rok set
   lock             Loss of lock by missed preambles, and recovery
   sreset           Sample-domain reset alone in mid-traffic
   hreset           Fabric-domain reset alone, also in mid-crossing
   regs             Register map, error responses, counters, an echoed preamble
   resets_both      Both resets together at their minimum length
   edge             Saturation at full scale, first symbols of a frame
   ===============  ============================================================
