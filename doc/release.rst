..
   ----------------------------------------------------------------------
   release.rst    PRFE releases 1.0 to 2.4
   ----------------------------------------------------------------------

==========================
PRFE releases
==========================

.. sectnum::

Releases 2.3 and 2.4
====================

Releases 2.3 and 2.4 are new layouts of releases 2.1 and 2.2, in their
outlines and with their pins, with three faults of the RTL mended. Release
2.3 is the standard build in release 1.0's outline, release 2.4 the
compact build in release 2.2's. Neither adds a port, register, field or
mode, and PARAMS and REVISION read as in releases 2.1 and 2.2. Both are
built from one set of scripts, which now also sets the clock trunks'
delay, and neither carries a metal change.

Changes
-------

.. table:: Changes from releases 2.1 and 2.2

   ===================================  ==============================================================
   Change                               Reason
   ===================================  ==============================================================
   Look-ahead line's write pointer set  A PREAMBLE change made by clearing RUN, waiting for IDLE and
   to 0 at ``eos``                      writing was not in force for the next burst: the correlator's
                                        pattern was loaded only when entry 0 was written, so windows
                                        of a segment that started elsewhere used the old PREAMBLE.
   CUT_RESTART_SLOTS 407, was 305       The hold was derived at 4 cycles a slot. At W = 3,072 a slot
                                        comes every 3 cycles and the hold ended before a forward RAM
                                        was free (``a_free_on_acquire``).
   Sync input register, phase           Across a start estimate's load the timing unit can give two
   estimator spacing of 4 cycles and    symbols 1 cycle apart, and references came 4 cycles apart
   6-entry field queue                  where the phase estimator needed 6 (``a_reference_spacing``).
                                        The timing unit's output is kept.
   Clock trunks set by the mean         Each netlist change moved the mean arrivals by up to 13 ps.
   arrival at the tree stage            The trunks now take the flavours that put them at the
                                        reference, and ``hclk`` gates sit one level higher.
   Compact core fixed                   Derived again, the core would have grown by a row and six
                                        sites and moved every pin.
   ===================================  ==============================================================

Each release gives SIGNOFF PASS from one make call on a clean checkout,
``make signoff`` for release 2.3 and ``make compact-signoff`` for release
2.4 (runs r47 and r48), and every project check of those calls passes.
The formal proof that the line write's mutant changes no output was false
with the pointer set at ``eos``, and was replaced by the case eos_locked,
which the mutant fails. The README gives the sign-off runs.

Interface
---------

Ports, registers, modes, port budgets and PARAMS are those of releases 2.1
and 2.2. Release 2.3's abstract has release 1.0's outline and pins, and
release 2.4's release 2.2's outline and its 208 pin shapes. The mean clock
arrivals lie within 8 ps of the references that the PRFE integration notes
give, release 2.0's for release 2.3 and release 2.2's for release 2.4. The
views are in ``views/`` and ``views/compact/``.

Release 2.2
===========

Release 2.2 is a compact derivative of release 2.1 for products whose die
has no room for release 1.0's footprint. It is release 2.1's RTL and
synthesized netlist, with the same function, register map, REVISION 0x00,
spare fabric and 1.25 GHz grade, in an outline of 174.096 x 140.130 um
(24,396 um2, 11.0 % less than release 2.1's 27,409 um2). Its core is
derived from the netlist at 60 % starting utilization by release 1.0's
rule. It is not a drop-in for release 2.1: its abstract, pin places,
timing models and mean clock arrivals are its own. Release 2.1 stays on
main unchanged, and both are built from one set of scripts with settings
of their own. Its layout is the one that ``make compact-signoff`` built from a clean
checkout of commit 8153e89 (run r41), which gave SIGNOFF PASS (30 checks
passed) with every project check passed and no pending row. The release run on the same build gave SIGNOFF PASS (run r41b, 31 checks
passed, the lock and the record among them).

Changes
-------

.. table:: Changes from release 2.1

   ===================================  ==============================================================
   Change                               Reason
   ===================================  ==============================================================
   Core of 503 rows of 3,144 sites      Release 1.0's rule at 60 %, on 13,858.9 um2 of cells (scan
                                        twins) and SRAM outlines. Start 60.11 %.
   Pins in release 1.0's order on the   Release 2.1's north and east pins lie outside the smaller die
   smaller edges                        (design review C2). Each edge keeps release 1.0's order, 0.48
                                        um apart within release 1.0's stretch.
   Placement density 0.70               Release 2.1's headroom of 11.6 points over the uniform
                                        density, on the derivative's 0.58.
   Settings of each build               ``flow/prfe/standard.tcl`` and ``compact.tcl``, build folders,
                                        views folders, sign-off and metal configurations of their
                                        own (C4).
   Checks of each build                 Floorplan targets, abstract and pin plan, and mean clock
                                        arrivals per build, each seen to fail on a bad input (C1, C3).
   ``hclk`` spare flip-flops by every   The derivative's first layout left a gated host register
   ``hclk`` register                    22.9 um from the nearest ``hclk`` spare flip-flop (run r39).
   Faults chosen by query               The spare cluster, the clock leaf and the clock root are
                                        picked on the layout that the fault damages.
   ===================================  ==============================================================

