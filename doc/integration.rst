=========================
Neversink-AMU integration
=========================

Neversink-AMU is handed to chip integration as one hardened block, ``amu_top``,
which contains four placements of the hardened bank ``amu_bank``. Its outline is
a rectangle less the north-east corner, and the network router stop of the
slice goes in that notch. The ports and their rules are specified in
*Neversink-AMU ports and registers*, and the floorplan, clocking and targets in
*Neversink-AMU specification*.


Hand-off views
==============

The Makefile builds every view below from a clean checkout.

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - View
     - Levels
     - Content
   * - GDS
     - ``amu_top``, ``amu_bank``
     - Layout. The top includes the banks. The SRAM macros have no layout in
       the kit, so their cells are empty
   * - LEF
     - ``amu_top``, ``amu_bank``
     - Abstract with outline, pins and blockages
   * - Liberty
     - ``amu_top``, ``amu_bank``
     - Timing views at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V,
       0 C)
   * - Netlist
     - ``amu_top``, ``amu_bank``
     - Verilog of the routed design, with the scan chains stitched
   * - SPEF
     - ``amu_top``, ``amu_bank``
     - Parasitics at each corner. For flat timing the bank's file is read once
       for each instance path ``u_bank0`` to ``u_bank3``
   * - SDC
     - ``amu_top``, ``amu_bank``
     - Constraints for the ``func`` and ``shift`` modes. The bank's are its port
       budgets
   * - Pin placement
     - ``amu_top``, ``amu_bank``
     - Pin order and positions along each edge
   * - Flat timing
     - ``amu_top``
     - Setup and hold across both levels at SS and FF

The outline of ``amu_top``, the clock insertion delay at each corner, the scan
chain lengths and the worst setup and hold slack are in the run records.


Pins
====

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Pins
     - Place
   * - ``req_*``, ``clk``, ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - West edge, along the hub (the lowest 163 um); the scan pins of banks 2
       and 3 on the east edge beside band B
   * - ``rsp_*``
     - South edge, along the hub and the trunk (the westmost 215 um)
   * - ``inv_*``
     - West inner edge of the notch

The other parts of the west and south edges are bank outlines and carry no pins.
Exact pin layers and positions are in the LEF, and ``make bank-pins`` and
``make top-pins`` list them from the routed layouts, one row a pin with its
layer, position and edge. The invalidation pins stop 0.096 um (M4) or 0.128 um
(M6) inside the notch's edge, which the router treats as an obstruction.
Inside ``amu_top`` every bank pin is on the bank edge that faces its band.

The die is 384.642 x 389.340 um less the notch of 128.088 x 129.860 um in its
north-east corner. Supply pins are the M9 straps of both supplies, 1.6 um wide
every 21.6 um.


Port timing
===========

The block's outputs come straight from flip-flops, and its inputs go to
flip-flops inside it. The budgets below are given from the mean clock arrival at
the block's registers, with a ``BUFx2_ASAP7_75t_R`` driving every input and 4 fF
on every output.

.. list-table:: Function mode, 1041.67 ps
   :header-rows: 1
   :widths: 60 40

   * - Ports
     - Budget outside the block
   * - ``req_*`` inputs, ``rsp_ready``, ``inv_ready``, ``rst_n``, ``scan_en``,
       ``scan_in``
     - Input delay 420 ps
   * - ``req_ready``, ``rsp_*`` outputs, ``scan_out``
     - Output delay 520 ps
   * - ``inv_*`` outputs
     - Output delay 470 ps

In shift mode (10 ns, ``scan_en`` held at 1) every input and output has 4 ns
outside the block.


Clock and reset
===============

``clk`` is the only clock. It runs at 960 MHz in function mode and comes from the
clock of the slice's memory channel, and the block assumes 30 ps of setup and 8
ps of hold uncertainty at its pin. The shift clock, 100 MHz, uses the same pin.
The block's own tree starts at the ``clk`` pin and reaches the bank clock pins
and every register, so the chip's tree ends at that pin.

``rst_n`` is synchronous to ``clk`` and active low, and any length from one cycle
is a complete reset. It has no synchronizer inside the block, so it must come
from a register on ``clk``. The block drops its handshakes in the cycle after
``rst_n`` is sampled low. After ``rst_n`` rises, ``req_ready`` stays low for 20
cycles while the reset is stretched and passed to the banks, whatever the
length of the reset. The request source waits for ``req_ready`` and needs no
count of its own.


Scan
====

The block has 20 scan chains, each with its own input and output pin.
``scan_in[3:0]`` and ``scan_out[3:0]`` are the spine's chains, and bits
[4k+7:4k+4] are the four chains of bank *k*, passed straight through the top.
``scan_en`` is held at 1 during shift and at 0 in function mode. It is also the
test enable of every clock gate, so all gated clocks run during shift. The
capture cycle is timed in function mode.


Obligations outside the block
=============================

The rules are specified in *Neversink-AMU ports and registers*, under the
obligations of the sender and the L1s. In short:

- The tag pipeline puts at most one release of a source in a beat, as the
  youngest request of that source.
- An L1 writes back its dirty data before a release, and sends requests that
  must follow an acquire only after the acquire's response.
- An L1 flash-invalidates itself when the response to its own device or system
  acquire arrives with INV set, before it completes the acquire. The block
  relies on this, because the network may deliver the acquire's message after
  the response.
- An L1 sends a request answered with RETRY again if it still wants it.
- The router delivers each message taken at the invalidation port to the L1
  named in its slot. ``inv_ready`` means that the network has taken the beat,
  not that the L1 has applied it. For remote scope, delivery to the owner, the
  owner's write-back and the ordering of the owner's later synchronization
  after its invalidation are left to the system.
- The router can hold ``inv_ready`` low as long as it needs without stopping
  requests or other responses. Once the side-buffer entries are taken, acquires
  and remote releases that are held in the block are answered with RETRY.


Size
====

At synthesis the block comes to about 125,000 cells, four banks of 14,365 and a
spine of 67,481, against the 103,000 planned. The spine misses its size limit,
which is open, and the options are listed in *Neversink-AMU specification*. The
placed cell counts and outlines are in the run records.


Estimates
=========

The data and request-buffer macros are the kit's abstract ``fakeram_256x64`` and
``fakeregfile_32x46``. They have an outline and pins, a timing view at the
typical corner only (0.7 V, 25 C) and no layout. The block's SS and FF timing
uses that typical view with a wider derate. The following figures rest on these
models and are estimates:

- setup and hold slack on paths to and from the macro pins, at every corner
- power, taken as 4 mW per data macro and 1.5 mW per request-buffer macro
- static IR drop
- DRC and LVS of the GDS, which do not see inside the macros

The latency and throughput in cycles, the outlines and the pin positions do not
depend on the macro models.
