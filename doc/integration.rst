=========================
Neversink-AMU integration
=========================

Neversink-AMU is handed to chip integration as one hardened block, ``amu_top``.
It contains the spine and four placed copies of the hardened bank ``amu_bank``,
and its outline is a rectangle less the north-east corner, where the slice's
network router stop is placed. The transfers at the ports are specified in
*Neversink-AMU ports and registers*, and the floorplan, clocking and targets in
*Neversink-AMU specification*. This document gives what the chip needs to place,
feed, clock, time and test the block.

Unless a table or sentence names another run, the figures below come from the
layout that ``make signoff`` rebuilt from a clean clone of 14ac41b (layout of
8625555, final DEF MD5 7409b24111f864361a2d616c2abc2e6a), and from the checks of
that run (run record *Top: sign-off*, section "Whole make signoff from a clean
clone"). The design is not signed off, because the top's sign-off is open for
size and IR drop (see Supply and Size).


Outline
=======

.. list-table:: Die, DEF of the routed top
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - Die corners, counter-clockwise from the origin (um)
     - (0, 0), (384.642, 0), (384.642, 259.480), (256.554, 259.480),
       (256.554, 389.340), (0, 389.340)
   * - Bounding box
     - 384.642 x 389.340 um, 149,757 um2
   * - Notch (north-east corner)
     - x 256.554 to 384.642, y 259.480 to 389.340, 128.088 x 129.860 um, a
       third of the width and of the height
   * - Die less the notch
     - 133,123 um2
   * - Core margin
     - 1.08 um inside every edge, the notch's edges included

The notch belongs to the router stop. The block has no row, cell, pin, wire or
supply shape in it. Over the rest of the outline the block uses every layer up
to M9: signals to M7, and a supply mesh on M8 and M9 that covers the banks too.
Chip wiring therefore must not cross the outline on M1 to M9.

The keep-outs inside the outline are the block's own and ask nothing of the
chip: a 1.08 um halo round each bank, in which no cell is placed, and a
placement blockage in the mouth of band B that leaves its tracks to the buses
of banks 2 and 3.


Pins
====

Requests enter on the west edge beside the hub, responses leave on the south
edge below the hub and the trunk, and invalidations leave on the notch's west
inner edge. The rest of the west and south edges lies along bank outlines and
carries no pins.

.. list-table:: Signal pins, ``make top-pins`` on the routed top
   :header-rows: 1
   :widths: 34 16 30 20

   * - Pins
     - Edge
     - Span (um)
     - Layers
   * - ``req_*`` inputs (1,292) with ``req_valid``
     - West
     - y 73.356 to 161.484
     - M4, M6
   * - ``req_ready``
     - West
     - y 125.772
     - M4
   * - ``clk``
     - West
     - y 162.780
     - M4
   * - ``rst_n``
     - West
     - y 161.680
     - M6
   * - ``scan_en``
     - West
     - y 129.680, level with the axis of band B
     - M6
   * - ``scan_in`` of the spine's chains
     - West
     - y 1.164 to 1.296
     - M4, M6
   * - ``scan_out`` of the spine's chains
     - West
     - y 67.788 to 86.988
     - M4, M6
   * - ``scan_in``, ``scan_out`` of banks 0 and 1
     - West
     - y 155.724 to 161.676
     - M4, M6
   * - ``scan_in``, ``scan_out`` of bank 2
     - East
     - y 159.180 to 159.564
     - M4, M6
   * - ``scan_in``, ``scan_out`` of bank 3
     - East
     - y 99.948 to 100.332
     - M4, M6
   * - ``rsp_*`` outputs (1,080) with ``rsp_valid``, and ``rsp_ready``
     - South
     - x 122.220 to 215.184
     - M5, M7
   * - ``inv_*`` outputs (14) with ``inv_valid``, and ``inv_ready``
     - Notch, west inner edge (x 256.554)
     - y 268.048 to 380.748
     - M4, M6

The 2,435 signal pins stand at least two tracks apart on their layer, 0.096 um
on M4 and M5 and 0.128 um on M6 and M7. Pin shapes are 0.084 x 0.024
um on M4, 0.024 x 0.084 um on M5, 0.069 x 0.032 um on M6 and 0.032 x 0.069 um on
M7. The sixteen pins on the notch's edge are 0.3 um long and stop short of the
edge, by 0.096 um on M4 and 0.128 um on M6, because the router takes the notch
as a wide obstruction and asks that spacing. The chip's wires to them must
reach that far into the outline. The pin file, one row a pin with its direction,
layer, position and edge, is written by ``make top-pins`` (``make bank-pins`` for
the bank).

The scan pins of banks 2 and 3 are on the east edge beside band B, so that those
chains do not cross the die. ``scan_en`` enters level with band B, from where the
block's own route runs east to banks 2 and 3 and north to band A.

Inside the block every bank pin lies on the bank edge that faces its band. The
east pair is the mirror image of the west pair, so its bit order along the
port edge is reversed. None of this shows at the block's pins.


Supply
======

The supply pins are the M9 straps of ``VDD`` and ``VSS``. They run north to
south, 1.6 um wide, in pairs 2.8 um apart (1.2 um between edges), at a pitch of
21.6 um.

.. list-table:: M9 supply straps, DEF of the routed top
   :header-rows: 1
   :widths: 20 40 40

   * - Net
     - Strap centres (um)
     - Extent in y (um)
   * - ``VSS``
     - x = 3.080 + 21.6 *k*, *k* = 0 to 17
     - 1.071 to 388.269 for *k* up to 11, 1.071 to 258.480 for *k* from 12
   * - ``VDD``
     - x = 5.880 + 21.6 *k*, *k* = 0 to 17
     - 1.071 to 388.269 for *k* up to 11, 1.071 to 258.480 for *k* from 12

The six pairs east of x 256.554 stand below the notch and stop 1 um short of
its south edge. The chip's grid or bumps must land on these 36 straps, on both
nets and over the whole outline. The sign-off's analysis holds every strap at
the supply along its whole length. The project's measurements below feed the
straps instead through a modelled array of 70 um bumps at a pitch of 140 um in
x and y, of which each net takes one in three. A chip that feeds the straps
more sparsely than that adds drop along the straps that no figure below
contains.

Static IR drop is limited to 3% on each rail, shared out as 1.5% to the bank
grid and 1.5% to the top grid, because the drops of the two levels add. Both
shares are measured from the M9 straps. Any drop in the chip's grid or bumps
before the straps is outside the 3% and belongs to the chip's own budget.

The block draws 296.7 mW at the typical corner on the sustained workload
(sign-off power, each bank taken at the 66.12 mW of its own run), about
424 mA on each rail at 0.7 V. This is an estimate, because 236.6 mW of it is
the memories' power (59.14 mW a bank in the bank's own run).

