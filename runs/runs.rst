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
