..
   ----------------------------------------------------------------------
   ddc.rst    Downconverter
   ----------------------------------------------------------------------

Down-converter
==============

The down-converter (``prfe_ddc``) takes the two ADC samples of every cycle,
mixes them to baseband with a 32-bit NCO and a quarter-wave sine table, and
decimates by 4 with a third-order CIC filter. It gives one complex sample
every two cycles, which is two samples per symbol. While the ADC valid is low
it takes zero samples in place of the missing ones, and after a long gap it
ends the segment and holds its registers until the valid returns.

The unit's ports are listed below. All are synchronous to ``sclk``, and
``clk`` is the same clock after the unit's gate.

================== ===== ===== ==================================================
Port               Dir   Width Description
================== ===== ===== ==================================================
``sclk``           in    1     Free-running sample clock
``clk``            in    1     Gated sample clock of the unit
``rst``            in    1     Synchronized sample-domain reset, active high
``adc_valid``      in    1     Both samples valid
``adc_data0``      in    12    Earlier sample, two's complement
``adc_data1``      in    12    Later sample, two's complement
``cfg_run``        in    1     CTRL.RUN
``cfg_nco_freq``   in    32    NCO_FREQ, phase increment per ADC sample
``out_valid``      out   1     One complex sample
``out_i``          out   16    In-phase sample, two's complement
``out_q``          out   16    Quadrature sample, two's complement
``out_eos``        out   1     End of segment, with the last beat of the segment
``out_rok``        out   1     Restart-ok tag of the beat
``out_fill``       out   1     Newest sample of the beat is a flush zero
``busy``           out   1     Clock request to the clock controller
================== ===== ===== ==================================================

Capture
-------

``adc_valid``, ``adc_data0`` and ``adc_data1`` go straight into registers on
``sclk``, with no reset and no enable, because the input delay leaves no room
for logic ahead of them. Everything after these registers runs on ``clk``
except the restart counter. The effective valid of a cycle is the captured
valid ANDed with ``cfg_run``.

A cycle is taken by the data path when its effective valid is 1, and then it
carries the two captured samples. It is also taken while the unit flushes a
gap, and then it carries two zero samples. Samples are numbered n = 0, 1, 2
and so on in the order taken since reset, zeros included, so taken cycle j
carries sample 2j from ``adc_data0`` and sample 2j+1 from ``adc_data1``.

Numerically controlled oscillator
---------------------------------

The phase of sample n is::

    phi[n] = n * F mod 2^32

where F is ``cfg_nco_freq`` in turns times 2^32. The accumulator is reset to
zero and advances by 2F in each taken cycle, and the odd sample adds F to it.
A change of NCO_FREQ takes effect in the next taken cycle without a phase
step.

The table index of sample n is the top 10 bits of its phase,
k[n] = phi[n] >> 22. The quarter-wave table holds the 256 values::

    T[a] = floor(2047 * sin(2 * pi * (2a + 1) / 2048) + 1/2),    a = 0 ... 255

so T[0] = 6 and T[255] = 2047. Each value is the sine at the centre of its
phase interval. Truncating the phase to 10 bits and reading the centre value
is therefore the same as rounding the phase half up to the nearest table
point.

The full-wave value S(k) for a 10-bit index k = 256q + a is taken from T by
the quadrant q as shown in the following table.

========= ============== ==========
Quadrant  Address        S(k)
========= ============== ==========
0         a              +T[a]
1         255 - a        +T[255 - a]
2         a              -T[a]
3         255 - a        -T[255 - a]
========= ============== ==========

The cosine of sample n is S(k[n] + 256) and the negated sine is
S(k[n] + 512), both indices taken modulo 1024. In the RTL one 128-row table
holds the pairs T[b] and T[255 - b], so one lookup gives both values of a
sample.

Mixer
-----

Each sample x[n] is multiplied by the cosine and by the negated sine::

    u_I[n] = x[n] * S(k[n] + 256)
    u_Q[n] = x[n] * S(k[n] + 512)

