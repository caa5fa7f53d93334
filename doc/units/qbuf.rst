..
   ----------------------------------------------------------------------
   qbuf.rst    Quantum symbol store
   ----------------------------------------------------------------------

Quantum symbol store
====================

The quantum symbol store (``prfe_qbuf``) keeps every quantum symbol from its
arrival until the derotator has read it. It is a ring of 1,024 symbol slots in
two 256x64 SRAMs, two symbols a word. Slot ``n`` lies in RAM ``n[9]``, word
``n[8:1]``, and in the low half of the word (bits 31:0) when ``n[0]`` is 0. A
symbol is stored as ``{Q, I}``, with I in the lower 16 bits of its half.

Ports
-----

The unit runs on its gated clock ``clk`` and resets synchronously on ``rst``.
Its ports are listed in the table below.

======================  ====  ========  ===============================================
Port                    Dir   Width     Use
======================  ====  ========  ===============================================
``clk``, ``rst``        in    1         Gated sample clock, synchronous reset
``qsym_valid``          in    1         One quantum symbol, at least 4 cycles apart
``qsym_i``, ``qsym_q``  in    16        Quantum symbol, signed
``frame_end``           in    1         Frame ended by a gap or a loss of lock
``symbol_rd_ce``        in    1         Read request from the derotator
``symbol_rd_addr``      in    9         Word to read, RAM in bit 8
``symbol_rd_data``      out   2 x 64    Capture register of each RAM
``symbol_count``        out   11        Slots filled since reset, modulo 2,048
``symbol_flush``        out   1         Pulse, every slot up to ``symbol_count`` is in RAM
``busy``                out   1         A write, read or flush in progress
======================  ====  ========  ===============================================

Writes
------

``symbol_count`` is the slot of the next symbol. A symbol in an even slot is
held in a 32-bit register. The symbol of the following odd slot completes the
word, which is placed in the write buffer (one word and its address), and
the write is then pending. ``symbol_count`` advances with every symbol.

At ``frame_end`` an odd ``symbol_count`` means that the last symbol waits in
the even half. Its word is written with a zero high half, and
``symbol_count`` is rounded up to the next even slot, so the next frame
starts in a new word and no word is ever written twice. A ``frame_end`` with
an even ``symbol_count`` writes nothing. One cycle after the pending write has
reached its RAM (at once when there is none), ``symbol_flush`` is pulsed. Every
slot below ``symbol_count`` is then readable.

The pulse comes 2 to 4 cycles after ``frame_end``, the latest when a word is
still pending and its write meets a read. No quantum symbol may arrive from
``frame_end`` up to the pulse, because the derotator takes the flushed count
from ``symbol_count`` at the pulse (RTL assertion ``a_no_symbol_in_flush``).
The frame synchronizer gives the next quantum symbol 4 cycles after
``frame_end`` at the earliest, after a loss of lock with an acquisition on
the next slot. The count is then even and the last word reaches its RAM by
the cycle of ``frame_end``, so the pulse comes 2 cycles after it.

Reads and conflicts
-------------------

A read request names a word. The request and a pending write go into each
RAM's input register in the same cycle when they address different RAMs.
When they address the same RAM, the read is served first and the write
stays pending for one cycle. Reads come at most once every 6 cycles and
completed words at most once every 8, so a write waits at most one cycle
and the write buffer is free again long before the next word is complete.
The read data is in ``symbol_rd_data`` of that RAM in the third cycle after
the request, and it stays there until the next read of the same RAM.

The derotator reads a slot only after ``symbol_count`` has passed it by more
than RELEASE_DEPTH, or after a ``symbol_flush`` that covers it. Either way
the word was written at least one cycle earlier, so a read never meets the
pending write of its own word. The derotator keeps the number of slots in
use at or below 1,024, so no slot is written before it has been read. Both
rules are RTL assertions.

Busy
----

``busy`` is high while a write is pending, while a flush pulse is waiting or
being given, and in the two cycles after a read request. The even-half
register may hold a symbol while ``busy`` is low, because it only changes
when the sync unit gives another symbol or ``frame_end``.

Size
----

The unit holds the 96 bits of the half-word register and write buffer, two
input registers of 10 bits, two capture registers of 64 bits and the
counters. A scratch synthesis of the unit alone at SS, at release 1.0's
889 ps clock, gave 674 cells, of which 269 are flip-flops, besides the two
macros, with 84 ps of slack.