Every drop figure here is an estimate, because the memories draw most of the
power. The sign-off's own IR drop check fails at the top and is listed open as
a fault of its model (row ``amu_top:ir`` of the pending list). It draws each bank's
whole power at one node on the bank's centre line and reads the drop at that
node: 8.05% on ``VDD`` and 6.84% on ``VSS`` at ``u_bank2``. In the same analysis
the top's worst cell drops 0.79% and 0.56%. The project's own measurements stand
in for it:

.. list-table:: Static IR drop, estimates (4 mW per data macro, 1.5 mW per buffer macro)
   :header-rows: 1
   :widths: 40 14 14 12 20

   * - Figure
     - VDD
     - VSS
     - Limit
     - Run
   * - Bank grid, pins fed along their length (``make measure-ir-bank``)
     - 0.951%
     - 0.799%
     - 1.5%
     - ``make signoff`` at 14ac41b
   * - Top grid, the top's cells (``make measure-ir-top``)
     - 0.998%
     - 0.989%
     - 1.5%
     - ``make signoff`` at 14ac41b
   * - Both levels together
     - 1.949%
     - 1.788%
     - 3%
     - ``make signoff`` at 14ac41b
   * - Each bank copy fed only where the top's via stacks land
       (``make measure-ir-feeds``)
     - 1.17% to 1.50%
     - 1.17% to 1.50%
     - 1.5%
     - after ``make signoff`` at 14ac41b, same layout
   * - The same with the top's worst cell
     - at most 2.484%
     - at most 2.484%
     - 3%
     - after ``make signoff`` at 14ac41b, same layout
   * - The via stacks from M9 to the banks' M6 pins
     - about 0.3% per bank
     - about 0.3% per bank
     -
     - hand estimate, in no analysis

