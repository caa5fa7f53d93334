..
   ----------------------------------------------------------------------
   r18_padded_table.rst    Start line RTL with the padded table
   ----------------------------------------------------------------------

==================================================
Run r18: start line RTL with the padded table, GDS
==================================================

The RTL of commit e47cfb4, which pads the start estimate's arctangent table
(run r17), was synthesized and built with ``make synth``, then ``make gds
views`` at 8 threads. Synthesis mapped the padded table differently, so the
cell counts below differ from r17's by about 600 cells over all units.

.. table:: Synthesized cells per unit (runs r16 and r18)

   ==========  ========  ========  ========  ==============  ==============
   Unit        r16       r18       Change    Flops, r18      Area, r18
   ==========  ========  ========  ========  ==============  ==============
   u_ddc       5,823     5,805     -18       751             795.5 um2
   u_rrc       12,366    12,410    +44       1,614           1,818.7 um2
   u_timing    11,066    14,599    +3,533    3,029           2,288.5 um2
   u_sync      14,920    14,945    +25       4,201           2,527.5 um2
   u_phase     9,933     10,034    +101      2,516           3,056.1 um2
   u_qbuf      671       671       0         269             1,483.8 um2
   u_derot     1,781     1,774     -7        554             290.0 um2
   u_regs      2,769     2,747     -22       828             425.2 um2
   u_clkctl    30        27        -3        5               4.7 um2
   top         39        41        +2        0               3.1 um2
   Total       59,392    63,053    +3,661    13,767          12,693.0 um2
   ==========  ========  ========  ========  ==============  ==============

At 53% and 1.25:1 the floorplan sized the core at 180.252 x 144.180 um and
the die at 184.572 x 148.500 um, 27,409 um2 against the goal of 25,930 um2.
The goal is listed in ``signoff/pending``.

.. table:: Stage figures (run r18)

   ==================  ========  =====  ========  =======  ===========
   Stage               sclk WNS  TNS    Hold WNS  Markers  Cell area
   ==================  ========  =====  ========  =======  ===========
   place               27.7 ps   0      -4.4 ps   n/a      11,076 um2
   cts                 15.5 ps   0      1.1 ps    n/a      11,206 um2
   grt, before repair  10.9 ps   0      -4.5 ps   n/a      11,206 um2
   grt                 15.4 ps   0      6.4 ps    n/a      11,290 um2
   route               21.5 ps   0      6.7 ps    0        11,290 um2
   final, after ECO    21.5 ps   0      6.9 ps    0        11,311 um2
   ==================  ========  =====  ========  =======  ===========

The final netlist has 66,332 cells, 6.4% of them SLVT, at 54.5%
utilization. Global routing used 16.5% of the tracks. After its extra
rounds one gcell edge on M6 stayed one track over the adjusted capacity,
with free tracks left, and detailed routing ended with no marker.

.. code-block:: text

   [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   M3              836260        178211           21.31%             0 /  0 /  0
   M4              631902        140333           22.21%             0 /  0 /  0
   M6              449083         76177           16.96%             1 /  0 /  1
   Total          3577392        589185           16.47%             1 /  0 /  1

``make worst-paths`` times the final views at SS with the SPEF. The five
worst ``sclk`` setup paths are the matched filter's multiply-accumulate
from a coefficient register and the downconverter's mixer into its
decimator, as before the change. Levels count the cells after the
launching register.

.. code-block:: text

   slack  levels  startpoint                                  endpoint
   21.8   18      u_regs.u_sample.coef_q[5][9]                u_rrc.g_tap[5].u_tap.partial_high[16]
   22.7   15      u_ddc.u_mixer_q1.product[1]                 u_ddc.u_cic_q.early_next[26]
   23.3   17      u_regs.u_sample.coef_q[3][1]                u_rrc.g_tap[3].u_tap.partial_low[23]
   24.0   20      u_regs.u_sample.coef_q[12][2]               u_rrc.g_tap[12].u_tap.partial_low[23]
   24.6   19      u_ddc.u_mixer_i0.product[1]                 u_ddc.u_cic_i.early_current[19]

No path of the start line or the estimate is among them. The flow was
then run whole through the sign-off command on this database (run r18a).
