Frame synchronizer
==================

The frame synchronizer (``prfe_sync``) takes the symbol stream of the timing
unit, finds the 32-symbol QPSK preamble, keeps the frame count and splits the
symbols of every frame into references and quantum symbols for the back end.
Symbols first enter a look-ahead line of 68 slots. A correlator reads the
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
Its ports are listed in the table below.

=====================  ====  =====  ==============================================
Port                   Dir   Width  Use
=====================  ====  =====  ==============================================
``clk``, ``rst``       in    1      Gated sample clock, synchronous reset
``in_valid``           in    1      One symbol, at most one every 2 cycles
``in_i``, ``in_q``     in    16     Symbol, signed
``in_eos``             in    1      End of segment
``in_rok``             in    1      Restart allowed, tag of the symbol
``cfg_frame``          in    32     FRAME register
``cfg_corr``           in    32     CORR register
``cfg_preamble``       in    64     {PREAMBLE1, PREAMBLE0}
``fwd_free``           in    1      A forward RAM is free for a new frame
``ref_valid``          out   1      One reference
``ref_i``, ``ref_q``   out   16     Reference with the preamble turns removed
``ref_acq``            out   1      First reference after an acquisition
``ref_first``          out   1      First reference of a frame
``ref_preamble``       out   1      One of the 32 preamble references
``ref_frame``          out   12     Frame index
``qsym_valid``         out   1      One quantum symbol
``qsym_i``, ``qsym_q`` out   16     Quantum symbol, unchanged
``frame_end``          out   1      Frame ended by a gap or a loss of lock
``locked``             out   1      Level, a frame is open
``ev_acquired``        out   1      Frame acquired
``ev_missed``          out   1      Detection not acquired
``ev_lock_lost``       out   1      Lock dropped after missed preambles
``ev_preamble_miss``   out   1      Expected preamble not detected
``ev_gap``             out   1      Frame ended by a gap
``busy``               out   1      Data in flight or an output register set
=====================  ====  =====  ==============================================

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

The line is a circular buffer of 68 entries of 32 bits (``{Q, I}``). A
symbol is written at the write pointer, which then advances modulo 68, so
every entry is written once in 68 slots. Each entry has its own write
enable, from which synthesis infers a clock gate per entry. The pointer is
not reset at ``eos``. Entry ``e`` belongs to bank ``e >> 1``, so the 34 banks
each hold one even and one odd entry. The preamble pattern is rotated
instead of the data, as described below.

Correlator
----------

The correlator works on each component rounded half up to units of 256,
``v = (x + 128) >> 8`` (arithmetic shift), which lies in -128 to 128. In the
hardware ``v`` is the sum of the top 8 bits and bit 7, and the bit is taken
in as a carry input of the adder tree.

When slot ``n`` has arrived, the window of ``n`` holds the 32 slots
``s + 2k`` (``k`` = 0 to 31) with ``s = n - 62``. Its correlation and energy
are

.. code-block:: text

   C = sum over k of  v(s + 2k) * j**-P[k]           (C_I, C_Q, 14 bits)
   E = sum over k of  v_I(s + 2k)**2 + v_Q(s + 2k)**2  (21 bits, unsigned)

and a preamble is detected at slot ``s`` when

.. code-block:: text

   8 * (C_I**2 + C_Q**2)  >  CORR * E

with ``CORR = cfg_corr[7:0]``. The left side is ``256 * |C|**2 / 32`` and
``|C|**2 <= 32 * E``, so ``CORR / 256`` is the share of the window energy
that lies along the preamble. A detection at slot ``s`` needs slot ``s + 62``
of the same segment. The windows of slots 0 to 61 of a segment are never
evaluated.

The taps sit in the 34 entries of one parity, the parity of the newest
slot. Each bank selects that entry and turns it by its tap's ``-P[k]``, and
the two banks without a tap pass zero. The turn uses bit inversion for
negation, and inverting the carry bit with the top 8 bits gives exactly
``-v``. The pattern of ``{used, P}`` per bank is a 34-entry circular register.
It is loaded from ``cfg_preamble`` whenever a symbol is written into entry 0,
and it rotates by one bank whenever a symbol is written into another even
entry. A change of PREAMBLE therefore reaches the correlator within 68
slots, while the gate uses the register at once. PREAMBLE and FRAME should
be written only while the unit is not locked, and CORR takes effect at the
next compare.

The energy ``E`` is a running sum per parity. The newest slot's
``v_I**2 + v_Q**2`` is added, and that of slot ``n - 64``, read from the line,
is subtracted once ``n >= 64``. At ``n`` = 0 and 1 the sum of that parity
restarts, so it needs no clearing at ``eos``.

The widths are listed in the table below.