The worst copy fed at the stacks is ``u_bank3`` on ``VSS``, 1.495% against the
bank's 1.5%. With the via stacks, which no analysis contains, it would come to
about 1.8%, past the bank's share, while the total stays within 3%. The
measurements give M8 and M9, which have no resistance in the platform, the
sheet resistance of M7.


Clock
=====

``clk`` is the only clock. It runs at 960 MHz (1041.67 ps) in function mode
and at 100 MHz in scan shift, on the same pin. The block assumes 30 ps of setup
and 8 ps of hold uncertainty at that pin and has no synchronizer. Its own tree
starts at the pin and reaches the spine's registers and the four bank clock
pins, and each bank has its own tree inside its outline. The top's tree reaches
each bank clock pin ahead of the spine's registers by the bank's own insertion
delay, so the banks' registers are clocked with the spine's.

.. list-table:: Clock arrival after the ``clk`` pin (ps), ``make timing-clock`` in ``make signoff`` at 14ac41b
   :header-rows: 1
   :widths: 34 22 10 22 12

   * - Sinks
     - SS: earliest, mean, latest
     - SS skew
     - FF: earliest, mean, latest
     - FF skew
   * - Spine registers (25,313)
     - 394.2, 421.0, 463.7
     - 69.5
     - 235.3, 250.0, 286.1
     - 50.8
   * - Bank clock pins ``u_bank0`` to ``u_bank3``
     - 251.4, 251.4, 253.9, 255.6
     -
     - 157.7, 157.7, 157.9, 157.6
     -
   * - Registers of each bank (2,229 a bank)
     - means 409.2, 409.2, 412.2, 415.6
     - 12.3
     - means 247.9, 248.0, 249.4, 249.6
     - 15.2
   * - Memory clock pins of each bank (22 a bank), estimate
     - means 404.8, 404.9, 407.9, 411.2
     - 11.2
     - means 248.1, 248.2, 249.6, 249.8
     - 12.3 to 12.4
   * - The bank alone, registers after its own ``clk`` pin
     - 171.2, 177.3, 183.5
     - 12.3
     - 90.5, 99.0, 105.7
     - 15.2

Skew is the latest less the earliest arrival with the late derate. With the
early derate the earliest spine register is clocked at 341.0 ps at SS. The
sign-off's clock check finds the registers on port paths within 37.6 ps of
their mean arrival of 391.8 ps at SS (limit 52.1 ps, 5% of the period), and
within 32.7 ps of 235.6 ps at FF. The largest clock slew at a register is
51.9 ps at TT (limit 60 ps).

The chip's tree ends at the ``clk`` pin. The port budgets below count from the
mean arrival at the block's registers, so the chip must clock the pin early by
that mean insertion (391.8 ps at SS, 235.6 ps at FF) against its own registers
that face the block, or each budget loses the difference.


Port timing
===========

Every output comes straight from a flip-flop, and every input goes to
flip-flops inside the block. The constraints of ``amu_top`` take a
``BUFx2_ASAP7_75t_R`` driving every input and 4 fF on every output, 5% late
and early derates on cells and wires, and count every delay from the mean clock
arrival at the registers. The requirements set the request, response and
invalidation figures, and the other ports take the request and response
figures.

.. list-table:: Delays outside the block, function mode (1041.67 ps)
   :header-rows: 1
   :widths: 50 25 25

   * - Ports
     - Maximum
     - Minimum
   * - ``req_*`` inputs, ``rsp_ready``, ``inv_ready``, ``rst_n``,
       ``scan_en``, ``scan_in``
     - input 420 ps
     - input 0 ps
   * - ``req_ready``, ``rsp_*`` outputs, ``scan_out``
     - output 520 ps
     - output 0 ps
   * - ``inv_*`` outputs
     - output 470 ps
     - output 0 ps

In shift mode (10 ns, ``scan_en`` held at 1) every input and output has 4 ns
outside the block, minimum 0.

