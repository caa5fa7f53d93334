..
   ----------------------------------------------------------------------
   r37_release_views.rst    First release run of 2.1, failed on views
   ----------------------------------------------------------------------

==================================================
Run r37: first release run of 2.1, failed on views
==================================================

Run r37 was ``make signoff`` as one call from a clean clone of commit
baa4a2e, with ``build/`` empty, the lock folder beside the clone and no
home set, from 06:20 to 07:34 UTC on 2026-12-27. An earlier start on
commit 4c9a6f4 was stopped in synthesis, because the committed views
were still release 2.0's and the sign-off command's rebuilt check would
have failed on them; commit baa4a2e holds release 2.1's.

The build gave the same final DEF as run r35's last build in the working
folder, byte for byte. Every project check passed but one, and the
sign-off command passed every check but one:

.. code-block:: text

   views FAIL: missing flat timing build/prfe/views_check/flat_ss.txt
   Error: flat_ports.tcl, 40 flat_ports: 1488 drivers have no parasitics in build/prfe/views/prfe.ss.spef
   ERROR faults       16 of 17 items passed, 656 s
           error view_pin_moved: the command fails without the fault: Error: flat_ports.tcl, 40 flat_ports: 1488 drivers have no parasitics ...
   SIGNOFF FAIL prfe (not signed off): 29 passed; failed: faults; not applicable: frozen, antenna, levels, record

The view check's flat timing allowed at most 1% of the nets without
parasitics. The 1,488 bare drivers of release 2.1 are the open outputs of
the spare gates and of the revision ties, which drive no wire. The power
check had the same rule and had been changed before this run; the view
check had not been run on release 2.1 in the working folder. Both now
fail on a loaded driver without parasitics only (commit afeb4e5), and
``make check-views`` passes on the same views. The fault that moves a
pin in the LEF calls that check, so it failed with it.

The figures of the run were those of the release (run r38), which
repeated the build. The other checks passed: lock, size, placement,
structure, design, equivalence, grid, coverage, parasitics, electrical,
slack, corners, bench, crossings, LVS, power, exceptions, constrained,
clocks, SDC, macros, gate-level runs, routing, DRC, drop, mutants, the
check against the RTL, goals, and the three new faults (spare cluster
removed, revision pair folded, scan enable tied).
