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

Unless a table or sentence names another run, the figures below are those of
release 1.1, whose layout ``make signoff`` built from a clean clone of ea51a0a
(top final DEF MD5 08684c32e7656a5c00d44f1d3607ec5f, bank final DEF MD5
6f84fc1ca9ae95efccf68019b83d1eb2, the same bank as in release 1.0). They come
from the sign-off command's run of each level and the project's own checks in
that command: ``make timing-flat``, ``make timing-clock``, ``make
measure-top``, ``make netsim``, ``make check-floorplan-top`` and ``make
handoff``, and from ``make measure-hold`` and queries of the final DEF and the
flat timing session of the same layout. How
the layout came to be is described in run records *Top: scan chains, supply
feed onto the banks, ECO*, *Scan chains that follow the clock tree* and *Top:
sign-off*.

``amu_bank`` signs off (SIGNOFF PASS, also under ``--release``). The top's
whole run of release 1.1 gives SIGNOFF OPEN (29 checks passed, open: ir), with
the IR drop check open as a fault of its model, as Supply describes, and its
``--release`` run fails on that row alone. ``make signoff`` from a clean clone
of 87a55e3, whose RTL differs from release 1.1's only in its assertions and
whose testbench ends the ``reset`` run with a scan shift, built the same
layouts and gives the same verdicts: the bank SIGNOFF PASS, the top SIGNOFF
OPEN with 29 checks passed and ir open. The design is therefore not signed
off.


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

.. list-table:: Signal pins, from the pin file of the final DEF, written by ``make handoff`` in ``make signoff`` at ea51a0a (the same pins as release 1.0)
   :header-rows: 1
   :widths: 34 16 30 20

   * - Pins
     - Edge
     - Span (um)
     - Layers
   * - ``req_*`` inputs (1,292) with ``req_valid``
     - West
     - y 74.316 to 160.784
     - M4, M6
   * - ``req_ready``
     - West
     - y 126.924
     - M4
   * - ``clk``
     - West
     - y 162.780
     - M4
   * - ``rst_n``
     - West
     - y 160.812
     - M4
   * - ``scan_en``
     - West
     - y 129.680, level with the axis of band B
     - M6
   * - ``scan_in[15:0]``, spine chains
     - West
     - y 1.164 to 1.936
     - M4, M6
   * - ``scan_out[15:0]``, spine chains
     - West
     - y 66.348 to 67.472
     - M4, M6
   * - ``scan_in[23:16]``, ``scan_out[23:16]``, banks 0 and 1
     - West
     - y 160.908 to 161.680
     - M4, M6
   * - ``scan_in[27:24]``, ``scan_out[27:24]``, bank 2
     - East
     - y 159.180 to 159.564
     - M4, M6
   * - ``scan_in[31:28]``, ``scan_out[31:28]``, bank 3
     - East
     - y 99.948 to 100.332
     - M4, M6
   * - ``rsp_*`` outputs (1,080) with ``rsp_valid``, and ``rsp_ready``
     - South
     - x 123.920 to 215.184
     - M5, M7
   * - ``inv_*`` outputs (14) with ``inv_valid``, and ``inv_ready``
     - Notch, west inner edge (x 256.554)
     - y 268.048 to 380.748
     - M4, M6

The 2,459 signal pins stand at least two tracks apart on their layer, 0.096 um
on M4 and M5 and 0.128 um on M6 and M7. Pin shapes are 0.084 x 0.024 um on M4,
0.024 x 0.084 um on M5, 0.069 x 0.032 um on M6 (0.070 x 0.032 um for
``scan_en``) and 0.032 x 0.069 um on M7. The sixteen pins on the notch's edge
are 0.3 um long and stop short of the edge, by 0.096 um on M4 and 0.128 um on
M6, because the router takes the notch as a wide obstruction and asks that
spacing. The chip's wires to them must
reach that far into the outline. The pin file, one row a pin with its direction,
layer, position and edge, is written by ``make top-pins`` (``make bank-pins`` for
the bank).

