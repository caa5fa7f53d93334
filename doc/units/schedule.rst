..
   ----------------------------------------------------------------------
   schedule.rst    Block schedule of the six RAMs
   ----------------------------------------------------------------------

Back-end RAM schedule
=====================

The back end holds three blocks of 256 references at a time: one filled
forward, one smoothed backward and one derotated. Each of the six RAMs is
taken from a busy flag when it is needed and given back when its last reader
is done, so a block that a gap ends early shifts the schedule without
breaking it. This section gives the schedule in steady state and after such a
gap, derives the restart time that the gap needs, and sets RESTART_CYCLES.

Times are in cycles of ``sclk`` at the back end's inputs. A block ends when
its last reference is accounted, 23 or 24 cycles after that reference
arrives. The
figures come from the unit testbench (the runs ``gap_after_10`` and
``gap_after_80``, with the trace option) and agree with the derivation to a
few cycles.

Steady state
------------

At the nominal rate a block of 256 pairs takes 2,048 cycles. Its backward
pass starts one cycle after it ends and takes ``4 * 256 + 5`` = 1,029 cycles.
Its last symbol is released about 3,150 cycles after it ends, once 400 later
symbols have entered the store. The schedule repeats every two blocks with
the RAMs of each pair swapped, as the table below shows for block ``b``,
which ends at cycle 0.

================  ==================  ==================  ==================  ==================
Cycles            Forward RAM A       Forward RAM B       Smoothed RAM A      Smoothed RAM B
================  ==================  ==================  ==================  ==================
0 to 1,030        b, backward reads   b+1, filling        b, backward writes  b-1, derotated
1,030 to 1,100    free                b+1, filling        b, ready            b-1, derotated
1,100 to 2,048    free                b+1, filling        b, derotated        free
2,048 to 3,078    b+2, filling        b+1, backward       b, derotated        b+1, backward
3,078 to 3,150    b+2, filling        free                b, derotated        b+1, ready
3,150 to 4,096    b+2, filling        free                free                b+1, derotated
================  ==================  ==================  ==================  ==================

Each forward RAM is free for about 1,018 cycles before its next block starts,
and each smoothed RAM for about 950 cycles before its next backward pass. The
last symbol of block ``b`` needs reference 0 of block ``b+1``, which is ready
at 3,078, about 70 cycles before the depth condition releases that symbol.
RELEASE_DEPTH is set by this relation, ``8 * RELEASE_DEPTH`` must exceed
``2,048 + 1,029`` plus the pipelines, and 400 gives 3,200.

The symbol store holds about 402 symbols in steady state, so a slot is
written again about 620 symbols (5,000 cycles) after it was read.

Block ended early by a gap
--------------------------

When ``frame_end`` ends block ``b`` after ``L`` references, the derotator
flushes the symbols still waiting, about 400, at one every 8 cycles. Block
``b-1`` is then in its backward pass, and block ``b`` must wait for a smoothed
RAM until block ``b-2`` is released. The two tables below follow the cases of
the design review, with ``L`` = 10 and ``L`` = 80. Time 0 is the cycle in which
``frame_end`` reaches the back end.

The first table is the case ``L`` = 10.

=======  ====================================================================
Cycle    Event
=======  ====================================================================
24       Block ``b`` ends with 10 references in forward RAM B
960      Backward pass of ``b-1`` done, forward RAM A free, ``fwd_free`` = 1
1,072    Block ``b-2`` released, smoothed RAM B free
1,073    Backward pass of ``b`` into smoothed RAM B
1,118    Backward pass of ``b`` done, forward RAM B free
3,120    Block ``b-1`` released, smoothed RAM A free
3,200    Block ``b`` released, last symbol of the frame
=======  ====================================================================

The second table is the case ``L`` = 80.

=======  ====================================================================
Cycle    Event
=======  ====================================================================
24       Block ``b`` ends with 80 references in forward RAM B
408      Backward pass of ``b-1`` done, forward RAM A free, ``fwd_free`` = 1
512      Block ``b-2`` released, smoothed RAM B free
513      Backward pass of ``b`` into smoothed RAM B
838      Backward pass of ``b`` done, forward RAM B free
2,560    Block ``b-1`` released, smoothed RAM A free
3,200    Block ``b`` released, last symbol of the frame
=======  ====================================================================

