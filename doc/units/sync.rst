..
   ----------------------------------------------------------------------
   sync.rst    Frame synchronizer and gate
   ----------------------------------------------------------------------

Frame synchronizer
==================

The frame synchronizer (``prfe_sync``) takes the symbol stream of the timing
unit, finds the 32-symbol QPSK preamble, keeps the frame count and splits the
symbols of every frame into references and quantum symbols for the back end.
Symbols first enter a look-ahead line of 70 slots. A correlator reads the
line at every slot, and the gate classifies each symbol once the detection
for a preamble starting at that symbol is known, so the first symbol of a
frame is never lost. Symbols outside a frame are discarded.

A slot is one symbol. References and quantum symbols alternate, and a frame
is FRAME_BLOCKS blocks of 256 pairs, so it is ``512 * FRAME_BLOCKS`` slots
long and starts with a reference. Slots are numbered from 0 in each segment
(the symbols between two ``eos`` marks).

Ports
-----

The unit runs on its gated clock ``clk`` and resets synchronously on ``rst``.
Its parameter RRC_TAPS is the matched filter's length, from which the end
of a burst is placed. Its ports are listed in the table below.

======================  ===  =====  ==========================================
Port                    Dir  Width  Use
======================  ===  =====  ==========================================
``clk``, ``rst``        in   1      Gated sample clock, synchronous reset
``in_valid``            in   1      One symbol, see Look-ahead line for spacing
``in_i``, ``in_q``      in   16     Symbol, signed
``in_eos``              in   1      End of segment
``in_rok``              in   1      Restart allowed, tag of the symbol
``in_fill``             in   1      Newest input of the symbol is a flush zero
``cfg_frame``           in   32     FRAME register
``cfg_corr``            in   32     CORR register
``cfg_preamble``        in   64     {PREAMBLE1, PREAMBLE0}
``fwd_free``            in   1      A forward RAM is free for a new frame
``ref_valid``           out  1      One reference
``ref_i``, ``ref_q``    out  16     Reference with the preamble turns removed
``ref_acq``             out  1      First reference after an acquisition
``ref_first``           out  1      First reference of a frame
``ref_preamble``        out  1      One of the 32 preamble references
``ref_frame``           out  12     Frame index
``qsym_valid``          out  1      One quantum symbol
``qsym_i``, ``qsym_q``  out  16     Quantum symbol, unchanged
``frame_end``           out  1      Frame ended by a gap or a loss of lock
``locked``              out  1      Level, a frame is open
``ev_acquired``         out  1      Frame acquired
``ev_missed``           out  1      Frame not acquired
``ev_refused``          out  1      Frame missed in the cut hold (release 1.2)
``ev_lock_lost``        out  1      Lock dropped after missed preambles
``ev_preamble_miss``    out  1      Expected preamble not detected
``ev_gap``              out  1      Frame ended by a gap
``busy``                out  1      Data in flight or an output register set
======================  ===  =====  ==========================================

Every output except ``locked`` and ``busy`` is a one-cycle pulse from a
register. ``qsym_i`` and ``qsym_q`` are the same registers as ``ref_i`` and
``ref_q`` and are valid only with their own valid bit.

Preamble
--------

Preamble symbol ``k`` (``k`` = 0 to 31) is ``P[k] = cfg_preamble[2k+1:2k]``.
Reference ``k`` of a frame is the plain reference multiplied by ``j**P[k]``,
which turns it counterclockwise by ``P[k]`` quarter turns in the I/Q plane.
The gate multiplies preamble reference ``k`` by ``j**-P[k]``, as shown in the
table below. The negation saturates, so -32768 becomes 32767.

==========  =========  =========
``P[k]``    Out I      Out Q
==========  =========  =========
0           I          Q
1           Q          -I
2           -I         -Q
3           -Q         I
==========  =========  =========

Look-ahead line
---------------

Symbols enter the line at least 2 cycles apart. The timing unit gives them
at that spacing except across a start estimate's load, where two can come
in consecutive cycles, once in a segment. The second then waits a cycle in
an input register, with an ``eos`` that comes behind it, and a symbol that
follows it 2 cycles after its arrival waits a cycle too. Away from the
load two symbol intervals span at least 6 cycles, so the register is free
again after at most two symbols (RTL assertion ``a_held_room``).

