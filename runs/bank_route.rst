======================================
Bank clock tree and routing: first run
======================================

The placed ``amu_bank`` (WNS +39.2 ps, 54.51% utilization) was taken through
the new clock tree, global routing and detailed routing stages, each with its
own checkpoint. Routing stays on M2 to M6, with M1 left to pin access.

The tree is built from the ``clk`` pin with ``BUFx4``, ``BUFx8`` and
``BUFx12f`` (LVT), at most 24 sinks a leaf, and clock wires estimated on M5.
It has 147 buffers in six levels::

    [INFO CTS-0901]  Latency 198.8 - 214.2 ps, skew 15.4 ps, largest slew at a register 37.4 ps, wire 3895 um

The memories were left on the clock net. The tree builder gave each of the 22
memory clock pins a ``BUFx12f`` leaf of its own at depth four, fed from the
same nets as the register leaves, and clocked them within the registers'
spread (at most 225 ps at SS, registers 175 to 225 ps). A first try that cut
the memory clock pins off before the tree and hung them on the nearest
register leaves afterwards clocked them at up to 344 ps. Hold repair then
stopped at its buffer limit (3,787 buffers) with 66 ps still missing, so that
step was dropped.

The SDC is read again with the tree built, so that port delays count from the
mean clock arrival, and setup and hold are repaired at both corners with a
10 ps hold margin. Global routing with the capacity of M2 to M6 cut by a
quarter used 17.2% of the routing and left no overflow, the tightest spot at
93%. After repair on the global routes the detailed route started and ended
clean::

    [INFO DRT-0199]   Number of violations = 1322.
    ...
    [INFO DRT-0199]   Number of violations = 0.

.. list-table::
   :header-rows: 1
   :widths: 20 12 10 12 12 12 10 12

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - Utilization
     - DRC
     - Run time
   * - Placement
     - +39.2
     - 0
     - 
     - 0
     - 54.51%
     - 
     - 19 s
   * - Clock tree
     - +21.0
     - 0
     - +9.6
     - 
     - 55.83%
     - 
     - 16 s
   * - Global route
     - +12.5
     - 0
     - +9.2
     - 0
     - 56.23%
     - 
     - 13 s
   * - Detailed route (extracted)
     - +29.0
     - 0
     - +4.4
     - 
     - 56.23%
     - 0
     - 8 s

Hold repair added 2,684 buffers (2 in placement, 2,162 after the tree, 520 on the global
routes) in 1,309 chains: 168 in front of memory inputs, 326 behind input ports,
61 in front of scan inputs and 754 on other short register paths.
The worst hold path after routing is a request input at the fast corner.

A later bank netlist, with the issue stage's starvation bound being changed in
the working tree, left 17 overflowing tracks after global routing, on M6 at the
pin edge of ``u_reqbuf.g_part[4]``: the logic east of that macro reaches its
west-edge pins over it. A soft blockage 3.24 um wide in front of the buffer
macros' pin edges did not help (14 tracks left, WNS -0.8 ps at global route)
and was dropped. A detailed route started from the 17 cleared them in 18 s
(WNS +24.0 ps, hold +7.3 ps, no violation), so the route stage now starts
detailed routing up to 30 overflowing tracks and stops above that.

Not run yet: sign-off of the routed bank (its GDS and final DEF are not written),
fill, and timing views from the routed database; the top still reads the
placed bank's views. The port skew and clock slew limits of sign-off were not
checked by the flow.
