=====================
Top: tree and routing
=====================

The top reads the bank's hand-off views of the routed bank (``make
bank-handoff``), one corner per session. Their clock tree paths give the bank's
own insertion delay, 136 to 165 ps at the slow corner, and the top's tree
reaches each bank clock pin that much ahead of the spine's flops. Figures are
the flow's own timer (slow corner setup, fast and slow hold, estimated wires up
to global routing and extracted wires after), unless a line names flat timing.

First global route
==================

The first whole top, on the floorplan of the placed top (band B 48 um, trunk
40 um, placement density 0.75), met setup at the tree (+10.8 ps) and failed at
global routing:

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 16 20

   * - Run
     - WNS (ps)
     - Hold (ps)
     - Overflow
     - Cells added at global route
   * - As placed, the router's noise cures on
     - -139.7
     - -22.6
     - 25,804
     - 31,413 buffers, 2,978 hold buffers
   * - Noise cures off, tree skew bounded to 50 ps
     - -119.5
     - +0.8
     - 10,929
     - 275 buffers, 8,209 hold buffers
   * - Same, placement density 0.55
     - -187.0
     -
     - 3,340
     -
   * - Same, placement density 0.45
     - -195.1
     -
     - 8,435
     -
   * - Band B 64 um, trunk 48 um
     - +35.4
     - -3.0
     - 1,447
     - 84 buffers, 6,871 hold buffers
   * - Band B mouth kept free of cells (48 um, 40 um)
     - -177.7
     - -12.5
     - 241
     - 8,192 hold buffers
   * - Both, hold margins 5 ps
     - +3.2
     - -0.1
     - 259
     - 6,019 hold buffers

