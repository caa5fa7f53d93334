..
   ----------------------------------------------------------------------
   runs.rst    Table of the runs of the PRFE block
   ----------------------------------------------------------------------

============
PRFE runs
============

Every run that decided something is listed below, with a record of its own
where one exists. Times are UTC on 2026-12-25. Slacks are in ps at the stage
reached, on extracted parasitics from the routed stage on, and hold is the
worse of SS and FF. Overflow is the global route's, and markers are the
detailed router's final count, fixed supply wires included. Cell area leaves
out SRAMs, taps and fillers.

.. table:: Runs

   =====  =====  ============  =======  =====  ========  ========  =======  ==========  ==================================================
   Run    Time   Stage         WNS      TNS    Hold WNS  Overflow  Markers  Cell area   Commit or note
   =====  =====  ============  =======  =====  ========  ========  =======  ==========  ==================================================
   r01a   19:15  synthesis     n/a      n/a    n/a       n/a       n/a      n/a         17 taps, 70,355 cells, cells per unit only
   r01b   20:01  synthesis     n/a      n/a    n/a       n/a       n/a      n/a         241fcd9, 13 taps, 58,740 cells
   r11    19:42  route         15.3     0      2.2       0         2,144    11,530 um2  64,918 cells; grid V8 and M8 spacing, SRAM pair gap
   r11b   19:52  final, GDS    31.2     0      7.5       0         0        11,556 um2  after the grid fix; SRAM clocks tapped early (r12a)
   r12b   20:06  final, GDS    35.4     0      7.6       0         0        11,623 um2  SRAM clocks on the tree; sign-off slew fails on SE
   r13    20:22  final, GDS    35.3     0      7.5       0         0        11,581 um2  test enables repaired; sign-off slack and slew pass
   r14    20:52  final, GDS    18.1     0      8.9       0         0        10,527 um2  13 taps, 59,150 cells; setup 24.6, hold 9.0; DRC M7.W.2
   r15    21:11  final, GDS    15.9     0      8.8       0         0        10,478 um2  SRAM stacks four cuts wide; setup 25.6, hold 9.1; DRC clean
   r02    20:43  place         34.1     0      -1.8      n/a       n/a      10,267 um2  7285ccc, 13 taps, placed timing for the trial netlist
   r16    22:17  final, GDS    24.7     0      9.5       0         0        10,497 um2  6a816bc, RTL freeze; sign-off 27 passed (r16a), PASS (r16b)
   r17    00:40  final, GDS    20.5     0      7.6       0         0        11,271 um2  ac7c5cd, start line; 62,487 cells; die 27,303 um2
   r18    00:52  final, GDS    21.5     0      6.9       1 edge    0        11,311 um2  e47cfb4, padded table; 63,053 cells; whole sign-off r18a
   r19    01:13  final, GDS    29.5     0      7.2       n/a       0        11,336 um2  AHB and scan port buffers at their pins; one moved back
   r20    01:21  final, GDS    28.1     0      9.0       0         0        11,284 um2  port buffers held FIRM; view check passes; views/ from it
   r21    01:32  signoff       28.1     0      9.0       0         0        11,284 um2  35211fc, make signoff from a clean checkout; SIGNOFF OPEN
   r21b   02:45  release       28.1     0      9.0       0         0        11,284 um2  --release on r21's build; fails on the die area goal alone
   r22    04:37  place         n/a      n/a    n/a       n/a       n/a      n/a         7cdad3e, cut hold; port register 16.7 um from its pin
   r23    04:50  signoff       22.7     0      9.3       1 edge    0        11,338 um2  6646fa1, port cells FIRM; fails only on stale committed views
   r24    06:18  signoff       22.7     0      9.3       1 edge    0        11,338 um2  e302da9, make signoff from a clean checkout; SIGNOFF PASS
   r24b   07:42  release       22.7     0      9.3       1 edge    0        11,338 um2  --release on r24's build; SIGNOFF PASS, 31 checks passed
   r25    09:49  cts           16.5     0      3.4       n/a       n/a      11,205 um2  power split of 1.0, no isolation, trial tree, power price
   r26    10:27  final, GDS    21.1     0      8.3       0         0        11,219 um2  f447ef2, synthesis priced for power; 25.594 mW
   r27    12:34  signoff       21.1     0      8.3       0         0        11,219 um2  9969601, make signoff from a clean checkout; SIGNOFF PASS
   r27b   13:28  release       21.1     0      8.3       0         0        11,219 um2  --release on r27's build; SIGNOFF PASS, 31 checks passed
   r28    15:38  ECO, GDS      20.2     0      8.2       0         0        11,248 um2  release 1.2 ECO on r27's layout; 233 cells added
   r29    17:59  signoff       21.1     0      8.3       0         0        11,219 um2  1851e11, make signoff, 1.1 and ECO 1.2; SIGNOFF PASS both
   r29b   20:18  release       21.1     0      8.3       0         0        11,219 um2  --release of 1.1 on r29's build; SIGNOFF PASS, 31 passed
   r29c   20:55  release       20.2     0      8.2       0         0        11,248 um2  --release of 1.2 on r29's build; SIGNOFF PASS, 32 passed
   r30    23:45  final, GDS    21.1     0      7.1       1 edge    0        11,607 um2  832a73d, 1.2's RTL at 800 ps; sign-off +26.1 / +7.1 ps
   r31    23:48  final         17.1     0      7.5       1 edge    0        11,419 um2  SLVT in synthesis; not taken
   r32    00:06  final, GDS    34.1     0      2.1       1 edge    0        11,445 um2  hold repair of misses, 2 ps; sign-off hold -0.09 ps
   r33    00:33  final, GDS    34.1     0      4.1       1 edge    0        11,452 um2  hold margin 4 ps; sign-off +39.2 / +2.5 ps; views
   r34    01:19  signoff       34.1     0      4.1       1 edge    0        11,452 um2  3362fa5, release 2.0, make signoff; SIGNOFF PASS, 30
   r34b   02:38  release       34.1     0      4.1       1 edge    0        11,452 um2  --release on r34's build; SIGNOFF PASS, 31
   r35    04:49  final, GDS    18.5     0      4.1       3 edges   0        11,650 um2  2.1 working folder; 90 spare clusters; SLVT root
   r36    05:58  metal change  18.5     0      4.1       n/a       0        11,650 um2  on r35's layout; 6 spares, 19 nets, 0 changes
   r37    06:20  signoff       18.5     0      4.1       3 edges   0        11,650 um2  baa4a2e, make signoff; views check fails (1%)
   r38    07:36  signoff       18.5     0      4.1       3 edges   0        11,650 um2  afeb4e5, make signoff; SIGNOFF PASS, 30 passed
   r38b   09:39  release       18.5     0      4.1       3 edges   0        11,650 um2  --release on r38's build; SIGNOFF PASS, 31
   r38c   09:01  metal change  18.5     0      4.1       n/a       0        11,650 um2  b3c114d, metal-signoff; fails record alone (no row)
   r38d   10:24  metal change  18.5     0      4.1       n/a       0        11,650 um2  9b4433e, --record; SIGNOFF PASS prfe-metal, 29
   r39a   12:26  final, GDS    25.8     0      4.1       0         0        11,633 um2  ee33329, derivative's first layout; spare check fails
   r39    13:01  final, GDS    20.5     0      4.0       0         0        11,595 um2  64faf41, derivative with the hclk spare step; its views
   r40    13:30  signoff       18.5     0      4.1       3 edges   0        11,650 um2  54346ff, 2.1, make signoff; SIGNOFF PASS, 30 and 29
   r40b   15:56  release       18.5     0      4.1       3 edges   0        11,650 um2  --release on r40's build; SIGNOFF PASS, 31
   r41    14:37  signoff       20.5     0      4.0       0         0        11,595 um2  8153e89, 2.2, make compact-signoff; SIGNOFF PASS, 30 and 29
   r41b   16:41  release       20.5     0      4.0       0         0        11,595 um2  --release on r41's build; SIGNOFF PASS, 31
   r42a   00:32  final, GDS    16.3     0      4.1       n/a       0        11,613 um2  mends of faults 1, 2 and a first of 3; standard build
   r42b   01:31  final, GDS    32.8     0      4.1       n/a       0        11,801 um2  all three mends; hclk mean +13.5 ps, compact core moved
   r42    02:32  final, GDS    16.7     0      4.1       3 edges   0        11,657 um2  a9df6bf views; trunks set at the tree stage; standard
   r42c   02:32  final, GDS    19.7     0      4.0       3 edges   0        11,658 um2  the same run's compact build, release 2.2's core
   r43    03:14  signoff       23.0     0      1.1       3 edges   0        11,657 um2  8d4612f, 2.3, make signoff; SIGNOFF FAIL on gaps alone
   r43b   04:28  signoff       23.0     0      1.1       3 edges   0        11,657 um2  gatesim, mutants, coverage with their rows; all open
   r44    04:27  signoff       27.3     0      2.0       3 edges   0        11,658 um2  7633c0b, 2.4, sign-off on r42's build; SIGNOFF OPEN
   r45    06:20  signoff       23.0     0      1.1       3 edges   0        11,657 um2  fc5c6ea, 2.3, make signoff, run gaps relocked; SIGNOFF PASS, 30
   r45b   09:05  release       23.0     0      1.1       3 edges   0        11,657 um2  --release on r45's build; SIGNOFF PASS, 31
   r46    07:45  signoff       27.3     0      2.0       3 edges   0        11,658 um2  fc5c6ea, 2.4, make compact-signoff; SIGNOFF PASS, 30
   r46b   10:03  release       27.3     0      2.0       3 edges   0        11,658 um2  --release on r46's build; SIGNOFF PASS, 31
   r47    16:10  signoff       23.0     0      1.1       3 edges   0        11,657 um2  3b72d8b, 2.3, make signoff, case eos_locked; SIGNOFF PASS, 30
   r48    18:00  signoff       27.3     0      2.0       3 edges   0        11,658 um2  3b72d8b, 2.4, make compact-signoff, case eos_locked; SIGNOFF PASS, 30
   r47b   19:14  release       23.0     0      1.1       3 edges   0        11,657 um2  --release on r47's build; SIGNOFF PASS, 31
   r48b   19:49  release       27.3     0      2.0       3 edges   0        11,658 um2  --release on r48's build; SIGNOFF PASS, 31
   =====  =====  ============  =======  =====  ========  ========  =======  ==========  ==================================================

