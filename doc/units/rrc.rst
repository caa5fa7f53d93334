..
   ----------------------------------------------------------------------
   rrc.rst    Root-raised-cosine matched filter
   ----------------------------------------------------------------------

Matched filter
==============

The matched filter (``prfe_rrc``) is a root-raised-cosine FIR filter of
RRC_TAPS programmable taps on the down-converter's output. It is built in
transposed form with one multiplier per tap, which serves I and Q on
alternate cycles. It gives one output beat per input beat, so it runs at one
complex sample per two cycles at full load. The coefficients are not assumed
symmetric, and firmware loads the root-raised-cosine response with any
correction it needs. RRC_TAPS is a parameter from 13 to 25 (17 planned).

The unit's ports are listed below. All are synchronous to ``clk``, the unit's
gated sample clock.

================== ===== ============== ============================================
Port               Dir   Width          Description
================== ===== ============== ============================================
``clk``            in    1              Gated sample clock of the unit
``rst``            in    1              Synchronized sample-domain reset, active high
``in_valid``       in    1              One complex sample from the down-converter
``in_i``           in    16             In-phase sample
``in_q``           in    16             Quadrature sample
``in_eos``         in    1              End of segment
``in_rok``         in    1              Restart-ok tag of the input beat
``in_fill``        in    1              Fill tag of the input beat
``cfg_coef``       in    16 x RRC_TAPS  COEF[k] in bits 16k + 15 to 16k
``out_valid``      out   1              One filtered complex sample
``out_i``          out   16             In-phase output
``out_q``          out   16             Quadrature output
``out_eos``        out   1              End of segment
``out_rok``        out   1              Restart-ok tag of the output beat
``out_fill``       out   1              Fill tag of the output beat
``busy``           out   1              Clock request to the clock controller
================== ===== ============== ============================================

Output equation
---------------

Let x[n] be the n-th input beat since reset, counted across segments, with
x[n] = 0 for n < 0, and let c[k] be COEF[k] read as a signed 16-bit value.
The coefficients are Q1.15 fractions, so c[k] / 2^15 lies in [-1, 1). I and Q
are filtered separately with the same coefficients. Output n is::

    s[n] = sum over k = 0 ... RRC_TAPS - 1 of c[k] * x[n - k]
    y[n] = saturate(floor((s[n] + 2^14) / 2^15))

where saturate limits the result to -32,768 and 32,767. COEF[0] therefore
weights the newest sample. The sum is exact, and the rounding half up and
the saturation are the only narrowing.

An eos does not clear the history, because every unit resumes a segment from
its held state. The first outputs of a new segment therefore include the
zeros of the previous flush, which have reached the filter by then.

Beats, eos and tags
-------------------

Output beat n carries the ``rok`` and ``fill`` tags of input beat n, and its
``cycle`` in the model is the input beat's. An ``in_eos`` that arrives with a valid input
leaves with that input's output. An ``in_eos`` that arrives alone leaves 5
cycles later, and is still behind the output of every input before it.

Arithmetic
----------

Each coefficient is split into a signed high byte and an unsigned low byte,
c = 256 c_high + c_low. The first multiplier stage forms x c_low and
x c_high (24 bits each) in registers. The second stage adds 256 x c_high,
x c_low and the partial sum coming from the next tap in one carry-save step
and one carry-propagate adder. The partial sums are 32 + ceil(log2 RRC_TAPS)
bits wide (37 bits at 17 taps), which holds any sum of RRC_TAPS products of
at most 2^30.

The rounding half enters at the tail of the chain, so the last tap's partial
sum starts from 2^14 and the sum at tap 0 is already s[n] + 2^14. The output
register then takes bits 30 to 15 of it, or the saturated value when the
bits above bit 30 are not all equal to the sign. The partial sums are reset
to 2^14, which is the state after an all-zero history.

Pipeline and timing
-------------------

The input sample is held in an operand register, which gives I to every
multiplier in the first cycle and Q in the second. The schedule of one input
that arrives in cycle t is shown below.

====== ===========================================================
Cycle  Registers that hold the input's values
====== ===========================================================
t      ``in_valid`` with ``in_i`` and ``in_q``
t + 1  Operand register holds I
t + 2  Operand holds Q, partial products of I
t + 3  Partial products of Q, partial sums of I updated
t + 4  Partial sums of Q updated
t + 5  ``out_valid`` with ``out_i`` and ``out_q``
====== ===========================================================

The filter latency is 5 cycles. Two inputs must be at least two cycles apart,
because the multipliers are busy for two cycles with each, and an assertion
in the RTL fails on inputs in consecutive cycles. The down-converter gives at
most one beat every two cycles. Every stage has one carry-propagate adder at
most, and the multiplier operands come straight from registers.

The filter state changes only when an input arrives. When no input is in
flight the unit drops ``busy``, its clock stops and the partial sums hold.

Clock gating
------------

``busy`` is high in a cycle when an input is in the pipeline, when an eos is
in flight, or when ``out_valid`` or ``out_eos`` is 1. The clock controller
also opens the unit's gate while the down-converter is busy, so the edge that
takes ``in_valid`` is always there.

