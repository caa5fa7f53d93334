..
   ----------------------------------------------------------------------
   design_review.rst    Findings against the plan and their cover
   ----------------------------------------------------------------------

======================
PRFE design review
======================

.. sectnum::

Findings
========

The plan was checked against the statement of work by working concrete cases
through it. The table below lists each fault that a case showed, its
severity, the fix taken into the specification and the test or run that
covers it. Rows R1 to R11 come from the first pass over the plan and rows S1
to S4 from a second pass. Rows A1 to A6 come from the same kind of review of
the specification, after it had changed the plan's architecture (segments,
the restart tag, the block schedule and the register crossing), and row A7
from working the fix of A2 through the restart rule. Rows B1 to B7 come from
working concrete cases through the specification's sections on the timing
unit's start line and estimate, the fix of S1, before the model and the RTL
took them. Row B8 comes from a probe of the frozen RTL with random bursts,
blankings and thresholds. Rows P1 to P5 come from a review of the plan of
release 1.1 (power recovery), against release 1.0's power report, the
downconverter, filter and clock control RTL, the clock tree script and the
formal proofs.

.. list-table:: Review findings
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Power-up with ``adc_valid`` low: the unit gates shut after the
       reset synchronizer fills, so registers behind them are never reset
       and ``m_axis_tvalid`` can stay unknown.
     - High
     - The sample-domain reset forces every unit gate open. The minimum
       ``srst_n`` length covers the synchronizer, the enable and one more
       edge.
     - Four-state reset simulation started with ``adc_valid`` low; bench
       run sreset (reset applied in idle).
   * - R2
     - ``hresetn`` released with NONSEQ in the next cycle: behind a
       synchronizer the transfer is lost with OKAY.
     - High
     - ``hresetn`` is released synchronously to ``hclk``, timed as an AHB
       input and resets the ``hclk`` registers directly.
     - Bench run hreset (write and read-back in the first cycle after
       release).
   * - R3
     - An access to a sample-domain register in idle hangs behind a closed
       gate. One in flight when ``srst_n`` asserts waits out the reset.
     - High
     - The sample half of the register block has its own gate, opened by
       every access and during reset. ``srst_n`` reaches ``hclk`` through a
       synchronizer, and an access in flight ends with ERROR.
     - Bench runs regs, idle and sreset. An assertion bounds the wait
       states of every access.
   * - R4
     - A gap ends a block after 10 or 80 references. RAMs allocated by
       block parity are overwritten before they are read.
     - High
     - RAMs are allocated by busy flags. A backward pass waits for a free
       smoothed RAM. A new frame is acquired only after the restart time,
       when a forward RAM is free, and missed frames are counted.
     - Bench run gaps. Assertions that no RAM word is overwritten before it
       is read and that no frame is acquired without a free forward RAM.
   * - R5
     - At +50 ppm an input sample must give two interpolants, and a pair
       arrives 6 cycles after the previous one.
     - Medium
     - Offset range 200 ppm either way. The interpolator gives up to two
       interpolants per input sample, and every later unit accepts a pair
       every 6 cycles.
     - Bench runs ppm_plus and ppm_minus (symbols out equal symbols sent).
   * - R6
     - An iterative CORDIC gives 8 micro-rotations in 8 cycles, with an
       error up to 81 LSB of the phase.
     - High
     - Pipelined 16-stage vectoring CORDIC.
     - Bit-exact compare with the model. Directed CORDIC test against the
       exact angle.
   * - R7
     - A 64-slot line: reference 0 of the preamble leaves the line before
       the detection decision.
     - Medium
     - 68 slots, later 70 when the decision waited for a correlation
       peak (row A1).
     - Bench runs workload and edge (first reference and first quantum
       symbol of each acquired frame are output).
   * - R8
     - The timing loop needs at least 13 stages and cannot close within a
       symbol.
     - Medium
     - The loop delay is fixed in data terms in the specification and the
       model, and the gain range is bounded for it.
     - Bit-exact compare in the offset runs, and the stated lock time.
   * - R9
     - The look-ahead line and the correlator make sync 9,000 to 12,000
       cells, so the total is about 59,000 at 17 taps.
     - Medium
     - Estimates corrected. The correlator uses the top 8 bits. The first
       synthesis sets RRC_TAPS.
     - First synthesis, cells per unit recorded in the run table.
   * - R10
     - At a fractional delay of 0.5 the cubic weights gain 1.25, and two
       saturated inputs wrap in 16 bits.
     - Low
     - The interpolator output saturates, in the model too.
     - Bench run edge (full-scale reference near a delay of 0.5).
   * - R11
     - Macro area taken from Liberty makes the core 62 um2 small.
     - Low
     - Macro area comes from the LEF outlines.
     - Floorplan script and the floorplan check in CI.
   * - S1
     - Each burst starts at an arbitrary symbol phase. The look-ahead line
       stores symbols already interpolated at the old phase, so the
       preamble and the first symbols of a burst can be sampled half a
       symbol off after a gap whose length is not a multiple of the symbol
       period at 200 ppm.
     - High
     - Fixed. A start line of 32 samples ahead of the interpolator, and a
       square-law estimate of the reference instants over samples 8 to 23
       of each segment, loaded into the timing NCO when the segment's
       first sample leaves the line. The flush grows to 384 cycles to
       cover the line. The lead-in is removed from the specification and
       the bench.
     - Model-level case tests/review/burst_phase.py: bursts with no
       lead-in after gaps of an odd number of half symbols at +200 ppm,
       every first preamble acquired with references at least 10 dB over
       the quantum symbols. tests/review/start_estimate.py (estimate
       within 0.1 symbol over 60 bursts). Timing unit bench, case starts.
       Bench runs gaps, partial, ppm_plus and ppm_minus with bursts that
       start on their preambles after gaps of every residue modulo 8
       cycles.
   * - S2
     - The forward pass has no defined starting phase after a gap, so the
       first symbols of a burst are rotated by an error that decays over
       about 22 references.
     - High
     - On acquisition the forward estimate is loaded from the first valid
       reference's measured phase, with the preamble rotation removed. The
       estimate is carried across block and frame boundaries in continuous
       traffic.
     - Bench runs partial and gaps, bit-exact against the model.
   * - S3
     - A backward recursion that closes in 6 cycles takes 1,536 cycles a
       block, so the release depth is reached before the first smoothed
       phase and the stream stalls in every block.
     - Medium
     - The backward recursion closes in 4 cycles.
     - Bench run workload (output interval), and the back-end unit bench.
   * - S4
     - ``hresetn`` falling in mid-crossing clears the write's address and
       data while the sample domain is still taking them.
     - High
     - The crossing's address, data and direction registers are not reset
       by ``hresetn``. They hold until the sample domain completes or
       cancels the request.
     - Bench run hreset (reset in each cycle of a write crossing).
   * - A1
     - A burst that begins with its preamble while the timing loop is still
       acquiring crosses the threshold one slot early (share 0.83 at slot
       s, 0.95 at s+1). The loop then locks onto the nearest symbol
       instant, so references and quantum symbols swap for whole frames
       (13 of 40 start phases at CORR 0x80).
     - High
     - Acquisition only at a local peak of the correlation share, with the
       look-ahead line grown to 70 slots for the extra slot of decision.
       Where the slot grid lies within about 0.01 symbol of half a symbol
       from the references, both windows have the same share and no rule
       on the share can decide. With the fix of S1 the grid lies within
       about 0.05 symbol of the symbol instants from a burst's first
       symbol, so that case remains only after a timing step inside a
       segment.
     - Sync unit bench, bursts starting with the preamble at start phases
       0.0125 to 0.9875 symbol and 200 ppm either way, through the front
       end's models. All 235 sync cases pass.
   * - A2
     - About 12 flush slots pass the gate while the frame is still locked,
       and a burst that ends on a frame boundary opens one more frame of
       flush symbols.
     - Medium
     - A fill tag travels with the data, and the gate ends the frame a
       fixed number of slots before the first filled slot.
     - Sync unit bench (burst of whole frames, gap in mid-frame), bench
       run partial.
   * - A3
     - The stated minimum restart gap of 1,600 cycles is not the
       acquisition rule, so a burst after a gap of 1,330 to 1,599 cycles is
       acquired although the text said it would be missed.
     - Low
     - The rule is stated once as the restart tag of the triggering
       symbol, and 1,600 cycles only as the gap that guarantees
       acquisition.
     - Bench run gaps, which compares FRAMES and MISSED with the model.
   * - A4
     - The forward and backward passes share one product circuit without
       a stated arbitration, so a forward latency and the pass length
       cannot both hold.
     - Low
     - No arbitration was needed: each pass has its own gain product. The
       phase unit's section states this and how the derotator's rotations
       share the CORDIC, with assertions on the event spacing.
     - Back-end unit bench, case pass_phases (forward updates at all four
       phases of the backward step).
   * - A5
     - MISSED counts detections, not frames, so a burst inside the restart
       window can count twice.
     - Low
     - One miss per preamble.
     - Sync unit bench.
   * - A6
     - The interface gave only the mean spacing of stream beats, not the
       minimum of 6 cycles at +200 ppm.
     - Low
     - The minimum spacing is stated in the interface specification.
     - Bench run ppm_plus, assertion on beat spacing.
   * - A7
     - With the frame cut at the flush, a gap of 272 to 319 cycles ends a
       frame without an end of segment, so the restart tag stays set and a
       preamble right behind it can be acquired with no free forward RAM.
     - Medium
     - The restart tag is cleared in the 192nd zero cycle of every gap,
       before any gap can cut a frame, and RESTART_CYCLES is derived again
       from that point (1,409).
     - Downconverter unit bench, case clear (gaps of 191, 192, 193, 276 and
       319 cycles), and bench run gaps.
   * - B1
     - The estimate window was fixed to samples 8 to 23 of each segment. When
       the ADC valid rises 16 samples or more before the burst, the window
       holds noise, and the first preamble is sampled up to half a symbol
       off (worked with leads of 0 to 64 samples: worst error 0.09 symbol
       with no lead, 0.5 symbol from a lead of 16 samples).
     - High
     - The estimate starts on power. The first sample without fill whose
       power reaches 16 START_LEVEL (TIMING[23:16], reset 64) triggers it,
       the window is 8 to 23 samples after the trigger, a sample with fill
       in the window cancels it, and the NCO is loaded when the trigger
       sample leaves the line.
     - tests/review/start_estimate.py with leads of 0, 16 and 64 samples
       of noise ahead of each burst (fails with START_LEVEL at 0). Timing
       unit bench, case starts (leads of 4 to 40 samples and fill
       stretches, against the model).
   * - B2
     - The skip of 8 samples and the accuracy figures held only at 13 taps
       and for one preamble pattern, and the window took in samples
       centred before the burst at 17 to 25 taps.
     - Low
     - The trigger of B1 places the window on the burst at every tap
       count. Accuracy is given per tap count over random preambles.
     - tests/review/start_estimate.py at 13, 17, 21 and 25 taps, each
       burst with its own random preamble (worst 0.077 symbol).
   * - B3
     - w_j was given as 18 bits signed, which cannot hold 131,072 when I
       and Q are both at full scale.
     - Low
     - w_j is 18 bits unsigned, as the RTL has it.
     - Timing unit bench, case start_corners (full-scale samples in one
       quarter-rate phase at a time, C and S at about 2^19 of either sign,
       and C = S = 0), against the model.
   * - B4
     - The budget from the last window sample to the load was not written
       register by register, and read as having no cycle to spare.
     - Low
     - The specification gives the pipeline cycle by cycle: tau is ready
       16 cycles after the last window sample and the load comes 18 cycles
       after it at the earliest.
     - RTL assertion a_start_ready at every load, in the timing unit
       bench and the bench. A copy whose CORDIC never starts fails it.
   * - B5
     - It was not stated when C and S are cleared, nor what happens to an
       estimate still in flight at an eos.
     - Low
     - The sums are cleared at the trigger, and an eos drops samples in
       flight and clears the trigger and a result not yet loaded.
     - Timing unit bench, cases starts (segments of 0 to 400 samples, some
       begun in the cycle after the eos) and eos_mix, against the model.
   * - B6
     - The lock time table predated the estimate.
     - Low
     - Measured again with the estimate. Every run locks from its first
       symbol, and the loop's own lock time is kept for a timing step
       inside a segment.
     - Timing unit bench, lock cases nominal, plus200, minus200,
       halfsymbol and amplitude16k.
   * - B7
     - The verification of the new logic was not planned: no comparison
       of the estimate with the model over the whole circle of tau, no
       corner values, no four-state run, no mutants.
     - Medium
     - The timing unit bench compares every beat with the model over
       bursts at start offsets of 0 to 2 symbols, with leads, fill
       stretches and full-scale input. The four-state reset run and the
       sign-off mutants cover the new module with the rest of the block.
     - Timing unit bench, cases starts and start_corners. The block's
       four-state reset run and the mutant draw of the sign-off command.
   * - B8
     - A blanking of two 160-cycle zero runs around one valid cycle, five
       references into a frame's second block: every slot carries fill, so
       the frame is cut, but no zero run reaches the 192nd cycle that
       clears ``rok``. A preamble 50 references later is detected while
       both forward RAMs are busy, the RTL counts a missed frame where the
       model acquires, and ``a_free_on_acquire`` fires. The restart rule
       assumed that only a gap can cut a frame.
     - High
     - A frame ended by a cut loads a cut hold of CUT_RESTART_SLOTS (407)
       gate steps, during which a detection is a missed frame. This is the
       gap's frame end to earliest detection of 1,220 cycles at the
       fastest slot rate, 3 cycles a slot. An eos
       clears the hold, and the model decides it from the slots alone.
     - Bench run gaps (the cut frame, a missed preamble inside the hold
       and an acquired one after it). Found by a probe with random bursts,
       blankings and thresholds, 5 of 200 failing before the fix.
   * - P1
     - The power target had no measured figure. The isolation's 1.4 mW came
       from synthesized netlists without a tree, and most of the tree's
       4.1 mW is sink pin and wire charge that fewer buffers do not remove.
     - High
     - The split is measured first on layouts at the clock tree stage, and
       the target is 27.3 mW (5% below release 1.0). The split showed the
       isolation worth 0.19 mW and a trial tree 0.29 mW, so the next lever
       was taken: synthesis priced for switching power from the workload
       run's activity, which shares clock gates higher in the tree.
     - Run r25 (table of cases A to E at the clock tree stage), and the
       power check on the routed layout with its 27.3 mW limit (runs r26
       and r27).
   * - P2
     - Output equality of the released and changed front end is not
       inductive: with the CIC partial sum or the NCO accumulator different
       and ``held`` set, the outputs stay equal until the next burst. The
       existing spacing harness black-boxes the multipliers and ties the
       clocks.
     - High
     - A miter of two complete copies of the downconverter and filter, each
       with its own clock control and gate model, at 13 taps, both clocks
       toggling, scan and reset free, with invariants on every shared
       register and on each ungated register where it is read. A planted
       fault (the NCO accumulator without its enable) must fail it.
     - The formal proof of the front end against release 1.0, its planted
       fault and its witness, run by ``make signoff`` (PRFE project
       checks, section Formal proofs).
   * - P3
     - A new tree judged only against 350 ps and 80 ps can fail the port
       register spread of 44.4 ps, the clock-pin slew of 60 ps at TT, or
       hold at FF.
     - High
     - A tree is kept only with port registers within the sign-off
       command's spread at SS and FF, TT slew within its limit and FF hold
       met. The released tree settings were kept.
     - The sign-off command's checks clocks and slack on the routed
       layout (runs r26 and r27).
   * - P4
     - A tree with fewer levels, or without the leaf gates in front of
       about 1,000 sinks, moves the mean clock arrival that integration
       balances to by tens of picoseconds.
     - High
     - The mean ``sclk`` and ``hclk`` arrival at the flip-flops stays within
       8 ps of release 1.0's at SS and FF. A shorter tree is padded at its
       root. The layout of release 1.1 came within the window without a
       pad.
     - The clock check, which fails outside the window (PRFE project
       checks, section Clock insertion and skew).
   * - P5
     - The core was sized from the synthesized area, 534.32 rows, and
       would lose a row once area falls by 42.3 um2, which moves the pins,
       the SRAM rows and the abstract.
     - Medium
     - The core is fixed at 534 rows of 3,338 sites, and every signal pin
       is placed from release 1.0's abstract.
     - The floorplan check, and the comparison of the built abstract with
       release 1.0's (PRFE project checks, section Views).

