..
   ----------------------------------------------------------------------
   phase.rst    Phase estimator and its RAMs
   ----------------------------------------------------------------------

Phase estimator
===============

The phase estimator (``prfe_phase``) measures the phase and magnitude of every
reference with a pipelined CORDIC, filters the phases forward with a
steady-state Kalman gain as they arrive, and smooths each block of 256
references backward once its last reference is in. The same CORDIC also
turns the derotator's symbols, since each pass takes one slot of the
pipeline and passes of either kind are at least 4 cycles apart. Forward estimates are kept
in two 256x34 SRAMs and smoothed phases with their magnitudes in two 256x32
SRAMs, which the derotator reads. The unit also keeps a descriptor for each
block in flight, which tells the derotator how the block's quantum symbols
pair with its references.

Phases are unsigned fractions of a turn. A 16-bit phase ``p`` stands for
``p / 2**16`` turn, and the 18-bit forward and backward states carry two
guard bits below that (``x / 2**18`` turn). Differences of phases are taken
modulo the word width and read as two's complement, which is the innovation
wrap to half a turn either way.

Ports
-----

The unit runs on its gated clock ``clk`` and resets synchronously on ``rst``.
Its ports are listed in the table below. The four-entry descriptor arrays are
indexed by the block's sequence number modulo 4.

=============================  ====  =========  ===================================================
Port                           Dir   Width      Use
=============================  ====  =========  ===================================================
``clk``, ``rst``               in    1          Gated sample clock, synchronous reset
``ref_valid``                  in    1          One reference, at least 4 cycles after the previous
``ref_i``, ``ref_q``           in    16         Reference, signed
``ref_acq``                    in    1          First reference after an acquisition
``ref_first``                  in    1          First reference of a frame
``ref_preamble``               in    1          One of the 32 preamble references
``ref_frame``                  in    12         Frame index
``qsym_valid``                 in    1          One quantum symbol (only its timing is used)
``frame_end``                  in    1          Frame ended by a gap or a loss of lock
``cfg_gain``                   in    32         GAIN register
``cfg_floor``                  in    16         FLOOR register, magnitude floor
``fwd_free``                   out   1          A forward RAM is free
``block_length``               out   4 x 9      References in the block, 1 to 256
``block_frame``                out   4 x 12     Frame index of the block
``block_first``                out   4          The block starts a frame
``block_tail_symbol``          out   4          A quantum symbol follows the block's last reference
``block_frame_last``           out   4          The block is the last of its frame
``block_gap_end``              out   4          The block was ended by ``frame_end``
``block_closed``               out   4          Length and tail of the block are final
``block_ready``                out   4          The block's smoothed RAM is complete
``block_ram``                  out   4          Smoothed RAM that holds the block
``block_done``                 in    1          The derotator has finished the oldest block
``smooth_rd_ce``               in    2          Read of smoothed RAM 0 or 1 by the derotator
``smooth_rd_addr``             in    2 x 8      Read address per smoothed RAM
``smooth_rd_data``             out   2 x 32     Read data per smoothed RAM, {magnitude, phase}
``rotate_valid``               in    1          Rotating pass from the derotator
``rotate_i``, ``rotate_q``     in    16         Symbol to turn, signed
``rotate_phase``               in    16         Angle of the clockwise turn
``rotated_valid``              out   1          Result of a rotating pass, 19 cycles later
``rotated_i``, ``rotated_q``   out   19         Turned symbol, before saturation
``busy``                       out   1          Data in flight or a RAM in use
=============================  ====  =========  ===================================================

Phase measurement
-----------------

The CORDIC works on ``x`` and ``y`` of 20 bits, signed, with two fractional
bits, and on an angle ``z`` of 20 bits in units of ``2**-20`` turn. A
vectoring pass first turns the reference into the right half plane and then
runs 16 iterations, one a stage. The rotating pass is given with the
derotator.

.. code-block:: text

   if I < 0:  x = -4*I,  y = -4*Q,  z = 0x80000
   else:      x =  4*I,  y =  4*Q,  z = 0
   for j = 0 .. 15:
     if y >= 0:  x, y, z = x + (y >> j),  y - (x >> j),  z + A[j]
     else:       x, y, z = x - (y >> j),  y + (x >> j),  z - A[j]
   phase     = ((z + 8) >> 4) mod 2**16
   magnitude = min(65535, (x * 39797 + 2**17) >> 18)

Shifts are arithmetic and ``z`` wraps modulo ``2**20``. The table holds
``A[j] = round(atan(2**-j) / (2*pi) * 2**20)``, which gives the values
below.

=====  ========  =====  ========  =====  ========  =====  ========
``j``  ``A[j]``  ``j``  ``A[j]``  ``j``  ``A[j]``  ``j``  ``A[j]``
=====  ========  =====  ========  =====  ========  =====  ========
0      131072    4      10417     8      652       12     41
1      77376     5      5213      9      326       13     20
2      40884     6      2607      10     163       14     10
3      20753     7      1304      11     81        15     5
=====  ========  =====  ========  =====  ========  =====  ========