The line is a circular buffer of 70 entries of 32 bits (``{Q, I}``). A
symbol is written at the write pointer, which then advances modulo 70, so
every entry is written once in 70 slots. Each entry has its own write
enable, from which synthesis infers a clock gate per entry. Reset and
``eos`` set the pointer to 0, so every segment starts in entry 0. Entry ``e`` belongs to bank ``e >> 1``, so the 35 banks
each hold one even and one odd entry. The preamble pattern is rotated
instead of the data, as described below. The length follows from the
decision delay and the pipeline, as derived under Timing.

Correlator
----------

The correlator works on each component rounded half up to units of 256,
``v = (x + 128) >> 8`` (arithmetic shift), which lies in -128 to 128. In the
hardware ``v`` is the sum of the top 8 bits and bit 7, and the bit is taken
in as a carry input of the adder tree.

When slot ``n`` has arrived, the window of slot ``s = n - 62`` holds the 32
slots ``s + 2k`` (``k`` = 0 to 31). Its correlation, magnitude and energy
are

.. code-block:: text

   C = sum over k of  v(s + 2k) * j**-P[k]             (C_I, C_Q, 14 bits)
   M = C_I**2 + C_Q**2                                 (26 bits, unsigned)
   E = sum over k of  v_I(s + 2k)**2 + v_Q(s + 2k)**2  (21 bits, unsigned)

and window ``s`` is over the threshold when

.. code-block:: text

   8 * M  >  CORR * E

with ``CORR = cfg_corr[7:0]``. The left side is ``256 * |C|**2 / 32`` and
``|C|**2 <= 32 * E``, so ``CORR / 256`` is the share of the window energy
that lies along the preamble, and ``M / (32 E)`` is the share of window
``s``. Window ``s`` needs slot ``s + 62`` of the same segment, so the
windows of slots 0 to 61 of a segment are never evaluated.

The taps sit in the 35 entries of one parity, the parity of the newest
slot. Each bank selects that entry and turns it by its tap's ``-P[k]``, and
the three banks without a tap pass zero. The turn uses bit inversion for
negation, and inverting the carry bit with the top 8 bits gives exactly
``-v``. The pattern of ``{used, P}`` per bank is a 35-entry circular register.
It is loaded from ``cfg_preamble`` whenever a symbol is written into entry 0,
and it rotates by one bank whenever a symbol is written into another even
entry. Since every segment starts in entry 0, the pattern is loaded at
slots 0, 70, 140 and so on of each segment. A change made by the defined
procedure is therefore in force from the first window of the next segment,
and one made while a segment runs reaches the correlator within 70 slots.
The gate uses the register at once. PREAMBLE and FRAME should
be written only while the unit is not locked, and CORR takes effect at the
next compare.

The energy ``E`` is a running sum per parity. The newest slot's
``v_I**2 + v_Q**2`` is added, and that of slot ``n - 64``, read from the line,
is subtracted once ``n >= 64``. At ``n`` = 0 and 1 the sum of that parity
restarts, so it needs no clearing at ``eos``.

Local peak
----------

The timing unit estimates the timing at the start of every segment, so the
slots of a burst lie within about 0.05 symbol of the symbol instants from
its first symbol. Only after a step of the transmitter's timing inside a
segment is the timing loop still acquiring when a preamble arrives. The
slots can then lie between the symbol instants, and a preamble passes the
threshold in two neighbouring windows. The loop later pulls each slot to the nearest symbol
instant. If the earlier window were taken, its references could converge
onto quantum symbols and the frame would be gated with the two kinds
swapped. For example, with the slots 0.58 symbol before the reference
instants the shares are 0.83 at slot ``s`` and 0.95 at slot ``s + 1``.

Window ``s`` is therefore a peak when its share is at least that of window
``s + 1``. The comparison is cross-multiplied, so no division is needed,
on both energies rounded half up to the same 8 significant bits:

.. code-block:: text

   k      = bit length of max(E(s), E(s + 1)) - 8
   E'(w)  = (E(w) + 2**(k-1)) >> k       for w = s, s + 1, where k > 0
   E'(w)  = E(w)                          where k <= 0
   peak   = M(s) * E'(s + 1)  >=  M(s + 1) * E'(s)

A detection at slot ``s`` is a window over the threshold that is also a
peak. It is decided when slot ``s + 63`` has arrived, one slot after the
window itself, and needs slot ``s + 63`` of the same segment. If window
``s + 1`` is under the threshold, window ``s`` is a peak unless the two
shares lie within about 1 % of each other, where the rounding decides, so
the rule acts almost only where both windows pass. The slot of equal
shares is taken.

A slot grid within about 0.01 symbol of half a symbol from the reference
instants is not resolved. Both windows then hold the same share up to the
noise, and the timing loop leaves that point in a direction that the
correlator cannot see. This can happen only after a timing step inside a
segment, never at the start of a burst.

The expected preamble of a continued frame is checked with the threshold
alone. Its slot is fixed by the frame count, the timing loop is locked by
then, and the check only confirms the preamble. A peak test there would
turn a passing check into a miss whenever noise made the neighbouring
window stronger, without changing the frame's alignment.

The widths are listed in the table below.

=======================  ==========  ==========================
Quantity                 Width       Range
=======================  ==========  ==========================
``v``                    9 signed    -128 to 128
Adder tree level 1 to 6  10 to 14    signed, one level a stage
``C_I``, ``C_Q``         14 signed   -4096 to 4096
``M``                    26          up to ``2**25``
``v_I**2 + v_Q**2``      16          up to 32768
``E``                    21          up to ``2**20``
``CORR * E``             28          compared with 29-bit ``8 * M``
``E'``                   9           up to 256
``M * E'``               35          up to ``2**33``
=======================  ==========  ==========================

Frame state
-----------

The gate takes one step for each slot ``s`` whose detection is decided, in
slot order, and one step for each ``eos``. A step for slot ``s`` uses the
threshold test and the peak test of ``s``, the ``rok`` tag of slot ``s + 63``
(the triggering symbol), the fill run described below and the symbol in
slot ``s``. The state is ``locked``, the position ``p`` of slot ``s`` in its
frame, a count of consecutive missed preambles, a miss hold, a cut hold and
a 12-bit frame counter, all cleared by reset. The frame counter holds the index of
the open or next frame and increments by one, wrapping, after each frame
ends.

While not locked, a detection acquires a frame if the triggering symbol
carries ``rok`` = 1, the cut hold is zero and ``fwd_free`` = 1. Slot ``s`` is then reference 0 of
the frame, ``ev_acquired`` is pulsed, ``locked`` is set, the miss count is
cleared and ``p`` becomes 1. Any other detection is a missed frame, and the
search goes on at the next slot. Slots are discarded while not locked.
An assertion in the RTL requires ``fwd_free`` = 1 whenever ``rok`` and the
cut hold allow an acquisition, because the back end guarantees it. The
model decides from ``rok`` and the cut hold alone.

A missed frame pulses ``ev_missed`` unless the miss hold is set. A pulse
sets the hold for the steps of the next 63 slots, and an ``eos`` clears it.
The hold is needed because a straddling preamble can give a detection in
both of its windows: where the share falls from ``s`` to ``s + 1`` and again
to ``s + 2``, both ``s`` and ``s + 1`` are peaks. In the testbench's restart
case, 9 of 20 start offsets counted two misses for one preamble with the
peak rule alone. The hold does not block an acquisition.

While locked, slot ``s`` at position ``p`` is output. Even positions are
references (reference ``p / 2``), and odd positions are quantum symbols.
Positions 0 to 63 hold the preamble, so references 0 to 31 carry
``ref_preamble`` and have their turns removed. Position 0 carries
``ref_first``, and also ``ref_acq`` when the frame was acquired in this
step. ``p`` advances by one and wraps from ``512 * FRAME_BLOCKS - 1`` to 0,
where the next frame begins without a gap.