=======================  ==========  ==========================
Quantity                 Width       Range
=======================  ==========  ==========================
``v``                    9 signed    -128 to 128
Adder tree level 1 to 6  10 to 14    signed, one level a stage
``C_I``, ``C_Q``         14 signed   -4096 to 4096
``C_I**2 + C_Q**2``      26          up to ``2**25``
``v_I**2 + v_Q**2``      16          up to 32768
``E``                    21          up to ``2**20``
``CORR * E``             28          compared with 29-bit ``8 * |C|**2``
=======================  ==========  ==========================

Frame state
-----------

The gate takes one step for each evaluated window, in slot order, and one
step for each ``eos``. A window step for slot ``s`` uses the detection of
``s``, the ``rok`` tag of slot ``s + 62`` (the triggering symbol) and the
symbol in slot ``s``. The state is ``locked``, the position ``p`` of slot
``s`` in its frame, a count of consecutive missed preambles and a 12-bit
frame counter, all cleared by reset. The frame counter holds the index of
the open or next frame and increments by one, wrapping, after each frame
ends.

While not locked, a detection acquires a frame if the triggering symbol
carries ``rok`` = 1 and ``fwd_free`` = 1. Slot ``s`` is then reference 0 of
the frame, ``ev_acquired`` is pulsed, ``locked`` is set, the miss count is
cleared and ``p`` becomes 1. Any other detection pulses ``ev_missed``, and
the search goes on at the next slot. Slots are discarded while not locked.
An assertion in the RTL requires ``fwd_free`` = 1 whenever ``rok`` allows an
acquisition, because the back end guarantees it. The model decides from
``rok`` alone.

While locked, slot ``s`` at position ``p`` is output. Even positions are
references (reference ``p / 2``), and odd positions are quantum symbols.
Positions 0 to 63 hold the preamble, so references 0 to 31 carry
``ref_preamble`` and have their turns removed. Position 0 carries
``ref_first``, and also ``ref_acq`` when the frame was acquired in this
step. ``p`` advances by one and wraps from ``512 * FRAME_BLOCKS - 1`` to 0,
where the next frame begins without a gap.

At position 0 of a continued frame the frame counter increments and the
preamble is checked. A detection clears the miss count. A miss pulses
``ev_preamble_miss`` and increments the count, and the frame goes on with
its preamble references derotated as usual. When the count reaches
MISS_LIMIT (``cfg_frame[11:8]``, 0 taken as 1), the frame is not opened:
``ev_lock_lost`` and ``frame_end`` are pulsed, ``locked`` is cleared and
slot ``s`` is discarded. The search starts at the next slot.

End of segment
--------------

At ``eos`` a locked unit pulses ``frame_end`` and ``ev_gap``, clears
``locked`` and increments the frame counter. The line's contents are
discarded, as they are flush symbols. Symbol ``s`` of a segment therefore
reaches the gate only if symbol ``s + 62`` of the same segment arrived. The
front end appends about 80 flush symbols, so no real symbol is lost.

Outputs of one step appear in one cycle. When several are pulsed together
their order is ``ev_preamble_miss``, ``ev_lock_lost``, ``frame_end``,
``ev_gap``, ``ev_acquired``, ``ev_missed``, then the reference or quantum
symbol. The model lists its events in that order. A ``frame_end`` always
follows the last symbol of its frame by at least one cycle.

Timing
------

Window ``n`` is evaluated in a pipeline of 9 stages: six adder levels, of
which the first also selects and turns the taps, the partial products of
``|C|**2``, their sum and the compare. The energy runs beside it. The gate
reads slot ``s`` from the line in the 10th cycle after slot ``n`` was written,
and its outputs appear two cycles later. Slot ``s`` is overwritten by slot
``s + 68``, which is written at least 12 cycles after slot ``n = s + 62`` at
the fastest input rate, so the read has two cycles of margin. An ``eos``
takes one more stage than a symbol, so its step never meets the step of the
symbol it came with.

The delay from a symbol to its output is 62 slots plus 12 cycles, about 260
cycles at the nominal rate. Outputs follow the input rate, a pair every 8
cycles nominally and every 6 at worst.

``busy`` is high while any pipeline stage or output register holds a
symbol, an ``eos`` or a pulse. Symbols waiting in the line do not keep the
unit busy, because they move only when a new symbol arrives.

Size
----

The flip-flops of the RTL are counted in the table below.

=====================================  ============
Part                                   Flip-flops
=====================================  ============
Line, 68 x 32                          2,176
Adder trees, I and Q                   876
Window energy                          304
Magnitude and compare                  115
Tap pattern                            102
Pointers, stage flags and addresses    191
Gate, frame state and outputs          142
Total                                  3,906
=====================================  ============

The combinational logic is dominated by the read multiplexer of 68 entries
for the gate, the bank selection and turn of 34 taps, the 34-entry
selection of the leaving symbol and the adder trees. A trial synthesis at
the slow corner with inferred clock gates and without scan gave 13,823
cells, of which 3,807 are flip-flops (equal registers merged) and 575 are
clock gates, and met the 888.9 ps period by its own estimate of the layout.
Scan, placement and routing were not tried at unit level.