This makes I + jQ = x e^(-j phi), so a tone at the NCO frequency,
x = A cos(phi + theta), comes out at zero frequency with phase theta. The
phase is offset by half a table step (pi / 1024) because of the centred
table. The products fit in 23 bits, because a sample is at most 2048 and a
table value at most 2047 in magnitude.

Each of the four 12-bit multipliers has two pipeline stages. The first stage
forms the products of x with the low six bits (unsigned) and the high six
bits (signed) of the table value, and the second adds them with one
carry-propagate adder.

Decimator
---------

The decimator is a third-order CIC filter for a factor of 4, with the
response (1 + z^-1 + z^-2 + z^-3)^3, built in its non-recursive form. Output
m of each component is::

    y[m] = sum over j = 0 ... 9 of h[j] * u[4m + 3 - j]

with h = 1, 3, 6, 10, 12, 12, 10, 6, 3, 1 and u[n] = 0 for n < 0. Output m is
complete when the taken cycle that carries samples 4m + 2 and 4m + 3 has been
processed, so outputs follow every second taken cycle. The first taken cycle
after reset is the first of a pair.

The 29-bit sum is narrowed to 16 bits by rounding half up::

    out = floor((y[m] + 2^12) / 2^13)

The DC gain from an input sample to the output is 64 x 2047 / 8192, about
16, so a full-scale tone at the NCO frequency gives a magnitude of about
16,370. The largest magnitude of y[m] is 64 x 2048 x 2047, which gives
32,752 after rounding, so the output needs no saturation and none is built.

In the RTL the filter is transposed. Three partial sums per component carry
the outputs m, m + 1 and m + 2, and the rounding half is added once into
every output through the partial sum of output m + 2. The two partial sums
that an output starts from are reset to 2^12, which matches zero history.

Pipeline and rate
-----------------

The pipeline has the stages below. Each is one ``clk`` cycle and has at most
one carry-propagate adder in any path.

====== =============================================================
Stage  Registers
====== =============================================================
0      Port capture on ``sclk``
1      NCO phase of both samples, samples or zeros, control tags
2      Cosine and negated sine of both samples
3      Partial products of the four multipliers
4      Products u_I and u_Q of both samples
5      Decimator partial sums and output sum
6      Output registers
====== =============================================================

A beat is valid in cycle c + 7 when the newest sample that it depends on was
on the pins in cycle c. At full load a beat is valid in every second cycle.

The registers of stages 1 to 4 load in every cycle of ``clk``. Each is read
only by the next stage, in the cycle after a load that the take bit of its
stage marks valid, and the decimator loads only on the fourth take bit, so a
value loaded in a cycle without a take never reaches a sum. The NCO
accumulator, the decimator sums and the output registers keep their enables.
Release 1.0 also held stages 1 to 4 on their take bits, which isolated the
multipliers but saved nothing, since the bits are true in nearly every cycle
at full load and the unit gate stops the clock in idle.

Gaps and segments
-----------------

When the effective valid drops, the unit keeps taking cycles with zero
samples, so that the symbol timing is kept and the symbols already received
pass through the filters. The flush ends with the zero cycle that is at least
the FLUSH_CYCLES-th zero cycle of the gap and is also the second cycle of a
decimator pair. A flush is therefore FLUSH_CYCLES or FLUSH_CYCLES + 1 zero
cycles long, the second when the gap starts on the second cycle of a pair.
``out_eos`` is asserted with the beat of that last zero cycle, and the unit
then holds.

A gap shorter than the flush is filled with zeros and ends no segment. If
the valid returns during a flush, the next cycle carries samples again and no
eos is given.

In the hold, ``busy`` is low and ``clk`` stops, so the NCO phase, the
decimator phase and the partial sums keep their values. When the effective
valid returns, the unit takes that cycle and continues from the held state.
After reset the unit is in the hold and gives no eos until a segment has been
started and ended.

Restart tag
-----------