The sign-off timed the block with the banks' timing views and passed every
mode at SS, TT and FF: worst setup +15.8 ps at SS (``rsp_ready`` into the side
buffer's use count), worst output setup +90.6 ps, worst hold +5.0 ps at FF on a
scan hop inside the spine, and worst output hold +47.2 ps at FF. Flat timing
with both levels' parasitics (``make timing-flat``) gives the slack by port
group below. The request inputs have no margin to give: the worst path, from
``req_op[6]`` into the beat register, keeps +3.8 ps at SS.

.. list-table:: Slack by port group (ps), the flat session of ``make timing-flat`` grouped by port, on the layout of ``make signoff`` at 14ac41b
   :header-rows: 1
   :widths: 40 20 20 20

   * - Ports
     - Budget
     - Setup, SS
     - Hold, FF
   * - ``req_*`` inputs
     - 420
     - +3.8
     - +25.5
   * - ``rsp_ready``
     - 420
     - +20.5
     - +70.5
   * - ``inv_ready``
     - 420
     - +72.5
     - +56.0
   * - ``rst_n``
     - 420
     - +51.8
     - +64.5
   * - ``scan_en``
     - 420
     - +39.2
     - +51.7
   * - ``scan_in``
     - 420
     - +156.1
     - +15.8
   * - ``req_ready``
     - 520
     - +116.1
     - +116.2
   * - ``rsp_*`` outputs
     - 520
     - +38.7
     - +27.5
   * - ``inv_*`` outputs
     - 470
     - +169.2
     - +69.1
   * - ``scan_out``
     - 520
     - +63.5
     - +46.4

None of these port paths passes through a memory, so none rests on the SRAM
models.


Reset
=====

``rst_n`` is synchronous to ``clk`` and active low, and one cycle low is a
complete reset of the spine and all four banks. The block registers it but has
no synchronizer, so it must come from a register on ``clk`` and meet the 420 ps
input budget.

Let edge R be the first rising edge at which ``rst_n`` is sampled low, and edge
H the first after it at which it is sampled high. From the cycle after R,
``req_ready``, ``rsp_valid`` and ``inv_valid`` are low and ``rsp_ready`` and
``inv_ready`` are ignored. The spine stays in reset while ``rst_n`` is low and
for 16 cycles from H. Each bank's reset comes from a pipeline of registers in
the spine, two for banks 0 and 1 and three for banks 2 and 3, which ``rst_n``
sets at once, so the banks enter reset with the spine and leave it two or three
cycles after it. ``req_ready`` is loaded high at edge H + 20 whatever the length
of the reset, and the earliest beat is taken at H + 21. The request source needs
no count of its own: it waits for ``req_ready``.

.. list-table:: State after a reset
   :header-rows: 1
   :widths: 45 55

   * - State
     - After reset
   * - Requests in flight
     - Cancelled, with no response. A message not taken at R or before is not
       sent
   * - Responses and messages offered but not taken
     - Dropped
   * - Request counters, lane queues, hold buffer, side buffer, response queues
     - 0 or empty
   * - Request credits, response credits
     - 32 and 10 per bank
   * - CTRL
     - FORWARD_EN = 1
   * - Sectors with a request in flight
     - Undefined
   * - Other sectors
     - Unchanged

The fields of idle response lanes can still show earlier responses in the two
cycles after R, while ``rsp_valid`` is low. The testbench run ``+test=reset``
pulses ``rst_n`` for one cycle in mid-traffic and for six cycles with the hold
and side buffers in use, and takes a waiting beat at the first edge at which
``req_ready`` is high each time (``make bench`` at 7b2267e, and the sign-off's
bench and gate-level checks at 14ac41b). ``make netsim`` resets the routed
netlist for one cycle from an unknown state: no control output is unknown
afterwards, and ``req_ready`` rises at H + 20.


Scan
====

The block is full scan with mux-D scan flops, shifted at 100 MHz on ``clk``
with ``scan_en`` held at 1. ``scan_en`` is also the test enable of every clock
gate, so every gated clock runs during shift, and it is held at 0 in function
mode. The capture cycle is timed in function mode, where ``scan_en`` has the
input budget of 420 ps. Each chain has its own input and output pin, and the
bank chains pass through the top to its pins with no register at the top. Each
flop of a chain takes the complement of the one before it, so a chain of odd
length returns the shifted data inverted.

The table holds every figure of the chains.

.. list-table:: Scan chains, ``make netsim`` on the routed netlists in ``make signoff`` at 14ac41b
   :header-rows: 1
   :widths: 32 26 22 20

   * - Pins (``scan_in``, ``scan_out``)
     - Chains
     - Flops per chain
     - Data at ``scan_out``
   * - bits [3:0]
     - spine, chains 0 to 3
     - 6,329, 6,328, 6,328, 6,328
     - chain 0 inverted, chains 1 to 3 as shifted in
   * - bits [4k+7:4k+4], for bank *k* = 0 to 3
     - ``u_bank``\ *k*, chains 0 to 3
     - 558, 557, 557, 557
     - chain 0 as shifted in, chains 1 to 3 inverted
   * - all 20 pairs
     - 4 spine chains, 16 bank chains
     - 25,313 spine flops, 2,229 a bank, 34,229 in all
     -
   * - longest chain
     - spine chain 0
     - 6,329 shift cycles, 63.3 us a load at 100 MHz
     -

Every chain returned its pattern in the shift simulation, and a chain cut on
purpose failed it.


Hand-off views
==============

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - View
     - Target
     - Content
   * - ``amu_top`` GDS
     - ``make top-handoff``
     - Layout with the banks' GDS merged in. The memories have no layout in the
       kit, so their cells hold only their outline
   * - ``amu_top`` DEF, netlist, SPEF
     - ``make top-final``
     - Routed design with the chains stitched, and its parasitics
   * - ``amu_top`` pin file
     - ``make top-pins`` (in ``top-handoff``)
     - One row a pin: direction, layer, position and edge
   * - ``amu_top`` constraints
     - ``constraints/``
     - The ``func`` and ``shift`` SDC that the block was built and signed off
       with
   * - ``amu_top`` flat timing and clock arrival
     - ``make timing-flat``, ``make timing-clock``
     - Setup and hold across both levels at SS and FF, and the tables of the
       Clock section
   * - ``amu_bank`` GDS, LEF, Liberty (SS, TT, FF), netlist, SPEF, SDC, pin file
     - ``make bank-handoff``
     - The partition's views. Its SDC holds its port budgets (*Bank port
       budgets*), and for flat timing its parasitics are read once for each
       instance path ``u_bank0`` to ``u_bank3``

