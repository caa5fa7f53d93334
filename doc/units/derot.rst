..
   ----------------------------------------------------------------------
   derot.rst    Derotator and stream formatter
   ----------------------------------------------------------------------

Derotator
=========

The derotator (``prfe_derot``) releases the stored quantum symbols in arrival
order, rotates each by minus the circular mean of its two neighbouring
smoothed phases, and drives the output stream. Quantum symbol ``k`` of a block
lies between references ``k`` and ``k + 1``. Its neighbours are those two
references, where reference ``k + 1`` of the last symbol of a block is
reference 0 of the next block. The last symbol of a frame that ended through
``frame_end`` has only reference ``k``.

Ports
-----

The unit runs on its gated clock ``clk`` and resets synchronously on ``rst``.
Its ports are listed in the table below.

============================  ===  ======  ===============================================
Port                          Dir  Width   Use
============================  ===  ======  ===============================================
``clk``, ``rst``              in   1       Gated sample clock, synchronous reset
``cfg_floor``                 in   16      FLOOR register, magnitude floor
``block_*``                   in           Block descriptors of the phase estimator
``block_done``                out  1       Pulse, the oldest block is finished
``smooth_rd_ce``              out  2       Read of smoothed RAM 0 or 1
``smooth_rd_addr``            out  2 x 8   Read address per smoothed RAM
``smooth_rd_data``            in   2 x 32  Capture registers of the smoothed RAMs
``symbol_rd_ce``              out  1       Read of the symbol store
``symbol_rd_addr``            out  9       Word of the symbol store
``symbol_rd_data``            in   2 x 64  Capture registers of the symbol RAMs
``symbol_count``              in   11      Slots filled in the symbol store
``symbol_flush``              in   1       Pulse, the store is flushed to ``symbol_count``
``rotate_valid``              out  1       Rotating pass for the phase estimator's CORDIC
``rotate_i``, ``rotate_q``    out  16      Symbol to turn
``rotate_phase``              out  16      Mean phase ``pm``
``rotated_valid``             in   1       Turned symbol
``rotated_i``, ``rotated_q``  in   19      Turned symbol, before saturation
``m_axis_tvalid``             out  1       One output symbol
``m_axis_tdata``              out  64      Output beat
``m_axis_tlast``              out  1       Last symbol of a frame
``ev_symbol``                 out  1       Pulse with every beat
``ev_flagged``                out  1       Pulse with every beat that has a flag set
``busy``                      out  1       Symbols stored or in flight
============================  ===  ======  ===============================================

Every output is a register. ``m_axis_tdata`` and ``m_axis_tlast`` are reset to
0 and hold their value between beats.

Release
-------

The derotator keeps the slot ``r`` of the next symbol (11 bits, modulo 2,048),
the sequence number of the block that symbol belongs to and its position
``k`` in the block. A symbol is released when all of the conditions below
hold.

* Its block is ready (``block_ready``).
* When ``k >= length - 2``, the block is closed (``block_closed``).
* When ``k = length - 1`` and the block was not ended by ``frame_end``, the next
  block is ready.
* ``symbol_count - r > RELEASE_DEPTH`` (modulo 2,048), or a flush covers slot ``r``.
* At least 6 cycles have passed since the previous release when the depth
  condition holds, or at least 8 when only the flush does.

A ``symbol_flush`` covers every slot from ``r`` up to the ``symbol_count`` at
the pulse. With RELEASE_DEPTH at 400, the stream follows the arrivals in
steady state, one symbol for every symbol that enters the store. After a
frame end the remaining symbols leave one every 8 cycles once their phases
are ready.

A block is finished once its ``count`` symbols are released, which needs
``block_closed``, and at least 4 cycles after its last release, so that the
reads of its RAM are over. ``block_done`` is then pulsed, and the phase
estimator frees the block's smoothed RAM. A block of a frame ended by
``frame_end`` also rounds ``r`` up to an even slot, as the store did. A block
with no symbols is finished the same way.

Each release reads reference ``k`` from the block's smoothed RAM, then the
neighbour (reference ``k + 1`` of the same RAM, or reference 0 of the next
block's RAM) one cycle later, and the word of slot ``r`` from the store. The
symbol without a second neighbour reads nothing more and takes reference
``k`` twice, which gives exactly the values below.

Computation
-----------

With neighbour phases ``p0`` and ``p1`` and magnitudes ``m0`` and ``m1``, the
mean phase and magnitude are

.. code-block:: text

   d   = (p1 - p0) mod 2**16               read as signed
   pm  = (p0 + ((d + 1) >> 1)) mod 2**16
   mag = (m0 + m1 + 1) >> 1

and for a symbol with one neighbour ``pm = p0`` and ``mag = m0``. The symbol
``(I, Q)`` is turned clockwise by ``pm`` in a rotating pass of the phase
estimator's CORDIC, with the same widths. The pass always enters the pipeline
in the cycle it is asked for, because references give way to it, so its
result comes back after a fixed 19 cycles.

.. code-block:: text

   if pm[15] != pm[14]:  x = -4*I,  y = -4*Q,  z = signed(pm ^ 0x8000) << 4
   else:                 x =  4*I,  y =  4*Q,  z = signed(pm) << 4
   for j = 0 .. 15:
     if z >= 0:  x, y, z = x + (y >> j),  y - (x >> j),  z - A[j]
     else:       x, y, z = x - (y >> j),  y + (x >> j),  z + A[j]
   I' = sat16((x * 39797 + 2**17) >> 18)
   Q' = sat16((y * 39797 + 2**17) >> 18)

``sat16`` limits to -32768 and 32767. ``z`` is 20 bits, signed, and the table
``A`` is the phase estimator's.

Output beat
-----------

The fields of ``m_axis_tdata`` are listed in the table below.

=========  =============  =============================================================
Bits       Field          Value
=========  =============  =============================================================
15:0       I              ``I'``
31:16      Q              ``Q'``
47:32      Magnitude      ``mag``
59:48      Frame          ``block_frame`` of the symbol's block
60         Weak           ``m0 < FLOOR``, or ``m1 < FLOOR`` with two neighbours
61         Edge           The symbol has one neighbour
62         Preamble       ``block_first`` and ``k < 32``
63         First          ``block_first`` and ``k = 0``
=========  =============  =============================================================

``m_axis_tlast`` is set on symbol ``count - 1`` of a block with
``block_frame_last``. ``ev_symbol`` is pulsed with every beat and
``ev_flagged`` with every beat that has bit 60, 61, 62 or 63 set. FLOOR is
read by the phase estimator when a reference is filtered and here when a
symbol is released, about 3,300 cycles later, so it should be changed only
while the block is idle.

Pipeline
--------

A beat leaves 28 cycles after its release decision. The stages are: the
requests (2 cycles), the RAM and capture registers (2), the neighbour
registers (2), the difference, the mean, the rotating pass (19 cycles in the
phase estimator), and the saturation into the output registers. The fields
that do not pass through the CORDIC wait in a 4-entry queue, which suffices
because releases are at least 6 cycles apart. Beats are therefore at least 6
cycles apart, and exactly 8 apart during a flush.

The depth condition is registered, so it lags ``r`` by one cycle, which the
release spacing covers. ``busy`` is high while ``symbol_count`` differs from
``r``, while any stage holds a symbol, and while an output, event or
``block_done`` register is 1.

Size
----

A scratch synthesis of the unit alone at SS (LVT and RVT, no layout), at
release 1.0's 889 ps clock, gave 1,743 cells, of which 554 are flip-flops.
The worst estimated slack was -20 ps, from the block descriptors through the
release decision to the spacing counter, before any repair.
