======================================
Scan chains that follow the clock tree
======================================

Release 1.0's top had 26,226 hold buffers in 112,081 cells. This record breaks
them down by the kind of path they serve, gives the cause, and follows the
stitch that replaced the strips of release 1.0.

Where the hold buffers are
==========================

``make measure-hold`` was run on the release 1.0 layout (``make signoff`` at
95b9c2e, final database). It traces each scan flop's ``SI`` back through
buffers and inverters to the flop before it, classes the hop by where the two
clock paths part, and counts the hold buffers on the way. It then takes every
hold buffer out, estimates the wires from placement and times each hop at the
fast corner as the repair found it. Skew is the nominal difference of the two
clock arrivals, with the derates set to 1. The OCV column is the rest of the
early/late spread between the two clock paths after the common-path credit,
that is the 5% derate of both paths below the point where they part, and the
difference between early and late slews. Slack includes the 8 ps hold
uncertainty and the flop's hold time.

.. list-table:: amu_top, release 1.0 (95b9c2e), fast corner before repair
   :header-rows: 1
   :widths: 20 9 9 13 8 13 13 15

   * - Hop or path
     - Hops or pins
     - Hold buffers
     - Slack, median and tenth (ps)
     - Below 0 ps
     - Skew, median and ninetieth (ps)
     - OCV, median and ninetieth (ps)
     - Clock buffers below the common point (median)
   * - Within one leaf net
     - 9,517
     - 0
     - 25.6, 21.9
     - 0
     - 0.0, 0.3
     - 0.2, 0.6
     - 0
   * - Leaves of one gate's subtree
     - 96
     - 4
     - 21.6, 15.9
     - 0
     - 0.3, 3.8
     - 4.0, 6.7
     - 2
   * - Leaves of the ungated tree
     - 827
     - 88
     - 26.5, 17.2
     - 1
     - 0.0, 2.0
     - 5.0, 12.2
     - 2
   * - Gated and ungated flops
     - 785
     - 912
     - 11.3, 1.6
     - 49
     - 0.2, 5.9
     - 18.9, 25.0
     - 13
   * - Two clock gates
     - 14,072
     - 20,140
     - 8.1, -0.6
     - 1,662
     - 0.0, 5.5
     - 18.8, 23.7
     - 12
   * - From a scan input port
     - 16
     - 20
     - -167.4, -212.8
     - 16
     - 
     - 
     - 
   * - To the scan output ports and through to the banks
     - 
     - 4
     - 
     - 
     - 
     - 
     - 
   * - Functional pins
     - 1,610
     - 5,058
     - -233.6, -242.8
     - 1,286
     - 
     - 
     - 

Of the 21,164 hold buffers on scan hops, 20,140 sit on hops between flops of two
different clock gates, and 912 more between a gated and an ungated flop. Skew
is not the cause: the tree is balanced and the median skew of every class is
under 0.5 ps. The cause is the derate. Two flops behind different gates share
their clock path only down to the root tree, about twelve buffers above the
leaves, and the 5% derate of both paths below that point costs 18.8 ps at the
median. A scan hop's own delay at the fast corner leaves a median slack of
8.1 ps against that, and the flow repairs to a margin of 5 ps at the tree and
7 ps in the routed ECO, so most such hops take one or two buffers. Within one
gate's subtree the paths part two buffers above the leaves, the derate costs
about 4 ps, and 4 of 96 hops needed a buffer. Within one leaf net nothing is
needed.

The strips of release 1.0 made 14,072 hops between gates, because the
registers of the 72 gates lie side by side and a chain that follows location
changes gate at almost every flop. The functional pins, mostly ports and the
banks' band pins, are outside this work.

The bank was measured the same way: 59 of its 2,383 hold buffers sit on scan
hops, against 18,096 cells, so its chains stay as they are.