``out_rok`` is 1 from reset. A gap clears it in its CLEAR_CYCLES-th zero
cycle (192), and it is set again RESTART_CYCLES sample-clock cycles later,
counting every cycle, the hold included. A gap shorter than CLEAR_CYCLES
leaves the tag as it is. The rule for a beat is as follows. Let c be the ADC
cycle of the beat's newest sample and z the ADC cycle of the latest
CLEAR_CYCLES-th zero cycle at or before c. The beat has rok = 0 if such a z
exists and c - z is less than RESTART_CYCLES, and rok = 1 otherwise. The
clearing zero cycle is therefore itself tagged 0.

The tag must be 0 on every symbol after a frame that a gap has ended. The
frame synchronizer ends a frame on a run of K + 64 symbols with fill, and K
is at least 4 for 13 to 25 taps. The timing NCO steps by at least 0.75 of
an input sample, so symbols lie at least 1.5 input samples apart, and a run
of 68 symbols (K = 4) spans at least 100.5 samples. It is produced by at least 101
consecutive filled inputs. The first filled input can come from the first
zero cycle and the others follow one every two cycles, so a gap that ends a
frame has at least 201 zero cycles. At the nominal rate it needs about
4 (K + 64), and the front-end models gave exactly one filled symbol per 4
zero cycles at 13 and 25 taps, four start offsets and -200, 0 and +200 ppm,
so at 13 taps the shortest gap that gives a run of 68 was 272 cycles. With
CLEAR_CYCLES at 192 the tag is always cleared before the cut, whatever the
state of the timing loop. A gap of 192 cycles up to the cut length clears
the tag without ending the frame, and a frame that is not open can then be
acquired only after the restart time. RESTART_CYCLES is derived in the
block schedule section.

The restart counter runs on ``sclk`` because it must count while ``clk`` is
stopped. It is loaded with 1 at the ``clk`` edge that takes the clearing
zero cycle, which always has a ``clk`` edge because ``busy`` is high while the
unit flushes. Each taken cycle samples the counter, and the tag travels with
the data. The eos does not touch the tag, because every gap that ends a
segment has cleared it earlier.

Fill tag
--------

``out_fill`` is 1 on a beat whose newest sample is a flush zero, that is,
when the second taken cycle of its decimator pair was a flush cycle. A beat
whose first cycle carried samples and whose second cycle was a flush cycle
therefore has fill set, and so has the beat that carries the eos. When the
valid returns during a flush, the beat of the returning cycle's pair has
fill cleared if that cycle is the second of the pair. The tag is cleared by
reset and travels with the data like the restart tag. The frame
synchronizer uses it to end a frame at the last real symbol.

Clock request
-------------

``busy`` is high in a cycle when the captured effective valid is 1, when the
unit is flushing, when any pipeline stage holds a taken cycle, or when
``out_valid`` is 1. The captured valid is on ``sclk``, so a returning valid is
always seen, and ``clk`` ticks at the end of the cycle in which it is
captured. ``out_valid`` and ``out_eos`` are always 0 before ``busy`` drops.
The port capture registers and the restart counter are on ``sclk`` and need
no request.

Reset
-----

``rst`` puts the unit in the hold with an empty pipeline. The NCO
accumulator and the decimator phase are cleared, the decimator partial sums
are set to the rounding half, ``out_valid``, ``out_eos`` and ``out_fill`` are
cleared and ``out_rok`` and the restart tag are set. Beats in flight are dropped. The
data pipeline registers and the port capture registers have no reset,
because no result depends on their value before a cycle is taken.

A copy of ``rst`` is captured on ``sclk`` beside the port registers, and a
capture made while ``rst`` was high is never taken. The first sample taken
after reset is therefore the one on the pins in the first cycle with ``rst``
low. The clock controller opens ``clk`` during reset, and one edge with
``rst`` high is enough.

Model
-----

