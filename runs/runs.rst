====
Runs
====

Each row is one run of the flow. Slack is at the slow corner (SS, 0.63 V,
100 C), hold at the fast and slow corners together, both from the flow's own
timer: estimated wires up to global routing, extracted wires after detailed
routing. Area is standard-cell area without taps. The records named in the last
column give the paths and the reasons.

.. list-table::
   :header-rows: 1
   :widths: 9 20 10 8 9 7 8 6 9 14

   * - Level
     - Netlist and flow
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - amu_top
     - Spine before "Shorten the spine's long paths", flow as first written
     - Placement
     - -90.2
     - -971.4
     -
     - 0
     -
     - 16,092
     - `top_place <top_place.rst>`_
   * - amu_top
     - Same netlist, own ``scan_en`` route to the banks
     - Placement
     - -97.0
     - -2,267.7
     -
     - 0
     -
     -
     - `top_place <top_place.rst>`_
   * - amu_top
     - Same, spine ``SE`` loads shared out to tile drivers
     - Placement
     - -17.0
     - -27.9
     -
     - 0
     -
     - 15,961
     - `top_place <top_place.rst>`_
   * - amu_top
     - "Shorten the spine's long paths", placement density 0.5
     - Placement
     - -56.2
     - -882.5
     -
     - 0
     -
     -
     - `top_place <top_place.rst>`_
   * - amu_top
     - Same, placement density 0.75
     - Placement
     - +23.7
     - 0
     -
     - 0
     -
     - 15,807
     - `top_place <top_place.rst>`_
   * - amu_bank
     - Committed RTL
     - Placement
     - +39.2
     - 0
     -
     - 0
     -
     - 2,131
     - `bank_route <bank_route.rst>`_
   * - amu_bank
     - Same
     - Clock tree
     - +21.0
     - 0
     - +9.6
     -
     -
     - 2,338
     - `bank_route <bank_route.rst>`_
   * - amu_bank
     - Same
     - Global route
     - +12.5
     - 0
     - +9.2
     - 0
     -
     - 2,400
     - `bank_route <bank_route.rst>`_
   * - amu_bank
     - Same
     - Detailed route
     - +29.0
     - 0
     - +4.4
     -
     - 0
     - 2,400
     - `bank_route <bank_route.rst>`_
   * - amu_bank
     - Issue stage being changed, not committed
     - Global route
     - +9.9
     - 0
     - +9.2
     - 17
     -
     -
     - `bank_route <bank_route.rst>`_
   * - amu_bank
     - Same
     - Detailed route
     - +24.0
     - 0
     - +7.3
     -
     - 0
     -
     - `bank_route <bank_route.rst>`_
   * - amu_bank
     - Netlist above, now committed as c87e1a0; fill and final stage
     - Final (filled, extracted)
     - +23.4
     - 0
     - +7.4
     -
     - 0
     - 2,348
     - `bank_signoff <bank_signoff.rst>`_
   * - amu_bank
     - Same, grid of their own over the buffer macros
     - Global route
     - +19.2
     - 0
     - +11.2
     - 7
     -
     - 2,376
     - `bank_signoff <bank_signoff.rst>`_
   * - amu_bank
     - Same
     - Detailed route
     - +35.4
     - 0
     - +9.3
     -
     - 0
     - 2,376
     - `bank_signoff <bank_signoff.rst>`_
   * - amu_bank
     - Same
     - Final (filled, extracted)
     - +35.1
     - 0
     - +9.4
     -
     - 0
     - 2,376
     - `bank_signoff <bank_signoff.rst>`_
   * - amu_bank
     - Same
     - Sign-off, whole (FAIL)
     - +44.3
     - 0
     - +10.4
     -
     - 0
     - 2,376
     - `bank_signoff <bank_signoff.rst>`_
   * - amu_bank
     - Same, every port buffered in placement
     - Placement
     - +53.4
     - 0
     -
     - 0
     -
     - 2,126
     - `bank_signoff <bank_signoff.rst>`_
   * - amu_bank
     - Same
     - Global route
     - +25.0
     - 0
     - +9.8
     - 9
     -
     - 2,396
     - `bank_signoff <bank_signoff.rst>`_
   * - amu_bank
     - Same
     - Detailed route
     - +41.4
     - 0
     - +9.6
     -
     - 0
     - 2,396
     - `bank_signoff <bank_signoff.rst>`_
   * - amu_bank
     - Same
     - Final (filled, extracted)
     - +41.3
     - 0
     - +9.8
     -
     - 0
     - 2,396
     - `bank_signoff <bank_signoff.rst>`_
   * - amu_bank
     - Same
     - Sign-off, timing group
     - +49.0
     - 0
     - +6.7
     -
     -
     - 2,396
     - `bank_signoff <bank_signoff.rst>`_
   * - amu_bank
     - Same
     - Sign-off, whole, recorded (FAIL)
     - +49.0
     - 0
     - +6.7
     -
     - 0
     - 2,396
     - `bank_signoff <bank_signoff.rst>`_
   * - amu_top
     - Committed RTL, bank hand-off views, floorplan of the placed top
     - Global route
     - -139.7
     -
     - -22.6
     - 25,804
     -
     -
     - `top_route <top_route.rst>`_
   * - amu_top
     - Same, noise cures off, tree skew bounded
     - Global route
     - -119.5
     - -13,580.9
     - +0.8
     - 10,929
     -
     - 17,328
     - `top_route <top_route.rst>`_
   * - amu_top
     - Band B 64 um, trunk 48 um, mouth kept free, hold margins 5 ps
     - Global route
     - +3.2
     - 0
     - -0.1
     - 259
     -
     -
     - `top_route <top_route.rst>`_
   * - amu_top
     - Same at c4ba25a, mesh spacing and notch pins mended
     - Detailed route
     - +25.2
     - 0
     - -4.5
     -
     - 0
     - 17,444
     - `top_route <top_route.rst>`_
   * - amu_top
     - Same
     - Hold ECO, fill (extracted)
     - +24.6
     - 0
     - +5.1
     -
     - 0
     - 17,936
     - `top_route <top_route.rst>`_
   * - amu_top
     - 10f40ea, banks on whole rows
     - Global route
     - -33.8
     - -33.8
     - -1.0
     - 335
     -
     - 17,221
     - `top_route <top_route.rst>`_
   * - amu_top
     - Same
     - Detailed route
     - +25.8
     - 0
     - +1.2
     -
     - 0
     - 17,221
     - `top_route <top_route.rst>`_
   * - amu_top
     - Same
     - Hold ECO, fill (extracted)
     - +25.4
     - 0
     - +8.8
     -
     - 0
     - 17,645
     - `top_route <top_route.rst>`_
   * - amu_top
     - Same, flat with both levels' parasitics
     - Flat timing, slow and fast
     - +28.7
     - 0
     - +8.8
     -
     -
     -
     - `top_route <top_route.rst>`_
   * - amu_top
     - 54ad306, M7 straps over the spine, SE fanout held
     - Hold ECO, fill (extracted)
     - +24.3
     - 0
     - +8.6
     -
     - 0
     - 17,805
     - `top_route <top_route.rst>`_
   * - amu_top
     - 7bd6d9a, ports buffered after stitching
     - Global route
     - +17.3
     - 0
     - +2.3
     - 507
     -
     - 17,449
     - `top_route <top_route.rst>`_
   * - amu_top
     - Same
     - Detailed route
     - +40.7
     - 0
     - +0.2
     -
     - 0
     - 17,449
     - `top_route <top_route.rst>`_
   * - amu_top
     - Same
     - Hold ECO, fill (extracted)
     - +40.7
     - 0
     - +9.8
     -
     - 0
     - 17,924
     - `top_route <top_route.rst>`_
   * - amu_top
     - Same, flat with both levels' parasitics
     - Flat timing, slow and fast
     - +42.5
     - 0
     - +9.8
     -
     -
     -
     - `top_route <top_route.rst>`_
   * - amu_bank
     - 8625555, M5 straps 1.0 um east
     - Global route
     - +16.2
     - 0
     - +10.1
     - 6
     -
     - 2,370
     - `bank_signoff <bank_signoff.rst>`_
   * - amu_bank
     - Same
     - Final (filled, extracted)
     - +30.5
     - 0
     - +8.9
     -
     - 0
     - 2,370
     - `bank_signoff <bank_signoff.rst>`_
   * - amu_bank
     - Same
     - Sign-off, whole (PASS)
     - +38.6
     - 0
     - +7.4
     -
     - 0
     - 2,370
     - `bank_signoff <bank_signoff.rst>`_
   * - amu_top
     - 8625555, two-column via stacks onto the banks, the bank above
     - Global route
     - -31.2
     - -42.3
     - -24.7
     - 369
     -
     - 17,456
     - `top_signoff <top_signoff.rst>`_
   * - amu_top
     - Same
     - Detailed route
     - +12.7
     - 0
     - -5.6
     -
     - 0
     - 17,456
     - `top_signoff <top_signoff.rst>`_
   * - amu_top
     - Same
     - Hold ECO, fill (extracted)
     - +12.5
     - 0
     - +6.1
     -
     - 0
     - 17,949
     - `top_signoff <top_signoff.rst>`_
   * - amu_top
     - Same, flat with both levels' parasitics
     - Flat timing, slow and fast
     - +3.8
     - 0
     - +6.1
     -
     -
     -
     - `top_signoff <top_signoff.rst>`_
   * - amu_top
     - Same
     - Sign-off, whole (OPEN: size, ir)
     - +15.8
     - 0
     - +5.0
     -
     - 0
     - 17,949
     - `top_signoff <top_signoff.rst>`_
   * - amu_top
     - 8625555 with M9 straps at 10.8 um (trial, not adopted)
     - Global route
     - -88.6
     - -3,329.5
     - -11.9
     - 369
     -
     - 17,419
     - `top_signoff <top_signoff.rst>`_
   * - amu_top
     - Same
     - Hold ECO, fill (extracted)
     - -66.7
     - -806.2
     - +4.9
     -
     - 0
     - 17,884
     - `top_signoff <top_signoff.rst>`_
   * - amu_top
     - 8625555 with the response fields gated by their valid bits (trial, not adopted)
     - Global route
     - -129.0
     - -234.7
     - -3.3
     - 304
     -
     - 17,724
     - `spec_probe <spec_probe.rst>`_
   * - amu_top
     - Same
     - Hold ECO, fill (extracted)
     - -8.6
     - -24.6
     - +8.9
     -
     - 0
     - 18,173
     - `spec_probe <spec_probe.rst>`_
   * - amu_bank
     - 14ac41b, ``make signoff`` from a clean clone (layout as 8625555)
     - Sign-off, whole (PASS)
     - +38.6
     - 0
     - +7.4
     -
     - 0
     - 2,370
     - `top_signoff <top_signoff.rst>`_
   * - amu_top
     - Same
     - Sign-off, whole (OPEN: size, ir)
     - +15.8
     - 0
     - +5.0
     -
     - 0
     - 17,949
     - `top_signoff <top_signoff.rst>`_
   * - amu_top
     - 4320fd9, sixteen spine chains in placed order
     - Global route
     - -67.3
     - -526.9
     - -0.3
     - 451
     -
     - 17,798
     - `top_closure <top_closure.rst>`_
   * - amu_top
     - Same
     - Hold ECO, fill (extracted)
     - +16.7
     - 0
     - +6.9
     -
     - 0
     - 18,198
     - `top_closure <top_closure.rst>`_
   * - amu_top
     - 4320fd9 with the order by leaf net in 3 um tiles (trial)
     - Global route
     - -42.5
     - -209.9
     - -2.3
     - 147
     -
     - 17,437
     - `top_closure <top_closure.rst>`_
   * - amu_top
     - Same
     - Hold ECO, fill (extracted)
     - +31.8
     - 0
     - +9.4
     -
     - 0
     - 17,653
     - `top_closure <top_closure.rst>`_
   * - amu_top
     - 4320fd9 with the order by leaf net in 6 um tiles (trial)
     - Global route
     - -70.4
     - -70.4
     - +4.9
     - 167
     -
     - 17,320
     - `top_closure <top_closure.rst>`_
   * - amu_top
     - Same
     - Hold ECO, fill (extracted)
     - +20.3
     - 0
     - +8.9
     -
     - 0
     - 17,468
     - `top_closure <top_closure.rst>`_
   * - amu_top
     - 2e61f41, order by leaf net in 3 um tiles (not equivalent to the RTL, see record)
     - Hold ECO, fill (extracted)
     - +23.4
     - 0
     - +9.2
     -
     - 0
     - 17,746
     - `top_closure <top_closure.rst>`_
   * - amu_top
     - 2e61f41 with M9 every 10.8 um (trial)
     - Global route
     - -31.6
     - -358.7
     - +0.8
     - 324
     -
     - 17,315
     - `top_closure <top_closure.rst>`_
   * - amu_top
     - Same
     - Hold ECO, fill (extracted)
     - +23.5
     - 0
     - +11.9
     -
     - 0
     - 17,517
     - `top_closure <top_closure.rst>`_
   * - amu_top
     - Banks' M8 straps of 1.6 um between pin pairs, M9 every 10.8 um (trial, 8 of 18 rows fed)
     - Hold ECO, fill (extracted)
     - +12.3
     - 0
     - +9.9
     -
     - 0
     - 17,643
     - `top_closure <top_closure.rst>`_
   * - amu_top
     - 437f272, M8 straps of 0.96 um between pin pairs, every row fed
     - Global route
     - -39.1
     - -251.9
     - -3.2
     - 278
     -
     - 16,936
     - `top_closure <top_closure.rst>`_
   * - amu_top
     - Same
     - Hold ECO, fill (extracted)
     - -17.0
     - -24.0
     - +10.1
     -
     - 0
     - 17,388
     - `top_closure <top_closure.rst>`_
   * - amu_top
     - 8067443, setup repair in the ECO
     - Setup and hold ECO, fill (extracted)
     - +3.7
     - 0
     - +10.2
     -
     - 0
     - 17,497
     - `top_closure <top_closure.rst>`_
   * - amu_top
     - 0cd1c7f, repair may spend more area a picosecond
     - Global route
     - -16.9
     -
     - +2.0
     - 299
     -
     -
     - `top_closure <top_closure.rst>`_
   * - amu_top
     - Same
     - Setup and hold ECO (extracted)
     - +20.9
     - 0
     - +10.2
     -
     - 0
     -
     - `top_closure <top_closure.rst>`_
   * - amu_top
     - e67c3d6, chain ends kept in place (equivalent again)
     - Global route
     - -51.1
     - -120.1
     - -3.2
     - 328
     -
     - 17,345
     - `top_closure <top_closure.rst>`_
   * - amu_top
     - Same
     - Setup and hold ECO (extracted)
     - +20.9
     - 0
     - +4.6
     -
     - 0
     -
     - `top_closure <top_closure.rst>`_
   * - amu_top
     - 5288f0d, ECO hold margin 7 ps
     - Setup and hold ECO, fill (extracted)
     - +20.4
     - 0
     - +9.9
     -
     - 0
     - 17,837
     - `top_closure <top_closure.rst>`_
   * - amu_top
     - a28b320, scan enable nets shared out again after setup repair
     - Global route
     - -30.1
     - -50.2
     - +5.9
     - 276
     -
     - 17,252
     - `top_closure <top_closure.rst>`_
   * - amu_top
     - Same
     - Setup and hold ECO, fill (extracted)
     - +26.0
     - 0
     - +7.5
     -
     - 0
     - 17,727
     - `top_closure <top_closure.rst>`_
   * - amu_bank
     - 2667178, band budgets 270 and 230 ps, synthesized again
     - Final (filled, extracted)
     - +33.7
     - 0
     - +7.0
     -
     - 0
     - 2,369
     - `top_closure <top_closure.rst>`_
   * - amu_top
     - Same, on that bank
     - Global route
     - -12.3
     - -30.1
     - +2.1
     - 347
     -
     - 17,380
     - `top_closure <top_closure.rst>`_
   * - amu_top
     - Same; release 1.0 (95b9c2e builds the same layout)
     - Setup and hold ECO, fill (extracted)
     - +13.4
     - 0
     - +11.5
     -
     - 0
     - 17,872
     - `top_closure <top_closure.rst>`_
   * - amu_top
     - T1, whole clock gates as scan segments, leaves by their centre (not kept)
     - Global route
     - -83.9
     - -1,148.1
     - +9.7
     - 632
     -
     - 16,272
     - `scan_stitch <scan_stitch.rst>`_
   * - amu_top
     - Same
     - Setup and hold ECO (extracted)
     - +14.2
     - 0
     - +13.7
     -
     - 0
     - 16,311
     - `scan_stitch <scan_stitch.rst>`_
   * - amu_top
     - T2, the next leaf by its nearest flop, 2-opt in each leaf (2206922)
     - Global route
     - -59.0
     - -1,063.8
     - +8.7
     - 569
     -
     - 16,160
     - `scan_stitch <scan_stitch.rst>`_
   * - amu_top
     - Same
     - Setup and hold ECO (extracted)
     - +16.2
     - 0
     - +13.8
     -
     - 0
     - 16,196
     - `scan_stitch <scan_stitch.rst>`_
   * - amu_top
     - T3, T2 with the leaves in a 2-opt path (not kept)
     - Global route
     - -118.3
     - -451.6
     - +6.2
     - 500
     -
     - 16,141
     - `scan_stitch <scan_stitch.rst>`_
   * - amu_top
     - Same
     - Setup and hold ECO (extracted)
     - +10.5
     - 0
     - +13.2
     -
     - 0
     - 16,187
     - `scan_stitch <scan_stitch.rst>`_
   * - amu_top
     - T4, gates cut into segments of 20 um tiles (e4f1ea9, adopted)
     - Global route
     - +17.2
     - 0
     - +7.7
     - 326
     -
     - 16,612
     - `scan_stitch <scan_stitch.rst>`_
   * - amu_top
     - Same
     - Setup and hold ECO (extracted)
     - +25.8
     - 0
     - +12.4
     -
     - 0
     - 16,638
     - `scan_stitch <scan_stitch.rst>`_
   * - amu_top
     - Same stitch; release 1.1 (make signoff from a clean clone of ea51a0a, the same layout as T4)
     - Setup and hold ECO, fill (extracted)
     - +25.8
     - 0
     - +12.4
     -
     - 0
     - 16,638
     - `scan_stitch <scan_stitch.rst>`_
   * - amu_top
     - Release 1.1's netlist and flow; the assertions not judged in shift (make signoff from a clean clone of a508fc4, the same final DEF)
     - Setup and hold ECO, fill (extracted)
     - +25.8
     - 0
     - +12.4
     -
     - 0
     - 16,638
     - `shift_assertions <shift_assertions.rst>`_
   * - amu_top
     - Release 1.1's netlist and flow; twelve bench runs, the shift in the reset run (make signoff from a clean clone of 87a55e3, the same final DEF)
     - Setup and hold ECO, fill (extracted)
     - +25.8
     - 0
     - +12.4
     -
     - 0
     - 16,638
     - `shift_assertions <shift_assertions.rst>`_