.. list-table:: amu_bank, release 1.0 (95b9c2e), fast corner before repair
   :header-rows: 1
   :widths: 30 14 14 21 21

   * - Hop or path
     - Hops or pins
     - Hold buffers
     - Slack, median and tenth (ps)
     - OCV, median (ps)
   * - Within one leaf net
     - 1,560
     - 0
     - 29.4, 24.7
     - 0.2
   * - Leaves of one gate's subtree
     - 77
     - 3
     - 24.7, 19.2
     - 5.0
   * - Leaves of the ungated tree
     - 495
     - 17
     - 26.2, 18.7
     - 4.6
   * - Gated and ungated flops
     - 92
     - 32
     - 21.2, 11.1
     - 11.6
   * - Two clock gates
     - 1
     - 0
     - 15.7, 15.7
     - 11.1
   * - From a scan input port
     - 4
     - 7
     - -108.0, -116.7
     - 
   * - Functional pins
     - 1,098
     - 2,324
     - -1.4, -113.7
     - 

Trials
======

Each trial rebuilt the top from the same netlist and the same bank, at 8
threads, and was judged at global route and after the routed ECO against the
layout of 95b9c2e. Hold buffers on scan hops and scan wire come from ``make
measure-hold``: the scan wire is the sum of the Manhattan distances between the
flops of each hop. The scan section of the specification was rewritten and
reviewed before the first trial (``doc/design_review.rst``, review of the scan
stitch).

.. list-table:: amu_top, flow's timer (SS setup, SS and FF hold)
   :header-rows: 1
   :widths: 22 8 8 8 8 10 9 9 9

   * - Stitch
     - Global route WNS (ps)
     - Overflow
     - ECO setup (ps)
     - ECO hold (ps)
     - Cells
     - Hold buffers
     - On scan hops
     - Scan wire (mm)
   * - 95b9c2e: strips by location, then tiles of 3 um by leaf net
     - -12.3
     - 347
     - +13.4
     - +11.5
     - 112,081
     - 26,226
     - 21,164
     - 62.3
   * - T1: whole gates, flops nearest first, leaves by centre
     - -83.9
     - 632
     - +14.2
     - +13.7
     - 93,249
     - 6,315
     - 205
     - 108.9
   * - T2: T1, the next leaf by its nearest flop, 2-opt in each leaf
     - -59.0
     - 569
     - +16.2
     - +13.8
     - 90,957
     - 5,801
     - 195
     - 101.7
   * - T3: T2, the leaves in a 2-opt path, each left towards the next
     - -118.3
     - 500
     - +10.5
     - +13.2
     - 91,607
     - 6,117
     - 205
     - 98.7
   * - T4: T2 with gates cut into tiles of 20 um (adopted, e4f1ea9)
     - +17.2
     - 326
     - +25.8
     - +12.4
     - 93,744
     - 7,750
     - 3,049
     - 74.2

T1 kept almost every hop inside one gate's subtree: 23,270 hops on one leaf net,
1,505 between leaves of one gate and 64 between two gates, with 205 hold
buffers on all scan hops. It missed the scan wire by far. Its long hops (356 of
over 30 um, 22.1 mm together) came from leaves entered by their centre, and
its hops within a leaf net averaged 3.3 um, because the flops behind one gate
are spread over a queue whose entries lie interleaved bit by bit. The review
had estimated 138.8 mm for whole gates on release 1.0's placement, and a lower
bound of 86.6 mm for any order, so ordering alone could not reach the 77.9 mm
allowed. T2 chose the next leaf by its nearest flop and shortened each leaf's
path by 2-opt, which gave 101.7 mm. T3 ordered the leaves themselves and left
each towards the next: 98.7 mm, but its ECO ended 5.7 ps worse in setup and
its global route 59 ps worse, so it was not kept.

Global route was worse in T1 to T3 than at 95b9c2e (up to -118.3 ps and overflow
632). In T1 the worst path ran from an ungated band register, which the tree
reached 52 ps later than the side-buffer entry that captured it. The routed ECO
recovered all three.

T4 cut each gate's flops into segments of 20 um tiles. A chain then changes
gate at 9.3% of its hops (2,347 in the placed design), each taking about 1.2
hold buffers (2,848 on 2,312 hops between two gates after routing), and the
scan wire fell to 74.2 mm, 1.19 times that of 95b9c2e. The placement moved
with the chains: global route came out at +17.2 ps with overflow 326, both
better than at 95b9c2e. Every target of the work is met on this layout, and it
was adopted.