Times of runs r17 and later are UTC on 2026-12-26. Runs r11 to r13 used a
netlist of the RTL before commit e1de15f, at 17 filter taps, and run r14
the working tree of 20:37 at 13 taps. Run r19 is described with r20, and
the overflow of runs r18 and r23 to r24b is one gcell edge one track over
the adjusted capacity, with free tracks, after the extra rounds. Each run
in the table has a record of the same number in this folder, except r11b,
which is described with r11, runs r22 and r23, which share the record
``r22_cut_hold.rst``, and r24b, which is described with r24. Run r02 is the
placement stage alone, and r16 is the frozen RTL through every stage.
Runs r23 to r24b show the figures of the flow's final stage. Run r25
shows the netlist without isolation at the clock tree stage (case B of its
record), and runs r26 to r27b the flow's final stage. Runs r26 and r27
built the same layout, and r27b is described with r27. Runs r28 and
r29c show the ECO's final step, and r29 and r29b release 1.1's final
stage. Runs r29b and r29c are described with r29.

Runs r30 to r34b are release 2.0's, at 800 ps, timed from 23:45 UTC on
2026-12-26 into 2026-12-27; their hold column is the flow timer's worse
corner, and the sign-off command's figures are in the note. Run r31 ran
no GDS. Runs r33 and r34 built the same layout, and r34b is described
with r34. The overflow of runs r30 to r34b is one gcell edge one track
over the adjusted capacity after the extra rounds, as in run r24.