In both cases block ``b`` writes smoothed RAM B only after every symbol of
block ``b-2`` has been released, and a new frame takes forward RAM A, whose
backward pass has read every word. A new frame acquired at the earliest time
allowed below starts its first block after cycle 1,470 and ends it after
cycle 3,518. Its backward pass then finds smoothed RAM B free, because the
old frame's flush ends by about cycle 3,250.

No word is overwritten before it is read
----------------------------------------

Each RAM kind is covered by one rule, and the RTL asserts each rule.

* A forward RAM is allocated only while it is free, and it becomes free only
  when its backward pass has read address 0, the last of the block
  (``a_block_start_free``, ``a_fwd_write_owner``, ``a_fwd_port``).
* A smoothed RAM is allocated only while it is free, and it becomes free only
  on ``block_done``, at least 4 cycles after the derotator's last read of it
  (``a_smooth_write_owner``, ``a_smooth_read_owner``, ``a_smooth_port``).
* The symbol store never holds more than 1,024 slots between the write slot
  and the read slot (``a_store_capacity``). In steady state it holds about
  402. After a gap it holds at most the old frame's 402 and the new frame's
  symbols until the flush ends, about 220, so about 620.

The unit testbench also keeps a shadow bit for every word of the six RAMs and
fails when a word is written again before it was read, except smoothed words
that no symbol needs, which are cleared with their block.

Restart after a frame end
-------------------------

A new frame is acquired only on a detection whose triggering symbol carries
``rok`` = 1. The down-converter clears the tag in the CLEAR_CYCLES-th zero
cycle of a gap (192), which comes before any gap can end a frame, and sets
it again RESTART_CYCLES cycles later. RESTART_CYCLES is chosen so that a
forward RAM is always free when such a detection reaches the back end.

A forward RAM is free again at the latest when the backward pass of the last
full block ends. The worst case is a block that ends with a single reference
right after a full block. The full block ends at most 24 cycles after its
last reference, its pass ends 1,030 cycles later and ``fwd_free`` is
registered, so the forward RAM is free at most 1,055 cycles after that
reference. ``frame_end`` comes at least 7 cycles after it (a 6-cycle pair and
one cycle to ``frame_end``), which gives at most 1,048 cycles from
``frame_end`` to ``fwd_free``. The pass does not wait for a smoothed RAM when
the previous frame end was one restart earlier, as shown above. The
testbench measured at most 1,025 cycles over 8 seeds of its cases.

The ``frame_end`` of a gap is decided on the eos at the latest, which is
given in the last flush cycle, FLUSH_CYCLES + 1 - CLEAR_CYCLES (193) cycles
after the clearing zero cycle. A triggering symbol with ``rok`` = 1 is
interpolated from a sample taken at least RESTART_CYCLES after the clearing
cycle, and the timing unit's start line holds that sample for 64 cycles,
while an eos passes it at once. Both otherwise pass the same front end and
gate, whose delays differ by less than 60 cycles. The values that follow
are listed in the table below.

=========================================  ==============  ==========================================
Quantity                                   Value           Derivation
=========================================  ==============  ==========================================
Frame end to ``fwd_free``, worst           1,048 cycles    Above
Margin                                     172 cycles      16% of the worst case
Clearing cycle to the latest frame end     129 cycles      FLUSH_CYCLES + 1 - CLEAR_CYCLES - 64
RESTART_CYCLES                             1,409           1,048 + 172 + 129 + 60
Frame end to the earliest detection        1,220 cycles    RESTART_CYCLES - 129 - 60
Minimum restart gap (``adc_valid`` low)    1,600 cycles    CLEAR_CYCLES - 1 + RESTART_CYCLES, 1.42 us
=========================================  ==============  ==========================================

After a gap of at least the minimum restart gap, every symbol of the next
burst carries ``rok`` = 1, so the tag allows its first preamble. Shorter gaps
do not always lose the burst. The triggering symbol of the first preamble
arrives about 63 slots after the burst starts, so the tag already allows the
first preamble after a gap of about 1,330 cycles, and a later preamble once
the restart time has passed. A detection whose triggering symbol carries
``rok`` = 0 is counted as missed.

The testbench's restart case places detections 1,220 cycles after each
frame end and checks ``fwd_free`` there. With detections 1,000 cycles after
the frame end it reports 5 detections without a free forward RAM, and with
700 cycles the RTL assertion ``a_acquire_free`` fails.

