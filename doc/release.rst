..
   ----------------------------------------------------------------------
   release.rst    PRFE release 1.0
   ----------------------------------------------------------------------

=======================
PRFE release 1.0
=======================

.. sectnum::

Release
=======

Release 1.0 of the PRFE block is the layout that ``make signoff`` built from
a clean checkout of commit e302da9 (run r24), with the hand-off views of
that layout. The sign-off command gave SIGNOFF PASS in that run and in its
release run on the same build (run r24b, ``--release``), every project
check passed, and ``signoff/pending`` holds no row. The README gives every
target with its measured figure and the run that made it.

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

Closed
======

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

Open
====

The items below are open. None of them is a target of the specification,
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
``make signoff`` runs synthesis, the layout flow to GDS and views, the
project's own checks (floorplan and scan targets, clock insertion and skew,
the view check, power, the four-state reset run, the scan shift, the SLVT
share and the formal mutant proofs) and the sign-off command with
``--record``. ``signoff run signoff/prfe.toml --release`` then checks the
same build as a release. ``make ci`` runs the landing checks. The tools
that each step needs are listed in the README and in ``tools/README.rst``.