The magnitude is gain compensated. The constant 39797 (0x9B75) is
``round(2**16 * prod(1 / sqrt(1 + 2**(-2j))))`` over the 16 iterations. The
product is formed in two stages, four products by one hex digit each and then
their sum. A reference of full scale on both axes gives a magnitude of about
46,341, so the limit at 65,535 is never reached in practice. A reference of
zero gives magnitude 0 and a phase of 0x4707, which the floor normally
excludes.

The phase error grows as the magnitude falls, because ``x`` and ``y`` keep only
two fractional bits. The bounds below hold against the exact angle and length
and are checked on the model by the unit testbench (200,000 points, corners
included). The magnitude error is at most 2.5 LSB at any magnitude.

====================  ==================
Magnitude             Phase error, LSB
====================  ==================
16,000 and above      1.5
8,000 to 16,000       2
4,000 to 8,000        3.5
2,000 to 4,000        6
1,000 to 2,000        12
====================  ==================

Forward pass
------------

Reference ``k`` gives the measured phase ``z[k]`` and magnitude ``m[k]``. It is
weak when ``m[k] < FLOOR`` (``cfg_floor``, unsigned). The forward state
``x_f`` (18 bits) is updated once per reference.

.. code-block:: text

   e      = ((z[k] << 2) - x_f[k-1]) mod 2**18          read as signed
   delta  = (e * Kf + 2**15) >> 16                      Kf = cfg_gain[15:0]
   x_f[k] = x_f[k-1]                 if weak
            z[k] << 2                if a load is pending and not weak
            (x_f[k-1] + delta) mod 2**18   otherwise

``Kf`` is an unsigned fraction (0x10000 would be 1). A load is pending after
reset and from every reference with ``ref_acq``, and the first reference that
is not weak takes it and clears it. References of a frame that continues the
previous one, and blocks within a frame, carry the state on. The forward word
``{m[k], x_f[k]}`` (magnitude in bits 33:18) is written at the reference's
address in its block.

A reference is held in an input register and enters the CORDIC in the next
cycle. A rotating pass of the derotator takes the CORDIC first, because its
result must return after a fixed 19 cycles. A reference also enters at
least 4 cycles after the one before, because the state loop closes in 4
cycles and the update reads the measurement registers three cycles after
they are loaded. A reference held by either waits in its register for one
cycle, and never twice (RTL assertion ``a_reference_wait``), since
rotating passes come at least 6 cycles apart and intervals under 6 cycles
between references come only around a start estimate's load, as the
table of the gate's output below gives. The stages from the CORDIC's entry
to the RAM write are: half-plane turn, 16 iterations, rounding with the
first magnitude stage, the second magnitude stage, innovation, two
compression stages, and the state update with the write register. A
reference is therefore accounted 23 cycles after it arrives, or 24 when it
waited, and written one cycle later. Its fields wait in a queue of 6
entries, of which at most 5 are in use. RTL assertions check the spacing
of 4 cycles and the queue's room (``a_reference_spacing``,
``a_reference_queue``).

Each pass has its own product circuit (``prfe_phase_gain``), so the forward
and backward passes never wait for each other, and neither the forward
delay above nor the backward pass length below depends on the other pass.
The first stage of a product circuit also forms ``3 * e`` and holds the
gain. The gain is taken two bits at a time, each selecting 0, ``e``, ``2e``
or ``3e`` as one of eight rows. Two stages of carry-save adders reduce the
rows to four and then to two, and the update adds these, the rounding
constant and the base (the old state, or ``x_f[k]`` in the backward pass,
placed above bit 16) in one adder.

Blocks
------

A block holds consecutive references of one frame. It starts with the first
reference after reset, after a full block or after ``frame_end``, and takes a
forward RAM that is free at that moment. An RTL assertion requires that one
is free. A block ends after its 256th reference or at ``frame_end``. A frame
always starts a block, so ``ref_first`` marks block position 0 only.

Quantum symbol ``k`` of a block follows reference ``k`` and is paired with it.
The last reference of a block may have no quantum symbol when ``frame_end``
comes first. The block's tail records what follows its last reference, and
it is closed by the next reference or by ``frame_end``, as the table below
shows. ``frame_end`` with no block open and no tail open is ignored.

============================  =====================  ======================  =================
Event after last reference    ``block_tail_symbol``  ``block_frame_last``    ``block_gap_end``
============================  =====================  ======================  =================
Reference with ``ref_first``  1 if a symbol came     1                       0
Reference without it          1 if a symbol came     0                       0
``frame_end``                 1 if a symbol came     1                       1
============================  =====================  ======================  =================

The block then has ``count = length - 1 + block_tail_symbol`` quantum symbols.
A reference is accounted in the cycle of its state update, 23 or 24 cycles
after it arrives. Quantum symbols and ``frame_end`` are delayed by exactly 24
cycles, the longest delay of a reference, and accounted then. The order of
arrival is kept if a quantum symbol or ``frame_end`` comes at least one cycle
after the event before it, and a reference at least two cycles after the
quantum symbol or ``frame_end`` before it. A descriptor entry is written when
its block starts and stays valid until ``block_done``. The preamble and first
flags of the symbols follow from the descriptor alone: reference ``k`` of a
block with ``block_first`` is a preamble reference when ``k < 32``. An RTL
assertion checks this against ``ref_preamble``.