Overflow is the global router's total over the derated capacity (a quarter of
each layer kept in hand). The router's repair at first buffered every net over
a bank or into its pins against coupling from the bank's wires (``RSZ-9972``,
26,092 nets), which no limit asks for. Turning that off (see the tools' README)
removed the buffers but not the congestion, which sat in one place:

::

    x 156..228 um, y 84..156 um: the trunk beside bank 1's south-east corner
    and the first 30 um of band B, up to 150% of the tracks

Every wire to banks 2 and 3 enters band B there, on M2, M4 and M6, and the
placer had packed the mouth with spine cells, whose pins take M2 and M3. A lower
density spread the cells but did not relieve the mouth, and setup got worse.
Widening band B to 64 um and the trunk to 48 um, and keeping the placer out of
the first 32 um of band B, left about 300 single tracks over the derated
capacity and no gcell edge short of tracks. The top's detailed routing starts
with up to 800 such tracks (``flow/settings/amu_top_route.tcl``).

Detailed routing
================

The first detailed routes left 104 and then 16 violations, none of them in the
signal routing:

- M8 and M9 straps of 1.6 um, 0.8 um apart. The rule asks 1.0 um beside straps
  over 1.0 um wide with runs over 1.8 um. The mesh spacing is now 1.2 um.
- The invalidation pins on the notch's edge. The router takes the notch as a
  wide obstruction, which asks 72 nm, so each pin now stops two track pitches
  short of the edge, at the layer's own width.

After those, detailed routing ends with 0 violations. The routed clock wires
moved arrivals by a few picoseconds, which left the ingress inputs short of hold
at the fast corner (-4.5 ps). A hold ECO on the extracted routed database
(``flow/top/eco.tcl``) repairs hold only, and reroutes the nets whose pins were
added or moved.

.. list-table:: Final run, commit 7bd6d9a (ports buffered)
   :header-rows: 1
   :widths: 22 12 12 12 12 14 16

   * - Stage
     - WNS (ps)
     - Hold (ps)
     - Cells
     - Buffers
     - Area (um2)
     - Other
   * - Placement
     - +20.8
     -
     - 81,171
     - 24,056
     - 15,053
     - overflow 0 (estimate), 2,433 port buffers
   * - Clock tree
     - +14.8
     - +7.9
     - 100,530
     - 43,428
     - 16,819
     - 17,128 hold buffers
   * - Global route
     - +17.3
     - +2.3
     - 107,080
     - 49,971
     - 17,449
     - overflow 507, no gcell edge short
   * - Detailed route
     - +40.7
     - +0.2
     - 107,080
     - 49,971
     - 17,449
     - 0 violations
   * - Hold ECO
     - +40.7
     - +9.8
     - 113,169
     - 56,060
     - 17,924
     - 6,089 hold buffers, 12,102 nets rerouted, 0 violations
   * - Fill
     - +40.7
     - +9.8
     -
     -
     -
     - 0 violations

Three runs came before it. At c4ba25a, with bank 1 off the row grid, the fill
stage ended at +24.6 ps and +5.1 ps (hold -4.5 ps before the ECO). At 10f40ea,
with every bank on whole rows, it ended at +25.4 ps and +8.8 ps, but the
project's drop measurement read 2.40% on VDD and 2.43% on VSS at the hub's top
rows, against 1.5%. M6 reached the M8 and M9 mesh only by stacked vias, and
only where no M8 strap of the other supply was in the way: 40 stacks a net fed
the upper 65 um of the hub. M7 straps of 0.544 um every 10.8 um over the spine
(not over the banks) now join M6 to M8, and the drop fell to 0.583% on VDD and
0.635% on VSS (``make measure-ir-top``, 232.5 mW). At 54ad306 the fill stage ended
at +24.3 ps and +8.6 ps; the sign-off then found 66 top ports that met logic
with no buffer, and placement now buffers every port after stitching, as the
bank's does. The cell counts of the last two
rows include the decap cells. The die is 384.642 x 389.340 um less the
128.088 x 129.860 um notch, and the core is 55.9% used with the banks counted.

Hold buffers are 29,200 of the top's cells. Most sit on the scan hops between
neighbouring flops (QN to SI), which the 8 ps of hold uncertainty and 5% OCV
leave a few picoseconds short at the fast corner, and on the ingress inputs,
whose minimum input delay is 0 at the mean clock arrival while the ingress flops
are clocked some 30 ps after that arrival.

``make measure-hold`` counts where the hold buffers end, on the final netlists
that ``make signoff`` rebuilt at 14ac41b (the layout of 8625555):

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - amu_top
     - amu_bank
   * - Hold buffers
     - 29,915
     - 2,396
   * - On chains that end at a scan input (SI)
     - 25,103
     - 40
   * - On chains that end at a flop's D pin
     - 4,282
     - 584
   * - Scan hops within one leaf net of the tree, and their buffers
     - 2,257, none
     - 1,528, none
   * - Scan hops between leaf nets, and their buffers
     - 21,737, 25,170
     - 658, 34

At the top, nine scan hops in ten join flops on different leaf nets, and such
a hop needs 1.16 hold buffers on average, while a hop within a leaf needs
none. Two trial layouts in a scratch build tested ways to spend fewer buffers,
each from the placement of 8625555, and neither is adopted:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure
     - 8625555
     - Scan reordered by leaf net after the tree
     - Delay cells (HB1xp67 to HB4xp67) free for hold repair
   * - Scan hops between leaf nets
     - 22,582
     - 2,828
     - 22,582
   * - Scan wire (hop length)
     - 53 mm
     - 135 mm
     - 53 mm
   * - Cells after the tree
     - 99,497
     - 86,905 (first reorder)
     - 96,622
   * - Cells at global route
     - 107,031
     - 92,358
     - 106,164
   * - Setup at global route (SS)
     - -31.2 ps
     - -165.3 ps
     - -115.9 ps
   * - Overflow at global route
     - 369
     - 1,274 (limit 800)
     - 312
   * - After the hold ECO: setup, hold, cells
     - +12.5 ps, +6.1 ps, 113,189
     - not routed
     - +5.5 ps, +9.0 ps, 111,623

The reorder kept each chain's flops and ports and, after the tree was built,
visited the flops of each leaf net together: leaves in the placed order of
their middle flops, and the flops of a leaf by nearest neighbour. It removed
seven in eight hops between leaves, but the flops of one leaf share their area
with those of other leaves, so the scan wire grew 2.5 times. A first version,
which kept the placed order within a leaf, grew it 3.5 times (4,020 overflow).
The global route then overflowed and its worst path, from a lane's credit
count to a band register, ran through a 39 fF detour at 512 ps of slew.

With the delay cells free, hold repair took HB1xp67 for 24,130 of 28,408
buffers, the smallest of them, so the count fell by 5% and the area of the
top's cells by 4% (17,251 against 17,949 um2). Setup at global route was
84.7 ps worse and 7.0 ps worse after the hold ECO, so the layout keeps the
platform's list of cells. No sign-off check was run on either trial.

Flat timing
===========

``make timing-flat`` reads the routed top's netlist and parasitics with the
bank's routed netlist and parasitics at each of the four instance paths, one
corner per session (layout of 7bd6d9a):

.. list-table::
   :header-rows: 1
   :widths: 16 16 16 52

   * - Corner
     - Setup (ps)
     - Hold (ps)
     - Across the bank edge
   * - Slow
     - +42.5
     - +32.6
     - setup into the banks +73.2 to +117.0, out of them +64.7 to +147.6
   * - Fast
     - +262.2
     - +9.8
     - hold out of the banks from +36.2, inside them +12.6

The worst setup path at the slow corner now lies inside the banks, the same
+42.5 ps in all four. The spine's flops are clocked at 424.7 ps on average,
with 67 ps between the earliest and the latest, and the bank flops 6.5 to
9.1 ps before that mean (``make timing-clock``). The bank's port budgets assume
30 ps between a band register and the bank's mean arrival, which holds.

The project's drop measurement on this layout gives 0.635% on VDD and 0.671% on
VSS at 233.0 mW, 1.305% and 1.372% with the bank's own drop, against 1.5% and
3% (``make measure-ir-top``).