Runs r35 to r38d are release 2.1's, on 2026-12-27. Their WNS and hold
are the flow timer's; the sign-off command gave +24.1 ps of setup at SS
and +2.9 ps of hold at FF on the same layout. Runs r35, r37 and r38
built the same final database, byte for byte, and r38b is described
with r38, r38c and r38d with r38 and r36. The overflow of runs r35 to r38 is three gcell
edges one track over the adjusted capacity after the extra rounds; the
detailed router left no marker. The cell area includes the 219.6 um2 of
spare cells.

Runs r39 to r41b are release 2.2's, the compact derivative, and release
2.1's rebuilt from the scripts that serve both, on 2026-12-27. Runs r39a
and r39 are both described in ``r39_compact_floorplan.rst``, r40b with r40
and r41b with r41. The derivative's hold column is the flow's final
figure read after the parasitics (commit e6579bd); the first layout of
r39a read 0.6 ps before that fix. The sign-off command gave the
derivative +25.6 ps of setup at SS and +1.9 ps of hold at FF. Its global
route had no overflow after the extra rounds, and its cell area includes
208.6 um2 of spare cells (205.4 um2 in r39a). Runs r40 and r40b show
release 2.1's flow figures, equal to run r38's.

Runs r42a to r42c are the layouts of releases 2.3 and 2.4 in the working
folder, timed on 2026-12-28 and described in ``r42_mended_layouts.rst``.
Their WNS and hold are the flow's final figures; the sign-off command's
timing group gave the standard build of r42 +23.0 ps of setup at SS and
+1.1 ps of hold at FF, and the compact build +27.3 and +2.0 ps. The
overflow of r42a and r42b was not read; r42 and r42c end with three gcell
edges one track over the adjusted capacity after the extra rounds.

Runs r43 to r44 are the sign-off runs of releases 2.3 and 2.4, described
in ``r43_releases_2_3_2_4.rst``. Their WNS and hold are the sign-off
command's, setup at SS and hold at FF.

Runs r45 to r46b are the sign-off and release runs of releases 2.3 and
2.4 after run gaps was relocked, described in ``r45_signoff_2_3_2_4.rst``.
Their WNS and hold are the sign-off command's, setup at SS and hold at FF.

Runs r47 to r48b are the sign-off and release runs of releases 2.3 and 2.4 after the
line write mutant's proof was replaced by case eos_locked, described in
``r47_signoff_2_3_2_4.rst``, with the same layouts as runs r45 and r46.