Release 2.1 rebuilt from the changed scripts gives run r38's final DEF and
GDS byte for byte (run r40).

Interface
---------

Ports, registers, modes, port budgets and PARAMS (0x0000_020D) are release
2.1's. The abstract (``views/compact/prfe.lef``) has its own outline and
pin places, the same 206 signal pins in release 1.0's order on each edge
and 26 M9 straps of each supply. The mean clock arrivals at the flip-flops
are ``sclk`` 252.7 and 156.0 ps and ``hclk`` 84.5 and 50.1 ps at SS and FF,
which the PRFE integration notes give (section Compact derivative) and the
derivative's clock check holds within 8 ps. The Liberty models are in
``views/compact/``.

Metal change
------------

Release 2.1's rehearsed change (REVISION 0x00 to 0xFF, and STATUS.LOCKED
one cycle late and only while RUN is set) was made again on the
derivative's final database by the same stage and patches, with spares
found by query, and signed off under ``signoff/prfe_compact_metal.toml``,
which freezes the derivative's ports, pins, pin order, outline and base
layers. It took the delay cells, flip-flop, inverter and buffer of
cluster 79, on ``u_sync``'s gated clock, and the NOR2 of cluster 30 beside
the register unit, rerouted 19 nets and changed no cell (run r41: SIGNOFF
PASS prfe-compact-metal, 29 passed). The README gives the changed paths
of both builds.

Open in release 2.2
-------------------

The items of the README's list hold for release 2.2 too. The items below
are new.

.. table:: Open items of release 2.2

   ==================================  ===============================================================
   Item                                Reason
   ==================================  ===============================================================
   Hold at FF                          +1.9 ps at sign-off against the flow's +4.0 ps. The 4 ps margin
                                       rests on three layouts' measured differences, not a bound.
   No register for the outline         PARAMS and REVISION read as in release 2.1, so software must
                                       learn the outline from the product.
   ``u_sync`` congestion               The clock tree raises its densest tile to 89.9 %, and 87 of the
                                       first routes' 100 overflowing edges lie there. A smaller
                                       outline meets it first. No smaller outline was tried.
   Shared machine                      Runs r41 and r40b ran partly beside other sign-off runs; only
                                       their times depend on it.
   ==================================  ===============================================================

Release 2.1
===========

Release 2.1 is release 2.0 with a spare-cell fabric and a metal-
programmable revision field in its base layers, a drop-in for release
2.0: the same function at 1.25 GHz, register map, pins, outline and LEF
abstract, and mean clock arrivals within 8 ps of release 2.0's. A fix
found after its masks are made can be made in metal and vias, and REVISION
tells the metal versions apart. Its layout is the one that ``make
signoff`` built from a clean checkout of commit afeb4e5 (run r38), which
gave SIGNOFF PASS (30 checks passed) with every project check passed and
no pending row. The release run on the same build gave SIGNOFF PASS
(run r38b, 31 checks passed, the lock and the record among them). A
metal-only change was rehearsed on that build and signed off with its own
configuration at commit 9b4433e (run r38d: SIGNOFF PASS, 29 passed).

Changes
-------