Release 1.2 findings
====================

Release 1.2 adds the REFUSED counter and raises the register map version,
made as a functional ECO on the routed database of release 1.1. Its plan was
reviewed in the same way, against the statement of work and the sign-off
command's description of its frozen check. The table below lists the five
faults found, each with its fix and the test or run that covers it.

.. list-table:: Release 1.2 review findings
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The patch decodes the clear of REFUSED without address bit 2, so a
       write to 0x058 also clears REFUSED and a write to 0x05C also clears
       FLAGGED. Reads are right, the locked runs never bring REFUSED above
       zero, and equivalence compares the ECO netlist with the patch, so
       the slip passes every check.
     - Medium
     - A miter of release 1.1's and 1.2's register block and frame gate,
       every input shared and free, both clocks toggling, and resets and
       scan free after the initial reset. Every response, wait state, read
       value and output must be equal, except the read data of 0x05C and
       PARAMS and the new event. A planted fault (the clear decoded without
       bit 2) must fail it.
     - The miter proof and its planted fault, in ``eco/formal/`` of
       commit 1851e11, whose ``make signoff`` runs them. The new testbench
       case, which brings REFUSED and MISSED to different nonzero counts
       and then writes and reads every counter.
   * - E2
     - If the event register samples the cut hold a cycle or more after the
       detection that it refused, a detection in the hold's last nonzero
       step is refused while the hold already reads zero, and REFUSED does
       not count it. A case with detections well inside and well outside
       the hold passes.
     - Low
     - The event is the term of the gate step itself (the missed-frame
       condition with the cut hold nonzero), registered as
       ``gate_refused`` and ``ev_refused`` beside ``gate_missed`` and
       ``ev_missed``, so REFUSED and MISSED count a refused frame in the
       same ``sclk`` cycle.
     - The new case ``refused``, with detections in the hold's first
       (407) and last (1) nonzero steps, counted in both counters, one
       step after its last (0), acquired, and detections with the hold at
       zero and rok clear after a blanking that ends the segment, counted
       in MISSED alone.
       The step before the first nonzero one is the cut step itself, where
       the gate is still locked and searches for no preamble, so no
       detection can fall there.
   * - E3
     - The event registers take their inputs in the frame gate, so the
       patch puts them in ``prfe_sync_gate``, and the reference clocks them
       through the ``u_sync`` gate. An ECO that clocks them from the
       ``u_regs`` tree, whose gate also opens for bus accesses, gives a
       different next state whenever one gate is open and the other closed,
       and equivalence fails.
     - Medium
     - The patch fixes the module of each new register, and the ECO clocks
       each from that module's gated clock, the event registers from a
       ``u_sync`` leaf and the count from a ``u_regs`` leaf.
     - The sign-off command's equivalence of the ECO netlist with the
       resynthesized patched RTL.
   * - E4
     - The 33 new count and write-select registers on an existing
       ``u_regs`` leaf buffer that drives 20 sinks within 40 um give it 53. Its delay and slew rise at
       the 20 released sinks, released setup and hold paths move, and TT
       clock-pin slew can pass 60 ps, which the ECO's targets did not list.
     - Medium
     - The new registers get their own leaf driver, tapped from the subtree
       node above the existing leaves and sized for the new cluster. Every
       path whose clock, load or logic the ECO changed is repaired by adding
       or resizing cells. TT clock-pin slew (at most 60 ps) and the
       port-register spread join the ECO's targets.
     - The clock check and the sign-off run on the ECO layout, with the new
       leaf's sinks and slew in the ECO run record.
   * - E5
     - The routed database is filled, so free sites exist only once filler
       is removed, and a stock removal takes out every filler cell in the
       core. If the sign-off command counts filler as cells, every removed
       filler is a cell of release 1.1 removed, and a refill adds about one
       filler per new cell, so about 200 logic cells, hold buffers and fill
       pass the cap of 400 added cells.
     - Medium
     - Filler is removed only under the new cells and refilled only in
       those gaps, and the cap counts cells added without filler. The
       sign-off command's frozen check does not count filler as cells, so
       the frozen table names no filler in its except list.
     - The frozen check's figures (cells added, removed and moved) in the
       ECO run record.