No abstract or Liberty view of ``amu_top`` is built, and no SDC is written from
the routed top. A chip that times the block as a macro needs both.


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

At synthesis the spine has 67,481 cells (67,338 without buffers and ties) and
25,313 registers, and each bank 13,906 (synthesis at 08084fe and c87e1a0, run
record *First synthesis*). The placed and routed top has 113,189 cells outside
the banks and each bank 18,268. The planned size was corrected from the first
synthesis to 15,000 cells per bank and 70,000 for the top at 7b2267e. The last
sign-off size check, in ``make signoff`` at 14ac41b, still judged the spine
against the earlier plan and left it open, and it has not been run against the
corrected plan.


Not judged
==========

The following are outside every check that was run:

- Coupling between the top's M7 wires and the banks' wires below them. The
  router's repair against it is turned off (*Tools*, Layout hooks), and the
  sign-off does not see inside the banks.
- The memories' insides. The kit has no layout for ``fakeram_256x64`` and
  ``fakeregfile_32x46``, so DRC and LVS treat them as black boxes at their pins.
- Most of the die in DRC. The deck reads a sample of 10 um windows: 305 of the
  top's 1,521 a draw, in nine draws (the sign-off's own and seeds 1 to 8), and
  36 of the bank's 170, in five draws (its own and seeds 1 to 4), on the
  layouts of 8625555 and 14ac41b (run record *Top: sign-off*). Draws can
  overlap, and one marker pair inside a bank was found by a top draw after the
  bank's own had missed it.
- The drop in the top's stacked vias onto the banks' M6 pins (see Supply).
- Antennas, because the kit has no antenna rules.
- Slow and fast parasitics apart: ASAP7 has one set of RC rules, which serves
  both corners.
- Glitch power: the activity comes from a run without cell delays.


Estimates
=========

The data and request-buffer macros are the kit's abstract ``fakeram_256x64`` and
``fakeregfile_32x46``. They have an outline and pins, a timing view at the
typical corner only (0.7 V, 25 C) and no layout. The block's SS and FF timing
uses that typical view with 10% derates instead of 5%. The following figures
rest on these models and are estimates:

- setup and hold slack on paths to and from the macro pins, at every corner
- power, taken as 4 mW per data macro and 1.5 mW per request-buffer macro in
  the project's measurements and from the memories' Liberty in the sign-off's
- every static IR drop figure above
- DRC and LVS of the GDS, which do not see inside the macros

The latency and throughput in cycles, the outlines, the pin positions and the
port timing above do not depend on the macro models.
