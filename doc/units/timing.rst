..
   ----------------------------------------------------------------------
   timing.rst    Timing recovery unit
   ----------------------------------------------------------------------

Timing recovery
===============

The timing unit (``prfe_timing``) takes the matched filter's output at two
samples per symbol and delivers one on-time interpolant per symbol. Samples
first pass a start line of 32 samples. At the start of every segment the
symbol timing is estimated feed-forward from the power of the stored samples,
and the timing NCO is loaded with the estimate before the first of them is
interpolated, so a burst is sampled on time from its first symbol. A cubic
interpolator in Farrow form computes I and Q in parallel at a fractional
position set by the NCO. The NCO asks for two interpolants per symbol, the
on-time one and the midpoint before it. A Gardner detector compares them,
and a proportional-integral loop filter steers the NCO's step, so the loop
tracks from the estimate. The loop is built for a transmitter symbol clock
within 200 ppm of the ADC's, and its gains are set in the TIMING register.

Every value in this section is an integer. The notation below is used
throughout.

.. table:: Arithmetic notation

   ==================  =================================================================
   Term                Definition
   ==================  =================================================================
   rnd(x, s)           floor((x + 2^(s-1)) / 2^s) for s of 1 or more, and x for s = 0
   clamp(x, a, b)      a if x < a, b if x > b, and x otherwise
   sat16(x)            clamp(x, -32768, 32767)
   ==================  =================================================================

Ports
-----

The unit runs on its own gated clock, and all its ports are in the ``sclk``
domain. They are listed below.

.. table:: Timing unit ports

   ==============  =====  =====  ====================================================
   Port            Dir    Width  Use
   ==============  =====  =====  ====================================================
   ``clk``         in     1      Gated sample clock
   ``rst``         in     1      Synchronous reset, active high
   ``in_valid``    in     1      One matched-filter sample, at most one every 2 cycles
   ``in_i``        in     16     I, signed
   ``in_q``        in     16     Q, signed
   ``in_eos``      in     1      End of segment
   ``in_rok``      in     1      Restart allowed, travels with the sample
   ``in_fill``     in     1      Sample computed from a flush zero, travels with it
   ``cfg_timing``  in     32     TIMING register
   ``out_valid``   out    1      One on-time symbol, see Start estimate for spacing
   ``out_i``       out    16     I, signed, saturated
   ``out_q``       out    16     Q, signed, saturated
   ``out_eos``     out    1      End of segment
   ``out_rok``     out    1      rok of the sample that produced the symbol
   ``out_fill``    out    1      fill of the sample that produced the symbol
   ``busy``        out    1      Data in flight or an output register set
   ==============  =====  =====  ====================================================

Start line
----------

Every input sample enters the start line, a delay of LINE_SAMPLES (32)
samples. Samples are numbered j = 0, 1, 2 and so on within each segment, and
an eos beat without a sample does not count. Sample j leaves the line when
sample j + 32 of the same segment arrives. The line passes the rok and fill
bits of each sample with it. At the end of a segment the line is emptied, so
the last 32 samples of every segment are never interpolated. These are flush
zeros, and the downconverter's flush is 64 cycles longer for them (see the
section on streams between units). A segment of 32 samples or fewer gives no
symbol.

The samples that leave the line are numbered n = 0, 1, 2 and so on from
reset, across all segments. The value of sample n is x[n], taken for I and Q
alike, and x[n] is 0 for n < 0. The interpolator, the NCO and the loop below
see only these samples.

Start estimate
--------------

References and quantum symbols alternate, and a reference carries almost all
of the power. The power of the matched filter's output therefore has a strong
component at a quarter of the sample rate, whose phase gives the reference
instants modulo 4 samples (a square-law timing estimator).

The ADC valid can rise some time before a burst, so the estimate starts on
the burst's power rather than on the segment. The first sample j = T of a
segment without fill whose power w_j reaches 16 START_LEVEL triggers it.
START_LEVEL is the field TIMING[23:16]. The estimate is then taken over the
samples T + 8 to T + 23, 16 samples or 4 reference periods, counted as
k = j - T. The first 8 samples after the trigger are skipped because the
filter's response to the first symbols of a burst is incomplete, which
biased the estimate by 0.016 symbol when they were taken in. A sample with
fill among T + 1 to T + 23 cancels the trigger, and the next sample that
reaches the level triggers again. Each segment loads at most one estimate,
and a segment in which nothing reaches the level loads none. The
arithmetic is given in the table below.