Release 2.0 findings
====================

Release 2.0 runs release 1.2's function at a sample clock of 1.25 GHz
(800 ps), in release 1.0's footprint and with the port budgets unchanged in
picoseconds. Its plan was reviewed in the same way. The table below lists
the four faults found, each with its fix and the test or run that covers
it.

.. list-table:: Release 2.0 review findings
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - A pipeline register added inside a loop to meet 800 ps changes the
       number of cycles around it, and so the output, which must stay
       bit-exact against release 1.2 and the model (row R8). In the timing
       loop an update reaches its queue 14 or 15 cycles after its sample,
       15 for the second interpolant of a sample as at +200 ppm, and is
       due from 16 cycles after it. A register added in that loop can make
       an update late.
     - High
     - No register is added, and the RTL is release 1.2's unchanged. The
       period is met by synthesis and layout alone. Run r30, release
       1.2's RTL synthesized at 800 ps with nothing else changed, met setup
       after routing, with +26.1 ps at SS and hold +7.1 ps at FF in the
       sign-off command's timing.
     - The RTL, identical to release 1.2's. The twelve counted bench runs
       at 0.8 ns, ppm_plus (+200 ppm) among them. The timing unit's
       assertion that no update reaches the queue after it is due.
   * - G2
     - The first count of failing endpoints at 800 ps came from a placed
       database with ideal clocks. A clock-gate enable is launched at a
       leaf register and captured at the gate, which the tree reaches
       earlier, so with propagated clocks the path loses the difference of
       the two arrivals, which ideal clocks do not show. A register cannot
       help there, since the enable must open the edge that ends its cycle.
     - Medium
     - The first timing report at 800 ps lists the gate enables apart from
       the data endpoints, by unit. In run r30 the enables had at least
       68.8 ps of slack at the clock tree stage (``u_phase.clockgate$_2``
       68.8 ps, ``u_clkctl.u_icg_phase`` 72.8 ps), while 634 data
       endpoints had less than 50 ps and none failed, so the gates need no
       change.
     - ``flow/gap_report.tcl`` and its report in the record of run r30.
       The sign-off command's setup check at SS in mode func.
   * - G3
     - The core stays release 1.0's 534 rows of 3,338 sites (row P5), and
       the floorplan check fails a starting utilization above 53.5%, which
       leaves about 340 um2 of synthesized area over release 1.2's
       12,494.2 um2. Synthesis at 800 ps upsizes and buffers the paths that
       met 888.9 ps with little slack. A netlist past that margin needs a
       new outline, which moves the pins, the SRAM rows and the abstract.
     - Medium
     - Release 1.0's footprint is kept (die of 27,409 um2, pins and SRAMs
       in place), and the first synthesis at 800 ps is held to the margin
       before any layout.
     - The synthesized area against release 1.2's, 12,809.8 um2 against
       12,494.2 um2 (+315.6 um2, run r30). The floorplan check, 53.40% at
       the start against its 53.5%.
   * - G4
     - At 800 ps the ratio of the two clocks is 25/8. The block testbench
       keeps ``hclk`` at a fixed phase to ``sclk`` and meets only eight
       offsets between their edges. The register unit's testbench, the
       only one that draws the phase between the clocks, ran ``sclk`` at
       888.9 ps. The crossing's capture within one ``sclk`` period
       (0.8 ns) and the wait state bounds were therefore not tried over
       the phases of the new ratio.
     - Medium
     - The register unit's testbench takes the ``sclk`` period as an
       argument and runs at 0.8 ns, with the start of ``sclk`` and the
       offset of ``hclk`` drawn for each of 64 seeds. Each access is held
       to the bound of its case in the interface specification, and the
       negative copies run at the same period. The block testbench's fixed
       phase stays, as a listed weakness.
     - The register unit testbench at 0.8 ns (64 seeds, random phase,
       negative copies), in ``make signoff`` through the unit-check and
       in CI. The largest wait state seen (9, bound 15) in the run record.