.. table:: Changes from release 2.0

   ===================================  ==============================================================
   Change                               Reason
   ===================================  ==============================================================
   PARAMS bits 23:16 are REVISION       Metal revision, 0x00, from eight tie-cell pairs that
                                        synthesis keeps and layout places side by side and fixes
                                        (design review H3). PARAMS still reads 0x0000_020D.
   Spare clusters after the first       90 clusters, 1,722 cells, 219.6 um2, every kind within
   placement                            19.0 um of every standard cell, two in each SRAM pin
                                        channel (H1).
   Spare flip-flops on the chains       Scan enable on ``scan_en``, stitched like any chain flop,
   and on their unit's clock            clocked from the unit gate of their region (H2, H4, H5).
   SLVT root buffer of the tree         With the spares, release 2.0's tree put the ``sclk`` mean
                                        15 ps late and the power over the limit at the tree stage
                                        (run r35).
   Chain check follows scan enable      A spare flop with its scan enable tied breaks its chain (H2).
   Power check on loaded drivers        The spares' open outputs have no parasitics; every loaded
                                        driver must.
   ===================================  ==============================================================

Interface
---------

Ports, registers and PARAMS (0x0000_020D at 13 taps) are release 2.0's,
with REVISION in bits that read zero before. The abstract keeps release
1.0's outline and 208 pins; its obstructions follow the new placement.
The mean clock arrival is release 2.0's within the clock check's window
(``sclk`` -0.9 and +4.6 ps, ``hclk`` +7.5 and +6.7 ps at SS and FF). The
LEF and Liberty models of release 2.1 are committed in ``views/``.

Metal change rehearsal
----------------------

The rehearsal raised REVISION to 0xFF and took STATUS.LOCKED one cycle
late and only while RUN is set, on release 2.1's final database, with six
spares and 19 rerouted nets and no cell added, removed, moved or resized.
It is a test of the fabric and not a release. Its patches are in
``metal/``, and ``make metal-signoff`` rebuilds and signs it off after
``make signoff``. The PRFE integration notes describe it and the README
gives its figures.

Open in release 2.1
-------------------

The items of the README's list hold. The items below are new.

.. table:: Open items of release 2.1

   ==================================  ===============================================================
   Item                                Reason
   ==================================  ===============================================================
   ``hclk`` mean arrival at SS         +7.5 ps from release 2.0's, 0.5 ps inside the window. The
                                       trial tree at the clock tree stage read +0.7 ps; the
                                       difference to the final layout was not traced.
   Spare fabric larger than planned    90 clusters and 219.6 um2 against about 50 and 110 um2, for
                                       the reach margin; power is 0.35 mW over release 2.0's.
   Spare cluster fault                 The fault removes cluster 36 by name; a new layout can
                                       renumber the clusters, and the fault then needs a new number.
   ==================================  ===============================================================

Release 2.0
===========

Release 2.0 is a speed grade: release 1.2's function, bit for bit, at a
sample clock of 1.25 GHz (800 ps) for a product with a 2.5 GS/s ADC and
312.5 MBd. Every rate of the block is stated in cycles, and its gains,
thresholds and NCO words are registers, so only the implementation changes.
It is a new layout in release 1.0's footprint: the same core of 534 rows of
3,338 sites, die of 27,409 um2, pins and SRAMs, so its LEF outline and pins
equal release 1.0's. Its layout is the one that ``make signoff`` built from
a clean checkout of commit 3362fa5 (run r34), which gave SIGNOFF PASS (30
checks passed) with every project check passed and no pending row.
The release run on the same build gave SIGNOFF PASS (run r34b, 31 checks passed, the lock and the record among them). The README gives every target of release 2.0 with its
measured figure and the run that made it.

Changes
-------