The block has 32 scan inputs and 32 scan outputs. Bits 15 to 0 carry the
spine's sixteen chains and bits 4k+19 to 4k+16 the four chains of bank *k*. The
scan pins of banks 2 and 3 are on the east edge beside band B, so that those
chains do not cross the die. ``scan_en`` enters level with band B, from where the
block's own route runs east to banks 2 and 3 and north to band A.

Inside the block every bank pin lies on the bank edge that faces its band, as
``make check-floorplan-top`` checks for the 2,444 pins of the four copies. The
east pair is the mirror image of the west pair, so its bit order along the
port edge is reversed. None of this shows at the block's pins.


Supply
======

The supply pins are the M9 straps of ``VDD`` and ``VSS``. They run north to
south, 1.6 um wide, in pairs 2.8 um apart (1.2 um between edges), at a pitch of
10.8 um.

.. list-table:: M9 supply straps, final DEF of ea51a0a (the same straps as release 1.0)
   :header-rows: 1
   :widths: 20 40 40

   * - Net
     - Strap centres (um)
     - Extent in y (um)
   * - ``VSS``
     - x = 3.080 + 10.8 *k*, *k* = 0 to 35
     - 1.071 to 388.269 for *k* up to 23, 1.071 to 258.480 for *k* from 24
   * - ``VDD``
     - x = 5.880 + 10.8 *k*, *k* = 0 to 34
     - 1.071 to 388.269 for *k* up to 23, 1.071 to 258.480 for *k* from 24

The 23 straps east of x 256.554 stand below the notch and stop 1 um short of
its south edge. The last ``VSS`` strap (x 381.080) has no ``VDD`` partner,
because that strap would fall outside the core. The chip's grid or bumps must
land on these 71 straps, on both nets and over the whole outline. The
sign-off's analysis holds every strap at the supply along its whole length.
The project's measurements below feed the straps instead through a modelled
array of 70 um bumps at a pitch of 140 um in x and y, of which each net takes
one in three. A chip that feeds the straps more sparsely than that adds drop
along the straps that no figure below contains.

Inside the outline the top reaches each bank's M6 supply pins by stacked vias
from its M9 straps. Over the banks the top's M8 straps are 0.96 um wide, every
10.8 um, and lie between the banks' pairs of pins, so a stack stands on every
pin row under every M9 strap of its supply. ``u_bank0`` and ``u_bank1`` take
288 stacks on each net, and ``u_bank2`` and ``u_bank3`` 270 on ``VDD`` and 288
on ``VSS`` (``make measure-ir-feeds``). A full stack has 64 V6, 8 V7 and 6 V8
cuts and 2.2 ohm, of which V7 and V8 take 47% and 48%. Some ``VDD`` stacks of
``u_bank0`` and ``u_bank1`` have fewer cuts, up to 6.9 ohm.

Static IR drop is limited to 3% on each rail, shared out as 1.5% to the bank
grid and 1.5% to the top grid, because the drops of the two levels add. Both
shares are measured from the M9 straps. Any drop in the chip's grid or bumps
before the straps is outside the 3% and belongs to the chip's own budget.

The block draws 296.23 mW at the typical corner on the sustained workload
(sign-off power, each bank taken at the 66.18 mW of its own run), about
423 mA on each rail at 0.7 V. This is an estimate, because 236.6 mW of it
is the memories' power (59.16 mW a bank in the bank's own run).

Every drop figure here is an estimate, because the memories draw most of the
power. The sign-off's own IR drop check failed at the top and is listed open as
a fault of its model (row ``amu_top:ir`` of the pending list). It draws each
bank's whole power at one node on the bank's M6 supply straps that the top's
via stacks reach, and reads the drop at that node: 3.0023% on ``VDD`` (``u_bank0``) and
3.3416% on ``VSS`` (``u_bank2``), while the top's worst cell drops 0.521% and
0.648% in the same analysis. The project's own measurements stand in for it:

.. list-table:: Static IR drop, estimates (4 mW per data macro, 1.5 mW per buffer macro), ``make measure-top`` in ``make signoff`` at ea51a0a
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure
     - VDD
     - VSS
     - Limit
   * - Bank grid, pins fed along their length (``make measure-ir-bank``)
     - 0.759%
     - 0.684%
     - 1.5%
   * - Top grid, the top's cells (``make measure-ir-top``)
     - 0.451%
     - 0.545%
     - 1.5%
   * - Both levels together
     - 1.210%
     - 1.229%
     - 3%
   * - Each bank copy fed through the top's via stacks as drawn
       (``make measure-ir-feeds``)
     - 0.971% to 0.978%
     - 0.838% to 0.844%
     - 1.5%
   * - Of which in the stacks (not judged)
     - 0.155% to 0.163%
     - 0.144% to 0.151%
     -
   * - The same copy with the top's worst cell
     - at most 1.429%
     - at most 1.389%
     - 3%

The worst copy fed through the stacks is ``u_bank0`` (and its mirror image
``u_bank1``) on ``VDD``, 0.978% against the bank's 1.5%. The measurements give
M8 and M9, which have no resistance in the platform, the sheet resistance of
M7.


Clock
=====

``clk`` is the only clock. It runs at 960 MHz (1041.67 ps) in function mode
and at 100 MHz in scan shift, on the same pin. The block assumes 30 ps of setup
and 8 ps of hold uncertainty at that pin and has no synchronizer. Its own tree
starts at the pin and reaches the spine's registers and the four bank clock
pins, and each bank has its own tree inside its outline. The top's tree reaches
each bank clock pin ahead of the spine's registers by the bank's own insertion
delay, so the banks' registers are clocked with the spine's.

.. list-table:: Clock arrival after the ``clk`` pin (ps), ``make timing-clock`` in ``make signoff`` at ea51a0a
   :header-rows: 1
   :widths: 34 22 10 22 12

   * - Sinks
     - SS: earliest, mean, latest
     - SS skew
     - FF: earliest, mean, latest
     - FF skew
   * - Spine registers (25,313)
     - 384.5, 403.9, 426.7
     - 42.2
     - 226.8, 239.4, 254.4
     - 27.6
   * - Bank clock pins ``u_bank0`` to ``u_bank3``
     - 212.7, 212.8, 213.6, 213.4
     -
     - 135.4, 135.4, 136.1, 135.9
     -
   * - Registers of each bank (2,229 a bank)
     - means 395.8, 395.9, 395.0, 394.8
     - 18.3
     - means 241.6, 241.7, 241.8, 241.6
     - 13.7
   * - Memory clock pins of each bank (22 a bank), estimate
     - means 389.8, 389.9, 389.0, 388.8
     - 8.6
     - means 241.8, 241.9, 242.1, 241.9
     - 7.1
   * - The bank alone, registers after its own ``clk`` pin
     - 184.8, 194.5, 203.1
     - 18.3
     - 105.0, 111.5, 118.7
     - 13.7

Skew is the latest less the earliest arrival with the late derate. With the
early derate the earliest spine register is clocked at 327.8 ps at SS. The
sign-off's clock check found the registers on port paths within 22.8 ps of
their mean arrival of 375.1 ps at SS, and within 14.4 ps of 224.9 ps at FF
(limit 52.1 ps, 5% of the period), and the largest clock
slew at a register was 36.7 ps at TT against a limit of 60 ps.

The chip's tree ends at the ``clk`` pin. The port budgets below count from the
mean arrival at the block's registers, so the chip must clock the pin early by
that mean insertion against its own registers that face the block, or each
budget loses the difference. The spine's registers have a mean of 403.9 ps at
SS and 239.4 ps at FF in ``make timing-clock``.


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
mode at SS, TT and FF: worst setup +29.9 ps at SS and worst hold +12.0 ps at
FF.
Flat timing with both levels' parasitics (``make timing-flat``) ends at
+33.1 ps of setup at SS (``rsp_ready`` into a side-buffer register), and at
+9.9 ps of hold at FF, inside each bank, on the request buffer's read enable
into a memory pin (an estimate). The slack by port group is given below; the
worst is +33.1 ps of setup at SS from ``rsp_ready``, and +17.3 ps of hold at FF
from a scan input into a bank's chain.