The back end relies on the properties of the gate's output that are listed
in the table below, each with the reason why the frame synchronizer
provides it. RTL assertions check each of them.

.. list-table:: Properties of the gate's output
   :header-rows: 1
   :widths: 40 60

   * - Property
     - Provided by
   * - References at least 4 cycles apart, and at least 6 apart away
       from a start estimate's load
     - The timing NCO steps by at least 0.75 sample, so two symbol intervals
       span at least 3 filter outputs, which come at least 2 cycles apart.
       The start estimate's load sets the NCO's position and kind without
       regard to the interpolant before it, so the timing unit can give two
       symbols 1 cycle apart there. The sync unit's input register makes
       every symbol enter at least 2 cycles after the one before, so two
       symbol intervals span at least 4 cycles. The gate's pipeline has a
       fixed delay.
   * - A quantum symbol at least 2 cycles before the next reference, and a
       reference at least 2 cycles after ``frame_end``
     - Gate steps for slots come at least 2 cycles apart, and ``frame_end``
       comes from a step that outputs no symbol.
   * - ``frame_end`` at least 1 cycle after the last symbol of its frame
     - An eos step comes at least one cycle after the step of the symbol
       that carried the eos.
   * - At most one quantum symbol after each reference, and ``ref_first``
       only at a block start
     - The gate alternates references and quantum symbols, a frame holds
       ``256 * FRAME_BLOCKS`` references, and every other frame end gives
       ``frame_end``. FRAME must not be written while the unit is locked.
   * - No quantum symbol from ``frame_end`` up to the store's flush pulse
     - After a loss of lock the next quantum symbol comes at least 4 cycles
       after ``frame_end``. After a gap it comes no sooner than the restart
       tag allows.
   * - A free forward RAM at every acquisition
     - The restart tag, as derived in the block schedule section.

Backward pass
-------------

A block is smoothed once it has ended, in order of the blocks, when the
backward engine is idle and a smoothed RAM is free. The engine reads the
forward RAM from the last address down, one reference every 4 cycles.

.. code-block:: text

   x_s[L-1] = x_f[L-1]                                 L = block length
   d        = (x_s[k+1] - x_f[k]) mod 2**18            read as signed
   x_s[k]   = (x_f[k] + ((d * Kb + 2**15) >> 16)) mod 2**18
                                                       Kb = cfg_gain[31:16]
   p[k]     = ((x_s[k] + 2) >> 2) mod 2**16

Weak references are handled by the forward pass alone, so the recursion
treats every reference alike. The smoothed word ``{m[k], p[k]}`` (magnitude in
bits 31:16) is written at address ``k``. The pass of a block of length ``L``
takes ``4L + 5`` cycles from its first read. The forward RAM is then free, and
``block_ready`` is set.

The recursion loop is the difference, the two compression stages and the
update, 4 cycles. The read of address ``k`` is issued 3 cycles before the
difference that uses it, and the smoothed word is written in the cycle after
the update.

RAMs
----

The four RAMs are single-port macros behind the wrappers, with registered
inputs and a capture register on each read port. Read data is in the capture
register two cycles after the request reaches the RAM's input register. The
instances and their words are listed in the table below.

=========================  ==========  =======================================
Instance                   Wrapper     Word
=========================  ==========  =======================================
``u_fwd_ram0``, ``1``      256x34      ``{m[k], x_f[k]}``
``u_smooth_ram0``, ``1``   256x32      ``{m[k], p[k]}``
=========================  ==========  =======================================

The table below lists which port of the unit may reach each RAM, and when.
No RAM is ever asked for two accesses in one cycle.

=========================  =================================  ==================================
RAM state                  Writes                             Reads
=========================  =================================  ==================================
Forward, filling           Forward pass, once per address     None
Forward, waiting           None                               None
Forward, backward pass     None                               Backward engine, once per address
Smoothed, backward pass    Backward engine, once per address  None
Smoothed, ready            None                               Derotator only
=========================  =================================  ==================================

A forward RAM is busy from the start of its block to the end of its backward
pass. A smoothed RAM is busy from the start of its backward pass to
``block_done`` for its block. ``fwd_free`` is a register that is 1 while
either forward RAM is free. Where both RAMs of a kind are free, RAM 0 is
taken.

Busy
----

``busy`` is high while a reference, quantum symbol, ``frame_end`` or rotating
pass is in the pipeline, while the backward engine runs, while any RAM is busy, and while a
block tail is open. The derotator reads the smoothed RAMs only while its own
``busy`` is high, which keeps this unit's clock running.

Size
----

A scratch synthesis of the unit alone at SS (LVT and RVT, no layout), at
release 1.0's 889 ps clock, gave 9,889 cells, of which 2,516 are flip-flops,
besides the four macros. The CORDIC holds about 1,350 of the flip-flops and
the two product circuits about 540. The worst estimated slack was -42 ps, in
the first compression stage of the forward product, before any repair.