.. table:: Changes from release 1.2

   ===================================  ==============================================================
   Change                               Reason
   ===================================  ==============================================================
   ``sclk`` 800 ps in mode func         The grade. ``hclk`` 2.5 ns and scan shift 10 ns stay, and the
                                        port budgets stay in picoseconds.
   Release 1.2 folded into the          The patches of release 1.2 became the RTL, testbench, model
   sources                              and unit benches (``rtl/`` equals release 1.2's patched copy),
                                        and the case ``refused`` joined ``tests/``. The RTL is not
                                        changed: no register was added, so no loop changed (design
                                        review G1).
   Synthesis at 800 ps                  The cones that failed 800 ps on release 1.1's netlist were
                                        upsized by synthesis for 315.6 um2, inside the 340 um2 that
                                        the footprint leaves (G3), and met setup after routing with
                                        release 1.2's flow (run r30).
   Hold repair of misses, 4 ps          The router's repair padded every end that met hold narrowly
                                        (1,142 buffers after detailed routing in run r30). It now
                                        buffers only the ends under a margin derived from sign-off's
                                        timing (runs r32 and r33): 170 buffers.
   Mean clock arrival                   The top's tree is balanced anew. The integration notes give
                                        the new means, and the clock check holds the layout to them.
   Register unit bench at 0.8 ns        64 seeds with a random phase between the clocks (G4).
   Power limit 30.0 mW                  Release 1.1's 25.594 mW scaled to 1.25 GHz is 28.44 mW, and
                                        5% is allowed for the faster cells.
   ===================================  ==============================================================

Closure
-------

The plan's estimate, from release 1.1's routed database, was 692 ``sclk``
endpoints failing at 800 ps by up to 68 ps. Synthesis of release 1.2's RTL
at 800 ps closed them: at the clock tree stage no endpoint failed and the
clock-gate enables had 68.8 ps or more (run r30), and after routing setup
was +26.1 ps at SS. No endpoint was therefore closed by threshold voltage,
placement or RTL. SLVT in synthesis (run r31) saved 179 um2 but lost 2 to
5 ps of setup at every stage and was not taken; SLVT is a repair choice,
10.9% of cells. The hold repair then gave the release its margin: setup
+39.2 ps at SS and hold +2.5 ps at FF (run r34).

Interface
---------

Ports, registers and PARAMS (0x0000_020D) are release 1.2's; firmware
cannot tell release 2.0 from release 1.2 by a register. The abstract keeps
release 1.0's outline and 208 pins. The mean clock arrival at the
flip-flops moved from release 1.0's by -1.5 and -2.9 ps (``sclk``, SS and
FF) and by +12.2 and +7.2 ps (``hclk``), and the PRFE integration notes
give the new values. The LEF and Liberty models of release 2.0 are
committed in ``views/``; those of earlier releases are in their commits.

Open in release 2.0
-------------------

The items of the README's list hold. The items below are new.

.. table:: Open items of release 2.0

   ==================================  ===============================================================
   Item                                Reason
   ==================================  ===============================================================
   Hold margin at FF                   Met with 2.5 ps at sign-off; the flow's 4 ps margin covers the
                                       largest difference to sign-off's timer measured on one layout
                                       (3.5 ps, run r32), not a bound.
   Fixed ``hclk`` phase of the         At 25/8 it meets eight offsets to ``sclk``. The register unit
   block testbench                     bench and the REFUSED case draw or move the phase; the twelve
                                       counted runs do not.
   Setup repair on global routes       Since run r32 it raises SLVT from 5.3 to 10.9%; the cause was
                                       not traced.
   ==================================  ===============================================================

Release 1.2
===========

Release 1.2 adds the REFUSED counter at 0x05C and raises the register map
version to 0x02. REFUSED counts the frames that MISSED counts because
their detection fell in the cut hold, that is, within 305 slots of a frame
cut inside a segment (design review B8). The blanking cuts of a classical
channel on the same fiber are the common cause of such cuts, and the
count of frames lost to them is what sets the blanking schedule. Release
1.1 is signed off, and the change is local, so release 1.2 is a functional
ECO on release 1.1's routed database (the ECO document of commit 1851e11). Its layout is
the one that ``make signoff`` built from a clean checkout of commit
1851e11 (run r29), which signed off release 1.1 and release 1.2 in one
call. Every project check of both releases passed, and the sign-off
command gave SIGNOFF PASS on both configurations (30 and 31 checks
passed). ``signoff/pending`` holds no row. The release runs on the same build gave SIGNOFF PASS for
release 1.1 (run r29b, 31 passed) and release 1.2 (run r29c, 32 passed).
The README gives
every target of release 1.2 with its measured figure and the run that
made it.

Changes
-------

The changes below were made, each for the reason given.

