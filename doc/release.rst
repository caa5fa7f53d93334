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
a clean checkout of commit 35211fc (run r21), with the hand-off views of
that layout. The RTL is that of commit e47cfb4, with the timing unit's start
line and its power-triggered estimate, and the flow and checks are those of
commit 35211fc. The README gives every target with its measured figure and
the run that made it.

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
is sampled on time, and the lead-in is gone (design review S1 and B1 to
B7). The sync unit's half-symbol cases pass (A1). Every bench run, unit
bench and review test passes, CI runs the unit benches and review tests
against the pending list, and the layout closes at every corner and mode,
with the idle and partial-load ratios, the SLVT share, the clock insertion
delay and skew and the static drop within their limits.

Open
====

The items below are open.

.. table:: Open items

   ================================  ===============================================================
   Item                              Reason
   ================================  ===============================================================
   Die area goal, 25,930 um2         The die is 27,409 um2. The start line and estimate add 3,533
                                     cells and 667 um2, and the required starting utilization of
                                     53% at 1.25:1 then gives the larger outline. Listed in
                                     ``signoff/pending``, so the sign-off command's verdict is
                                     SIGNOFF OPEN (run r21). The release run on the same build
                                     (run r21b, ``--release``) passed 30 checks and failed the
                                     goals check on this item alone (SIGNOFF FAIL).
   Mutant survivors                  Three mutants of the last draw survive, within the bars
                                     (README). One is equivalent under an assumption that is not
                                     proved.
   ================================  ===============================================================

Known limitations
=================

A step of the transmitter's timing inside a segment, that is, without a
gap of FLUSH_CYCLES, is acquired by the timing loop alone, within its lock
time of 300 symbols. The start estimate needs the burst's reference power
to reach START_LEVEL above the noise ahead of the burst. The SRAM figures
of timing, power and static drop rest on typical-only SRAM views and are
estimates. Power is measured at TT only. The scan shift and reset runs have
no cell delays. The DRC deck reads a sample of windows.

Rebuilding
==========

From a clean checkout, with ``build/`` empty or a link to an empty folder,
``make signoff`` runs synthesis, the layout flow to GDS and views, the
project's own checks (floorplan and scan targets, clock insertion and skew,
the view check, power, the four-state reset run, the scan shift and the
SLVT share) and the sign-off command with ``--record``. ``make ci`` runs the
landing checks. The tools that each step needs are listed in the README and
in ``tools/README.rst``.