At position 0 of a continued frame the frame counter increments and the
preamble is checked. A window over the threshold clears the miss count. A
miss pulses ``ev_preamble_miss`` and increments the count, and the frame
goes on with its preamble references derotated as usual. When the count
reaches MISS_LIMIT (``cfg_frame[11:8]``, 0 taken as 1), the frame is not
opened: ``ev_lock_lost`` and ``frame_end`` are pulsed, ``locked`` is cleared
and slot ``s`` is discarded. The search starts at the next slot. A check
whose window reaches the flush of a burst is not a miss, as described
under End of a burst.

End of a burst
--------------

When the ADC valid drops, the front end computes symbols from zeros, and
about 80 of them follow the last real symbol before the ``eos`` (the flush
gives 96, and the timing unit's start line drops the last 16). The fill
tag marks every symbol whose newest input sample is such a flush zero. The
filters look ahead, so the first symbols with fill are still real, and the
frame must end a fixed number K of slots after the first slot with fill.

K is derived from the group delays, counted in ADC samples at 8 a symbol.
A down-converter output is centred 4.5 samples before its newest sample.
The matched filter, with a symmetric response, adds ``(RRC_TAPS - 1) / 2``
inputs of 4 samples. An interpolant at fraction ``mu`` is taken between
the second and third newest inputs, ``2 - mu`` inputs before the newest. A
symbol produced when filter input ``n`` arrives is therefore centred at

.. code-block:: text

   t = 4 n + 4 mu - 2 RRC_TAPS - 7.5

where ``4 n + 3`` is the newest ADC sample of input ``n``. Let ``F`` be the
first flush sample. The first input with fill has its newest sample at
``F + 3``, or at ``F + 1`` when the gap starts on the second cycle of a
decimator pair (``g`` = 1, otherwise ``g`` = 0). A symbol carries fill
exactly when its centre is at or after ``F - 2 RRC_TAPS - 7.5 - 2 g``.
Slots are 8 samples apart, so slot ``s`` is cut, meaning slot ``s - K``
carries fill, exactly when its centre is at or after

.. code-block:: text

   F + 8 K - 2 RRC_TAPS - 7.5 - 2 g

The unit takes ``K = floor((4 RRC_TAPS + 25) / 16)``, which puts this limit
as close to ``F`` as whole slots allow. The table below gives K and the
limit for the tap counts that are used.

==========  ====  =========================  =========================
RRC_TAPS    K     Limit for g = 0            Limit for g = 1
==========  ====  =========================  =========================
13          4     F - 1.5                    F - 3.5
15          5     F + 2.5                    F + 0.5
17          5     F - 1.5                    F - 3.5
19          6     F + 2.5                    F + 0.5
21          6     F - 1.5                    F - 3.5
23          7     F + 2.5                    F + 0.5
25          7     F - 1.5                    F - 3.5
==========  ====  =========================  =========================

Even tap counts give limits of ``F - 1.5`` to ``F + 4.5`` on the same
pattern. For the odd counts the limit lies within 3.5 samples of ``F``, so a
symbol centred at least half a symbol before the end of the valid is kept,
and one centred half a symbol after it is cut.

A gap shorter than the flush also sets fill, and must not end the frame. A
slot is therefore cut only when slot ``s - K`` and every slot after it up to
the newest, slot ``s + 63``, carry fill, a run of ``K + 64`` slots. A flush
gives about 80 fill slots, so every gap that ends a segment cuts the frame,
while a gap of less than about ``4 (K + 64)`` cycles (276 at 17 taps) keeps
it. A step for a cut slot ends a locked frame with ``frame_end`` and
``ev_gap`` as an ``eos`` does, clears ``locked`` and increments the frame
counter. A cut slot is never output, never opens a continued frame and
never starts a search.

A cut needs a run of fill slots, not a run of zero cycles. A blanking whose
zero runs are broken up by single valid cycles (two runs of 160 cycles
around one valid cycle, for example) fills every slot and cuts the frame,
while no run reaches the 192nd zero cycle that clears ``rok``. The step
that ends a frame by a cut therefore loads a cut hold of CUT_RESTART_SLOTS
(407) steps, which counts down by one at every later step. A detection
while it is nonzero is a missed frame. The hold gives the back end the
same time from the frame end to the earliest detection as the restart
after a gap, 1,220 cycles at the fastest slot rate, a slot every 3 cycles
on average (Back-end RAM schedule, section Restart after a frame end). An ``eos`` clears it, because a gap
that ends a segment clears ``rok`` after the cut.

From release 1.2 the unit reports the frames that the hold refuses. A
missed frame whose step finds the cut hold nonzero pulses ``ev_refused``
with ``ev_missed``, whatever the ``rok`` tag of its triggering symbol, and
the register block counts it in REFUSED. The cut hold is nonzero in the 407
steps after the cut, unless an ``eos`` clears it first. The term is formed
in the step from the same cut hold value that refused the detection, and it
is registered beside the missed-frame event in both output stages
(``gate_refused`` and ``ev_refused``). A detection in the last nonzero step
is therefore counted, although a sample of the cut hold one cycle later
would read zero. A frame missed with the cut hold at zero pulses
``ev_missed`` alone, and a detection that the miss hold keeps from
``ev_missed`` pulses neither.

When the valid ends about one symbol or more after the centre of the last
symbol, the slot after that symbol is centred close to the end of the
valid. It is kept when it lies before the limit above, and if the burst
ends on a frame boundary it is position 0 of a continued frame. Its window
then holds the flush, and its preamble check would count a miss (at
MISS_LIMIT 1 also a loss of lock). A check under the threshold is therefore
not a miss when slot ``s + 62 - K`` and every slot after it up to the
newest carry fill, a run of ``K + 2`` slots. This is the shortest run with
which the last slot of the window can still be cut, because the later
slots are not known at the step. Such a step ends the frame as a cut slot
does, with ``frame_end`` and ``ev_gap``, and discards slot ``s``. It loads
no cut hold, because the frame ends right after a full block, as at a loss
of lock, and the frame counter steps once, at position 0. A burst
that ends on a frame boundary therefore gets no extra frame and no preamble
miss. A check over the threshold opens the frame as usual, and the cut ends
it later. Note that a blanking shorter than the flush that gives such a
run at a failing check also ends the frame by the gap instead of counting a
miss.

A gap between about ``4 (K + 64)`` and FLUSH_CYCLES cycles ends the frame
but not the segment. The downconverter clears ``rok`` in the 192nd zero
cycle of every gap, which is before the shortest gap that can cut a frame at
any filter length, so the restart rule also covers a burst that follows such
a gap.

End of segment
--------------

At ``eos`` a locked unit pulses ``frame_end`` and ``ev_gap``, clears
``locked`` and increments the frame counter. The line's contents are
discarded, as they are flush symbols. Symbol ``s`` of a segment therefore
reaches the gate only if symbol ``s + 63`` of the same segment arrived.

Outputs of one step appear in one cycle. When several are pulsed together
their order is ``ev_preamble_miss``, ``ev_lock_lost``, ``frame_end``,
``ev_gap``, ``ev_acquired``, ``ev_missed``, then the reference or quantum
symbol. The model lists its events in that order. ``ev_refused`` is pulsed
only in the cycle of its ``ev_missed``. A ``frame_end`` always follows the
last symbol of its frame by at least one cycle.

Timing
------

Window ``n`` is evaluated in a pipeline of 12 stages: six adder levels, of
which the first also selects and turns the taps, the partial products of
``M``, their sum and the threshold compare. The energy runs beside it. In
the same stage as the compare, both energies are rounded to ``E'``. The
next stage forms the two products of ``M`` with the other window's ``E'``,
and the one after compares them. The gate
step for slot ``s`` takes place in the pipeline of slot ``s + 63``.

The gate reads slot ``s`` from the line in the 12th cycle after slot
``s + 63`` was written, and its outputs appear two cycles later. Slot ``s``
is overwritten by slot ``s + 70``, which is written at least 14 cycles after
slot ``s + 63`` at the fastest input rate of one symbol every 2 cycles, so
the read has two cycles of margin. A line of 69 slots would leave none, and
the bank structure needs an even length. An ``eos`` sets the write pointer
to 0 while the steps of the last slots may still be in the pipeline. The
next segment's first symbol comes at least 64 cycles later, because the
timing unit's start line holds it while an ``eos`` passes at once, so those
steps have read their slots before entry 0 is written again. An ``eos`` takes one more stage
than a symbol, so its step never meets the step of the symbol it came with.

The delay from a symbol to its output is 63 slots plus 14 cycles, about 266
cycles at the nominal rate. Outputs follow the input rate, a pair every 8
cycles nominally and every 6 at worst, and two references or two quantum
symbols come at least 4 cycles apart around a start estimate's load.

``busy`` is high while any pipeline stage or output register holds a
symbol, an ``eos`` or a pulse. Symbols waiting in the line do not keep the
unit busy, because they move only when a new symbol arrives.
``gate_refused`` and ``ev_refused`` are left out of ``busy``, because each
is set only with its missed-frame register.

Size
----

The flip-flops of the RTL are counted in the table below.

=====================================  ============
Part                                   Flip-flops
=====================================  ============
Line, 70 x 32                          2,240
Adder trees, I and Q                   896
Window energy                          325
Magnitude, compare and peak test       254
Tap pattern                            105
Pointers, stage flags and addresses    244
Gate, frame state and outputs          148
Total                                  4,212
=====================================  ============

The table counts release 1.1. Release 1.2 adds the two registers of the
refused-frame event to the gate's outputs.

The combinational logic is dominated by the read multiplexer of 70 entries
for the gate, the bank selection and turn of 35 taps, the 35-entry selection
of the leaving symbol, the adder trees and the two 26 x 9 multipliers of the
peak test. A trial synthesis of the unit alone at the slow corner, with RVT
cells and without clock gating or scan, gave 19,915 cells, of which 4,107
are flip-flops (equal registers merged), and met release 1.0's 888.9 ps
period by 1 ps by its own estimate of the layout. The longest path is the
product of the peak test. The same run on the unit before the peak test, the
fill cut and the miss hold (68-slot line) gave 17,147 cells and 3,814
flip-flops. Both runs predate the fill-run flag of the preamble check at the
end of a burst, which adds 12 flip-flops, and synthesis was not repeated for
it. Scan, placement and routing were not tried at unit level.

Verification
------------

The unit testbench (``make -C tests/unit/sync``) drives the same stream
into the model and the RTL under a model of the unit clock gate and
compares every output line (events, references with their flags and
quantum symbols, in the order above). It fails on an unknown control
output, on a reference and a quantum symbol in one cycle, and on any output
or ``busy`` after the stream ends. The RTL is built for 17 taps and, for
the cases that name them, for 13 and 25.

The first group of cases uses synthetic symbol streams, listed below.

===============  ==============================================================
Case             Content
===============  ==============================================================
nominal          Frames, missed preambles, loss and recovery of lock, gaps,
                 a restart window, a segment too short to reach the gate
fast             The same at one symbol every 2 cycles
random           The same at random spacing, FRAME_BLOCKS = 2
one_miss         MISS_LIMIT = 1, CORR = 0x60
long_frame       FRAME_BLOCKS = 3, MISS_LIMIT = 3, CORR = 0xA0
threshold        Noise only, CORR = 0x08
zero_corr        Noise only, CORR = 0
===============  ==============================================================

The second group sends ADC bursts through the models of the down-converter,
the matched filter (a root-raised-cosine response, roll-off 0.25) and the
timing unit from reset, and gives the resulting symbols to the unit. Each
burst begins with its preamble, symbol 0 is centred at the start offset
after the first ADC sample, and the valid ends at the first cycle at least
half a symbol after the last centre, or a given tail after it in the
burst_end case. Every gated frame of every case must have a mean reference
power at least 4 times its mean quantum power. The other checks are listed
below.

===========  ===========  ======================================================
Case         Runs         Check
===========  ===========  ======================================================
acquire      130          Three frames of one block. Start offsets 0.0125 to
                          0.9875 symbol in steps of 0.025 at -200, 0 and
                          +200 ppm (CORR = 0x80), and ten offsets at
                          CORR = 0xC8. At least one frame acquired.
frame_end    19           One frame of two blocks, then a gap. Exactly one
                          acquisition, 1,024 slots gated, no preamble miss, no
                          frame index beyond 0, one ``frame_end`` and ``ev_gap``.
mid_gap      19           One block and 301 slots, then a gap. 813 slots
                          gated, no preamble miss, frame indexes 0 and 1.
miss_hold    20           A short segment, then a burst that starts inside the
                          restart window. Exactly one missed frame and one
                          acquisition.
burst_end    40           Two frames of one block, MISS_LIMIT = 1, and the
                          valid ending 0.5 to 1.5 symbols after the last
                          centre in steps of 0.25. The frame_end checks, and
                          no loss of lock.
===========  ===========  ======================================================

The end cases run at offsets 0.1 to 0.9 symbol and -200, 0 and +200 ppm at
17 taps, and at offsets 0.3 and 0.7 at 13 and 25 taps. The burst_end cases
run at offsets 0.1 and 0.7 at -200, 0 and +200 ppm at 17 taps, and at 0 ppm
at 13 taps. A power ratio of 4
was chosen after the first run, in which correctly gated frames gave 8 or
more (the first frame holds the timing acquisition) and swapped frames 0.2
or less.

The results of the last run are below. The same cases were also run on the
design before this change (first-window rule, no fill cut, no miss hold),
with only the ``in_fill`` port and the RRC_TAPS parameter added so that it
builds. On both designs the RTL matched the model in every case, so the
failures are failures of the checks.

=============================  ================  ================
Cases                          This design       Earlier design
=============================  ================  ================
Synthetic streams              7 of 7 pass       7 of 7 pass
acquire                        129 of 130 pass   70 of 130 pass
frame_end                      16 of 19 pass     0 of 19 pass
mid_gap                        17 of 19 pass     0 of 19 pass
miss_hold                      20 of 20 pass     1 of 20 pass
burst_end                      40 of 40 pass     not run
=============================  ================  ================

The six failures of this design are acquisitions on a slot grid within
0.01 symbol of half a symbol from the reference instants, as described
under Local peak: the acquire case at 0.3125 symbol and +200 ppm, and five
end cases at 0.30 symbol. In each of the five end cases the frame was
acquired one slot off, and a trace of the timing model showed that the last
gated symbol was still the last transmitted one, so the cut itself was
right. On the earlier design the frame_end cases opened an extra frame and
gated 11 to 15 flush slots in it, the mid_gap cases gated 11 to 15 flush
slots after the last transmitted symbol, and the restart cases counted two
misses for one preamble. A
model run with the miss hold set to zero counted two misses in 9 of the 20
restart cases, so the peak rule alone does not remove them.

The burst_end cases were also run on this design without the preamble
check at the end of a burst (a miss counted whatever the fill). Of the 40
cases 26 passed, and each of the 14 failures, at tails of 1.0 to 1.5
symbols, counted a preamble miss and a loss of lock at the boundary after
the last frame instead of a gap. The RTL matched the model there too. On
that design the frame_end case at -200 ppm and 0.30 symbol gated 1,025 slots
with a preamble miss, and it now gates 1,024 slots and fails on its power
ratio of 0.1 alone.

The nominal case and the frame_end case at 17 taps, 0 ppm and offset 0.1
were also run in a four-state simulator from unknown register values, with
logs identical to the two-state run and no unknown control output.

The unit bench does not log ``ev_refused``.

``python3 tests/unit/sync/run.py --fwd-free-low nominal`` holds
``fwd_free`` low at the first acquisition and was seen to fail on the
assertion, as intended. Not simulated in this unit bench are the tap counts
15, 19 and 23, and the whole front end in RTL from the ADC pins. Gaps
between ``4 (K + 64)`` and FLUSH_CYCLES cycles are covered by the
downconverter's unit bench (its restart tag) and by the testbench.