.. table:: Changes from release 1.1

   ===================================  ==============================================================
   Change                               Reason
   ===================================  ==============================================================
   REFUSED at 0x05C, RO/WC              Firmware can tell frames lost to the cut hold from frames
                                        refused because ``rok`` allows no restart. A refused frame
                                        is counted in MISSED as well, in the same cycle.
   PARAMS.VERSION 0x02                  The register map has grown, and firmware reads the
                                        version to know it.
   Event registered at the gate step    The event is the term that refused the frame, so a detection
                                        in the hold's last nonzero step is counted (design review
                                        E2).
   ===================================  ==============================================================

Every other address, response, wait state, register, stream beat, the
latency (3,579 cycles) and the interval (8.000 cycles) are unchanged, and
the miter proof of the register unit and frame gate shows every response,
wait state, read value and output of release 1.1 kept, apart from the read
data of 0x05C and PARAMS (PRFE project checks, section Release 1.2
against release 1.1).

ECO
---

The patch in ``eco/`` of commit 1851e11 is applied to a copy of release 1.1's sources, which
is synthesized in full as the equivalence reference. The ECO adds 233
cells to release 1.1's final database: 35 scan flip-flops, 196 gates from
three small gate modules synthesized on their own, and two clock leaf
buffers, one on the ``u_regs`` tree for the count and its write select
and one on the ``u_sync`` tree for the two event registers. No cell of
release 1.1 is moved, removed or resized. Filler is taken out under the
new cells only (1,064 cells) and the gaps beside them are refilled (110
cells). The new nets and the nets that gained or lost a pin (331) are
routed again incrementally, and no path failed, so the repair step added
nothing. The 35 new registers form one stretch of scan chain 2, which has
1,989 flip-flops.

Frozen table
------------

The sign-off command's frozen check compared the ECO layout with release
1.1's final database and found no change of ports, pins, pin order, outline
or placement, with 233 cells added, none removed, resized or moved, and 363
nets rerouted. It does not count filler as cells.

Interface
---------

The pins, the abstract and the clock latency are release 1.1's. The built
abstract equals release 1.0's in its outline and its 208 pins, and the
mean clock arrival stays within 8 ps of release 1.0's. Release 1.2's LEF
and Liberty models are committed in ``views/release_1_2`` of commit 1851e11, beside release
1.1's in ``views/``.

Open in release 1.2
-------------------

The items of release 1.1 still hold. The items below are new.

.. table:: Open items of release 1.2

   ==================================  ===============================================================
   Item                                Reason
   ==================================  ===============================================================
   Leading edge of the cut hold        No detection can fall one step before the hold's first
                                       nonzero step, because that step is the cut step and the gate
                                       is still locked there. The new case covers the first and last
                                       nonzero steps and the step after the last.
   Mutant survivors                    The draw on the patched RTL leaves release 1.1's three
                                       survivors (``busy_qbuf``, ``first_ram`` and the CORDIC's
                                       ``any_stage``), none in the changed RTL. ``first_ram`` is
                                       proved. The other two rest on written arguments and
                                       partial proofs.
   Short sample-side reset             A search on the miter found that an ``srst_n`` pulse shorter
                                       than the specified 20 ns, seen by the host side alone,
                                       withdraws a request that the sample side still carries out,
                                       so that the next transfer returns stale read data with OKAY.
                                       It holds in release 1.1 as well. That resets of the specified
                                       length rule it out is argued, not proved.
   Same-cycle clears in the case       The case aimed its clears at an event's cycle with two
                                       latencies measured on the RTL. A wrong value fails the case
                                       on MISSED's clears, so it cannot pass unseen.
   ==================================  ===============================================================

Release 1.1
===========

Release 1.1 is a drop-in for release 1.0 that recovers standard-cell power.
It is the layout that ``make signoff`` built from a clean checkout of
commit 9969601 (run r27), with the hand-off views of that layout. Every
project check passed and the sign-off command gave SIGNOFF PASS in that run,
and in its release run on the same build (run r27b, ``--release``, 31
checks passed). ``signoff/pending`` holds no row. The README gives every target
with its measured figure and the run that made it.

Changes
-------

The changes below were made, each for the reason given.