.. table:: Start estimate arithmetic

   ======  ================================================================  ===============
   Step    Value                                                             Width
   ======  ================================================================  ===============
   w_j     rnd(i_j, 7)^2 + rnd(q_j, 7)^2                                     18 unsigned
   C       sum of w_j over k mod 4 = 0, less the sum over k mod 4 = 2         21 signed
   S       sum of w_j over k mod 4 = 3, less the sum over k mod 4 = 1         21 signed
   theta   angle of (C, S) in units of 2^-16 turn, by the CORDIC below       16 unsigned
   tau     rnd((-theta) mod 2^16, 2) mod 2^14                                14 unsigned
   ======  ================================================================  ===============

The angle is computed by a vectoring CORDIC. If C < 0, the vector is first
negated and theta starts at 2^15, and otherwise it starts at 0. Then, for
s = 0 to 11, if y >= 0 the step is x + (y >> s), y - (x >> s) and theta plus
a_s, and otherwise x - (y >> s), y + (x >> s) and theta minus a_s, with the
shifts arithmetic and the table a_s = 8192, 4836, 2555, 1297, 651, 326, 163,
81, 41, 20, 10 and 5. Theta is taken modulo 2^16. x and y need 23 bits
signed. C = S = 0 gives an arbitrary but defined tau.

tau is the position of a reference instant after sample T, in units of
2^-12 of a sample, modulo 4 samples. Symbols lie 2 samples apart, so the NCO
is loaded with u = tau mod 8192 when sample T leaves the line, ahead of that
sample's step. p becomes u and the kind becomes symbol if u < 4096, and
otherwise p becomes u - 4096 and the kind becomes midpoint. The step W, the
integrator, the detector's previous values and any pending update are kept.
The samples ahead of T are interpolated at the timing held before. The
load takes no account of the interpolant before it, so the first symbol
after it can follow the last one before it by a single filter output, or
by one cycle when that one was the second interpolant of its sample. Away
from the load, symbols come at least 2 cycles apart.

START_LEVEL sets the trigger at a quarter of the reference peak power, that
is half its amplitude, and the reset value 64 suits A = 8192 like the loop
shifts. The table below gives the level for other amplitudes. The level must
lie above the noise that comes ahead of a burst. START_LEVEL = 0 triggers on
the first sample of a segment without fill.

.. table:: Start level by reference amplitude

   =========  ===========
   A          START_LEVEL
   =========  ===========
   2048       4
   4096       16
   8192       64
   16384      255
   32767      255
   =========  ===========

The model sweep ``tests/review/start_estimate.py`` measures the estimate
against the true reference instant on the model's front end at 13, 17, 21
and 25 taps, with the reset value of TIMING. Each tap count takes 288
bursts that start with a random preamble at 32 start offsets over two
symbols, so that tau takes every value, at -200, 0 and +200 ppm, after a
lead of 0, 16 or 64 samples of noise (sync unit testbench levels). The
worst error was 0.077 symbol and the RMS error at most 0.026 symbol,
against the test's limit of 0.1 symbol. With
START_LEVEL = 0 and a lead of noise the worst error is a whole symbol, and
the test fails. The loop then pulls the remaining error in as it does any
other.

Interpolator
------------

When sample n arrives, the window (x[n-3], x[n-2], x[n-1], x[n]) is written
(x_m, x_0, x_1, x_2). Every interpolant produced at that sample lies between
x_0 and x_1, at x_0 plus the fraction mu of a sample. mu is a 12-bit unsigned
number (0 to 4095, that is 0 to 4095/4096 of a sample).

The interpolator is the cubic Lagrange polynomial through the four window
samples, evaluated in Farrow form. Its coefficients, scaled by 6, are exact
integers.

.. table:: Farrow coefficients

   ======  ==========================================  =============
   Name    Value                                       Signed width
   ======  ==========================================  =============
   e1      -2 x_m - 3 x_0 + 6 x_1 - x_2                20
   e2      3 x_m - 6 x_0 + 3 x_1                       20
   e3      -x_m + 3 x_0 - 3 x_1 + x_2                  19
   ======  ==========================================  =============

The polynomial is evaluated by Horner's rule with one rounding per product.
The division by 6 is folded into a scaled fraction f6 = rnd(2796203 mu, 17),
which is mu / 6 in units of 2^-19 (2796203 is 2^24 / 6 rounded up). Each step
below is done for I and for Q.

.. table:: Interpolant arithmetic

   ======  ==========================================  =============
   Step    Value                                       Signed width
   ======  ==========================================  =============
   s2      e2 + rnd(e3 mu, 12)                         20
   s1      e1 + rnd(s2 mu, 12)                         20
   y       sat16(x_0 + rnd(s1 f6, 19))                 16
   ======  ==========================================  =============