Release 2.1 findings
====================

Release 2.1 adds spare cells and a metal revision field to release 2.0's
base layers, so that a later fix can be made in metal and vias alone. Its
plan was reviewed in the same way, against the statement of work, the flow
scripts and the macros' outlines, through the flow and through a later
metal-only fix. The table below lists the five faults found, each with its
fix and the test or run that covers it.

.. list-table:: Release 2.1 review findings
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - The SRAMs are 42 um tall and their rows sit flush with the south and
       north core edges. A cluster grid that stays out of the macros and
       their pin channels leaves the 148 to 276 registers at a channel's
       SRAM pins, and their hold buffers, up to about 44 um from any
       spare, over the reach of about 20 um that the plan sets. A fix to
       an SRAM address or enable there needs about 90 um of wire out and
       back at 800 ps.
     - High
     - Each of the three SRAM pin channels takes two clusters along its
       length, a quarter of the macro height in from either end, and the
       cells in the channels count in the reach. In release 2.1 the
       largest distance from a standard cell to a spare of any kind is
       19.0 um, and from an ``hclk`` register to an ``hclk`` spare
       flip-flop 11.0 um.
     - The spare check on the routed layout (``make spare-check``, bar
       20 um), and its fault ``spare_cluster_removed``, which removes one
       cluster and fails on the cells that it served.
   * - H2
     - The plan tied all spare inputs and left the outputs open, but the
       spare flip-flops are on the chains. The flow connects scan enable
       only where it swaps flops for their scan twins, before the spares
       exist, so a spare keeps scan enable tied and loads its tied data
       input in shift. All chains then read back constants from their
       first spare on, while the chain trace follows scan inputs only and
       passes.
     - High
     - A spare flip-flop has scan enable on ``scan_en``, scan input and
       output stitched in its chain, its clock from its unit's gate, and
       only its data input tied. The chains stay balanced within 5%, and
       the chain check follows scan enable from ``scan_en`` to every chain
       flop.
     - The scan shift run through every chain of the final netlist, the
       spare check's rules on the spare flip-flops, and the fault
       ``scan_enable_tied``, which ties the scan enable of the middle
       flop of chain 3, a spare flip-flop in release 2.1.
   * - H3
     - Synthesis keeps only the clock gates by default, maps constants to
       its own ties and folds them into the read selection. PARAMS reads
       0x0000_020D and equivalence passes whether or not the pairs
       survive, and a rehearsal to 0x01 would move bit 16 alone, so bits
       17 to 23 could ship folded and the next revision would need new
       base layers.
     - High
     - The pairs are instances that synthesis keeps and the layout places
       side by side and fixes. A project check finds both cells of each
       bit and the net from one of them into the read selection. The
       rehearsal moves all eight bits (0x00 to 0xFF).
     - The revision check on the routed layout (``make revision-check``)
       and on the synthesized netlist (``make revision-check-synth``),
       and its fault ``revision_pair_folded``, which folds bit 3. The
       rehearsal's patched testbench, which reads PARAMS as 0x00FF_020D.
   * - H4
     - A spare flip-flop on an ungated leaf shares only the trunk with a
       unit register. At FF the hold requirement of a one-gate path from
       a gated unit's register into it reaches about 45 to 58 ps with
       OCV, uncertainty and skew, while the path gives about 35 ps. A
       metal-only fix has only LVT buffers to pad it, and release 2.0 met
       hold with 2.5 ps to spare.
     - Medium
     - Spare flip-flops are clocked in their unit's subtree, and each
       cluster holds two hold-delay cells. The rehearsal takes a spare
       flip-flop in the sync unit's subtree, fed through one spare
       inverter from the sync unit's lock register, and the metal stage
       puts the cluster's delay cells ahead of it where its hold slack on
       placement estimates is under 10 ps. The rehearsal takes them in any
       case, so that they are tried: the path held with 30.5 ps on
       estimates without them.
     - The rehearsal's sign-off at FF (``signoff/prfe_metal.toml``), and
       the setup and hold of the changed paths at SS and FF before and
       after the change in the metal stage's report.
   * - H5
     - About 100 ungated spare sinks spread over the die would join the
       ``sclk`` root net, whose sinks are the unit gates and a few capture
       registers. Each branch must be padded by about 190 ps to reach the
       mean arrival, the root tree is rebuilt and the arrival at all flops
       moves, while the flow can only pad the root later. Release 2.0's
       rebuild already moved ``hclk`` by 12.2 ps, and the padding toggles
       at full load against 0.927 mW of power margin.
     - Medium
     - Spare flip-flops take their unit's gated clock. A trial tree with
       the spares, at the clock tree stage, put the mean ``sclk`` arrival
       15.3 ps (SS) and 11.1 ps (FF) later than release 2.0's and
       full-load power at 30.390 mW (release 2.0 29.144 mW at that stage,
       limit 30.0 mW). An SLVT root buffer brought the changes to +0.5
       and +2.6 ps on ``sclk`` and +0.7 and +2.6 ps on ``hclk`` and the
       power to 29.889 mW, and is kept. Larger sink clusters moved
       ``sclk`` 38 ps later, and an all-SLVT tree moved ``sclk`` 17 ps
       earlier and ``hclk`` 17 ps later.
     - The trial tree's figures given here, the clock check against
       release 2.0's mean arrivals on the final layout (``make
       clock-check``), and the full-load limit of ``make power``.