.. table:: Changes from release 1.0

   ===================================  ==============================================================
   Change                               Reason
   ===================================  ==============================================================
   Operand registers of the mixer and   Their enables only isolated the multipliers, which are busy
   filter multipliers load in every     in nearly every cycle at full load, and the unit gates stop
   cycle                                the clock in idle (PRFE power at low load, section Operand
                                        isolation). Each register is read only in the cycle after a
                                        load under the pipeline bit that enabled it.
   Synthesis prices switching power     The split of run r25 showed the isolation worth 0.19 mW and
   from the workload run's activity     a wider tree 0.29 mW, short of the 1.46 mW needed. With the
                                        price, registers of like enables share 281 gates higher in
                                        the tree where one gate for each bank gave 1,615, and full
                                        load falls by 3.1 mW.
   Core fixed at 534 rows of 3,338      The smaller netlist would have lost a row, which moves the
   sites, pins placed from release      pins, the SRAM rows and the abstract (design review P5).
   1.0's abstract
   Checks against release 1.0           The built abstract is compared with release 1.0's, the mean
                                        clock arrival is held within 8 ps of release 1.0's at SS and
                                        FF, and full load is held to 27.3 mW.
   ===================================  ==============================================================

The clock tree settings are release 1.0's. A trial tree with clusters of
64 sinks within 80 um gave 0.29 mW on the netlist without isolation (run
r25) and was not taken, because the target was met without it and the
released settings kept the latency within its window.

Power before and after
----------------------

The table gives the standard-cell power at TT of both releases on their
routed layouts with extracted parasitics (runs r24 and r27).

.. table:: Power at TT, mW

   ===============  ========  ========  =======
   Run              1.0       1.1       Change
   ===============  ========  ========  =======
   Full load        28.764    25.594    -3.170
   Idle             0.458     0.427     -0.031
   Partial load     8.771     7.444     -1.327
   Idle ratio       1.59%     1.67%
   Partial ratio    30.49%    29.08%
   ===============  ========  ========  =======

Interface
---------

The interface is unchanged. The built abstract equals release 1.0's in its
outline and in every one of its 208 pins (``make check-lef-release``, run
r27). The mean clock arrival at the flip-flops moved by -3.3 ps (SS) and
-5.7 ps (FF) on ``sclk`` and by +5.2 ps and +3.1 ps on ``hclk``, within the
window of 8 ps (``make clock-check``, run r27). The sign-off command's own
arrival figures moved by -1.4 and -4.5 ps on ``sclk`` and +3.1 and +2.3 ps
on ``hclk``. The port register spread is 12.4 ps against 7.1 ps, within
44.4 ps. The Liberty models and the LEF are recommitted in ``views/``.

Open in release 1.1
-------------------

The items below are open in release 1.1, beside those of release 1.0 that
still hold (power at TT only, scan and reset runs without delays,
typical-only SRAM views, the ``busy_qbuf`` mutant).

.. table:: Open items of release 1.1

   ==================================  ===============================================================
   Item                                Reason
   ==================================  ===============================================================
   CORDIC busy mutant                  Survives every run. Monitors show that it changes no
                                       register, but the proof of the rotating passes did not
                                       finish (PRFE project checks, section Mutants).
   Congruence in the miter proof       Beside the initial reset, the proof assumes that the two
                                       copies' identical arithmetic blocks give equal results for
                                       equal operands. The solvers did not finish without it.
   Starting utilization                52.02% in release 1.0's core, below the 53% that sized that
                                       core, because the netlist is smaller and the outline is kept.
   Hold buffers                        Hold repair adds 1,111 buffers after detailed routing
                                       against 293 in release 1.0, with the sclk skew at SS at
                                       41.1 ps against 26.3 ps. The cause was not traced.
   Case bench                          The second_eos mutant is killed on a bench beside the locked
                                       testbench, which takes only its listed runs, so a release
                                       run, which counts the design's own bench, still counts it
                                       as a survivor.
   ==================================  ===============================================================

Release 1.0
===========

Release 1.0 of the PRFE block is the layout that ``make signoff`` built from
a clean checkout of commit e302da9 (run r24), with the hand-off views of
that layout. The sign-off command gave SIGNOFF PASS in that run and in its
release run on the same build (run r24b, ``--release``), every project
check passed, and ``signoff/pending`` holds no row. The README gives every
target with its measured figure and the run that made it.