Without rounding this is y = x_0 + mu (e1 + mu (e2 + mu e3)) / 6 with mu as
a fraction of a sample. The weights reach a sum of magnitudes of 1.25 at
mu = 1/2, so two full-scale samples of one sign between two of the other
interpolate to about 40,960, and the saturation is needed.

The cubic Lagrange form was chosen over the Catmull-Rom cubic because its
error at two samples per symbol is smaller. On the test signal of the unit
testbench (raised-cosine pulse, roll-off 0.25) the detector's balance point
moved by up to 0.017 samples with mu, against 0.044 samples for the
Catmull-Rom cubic.

Timing NCO
----------

The NCO holds the position p of the next interpolant, counted from x_0 of the
current window in units of 2^-12 of a sample (13 bits, always below 5,120),
the step W between interpolants in the same units, and a kind bit that
alternates between symbol and midpoint. Reset sets p = 0, W = 4096 and the kind to
symbol. At the nominal rate W is one sample, so an interpolant falls on every
sample and every second one is a symbol.

At each sample the NCO first takes the loop update that is due, if any (see
the loop filter below), and the start estimate if the sample is the trigger
sample T, then steps as follows.

#. If p >= 4096, no interpolant is produced and p becomes p - 4096.
#. Otherwise an interpolant is produced with mu = p. With a = p + W, if
   a >= 4096, p becomes a - 4096.
#. Otherwise a second interpolant is produced with mu = a, and p becomes
   a + W - 4096.

Each interpolant takes the current kind, and the kind then toggles. W lies
between 3,072 and 5,120, so a sample gives at most two interpolants, and no
sample gives two symbols. The two interpolants of a sample are a symbol and a
midpoint, in either order. Only symbols leave the unit.

Timing error detector
---------------------

When symbol k is produced, the detector takes the symbol y_k, the previous
symbol y_(k-1) and the midpoint m_k produced between them. Reset sets y_(-1),
m_0 and g_(-1) to zero. The detector computes the following.

.. table:: Detector arithmetic

   ======  ================================================================  =============
   Step    Value                                                             Signed width
   ======  ================================================================  =============
   g_k     (y_k.i - y_(k-1).i) m_k.i + (y_k.q - y_(k-1).q) m_k.q             34
   e_k     g_k + g_(k-1)                                                     35
   ======  ================================================================  =============

The detector output e_k is the sum of two Gardner errors. References and
quantum symbols alternate, so each single error holds a term of about half
the reference power that changes sign from one symbol to the next. The sum
over two symbols cancels that term and keeps the timing slope. A positive e_k
means that the symbols are taken late.

Loop filter
-----------

The loop filter has a proportional path and an integrator. Its shifts come
from the TIMING register, KP = TIMING[4:0] and KI = TIMING[12:8]. The
integrator I counts in units of 2^-24 of a sample and resets to 0. Each
symbol updates the filter as follows.

.. table:: Loop filter arithmetic

   ======  ==============================================================  ================
   Step    Value                                                           Range
   ======  ==============================================================  ================
   I_k     clamp(I_(k-1) + rnd(e_k, KI), -4194304, 4194303)                23 bits signed
   v_k     clamp(rnd(e_k, KP) + rnd(I_k, 12), -1024, 1024)                 -1,024 to 1,024
   W       4096 - v_k                                                      3,072 to 5,120
   ======  ==============================================================  ================

The loop cannot close within a symbol, so its delay is fixed in samples.
Symbol k is produced at sample n_k, and v_k is first used by the NCO at
sample n_k + 9, before its step at that sample. The W of the latest update
that is due stays in force until the next one. The model and the RTL
therefore agree whatever the gaps in the input. At the nominal rate of one
sample every 2 cycles the delay is 18 cycles.

The unit reads the shifts at each symbol, so a write takes effect from a
symbol that is not defined exactly. Firmware should write TIMING while the
unit is idle. The register's fields are given below.

.. table:: TIMING register (0x028)

   =======  ===========  =======  ====================================================
   Bits     Name         Reset    Use
   =======  ===========  =======  ====================================================
   [4:0]    KP           20       Proportional shift
   [7:5]                 0        Reserved, read as written, no effect
   [12:8]   KI           14       Integral shift
   [15:13]               0        Reserved, read as written, no effect
   [23:16]  START_LEVEL  64       Power that starts the estimate, in units of 16
   [31:24]               0        Reserved, read as written, no effect
   =======  ===========  =======  ====================================================

The reset value is 0x0040_0E14.

Gain range and lock time
------------------------