A loss of lock ends a frame right after a full block and leaves the tag
set. The other forward RAM is free then, because its backward pass ended
about 1,000 cycles earlier, so a frame acquired on the next slot finds it
(case odd_frames, ``fwd_free`` one cycle after ``frame_end``).

A frame can also be cut by the fill rule inside a segment, during a
blanking whose zero runs are all shorter than CLEAR_CYCLES, and the tag
then stays set. Cut five references into a block that follows a full
block, such a frame holds both forward RAMs until the full block's backward
pass ends, up to 1,048 cycles after the frame end as above. The gate
therefore holds off acquisition for CUT_RESTART_SLOTS steps after a cut
(sync unit, section End of a burst). The frame end and the detection pass
the same gate, so the hold must span the table's 1,220 cycles from the
frame end to the earliest detection at the fastest slot rate that the
timing unit gives. W is at least 3,072, so symbols come at least 1.5
filter outputs apart, and filter outputs at least 2 cycles apart. N slots
then span more than 1.5 N - 1 filter outputs, and 407 slots at least 610
outputs, 1,220 cycles. CUT_RESTART_SLOTS is therefore 407, which lasts
1,628 cycles at the nominal rate. The start estimate's load can shorten one
interval of a segment to a single filter output, which takes at most 2
cycles of the 172-cycle margin. The bench run gaps cuts a frame
this way with preambles 50 and 300 references after the blanking starts,
and the first is missed while the second is acquired.

Latency
-------

A quantum symbol waits for 400 later symbols, 3,200 cycles at the nominal
rate, and then takes 28 cycles through the derotator. The totals are listed
in the table below. The back-end figures were measured by the unit testbench
from a symbol's arrival to its output beat.

==============================================  ===============  ===============
Stage                                           Steady state     Worst measured
==============================================  ===============  ===============
ddc, rrc and timing pipelines                   about 60         about 60
Look-ahead line and gate                        about 260        about 260
Back end, arrival to output beat                3,230            3,501
ADC sample to output symbol                     about 3,550      about 3,820
==============================================  ===============  ===============

The worst back-end figure comes from a frame end that reaches the back end
300 cycles after its last symbol, since the flush starts only then. The
limit of the specification is 6,400 cycles.

Verification
------------

The back-end testbench (``make -C tests/unit/backend``) drives the phase
estimator, the symbol store and the derotator from event lists in the gate's
format, under models of their unit clock gates, and compares every output
beat with the model. It also keeps the RAM word shadows described above,
checks the beat spacing, the events and ``busy``, and records the time from
each ``frame_end`` to ``fwd_free``. The cases are listed below.

================  ==============================================================
Case              Content
================  ==============================================================
steady            Continuous frames, then a partial frame ended by a gap
gap_after_10      A block ended after 10 references, then a new frame
gap_after_80      The same after 80 references
block_ends        Frames of 1 to 600 references, with and without the last symbol
odd_frames        Three-block frames, then a loss of lock after a full frame
weak              References below the floor
restart           Short blocks ended by gaps, detections 1,220 cycles later
reset             Resets in traffic, in a flush and right after one
pass_phases       Pairs 6 to 9 cycles apart against running backward passes,
                  ``frame_end`` one cycle after the last reference or symbol
gain_*            Gains of all ones, zero and 0x0100_8000
================  ==============================================================

In pass_phases the forward updates meet every phase of the backward step,
and references are held back by rotating passes. The case fails when either
is not seen. The results of the last run are below.

====================================  ===========================================
Run                                   Result
====================================  ===========================================
12 cases, seeds 1 to 8                All pass
Worst back-end latency                3,501 cycles
Worst frame end to ``fwd_free``       1,025 cycles
pass_phases, seed 1                   Updates at phases 133/108/110/101 of the
                                      backward step, 123 references held back
pass_phases paced every 8 cycles      Fails, one phase only, as intended
Quantum symbol and ``frame_end``      pass_phases fails on ``a_one_event``, as
delayed 22 cycles                     intended, and the other cases pass
Reference held back two cycles        Fails on ``a_reference_wait``, as intended
Quantum symbol one cycle before a     Fails on ``a_event_order``, as intended
reference
====================================  ===========================================

The last four rows are runs on altered copies of the RTL or the events,
outside the repository. ``make -C tests/unit/backend negative`` changes one
expected beat and fails, as intended. The pass_phases case of the quick set
was also run in the four-state simulator from unknown register values, with
the same beats as the two-state run and no error. No netlist of the back end
was simulated.
