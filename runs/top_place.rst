=============================================
Top placement: shift enable and spine density
=============================================

The first placement of ``amu_top`` missed the slow corner by 90.2 ps (TNS
-971.4 ps). Besides the spine's own paths, every bank ``scan_en`` pin failed
(banks 1, 0 and 2 by 58.4, 55.2 and 17.8 ps). On the spine netlist before it,
the port reached ``u_bank0`` at 803.6 ps through ten repair buffers, which also
fed the spine's ``SE`` pins, against 735.6 ps required by the bank view
(276.1 ps of setup at its pin)::

     1    1.4   14.9    4.9  424.9 v scan_en (in)
     1    9.1   20.6   25.5  450.3 v rebuffer12568/Y (BUFx6f_ASAP7_75t_L)
     ...
     5   11.2   25.1   38.7  795.6 v rebuffer12717/Y (BUFx6f_ASAP7_75t_L)
                34.1    8.1  803.6 v u_bank0/scan_en (amu_bank)

The chain ran 449 um for a distance of 256 um. The pin now enters the hub's west
edge level with the axis of band B, and the scan stage gives the four bank pins
a route of their own: a root buffer beside the pin, ``BUFx12f`` repeaters at
most 150 um apart, placed and fixed by query, and a junction between the two
pins of each mirrored pair. The route crosses bank 1 on M7, and the router's
place hook keeps its nets on M6 and M7. The bank pins then had 144.2 and
167.1 ps of slack (arrival 596 and 574 ps, within the 680 ps budget).

Cut off from the bank pins, the spine's ``SE`` tree was rebuilt by repair
alone, thirteen levels deep and wandering over the hub (``SE`` at 959 ps, 29 ps
late). After the first global placement the 25,000 loads are now shared out to
a driver in each 50 um tile, placed among them. ``SE`` then had 49 ps to spare
and the placement missed by 17.0 ps, on ``rsp_ready`` into the side buffer's use
count alone.

With the spine of "Shorten the spine's long paths" the same flow missed by
56.2 ps, on paths that cross the trunk within a cycle, for example from
``u_answer.answer_op[2]`` to ``u_egress.g_lane[3].stored[28]``: 354 ps of
logic, 410 ps of buffers and 183 ps of wire over 528 um, for 136 um between its
ends. At a placement density of 0.5 the spine's cells spread over the whole
hub, trunk and bands. Three placements were made at each density with
different placer seeds, only to judge the setting; the flow keeps the default
seed.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Density
     - WNS (ps)
     - TNS (ps)
     - Die above 100% of routing
   * - 0.5
     - -56.2, -45.5, -72.1
     - -882, -125, -765
     - 2.1 to 2.4%
   * - 0.65
     - -44.3, -30.3, -75.2
     - -288, -49, -229
     - 2.1 to 2.5%
   * - 0.75
     - +23.7, +28.3, +29.7
     - 0, 0, 0
     - 1.1 to 2.7%

The flow now places the top at 0.75. Its run has no failing endpoint, 30,805
buffers (32,590 to 32,978 at 0.5), 16.4% of the routing used and no overflow in the
estimate; the tightest spot, at the foot of the trunk, is at 119% as before.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Endpoint
     - First run
     - Same netlist, fixed
     - Current spine
   * - ``u_bank0/scan_en``
     - -55.2
     - +167.1
     - +167.1
   * - ``u_bank2/scan_en``
     - -17.8
     - +144.2
     - +144.2
   * - Worst spine ``SE``
     - +20.9
     - +49.3
     - +62.9
   * - WNS, whole top
     - -90.2
     - -17.0
     - +23.7

These did not help and were dropped: tile drivers for every net of 128 pins or
more (-99 to -115 ps), the invalidation pins gathered at the foot of the notch
(-61.1 ps, with the side buffer's control still at the top of the trunk),
higher placer effort (-56.4 ps), a higher area price for repair (-142.4 ps) and,
on the earlier spine, repair with pin swaps (-40.6 against -17.0 ps).

Not checked here: hold, which is timed with ideal clocks at this stage (the
request inputs show -3.5 ps for the tree stage to mend), routing of the top,
and flat timing with both levels extracted.