.. list-table:: Slack by port group (ps), a query of the flat session of ``make timing-flat`` on the layout of ea51a0a, grouped by port
   :header-rows: 1
   :widths: 40 20 20 20

   * - Ports
     - Budget
     - Setup, SS
     - Hold, FF
   * - ``req_*`` inputs
     - 420
     - +67.0
     - +21.9
   * - ``rsp_ready``
     - 420
     - +33.1
     - +69.6
   * - ``inv_ready``
     - 420
     - +139.2
     - +42.6
   * - ``rst_n``
     - 420
     - +110.9
     - +50.8
   * - ``scan_en``
     - 420
     - +57.3
     - +42.2
   * - ``scan_in``
     - 420
     - +166.5
     - +17.3
   * - ``req_ready``
     - 520
     - +115.2
     - +107.3
   * - ``rsp_*`` outputs
     - 520
     - +64.0
     - +26.4
   * - ``inv_*`` outputs
     - 470
     - +195.2
     - +67.5
   * - ``scan_out``
     - 520
     - +109.6
     - +49.9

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
bench and gate-level checks in ``make signoff`` at ea51a0a). ``make netsim`` in
the same run resets the routed netlist for one cycle from an unknown state: no
control output is unknown afterwards, and ``req_ready`` rises at H + 20.


Scan
====

The block is full scan with mux-D scan flops, shifted at 100 MHz on ``clk``
with ``scan_en`` held at 1. ``scan_en`` is also the test enable of every clock
gate, so every gated clock runs during shift, and it is held at 0 in function
mode. The capture cycle is timed in function mode, where ``scan_en`` has the
input budget of 420 ps. Each chain has its own input and output pin, and the
bank chains pass through the top to its pins with no register at the top. Each
flop of a chain takes the complement of the one before it, so a chain of odd
length returns the shifted data inverted. A shift leaves every register and
memory word undefined, so ``rst_n`` is held low from before ``scan_en`` falls
(*Neversink-AMU ports and registers*, Reset).

Each of the spine's chains is built from segments, each the flops behind one
clock gate within a tile of 20 um, and is ordered leaf net by leaf net of the
clock tree within each segment, so that few scan hops need hold buffers. The
order of the routed netlist is in the hand-off folder as
``amu_top.scan_chains.tsv`` (``amu_bank.scan_chains.tsv`` for the bank), one
row a flop with its chain, position and polarity.

.. list-table:: Scan chains, ``make netsim`` in ``make signoff`` at ea51a0a, on the routed netlists
   :header-rows: 1
   :widths: 32 26 22 20

   * - Pins (``scan_in``, ``scan_out``)
     - Chains
     - Flops per chain
     - Data at ``scan_out``
   * - bits [15:0]
     - spine, chains 0 to 15
     - 1,583 for chain 0, 1,582 for chains 1 to 15
     - chain 0 inverted, chains 1 to 15 as shifted in
   * - bits [4k+19:4k+16], for bank *k* = 0 to 3
     - ``u_bank``\ *k*, chains 0 to 3
     - 558, 557, 557, 557
     - chain 0 as shifted in, chains 1 to 3 inverted
   * - all 32 pairs
     - 16 spine chains, 16 bank chains
     - 25,313 spine flops, 2,229 a bank, 34,229 in all
     -
   * - longest chain
     - spine chain 0
     - 1,583 shift cycles, 15.8 us a load at 100 MHz
     -

Every chain returned its pattern in the shift simulation, and a chain cut on
purpose failed it.


Hand-off views
==============