The two banks of partial sums load only on their enables, I and Q on
alternate cycles. The operand, quadrature and partial product registers
load in every cycle. The operand and quadrature registers are read only by
the partial products in the cycle after an input or stage 0, and the partial
products only by the sums in the cycle after stage 0 or stage 1, so a value
loaded in another cycle never reaches a sum. Release 1.0 held them on those
bits as operand isolation, which saved nothing at full load. Leaf clock
gates for the sums are left to synthesis, which infers them from the
enables. No ``prfe_icg`` is instantiated in the unit, because its test
enable needs ``scan_en``, which the unit does not have.

Coefficients
------------

COEF is read directly by the multipliers. A coefficient written while the
filter runs is used from the next multiplication on, so up to RRC_TAPS
outputs mix old and new coefficients. Firmware should load COEF while the
front end holds.

Reset
-----

``rst`` empties the pipeline, so beats and eos in flight are dropped, and
sets every partial sum to 2^14, the state after an all-zero history. An
input offered while ``rst`` is high is ignored. ``out_valid``, ``out_eos``
and ``out_fill`` are cleared. The operand and partial product registers have no reset,
because they are always written before they are used. The clock controller
opens the unit's clock during reset, and one edge with ``rst`` high is
enough.

Front-end latency
-----------------

A down-converter beat leaves the filter 5 cycles after it arrives, and the
down-converter gives a beat 7 cycles after the ADC cycle of its newest
sample. The pipeline latency from an ADC sample to the filter output is
therefore 12 cycles. The group delay of the filters adds to it as signal
delay: 4.5 ADC samples (2.25 cycles) in the decimator and, for a symmetric
response, (RRC_TAPS - 1) / 2 filter inputs of 2 cycles each, which is 16
cycles at 17 taps and 24 at 25 taps.

Model
-----

The model is ``rrc(cfg, stream)`` in the model folder. It reads COEF from
the configuration as a list of RRC_TAPS words and computes the output
equation directly. Beats keep their ``rok``, ``fill`` and ``cycle``, and eos
entries are passed in order.

Verification
------------

The unit testbench drives the same stream into the model and the RTL under a
model of the unit clock gate, with idle cycles in which the gate closes, and
compares every beat (I, Q, rok, fill, cycle) and every eos. The fill input
is a pseudo-random bit of the cycle number, independent of rok, so that a
swap of the two tags is seen. It also fails when
``out_valid`` or ``out_eos`` is set while ``busy`` is low.
``make -C tests/unit/rrc`` runs the cases below at 13, 17 and 25 taps with
three seeds each. Each stretch of input between resets is given to the model
afresh, and beats that a reset catches in the pipeline are not expected.

=============== =============================================================
Case            Content
=============== =============================================================
full_rate       600 inputs every second cycle, random data and coefficients
segments        Bursts at spacings of 2 to 40 cycles, eos with or after the
                last input
saturate_high   All coefficients -1 and full-scale inputs
saturate_both   Inputs of -32,768 (I) and 32,767 (Q) at coefficients of -1
rrc_shape       A root-raised-cosine response (roll-off 0.25) on random data
unsaturated     Coefficients within 1/32 of zero, so no output saturates
rounding        Inputs that put the sum exactly on half an LSB, both signs
reset           Reset in traffic, with an eos in flight, and in the hold
=============== =============================================================

``make -C tests/unit/rrc front`` runs the down-converter and the filter
together at 17 taps, with both unit clock gates modelled, on the
down-converter's cases that have RUN set and no reset. It compares the
filter output, fill tags included, with the two models chained, at a
latency of 12 cycles from the ADC cycle.

The results of the last run are below. ``make -C tests/unit/rrc negative``
changes one expected rok bit, in a second run one expected fill bit, and it
also drives inputs in consecutive cycles. All three were seen to fail, and so was an altered copy of the RTL that resets
the I partial sums to zero. The first reset case at 17 taps was also run in
a four-state simulator, from unknown register values, and gave the same
output.

============================== ===========================================
Run                            Result
============================== ===========================================
13 taps, 24 cases              All pass, 5,542 beats and 36 eos compared
17 taps, 24 cases              All pass, 5,591 beats and 36 eos compared
25 taps, 24 cases              All pass, 5,952 beats and 36 eos compared
Front end, 17 taps, 12 cases   All pass, 12,566 beats compared
Corrupted expected rok         Fails, as intended
Corrupted expected fill        Fails, as intended
Inputs in consecutive cycles   Assertion fails, as intended
Reset case, four-state         Same output as the two-state run
============================== ===========================================

A trial synthesis at the SS corner with RVT cells, at release 1.0's 889 ps
clock, gave the sizes below. The synthesis estimate met the clock within a few
picoseconds at 17 and 25 taps and missed it by 1 ps at 13 taps, with area
traded for the spare time. No layout has been run, and the fan-out of the
operand register to every tap is the path to watch in placement.

====== ======== =========== ===========
Taps   Cells    Flip-flops  Area (um2)
====== ======== =========== ===========
13     16,559   1,597       2,130
17     22,011   2,103       2,837
25     33,358   3,079       4,249
====== ======== =========== ===========

Coefficient writes while the filter runs are not covered by the unit
testbench.