The detector's mean output grows with the square of the reference amplitude A
at the filter output (the magnitude of a reference symbol at its peak). On the
test signal it is about 1.5 A^2 per sample of timing error. Each symbol moves
the NCO by two steps, so the loop gains per symbol are the following.

.. table:: Loop gains per symbol

   ==============  ==========================  =====================================
   Gain            Value                       Bound
   ==============  ==========================  =====================================
   Proportional    G_p = 3 A^2 2^-(KP+12)      G_p <= 1/8
   Integral        G_i = 3 A^2 2^-(KI+24)      G_i <= G_p^2 / 2
   ==============  ==========================  =====================================

The update of symbol k acts about five symbols after the timing that it
measured. A proportional loop with that delay oscillates above
G_p = 2 sin(pi/22), about 0.28, so the bound of 1/8 leaves a margin of more
than two. The reset shifts suit A = 8192, where they give G_p = 3/64 and
G_i = 3/4096, a damping of about 0.9. Each doubling of A adds 2 to both
shifts, as the table below shows.

.. table:: Shifts by reference amplitude

   =========  ====  ====
   A          KP    KI
   =========  ====  ====
   2048       16    10
   4096       18    12
   8192       20    14
   16384      22    16
   32767      24    18
   =========  ====  ====

Any shift from 0 to 31 is accepted. The clamps keep W within its range, but
a loop outside the bounds above can oscillate or lose lock.

Lock time is counted in symbols from the first symbol of a segment until the
on-time interpolants stay within 0.05 samples of the transmitted symbol
instants. With the start estimate every run of the unit testbench in the
table below is locked from its first symbol, and the mean and RMS errors are
those of the second half of the run.

.. table:: Lock time

   ==========================  ============  ========  ===========  ==============  =============
   Run                         Start offset  Clock     Lock         Mean error      RMS error
   ==========================  ============  ========  ===========  ==============  =============
   nominal                     0.30          0 ppm     0 symbols    -0.0085 sample  0.0020 sample
   plus200                     0.45          +200 ppm  0 symbols    0.0001 sample   0.0128 sample
   minus200                    0.10          -200 ppm  0 symbols    0.0000 sample   0.0129 sample
   halfsymbol                  0.50          0 ppm     0 symbols    0.0004 sample   0.0040 sample
   amplitude16k (A = 16384,    0.25          +100 ppm  0 symbols    -0.0079 sample  0.0111 sample
   KP = 22, KI = 16)
   ==========================  ============  ========  ===========  ==============  =============

The loop alone acquires only after a step of the timing inside a segment.
Before the start line was added (RTL of commit 6a816bc), a model sweep over
start offsets from 0.05 to 0.95 symbols, at -200, 0 and +200 ppm and three
noise seeds, locked within 251 symbols in every case, so the loop's own
lock time is taken as 300 symbols (1,200 cycles) at the reset shifts. Lock
time grows as 1/G_p for smaller gains. The mean error depends on mu through
the interpolator's error, and at an offset the NCO sweeps all of mu, so the
RMS error then contains that bias.

Segments and side bits
----------------------

An eos beat empties the start line and resets nothing else. The unit
passes it on after every symbol that was produced from samples that left the
line before it. An eos that arrives with a sample leaves with the last
interpolant of the sample that leaves the line at that arrival, if any. One
that arrives later leaves with the second interpolant of the last sample if
that is still to come, and otherwise in a slot of its own. ``out_eos`` is
asserted with ``out_valid`` low when its slot holds a midpoint or nothing.
While no sample arrives, the NCO, the loop filter, the window and every
pending update hold. The next segment resumes from them, except that the
start estimate loads p and the kind.

Each symbol carries the rok and fill bits of the sample that left the line
and produced it, so both are tags of the newest sample in its window.

In the reference model (``model/timing.py``) a symbol beat carries the cycle
of the newest sample in its window, the one that left the start line, and
the cycle of the sample whose arrival pushed it out, from which the output
latency of 8 or 9 cycles is counted. An eos beat keeps its own cycle. The
first cycle is the one from which the block's latency is counted.