Closed in release 1.0
---------------------

The timing unit estimates the symbol timing over the first samples of each
segment, so a burst that starts on its preamble after a gap of any length
is sampled on time (design review S1 and B1 to B7). A frame cut inside a
segment by a broken-up blanking, which leaves ``rok`` set, now starts a cut
hold of 305 gate steps, so a forward RAM is free at every acquisition
(design review B8). Every bench run, unit bench, review test and formal
proof passes. The layout closes at every corner and mode, with the idle
and partial-load ratios, the SLVT share, the clock insertion delay and skew,
the static drop and the die area within their limits. Two mutants that
survived earlier draws are killed by counted bench runs, and two more are
proved equivalent (PRFE project checks, section Mutants).

Open in release 1.0
-------------------

The items below were open at release 1.0. None of them is a target of the specification,
so none stands in ``signoff/pending``.

.. table:: Open items

   ==================================  ===============================================================
   Item                                Reason
   ==================================  ===============================================================
   Operand isolation                   The isolation ahead of the multipliers costs about 1.4 mW at
                                       full load and saves nothing at low load (PRFE power at low
                                       load, section Operand isolation). Removing it is an RTL change
                                       that this release does not make.
   Power at TT only                    The power ratios are measured at TT, the sign-off command's
                                       default corner. They were not measured at SS, where leakage
                                       is higher.
   Scan and reset runs without delays  The scan shift and four-state reset runs use cell models
                                       without delays.
   Typical-only SRAM views             The SRAMs have typical views only, so the timing, power and
                                       drop figures of paths and rails through them are estimates.
   ``busy_qbuf`` mutant                Survives every bench run. A written argument finds its
                                       state unreachable, but one step rests on a bound that no
                                       proof covers (PRFE project checks, section Mutants).
   ==================================  ===============================================================

Contents
========

The release consists of the files below. The GDS, the netlist and the SPEF
are built and not committed.

.. table:: Release contents

   ===================================  =========================================  =========================
   Item                                 Where                                      Built by
   ===================================  =========================================  =========================
   GDS                                  ``build/prfe/final.gds``                   ``make gds``
   LEF abstract                         ``views/prfe.lef``                         ``make views``
   Liberty at SS and FF                 ``views/prfe.ss.lib``, ``prfe.ff.lib``     ``make views``
   Netlist, SPEF at SS and FF           ``build/prfe/views/``                      ``make views``
   Constraints of both modes            ``build/prfe/views/prfe.*.sdc``            ``make views``
   Power reports (full, idle, partial)  ``build/prfe/power/``                      ``make power``
   Specification and notes              ``doc/``
   ===================================  =========================================  =========================

Known limitations
=================

A step of the transmitter's timing inside a segment, that is, without a
gap of FLUSH_CYCLES, is acquired by the timing loop alone, within its lock
time of 300 symbols. The start estimate needs the burst's reference power
to reach START_LEVEL above the noise ahead of the burst. A preamble within
305 slots of a frame cut inside a segment is missed by design (design
review B8). With a detection threshold as low as CORR = 4, one of 200
random stimuli acquired a frame one slot early, on a quantum symbol, in the
model and the RTL alike. The rrc unit's assertion on its input spacing is
not held off until the first reset, so a simulation from a random start
state can fire it at time 0. The DRC deck reads a sample of windows.

Rebuilding
==========

From a clean checkout, with ``build/`` empty or a link to an empty folder,
``make signoff`` builds release 2.0: synthesis, the layout flow to GDS and
views, the project's own checks (floorplan and scan targets, clock
insertion, skew and mean arrival, the view check, the abstract against
release 1.0, power, the unit benches and review cases, the four-state reset
run, the REFUSED case and its damaged copies, the scan shift, the SLVT
share and the formal proofs) and the sign-off command with ``--record``.
``signoff run signoff/prfe.toml --release`` then checks the same build.
Releases 1.2, 1.1 and 1.0 are rebuilt the same way from checkouts of
commits 1851e11, 9969601 and e302da9 (release 1.2's ``make signoff``
builds release 1.1 and then its ECO). ``make ci`` runs the landing checks.
The tools that each step needs are listed in the README and in
``tools/README.rst``.