Release 2.2 findings
====================

Release 2.2 is a compact derivative of release 2.1, with release 2.1's RTL
and netlist in an outline derived at 60 % starting utilization, built by
the same scripts with settings of its own. Its plan was reviewed in the
same way, against the statement of work, the flow scripts, the project
checks, the sign-off configurations and the macros' outlines, through
ordinary operation, limits and mode changes, and the budgets. The area and
outline arithmetic, the SRAM rows in the smaller core, the pin stretches
on the shorter edges and the power straps over the SRAMs were found
consistent. The table below lists the four faults found, each with its fix
and the test or run that covers it. Runs r40 (release 2.1) and r41 (the
derivative) are the sign-off runs of both builds.

.. list-table:: Release 2.2 review findings
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The floorplan check fixes the utilization setting at 0.53, the core
       at 534 rows of 3,338 sites and the start at 53.5 % at most. The
       derivative at 60 % (503 rows of 3,144 sites, 60.11 % at the start)
       fails all three in CI and in ``make signoff``. Pointing the check
       at the flow's own settings would leave the target unchecked.
     - High
     - The check holds each build's targets in a table of its own,
       selected by the build and never read from the settings that it
       checks. Release 2.1's targets are unchanged. The derivative's are
       0.60, 503 rows of 3,144 sites and a start of 59.5 % to 60.5 %.
     - ``make check-floorplan`` on both builds, in CI and in ``make
       signoff``. The derivative passed at 60.11 % (run r39).
       ``make VARIANT=compact check-floorplan-broken``, in CI, fails a
       derivative floorplan on release 2.1's 534 rows on the core and on
       its start of 53.33 % (run r39). Runs r40 and r41.
   * - C2
     - Release 2.1's pin script places every pin where release 1.0's
       abstract has it. On a die of about 174 x 140 um all 95 north pins
       (y = 148.458 um) and all 66 east pins (x = 184.53 um) fall outside.
       Release 1.0's order along each edge is the pin placer's and not
       bus order, so it cannot be derived again, and the abstract check
       compares every build with release 1.0's LEF. The plan also counted
       208 pins on the edges, where 206 are signal pins and two are the
       M9 supply straps.
     - High
     - The derivative takes each edge's order from a table of release
       1.0's abstract and places the 206 signal pins on release 1.0's
       0.48 um grid within the stretches of release 1.0's pin plan on
       the new edges. Its abstract is compared with its own committed
       LEF and held to the pin plan, and release 2.1's is still compared
       with release 1.0's.
     - The pin plan check on the derivative's abstract (run r39) and, in
       CI, on its placed DEF, which finds every signal pin inside the die,
       on its edge, layer and stretch, 0.48 um apart, in release 1.0's
       order.
       ``check-pin-plan-broken`` (a pin out of order, a pin off its
       stretch) and ``check-lef-release-broken`` (a pin moved), each seen
       failing on the LEF of run r39. Release 2.1's abstract check
       unchanged. The fault ``lef_pin_moved_from_release`` in runs r40
       and r41.
   * - C3
     - The clock check fails any build more than 8 ps from release 2.0's
       mean arrivals (256.5 and 155.0 ps on ``sclk``, 90.9 and 52.7 ps on
       ``hclk``), and a new placement alone moved the ``sclk`` mean by
       +15.3 ps in run r35. The sign-off faults on the clock root and
       leaf expect that window's message, and a leaf net and factor
       chosen on release 2.0's tree.
     - High
     - The clock check takes its reference means per build. Release 2.1
       keeps release 2.0's. The derivative's were measured on its final
       layout of run r39 (252.7 and 156.0 ps on ``sclk``, 84.5 and
       50.1 ps on ``hclk``), are given in its integration notes and are
       held within 8 ps. Its clock faults pick the leaf and root nets by
       query on its own netlist.
     - ``make VARIANT=compact clock-check`` on the views of run r39,
       passing with the derivative's means printed. Both clock faults
       seen failing on that build (skew 244.5 ps, mean +23.1 ps off
       release 2.2's). Release 2.1's check unchanged. Runs r40 and r41.
   * - C4
     - The views commit target always writes ``views/``, which release
       2.1's configuration compares with its fresh build, so committing
       the derivative's views breaks release 2.1's sign-off. The metal
       folder is the build folder's parent with a fixed name, the metal
       configuration freezes release 2.1's database, and the faults that
       name cluster 36 or a pin at release 1.0's place fail on a clean
       derivative.
     - High
     - Each build has its own build folder, views folder, sign-off
       configuration, metal folder and metal configuration, chosen by
       the build in one place of the Makefile. The derivative's faults
       pick their objects by query on its own layout. Release 2.1's
       rehearsed metal change is made again on the derivative's database
       by the same patches and stage, under a frozen configuration of its
       own, and ``make signoff`` ends with the build's metal change.
     - Release 2.1 rebuilt from the common scripts with its final DEF,
       netlist, LEF and Liberty models byte-equal to run r38's, and its
       committed views unchanged. Release 2.1's sign-off figures within
       the sign-off command's record check of 2 % in run r40. Every
       fault of the derivative caught on its own build, and its metal
       change signed off, in run r41.