``make handoff`` builds the hand-off folder from a clean checkout, and ``make
signoff`` ends with it. Its files, the read-back of every view and the manifest
are described in *Hand-off folder*.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Content
   * - ``amu_top`` GDS
     - Layout with the banks' GDS merged in. The memories have no layout in the
       kit, so their cells hold only their outline
   * - ``amu_top`` LEF
     - Abstract with the bounding box as its size and blockages that leave the
       notch open on every layer. The exact outline is in the GDS and the DEF
   * - ``amu_top`` Liberty at SS, TT and FF
     - Timing models written with the banks' models of the same corner. Arcs
       through the memories rest on the SRAM models and are estimates
   * - ``amu_top`` netlist, SPEF
     - Routed netlist with the chains stitched, and the top level's
       parasitics without the banks' insides
   * - ``amu_top`` SDC, ``func`` and ``shift``
     - Constraints of each mode written from the routed top, every port delay
       given against a register clock pin
   * - ``amu_top`` pin file
     - One row a pin: direction, layer, position and edge
   * - Flat timing at SS and FF
     - Setup and hold across both levels, and the clock arrival at each
       level's registers and memories
   * - ``amu_bank`` GDS, LEF, Liberty (SS, TT, FF), netlist, SPEF, SDC, pin file
     - The partition's views. Its port budgets (*Bank port budgets*) are
       included, and for flat timing its parasitics are read once for each
       instance path ``u_bank0`` to ``u_bank3``

The folder also holds the scan chain order of both levels
(``amu_top.scan_chains.tsv`` and ``amu_bank.scan_chains.tsv``).

``make handoff`` in ``make signoff`` at ea51a0a wrote the folder: 27 files and
the manifest. The views were read back in two fresh sessions, 10 for the bank
and 12 for the top with the bank's LEF and Liberty (the top's netlist with
93,748 instances, the four banks among them, and 2,459 ports), and both GDS
files loaded, with ``amu_bank`` placed four times in the top's. The three
spoilt folders, a truncated bank Liberty file, a missing top SPEF and a
truncated bank GDS, were rejected.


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
  not that the L1 has applied it. An L1 named by a message writes back its
  dirty lines and then flash-invalidates, whatever request sent the message.
  For remote scope, delivery to the owner and the ordering of the owner's
  later synchronization after its invalidation are left to the system.
- The router can hold ``inv_ready`` low as long as it needs without stopping
  requests or other responses. Once the side-buffer entries are taken, acquires
  and remote releases that are held in the block are answered with RETRY.


Size
====

At synthesis the spine has 67,481 cells (67,338 without buffers and ties) and
25,313 registers, and each bank 13,906 (synthesis at 08084fe and c87e1a0, run
record *First synthesis*). The planned size was corrected from the first
synthesis to 15,000 cells per bank and 70,000 for the top at 7b2267e. The
sign-off size check passes against that plan, with 68,277 cells at the top and
13,915 at the bank, buffers and ties aside (sign-off runs in ``make signoff``
at 95b9c2e; the bank's count moved from 13,891 when its port budgets were
derived again at 2667178).

In release 1.1 the routed top has 93,744 cells outside the banks, with
16,638 um2 of cell area, and each bank 18,096 (the final stage's metrics).
Hold buffers are 7,750 of the top's cells, 3,049 of them on scan hops, nearly
all between flops behind two clock gates (``make measure-hold`` on the layout
of ea51a0a). Release 1.0 had 112,081 cells, 26,226 hold buffers and 21,164 on
scan hops, because its chains followed location across the registers of
different clock gates.


Not judged
==========

The following are outside every check that was run:

- Coupling between the top's M7 wires and the banks' wires below them. The
  router's repair against it is turned off (*Tools*, Layout hooks), and the
  sign-off does not see inside the banks.
- The memories' insides. The kit has no layout for ``fakeram_256x64`` and
  ``fakeregfile_32x46``, so DRC and LVS treat them as black boxes at their pins.
- Most of the die in DRC. The deck reads a sample of 10 um windows, 305 of the
  top's 1,521 and 36 of the bank's 170 a draw. Release 1.0 was drawn twice at
  the top (the sign-off's own draw and seed 1) and three times at the bank
  (its own and seeds 1 and 2), without a marker; earlier layouts had nine
  draws at the top and five at the bank (run record *Top: sign-off*). Draws can overlap,
  and on an earlier layout one marker pair inside a bank was found by a top
  draw after the bank's own had missed it.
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
