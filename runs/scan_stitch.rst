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
