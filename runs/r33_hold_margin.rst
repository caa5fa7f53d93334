..
   ----------------------------------------------------------------------
   r33_hold_margin.rst    Hold repair of misses with the derived 4 ps margin
   ----------------------------------------------------------------------

===================================================
Run r33: the derived hold margin, and views of 2.0
===================================================

Run r33 rebuilt the layout with the hold margin of the routed block at
4 ps (run r32's derivation), the repairs still limited to the ends under
their margin, on 2026-12-27 from 00:33 to 01:15 UTC. The stages ran twice
with equal figures, because the scripts were moved into the tool call of
``tools/hold_repair.tcl`` during the run; the second pass made the views,
the power runs and the sign-off command's timing group. It decided the
flow of release 2.0: its views are committed from it, and the clock check
takes its mean clock arrivals.

.. table:: r33 against r30 and r32

   =======================================  ==========  ==========  ==========
   Figure                                   r30         r32         r33
   =======================================  ==========  ==========  ==========
   Hold buffers at the clock tree           769         429         429
   Hold buffers on global routes            1,231       91          91
   Hold buffers after detailed routing      1,142       70          170
   Final cells                              73,428      70,876      70,976
   Final cell area um2 (flow)               11,607.1    11,444.7    11,452.1
   Flow setup WNS, final                    +21.1       +34.1       +34.1
   Flow hold, worse corner, final           +7.1        +2.1        +4.1
   Sign-off setup, SS                       +26.1       +39.2       +39.2
   Sign-off hold, FF                        +7.1        -0.09       +2.5
   SLVT share, final                        5.2%        10.9%       10.9%
   Full-load power mW                       28.820      29.068      29.073
   Idle, share of full load                 1.81%       2.00%       2.00%
   Partial load, share of full load         29.27%      29.36%      29.36%
   =======================================  ==========  ==========  ==========

Release 1.1 had 1,111 hold buffers after detailed routing and release 1.0
had 293. Sign-off's hold at FF came out 1.6 ps under the flow's, inside the
3.5 ps that the margin allows for.

Clock tree (own clock check on the views): ``sclk`` insertion 242.5 to
270.1 ps and skew 27.6 ps at SS, 144.4 to 165.9 ps and 21.5 ps at FF;
``hclk`` 88.2 to 95.3 ps at SS and 50.9 to 55.6 ps at FF. The mean arrival
at the flip-flops is 256.5 ps (``sclk``) and 90.9 ps (``hclk``) at SS, 155.0
and 52.7 ps at FF, against release 1.0's 258.0, 78.7, 157.9 and 45.5 ps:
``hclk`` moved by +12.2 ps at SS, beyond the 8 ps window of the earlier
releases, which release 2.0 may do. The clock check now holds the layout
to r33's means, and the integration notes give them. The leaf fault of the
clock check needed a factor of 600 on this layout (200 gave 50.3 ps of
skew).

The views (LEF, Liberty at SS and FF) were committed from r33 (commit
44345c2); the LEF keeps release 1.0's outline and pins, and the view check
passed.