The model is ``ddc(cfg, adc)`` in the model folder. It reads CTRL and
NCO_FREQ from the configuration and one (valid, data0, data1) entry per
sample-clock cycle, and returns the stream of beats (with ``i``, ``q``,
``rok``, ``fill`` and ``cycle``) and eos entries. The
``cycle`` of a beat or eos is the index of the ADC entry that holds its newest
sample, so the RTL gives it 7 cycles after that entry. The model computes the
decimator as the direct sum above and the table from its formula, not from
the RTL's structure. It keeps RUN and NCO_FREQ constant over a run. It
reads FLUSH_CYCLES and RESTART_CYCLES from the package ``prfe_pkg`` and
CLEAR_CYCLES from ``prfe_ddc``, as the RTL does.

Verification
------------

The unit testbench feeds the same ADC entries to the model and to the RTL
under a model of the unit clock gate, and compares every beat (I, Q, rok,
fill, cycle) and every eos. It also fails when ``out_valid`` or ``out_eos`` is set
while ``busy`` is low. ``make -C tests/unit/ddc`` runs the cases below for
three seeds and checks the RTL table against the formula. Each stretch of
input between resets is given to the model afresh, and beats that a reset
catches in the pipeline are not expected.

=============== =============================================================
Case            Content
=============== =============================================================
steady          1,500 valid cycles of random samples, random NCO_FREQ
reset           Reset in traffic, during a flush and in the hold
gaps            Random bursts with gaps of 1 to 1,500 cycles, including
                FLUSH_CYCLES - 2 to FLUSH_CYCLES + 2, starting on either
                cycle of a pair
restart         Restarts inside and after RESTART_CYCLES, eos in the hold
full_scale      Samples of -2048 and 2047 only
constant        Constant -2048 and 2047 at NCO_FREQ = 0
run_off         Valid high with RUN = 0, so no beat and no clock edge
single          A segment of one cycle, then one of two cycles
clear           Gaps of CLEAR_CYCLES - 1, CLEAR_CYCLES, CLEAR_CYCLES + 1,
                276 and FLUSH_CYCLES - 1 cycles without an eos, then
                RESTART_CYCLES valid cycles
=============== =============================================================

The results of the last run are below. ``make -C tests/unit/ddc negative``
changes one expected beat, and in a second run clears the first expected
fill bit, and both were seen to fail. The RTL before the fill tag fails
the testbench, because it has no ``out_fill`` port. Two altered copies of the RTL
were also seen to fail, one with ``out_valid`` left out of ``busy`` (gating
check) and one that takes a capture made during reset (reset case).

The RTL with the earlier restart rule, which cleared the tag at the eos, was
run against the present model and fails 24 of the 27 cases. In the clear
case its first mismatch is the first real beat after the gap of
CLEAR_CYCLES cycles, tagged 1 where 0 is expected. A copy that clears the
tag one zero cycle late fails 7 of the 9 cases of one seed, the clear case
included. The reset and clear cases of seed 0 were run in the four-state
simulator from unknown register values. Their beats and eos are identical
to the two-state run, and only the testbench's count of clock edges is one
higher.

============================= ==========================================
Run                           Result
============================= ==========================================
Sine table against formula    256 entries, 0 errors
27 cases (9 cases, 3 seeds)   All pass, 26,018 beats (12,504 with fill,
                              14,296 with rok = 0) and 60 eos compared
Corrupted expected beat       Fails, as intended
Cleared expected fill bit     Fails, as intended
Earlier restart rule          Fails 24 of 27 cases, as intended
Tag cleared one cycle late    Fails 7 of 9 cases, as intended
Reset and clear, four-state   Same beats and eos as the two-state run
============================= ==========================================

Not covered by the unit testbench are changes of RUN or NCO_FREQ during a
run. A trial synthesis at the SS corner with RVT cells, at release 1.0's
889 ps clock, gave 6,500 cells, of which 737 are flip-flops (870 um2), with
the clock met by the synthesis estimate. No layout has been run.

The port capture registers load in every cycle, so they toggle in the idle
state whenever the ADC data pins toggle, and that power counts as idle
power.