The integrator keeps its frequency estimate across segments, which stays
valid while the transmitter's clock is unchanged. A step of the
transmitter's timing inside a segment, that is, without a gap of
FLUSH_CYCLES, is not estimated again. The loop then acquires alone, within
the lock time above, and a preamble that is found during that acquisition
is taken by the frame synchronizer only in the window whose share is a
local peak (see the frame synchronizer's section).

Implementation
--------------

The start line is a circular buffer of 32 entries of 34 bits (I, Q, rok and
fill). At each arrival the entry at the write pointer is read out as the
sample leaving the line and then overwritten with the new sample, and the
pointer advances modulo 32. Each entry has its own write enable, from which
synthesis infers a clock gate per entry. A sample counter, saturating at 32
and cleared by an eos or a reset, tells whether a sample leaves the line. An
arrival number modulo 64 marks the trigger sample, and the estimate is
loaded at the arrival whose number is 32 later. The pointer is not cleared
at an eos.

The start estimate takes samples only while its segment waits for a
trigger or for the end of the window. The stages are counted in cycles from
the arrival of a sample, and the budget from sample T + 23 to the load is
given in the table below. An eos drops the samples in flight, which belong
to the segment that it ends, and clears the trigger, the sums and a result
not yet loaded. The sums are cleared at the trigger.

.. table:: Start estimate pipeline

   =======  ===============================================================
   Cycle    Work
   =======  ===============================================================
   0        Arrival, rounding of I and Q
   1        w_j
   2        Trigger test, or C and S and the window count
   3        Negation of the CORDIC vector (after sample T + 23)
   4 to 15  CORDIC steps 0 to 11, the last one also forming tau
   16       tau registered, estimate ready
   18       Earliest arrival of sample T + 32, the load
   =======  ===============================================================

The load therefore has two cycles to spare at the fastest arrival rate. An
assertion checks at every load that the estimate is ready.

Each interpolant passes a pipeline of eight stages, and I and Q have their
own datapaths. A multiplication takes two stages, partial products of half
the fraction and then one carry-propagate sum. The stages below are counted
in cycles from the arrival of the sample that pushes the interpolated
sample out of the start line.

.. table:: Pipeline

   =======  ===============================================================
   Stage    Work
   =======  ===============================================================
   0        NCO step, issue of the first interpolant (the second follows a
            cycle later)
   1        Farrow coefficients from the window
   2, 3     s2
   4, 5     s1
   6, 7     y, saturation, output register
   8        Detector difference
   9        Detector products
   10       e_k
   11       Gain shifts
   12       Integrator
   13       v_k into the update queue
   =======  ===============================================================

A symbol appears at the output 8 cycles after its sample is taken, or 9 if it
is the second interpolant of that sample. Its update is queued 14 or 15 cycles
after the sample. W is loaded from the queue at the arrival of sample
n_k + 8, for use from sample n_k + 9, and that arrival comes at least 16
cycles after sample n_k. The queue is tagged with the sample number modulo 16 and
holds six updates, the most that can be pending, since no 8 samples in a
row give more than six symbols, across a start estimate's load too.

``busy`` is asserted while any interpolant, eos, detector or start
estimate stage is in flight and while an output register is set. Samples
waiting in the start line do not assert it, because the line is emptied at
the eos that ends their segment. Updates waiting in the queue do
not assert it, because they need no clock until the next sample arrives.

Verification
------------

The unit testbench (``tests/unit/timing``) feeds one input stream to the model
and to the RTL in Verilator and compares every output beat (I, Q, rok, fill,
eos and its position), and checks that each symbol leaves 8 or 9 cycles after its
sample. The clock of the unit is gated from its own busy and the offered
beats, as the clock controller does. The runs cover the cases in the lock
time table, four segments with gaps and eos in and after the last sample,
irregular input pacing with long stops, full-scale random input with the
largest and the smallest gains (saturation and every clamp), and 400 short
segments that end in each of the nine combinations of zero, one or two
interpolants in the last sample and eos 0, 1 or 2 and more cycles after it.
The case starts runs 96 segments of 0 to 400 samples at their own timing,
some after a lead of weak noise and some with fill inside or after the
estimate's window, and requires at least 40 loads, 10 after a lead and 3
cancels (53, 39 and 7). The case start_corners drives full-scale samples in
one quarter-rate phase at a time and segments of zeros. In these and the
cases of one burst, the fill input is 0 except where a case sets it, as in a
burst. Assertions check that no update reaches the queue after it is due,
that the queue never overflows and that the estimate is ready at each load. A change of the model's loop delay, and two
changes of the eos path in the RTL, were each seen to fail the testbench.
With the loop delay cut to 8 samples in both, the assertion on late updates
failed at +200 ppm.
Removing the detector stages from ``busy`` was not detected, because a
stalled update still reaches the queue before it is due. The fill input is
a pseudo-random bit of the cycle number, independent of rok, and a copy of
the RTL that drives ``out_fill`` from the rok pipeline failed the nominal
case at its first symbol. Before the fill tag, the testbench was run in
four states on six of the cases, with output identical to the two-state
run and no unknown control output after reset. After it, the segments case
was run again in four states with the same result. No netlist was
simulated.