.. list-table:: amu_top, T4, fast corner before repair
   :header-rows: 1
   :widths: 30 14 14 21 21

   * - Hop or path
     - Hops or pins
     - Hold buffers
     - Slack, median and tenth (ps)
     - OCV, median (ps)
   * - Within one leaf net
     - 20,824
     - 0
     - 25.6, 22.1
     - 0.3
   * - Leaves of one gate's subtree
     - 1,772
     - 122
     - 23.7, 16.5
     - 4.2
   * - Leaves of the ungated tree
     - 354
     - 43
     - 26.6, 16.3
     - 4.0
   * - Gated and ungated flops
     - 35
     - 29
     - 18.2, 3.9
     - 18.7
   * - Two clock gates
     - 2,312
     - 2,848
     - 10.7, 1.6
     - 17.8
   * - From a scan input port
     - 16
     - 7
     - -139.0, -189.1
     - 
   * - Functional pins
     - 1,657
     - 4,698
     - -237.1, -245.7
     - 

No lockup latch was used. T4 has 2,347 hops between gates, and each takes about
1.2 hold buffers. A latch would save 0.2 cells on each, and add a cell class,
clocked on the falling edge, to the shift simulation, equivalence and timing
in both modes.

The order of the segments does not keep a chain's ends near its scan ports,
as the review found. From each scan input port to its chain's first flop, T4
has 415 um at most and 3.67 mm over the 16 chains (229 um and 2.39 mm at
95b9c2e), and from each last flop to its scan output port 349 um and 3.29 mm
(330 um and 2.95 mm), measured between pin and flop in the final DEF. These
paths are timed by the sign-off in both modes, and not counted in the scan
wire above.

Release 1.1
===========

``make signoff`` from a clean clone of ea51a0a rebuilt T4's layout bit for bit
(top final DEF MD5 08684c32e7656a5c00d44f1d3607ec5f), and ``make
measure-hold`` on it gave T4's figures above. The targets of this work,
measured on that layout:

.. list-table:: amu_top, release 1.0 (95b9c2e) and release 1.1 (ea51a0a)
   :header-rows: 1
   :widths: 34 22 16 16 12

   * - Target
     - Limit
     - Release 1.0
     - Release 1.1
     - Met
   * - Hold buffers on scan hops
     - at most 5,000
     - 21,164
     - 3,049
     - yes
   * - All hold buffers
     - at most 10,500
     - 26,226
     - 7,750
     - yes
   * - Cells after the ECO
     - at most 97,000
     - 112,081
     - 93,744
     - yes
   * - Scan wire
     - at most 77.9 mm (1.25 times)
     - 62.3 mm
     - 74.2 mm (1.19 times)
     - yes
   * - Longest chain
     - at most 1,800 flops
     - 1,583
     - 1,583
     - yes
   * - Sign-off setup at SS, hold at FF
     - at least +11.7 ps, +10.6 ps
     - +11.7 ps, +10.6 ps
     - +29.9 ps, +12.0 ps
     - yes
   * - Flat setup at SS, hold at FF
     - at least +15.5 ps, +9.9 ps
     - +15.5 ps, +9.9 ps
     - +33.1 ps, +9.9 ps
     - yes
   * - The top's own power at TT (``power_mw`` less the four banks' 264.72 mW)
     - reported
     - 32.05 mW
     - 31.51 mW
     -

The hold buffers counted here are the cells that the hold repair names, from
the final netlist; ``make measure-hold`` counts 21,164 on scan hops at 95b9c2e
where it follows the scan input back through inverters as well as buffers, and
21,126 where it follows buffers alone. The flat hold at FF lies inside each
bank, which did not change, so it stays at +9.9 ps.

The power saved is small. The hold buffers removed were on scan hops, which
toggle in the functional workload only where the flop before them does, and
the top's switching power fell from 15.07 to 14.75 mW and its clock power from
5.11 to 4.99 mW (the sign-off's power check at TT in both releases).
