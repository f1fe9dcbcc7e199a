===========================
Neversink-AMU specification
===========================

Neversink-AMU is the scoped atomic and data-bank unit of one L2 slice of a GPU
compute die with 64 slices. It holds the slice's 64 KB of data in four bank
partitions and performs reads, fills, byte-enabled writes and 32-bit and 64-bit
integer atomics for requests that the slice's tag pipeline has already resolved
to a bank and a 32-byte sector. A spine between the banks routes requests and
responses, counts the outstanding requests of each of 64 sources, holds a
release until the earlier requests of its source are done, and sends named
invalidations to single L1 caches.

The block is built in ASAP7 and runs at 960 MHz (1041.67 ps). This is one eighth
of the 7.68 Gb/s HBM3E pin rate, so the slice shares the clock of its memory
channel. It is planned at about 103,000 placed cells and 60 SRAM macros.

The scope semantics follow "Using a static naming approach to implement remote
scope promotion" (Turkish Journal of Electrical Engineering and Computer
Sciences 30(5), 2022). Section 4.1 of that document describes scoped acquire and
release, section 5 remote scope promotion, and section 6.3 the named
invalidation that this block sends in place of a broadcast. What is seen at the
ports and registers, including every ordering rule, is specified in
*Neversink-AMU ports and registers*.

.. list-table:: Names
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Name
   * - Top level
     - ``amu_top``, the spine and the bank instances ``u_bank0`` to ``u_bank3``
   * - Bank partition
     - ``amu_bank``, hardened once and placed four times
   * - Clock
     - ``clk``
   * - Reset
     - ``rst_n``, active low, synchronous
   * - Modes
     - ``func`` (1041.67 ps) and ``shift`` (10 ns)
   * - Port prefixes
     - ``req_``, ``rsp_``, ``inv_`` and ``scan_`` at the top, ``breq_``,
       ``brsp_`` and ``scan_`` at the bank
   * - Sizing parameter
     - ``ALU_LANES`` of ``amu_bank``, 8 (default) or 4
   * - Testbench figures
     - ``FIGURE atomics_per_kcycle N`` and ``FIGURE latency_cycles N``


Units
=====

Spine
-----

The spine is the logic of ``amu_top`` outside the banks.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Unit
     - Contents
   * - Ingress
     - The beat register for the four lanes, a two-entry queue per lane, one
       request credit counter per bank (32 after reset), and the decode of
       config requests addressed to the spine.
   * - Request counters
     - One 8-bit counter per source. A READ, WRITE or atomic is counted when it
       is dispatched from the beat register or the hold buffer towards its
       lane, and uncounted when its bank response reaches the spine band
       register.
   * - Release hold
     - Eight entries behind the beat register. A release waits here until the
       counter of its source is zero. Later requests of the same source, and
       later requests of any source to the same bank and sector, wait behind
       it.
   * - Side buffer
     - Eight entries. A request that needs an invalidation reserves one when it
       is dispatched, and its response waits there until the message has been
       taken. Two messages can be offered per cycle.
   * - Response merge
     - One 10-entry response queue per bank, returned to the bank by credit,
       and the four-lane egress register.
   * - Trunk registers
     - One register stage each way for banks 2 and 3.
   * - Reset
     - The input register for ``rst_n``, the 16-cycle stretch and the reset
       pipeline to each bank.

The spine was first estimated at 15,000 cells. Its register list, with the
depths above, comes to about 24,800 flip-flops, and the response queues are
most of it. The entry widths follow from the port fields (323 bits for a
request lane with its valid, 321 at the bank port, about 270 for a response).

.. list-table:: Spine registers, first estimate
   :header-rows: 1
   :widths: 40 35 25

   * - Register
     - Count
     - Flip-flops
   * - Beat register
     - 4 x 323
     - 1,292
   * - Lane queues
     - 4 x 2 x 321
     - 2,568
   * - Release hold
     - 8 x 325
     - 2,600
   * - Band registers, both ways
     - 4 x (321 + 277)
     - 2,392
   * - Trunk registers
     - 2 x (321 + 277)
     - 1,196
   * - Response queues
     - 4 x 10 x 270
     - 10,800
   * - Side buffer
     - 8 x 280
     - 2,240
   * - Egress register
     - 4 x 270
     - 1,080
   * - Request counters
     - 64 x 8
     - 512
   * - Credits, reset, messages
     -
     - about 100
   * - Total
     -
     - about 24,800

The planned size of the spine is corrected from the count of its first
synthesis, neither padded nor cut. The measured cell counts of the spine and the
bank will be entered here from that run.

Bank
----

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Unit
     - Contents
   * - Input register
     - Every ``breq_`` field and ``brsp_credit``, registered at the port edge.
   * - Request buffer
     - 32 entries in seven ``fakeregfile_32x46`` two-port macros, 322 bits per
       entry for the 320 bits of a request. A free list returns one
       ``breq_credit`` for each entry freed.
   * - Hazard tracker
     - The sector of every buffered or in-flight request. An arriving request
       is compared with all of them and chained behind the youngest match, so
       the requests to one sector are performed in arrival order. The chain is
       kept by pointer and cannot overflow.
   * - Issue
     - One data-macro operation per cycle, given to the oldest ready request.
       It holds the response credit counter (10 after reset), the forwarding
       rule and the starvation bound.
   * - Data array
     - Eight ``fakeram_256x64`` single-port macros in two groups of four.
       ``sector[8]`` selects the group and ``sector[7:0]`` the row. Macro *k* of
       each group holds bits 64\ *k* + 63 to 64\ *k* of the sector, so macro
       pair *k* holds slice *k* of both groups.
   * - Merge and ALU
     - The byte merge for writes and ``ALU_LANES`` 32-bit lanes, paired for
       64-bit operations. The ALU result register feeds forwarding.
   * - Response register
     - The ``brsp_`` fields. An atomic returns the sector as it was read, so the
       ALU is not on the response path.
   * - Config registers
     - CTRL (forwarding enable) and OCCUPANCY.

A write or atomic reads the sector and writes it back two cycles later. Writes
are read-modify-write because the data macros have no write mask. An atomic whose same-sector
predecessor is an atomic issued in the previous cycle is forwarded: it issues
without a macro read and takes the ALU result register as its operand, which is
the one-cycle loop from the ALU result back to its own operand. It writes back
like any atomic. Every other request behind a write or atomic to the same sector
waits until that write is done.

Forwarded atomics use only the write slot, so a long forwarded chain could hold
off an older request that needs a read. After four forwarded issues in a row
while an older request of the bank waits only for the data-macro port, the bank
issues no forwarded atomic until that request has issued.

With ``ALU_LANES`` = 4 the two halves of the sector are different macros, and
the upper half runs one cycle behind the lower half.

.. list-table:: Atomic timing in the bank, from the issue cycle *t*
   :header-rows: 1
   :widths: 28 24 24 24

   * - Step
     - 8 lanes
     - 4 lanes, lower half
     - 4 lanes, upper half
   * - Data-macro read
     - *t*
     - *t*
     - *t* + 1
   * - ALU
     - *t* + 1
     - *t* + 1
     - *t* + 2
   * - Write-back
     - *t* + 2
     - *t* + 3
     - *t* + 4
   * - Response register
     - *t* + 2
     - *t* + 3
     - *t* + 3

At four lanes an atomic starts at most every second cycle and forwarded atomics
are spaced two cycles apart, so the rate stays one atomic per bank every two
cycles. Reads and writes keep their 8-lane timing. Values other than 4 and 8 are
rejected at elaboration.


Pipeline and latency
====================

Cycle 0 is the cycle in which ``req_valid`` and ``req_ready`` are both high. A
request is uncontended when its bank has nothing else in flight, it is not held,
its lane has credits, and ``rsp_ready`` and ``inv_ready`` are high.

.. list-table:: Uncontended pipeline
   :header-rows: 1
   :widths: 60 20 20

   * - Stage
     - Banks 0 and 1
     - Banks 2 and 3
   * - Request taken at the port
     - 0
     - 0
   * - Beat register, hold check, credit, count
     - 1
     - 1
   * - Trunk register
     -
     - 2
   * - Spine band register
     - 2
     - 3
   * - Bank input register
     - 3
     - 4
   * - Hazard check, request-buffer write, issue select
     - 4
     - 5
   * - Data-macro read, request-buffer read
     - 5
     - 6
   * - Data out, byte merge, ALU, response value
     - 6
     - 7
   * - Bank response register, write-back
     - 7
     - 8
   * - Spine band register, invalidation offered
     - 8
     - 9
   * - Trunk register
     -
     - 10
   * - Response merge, egress register loaded
     - 9
     - 11
   * - ``rsp_valid``
     - 10
     - 12

Banks 2 and 3 lie round the notch, so their buses get one more register each way
in the trunk (``FAR_STAGES`` = 1).

.. list-table:: Uncontended latency in cycles, from cycle 0 to the first cycle of ``rsp_valid``
   :header-rows: 1
   :widths: 50 25 25

   * - Request
     - Banks 0 and 1
     - Banks 2 and 3
   * - READ, WRITE, bank config
     - 10
     - 12
   * - Atomic, ``ALU_LANES`` = 8
     - 10
     - 12
   * - Atomic, ``ALU_LANES`` = 4
     - 11
     - 13

The limit is 13 cycles at the farthest bank, which atomics at four lanes reach
exactly. A request that needs an
invalidation keeps the latency of its opcode when ``inv_ready`` is high, because
the message is offered from the spine band register and ``inv_valid`` is high by
cycle 9 (cycle 10 for banks 2 and 3). Spine config requests and RETRY answers
have no fixed latency.

The testbench prints ``FIGURE latency_cycles N`` for the worst uncontended
request at the farthest bank.


Throughput
==========

One data-macro operation per bank per cycle sets the rates. A read or fill takes
one slot, and a write or atomic takes two (read, then write).

.. list-table::
   :header-rows: 1
   :widths: 55 22 23

   * - Traffic
     - Per bank
     - Four banks
   * - READ or FILL
     - 1 per cycle
     - 4 per cycle
   * - WRITE or atomic
     - 1 per 2 cycles
     - 2 per cycle
   * - Same-sector atomics, forwarded, ``ALU_LANES`` = 8
     - 1 per cycle
     -
   * - Same-sector atomics, forwarded, ``ALU_LANES`` = 4
     - 1 per 2 cycles
     -
   * - Same-sector requests behind a write or atomic, not forwarded
     - 1 per 3 cycles
     -
   * - Invalidation messages
     -
     - 2 per cycle

The request and response ports each carry one beat of four lanes per cycle. The
target is two atomics per cycle, sustained, which the testbench reports as
``FIGURE atomics_per_kcycle N`` with N at least 2,000.

The ten response credits of a bank cover the loop from issue through the
egress and back to the bank, about eight cycles for banks 0 and 1 and ten for
banks 2 and 3, so a bank can return one response per cycle while ``rsp_ready``
stays high.


Floorplan
=========

The outline is a rectangle less its north-east corner, which holds the
network router stop of the die. The four banks form two columns, and each
column is a mirrored pair about a horizontal band of spine logic. The figure is
not to scale, and every size in it is a first estimate.

::

     y (um)
      390 +----------------+--------+-----------------+
          |                |        |                 |
          |  bank 0  (R0)  |        |      notch      |
          |                |        |  (router stop)  |
      285 +----------------+  trunk |                 |
          |     band A     |        |> inv pins       |
      255 +----------------+   +----+-----------------+ 258
          |                |   |                      |
          |  bank 1  (MX)  |   |     bank 2  (MY)     |
          |                |   |                      |
      150 +----------------+   +----------------------+ 153
          |                |   |        band B        |
    req > |      hub       |   +----------------------+ 105
          |                |   |                      |
          |                |   |    bank 3  (R180)    |
          |                |   |                      |
        0 +----------------+---+----------------------+
          0               165 205                    370   x (um)
                   rsp v

A bank has every port on its south edge in R0. Bank 0 (R0) and bank 1 (MX) face
band A, and bank 2 (MY) and bank 3 (R180) face band B, so every bank port faces
the spine in all four instances. The east pair is the MY image of the west
pair, so the bit order along the port edge is reversed in banks 2 and 3, and the
spine's pin assignment for those banks follows it.

The hub in the south-west corner holds the ingress, the release hold, the
request counters, the side buffer and the response merge. Requests enter on the
hub's west edge, and responses leave on the south edges of the hub and the
trunk. These are the only parts of the west and south edges that no bank
occupies. The lanes of banks 0 and 1 run from the hub straight up over bank 1 on M7 into band
A. The buses of banks 2 and 3 leave the hub eastwards, cross the trunk and run
along band B, round the router stop. The trunk between the columns joins the
hub, band A and band B. Beside the notch it widens to the notch's west inner
edge, where the invalidation pins and their output register are.

.. list-table:: First-estimate sizes
   :header-rows: 1
   :widths: 25 25 50

   * - Region
     - Size (um)
     - Set by
   * - Bank
     - 165 x 105
     - The macro row and 54% utilization
   * - Band A
     - 30 high
     - The band registers of banks 0 and 1
   * - Band B
     - 48 high
     - About 1,230 wires along its length
   * - Trunk
     - 40 wide, 80 beside the notch
     - The gap between the columns and the strip beside the notch
   * - Hub
     - 165 x 150
     - The west column below bank 1
   * - Notch
     - 125 x 130
     - A third of the width and of the height
   * - Top
     - 370 x 390
     - The columns, the bands and the notch

The bank width comes from its macro row. The eight data macros are 16.72 x 42.0
um each, and each pair faces across a 7.02 um pin channel with 1.08 um between
pairs, so the row is about 165 um long. The bank holds 5,618 um2 of data macros
and 715 um2 of request-buffer macros (6.08 x 16.8 um each), 6,333 um2 in all.
With about 3,000 um2 of cells and taps for 22,000 cells, 54% utilization needs
about 17,300 um2, which is 165 x 105 um.

Band B carries the request and response buses of banks 2 and 3 (2 x 598
signals), their credits, clock, reset and scan, about 1,230 wires, across its
west end. M4 (48 nm pitch) and M6 (64 nm pitch) give 36.5 horizontal tracks per
micron, so 70% use needs about 48 um. M3 stays free of other use in the trunk.

The west column is 150 + 105 + 30 + 105 = 390 um high. The east column is 105 +
48 + 105 = 258 um, and the notch above it takes the remaining 130 um, a third
of the height. The width is 165 + 40 + 165 = 370 um, and the notch is 125 um
wide, a third of it. The 40 um strip of the east column beside the notch joins
the trunk.

Every gap between partitions that holds no spine logic is a plain channel of at
most 12 um.

Inside a bank the eight data macros stand in one row along the north (back)
edge, bit-sliced. Macro pair *k* holds 64-bit slice *k* of both groups, and its
two macros face each other across a pin channel (one of them MY), with room for
hold buffers at the pins. The seven request-buffer macros form a row across the
middle in payload bit order. The ALU lanes and the merge for each slice stand in
front of their slice, and the ports follow the same order along the south edge.

The bank outline is fixed at RTL freeze from the synthesized cell area at 54%
utilization, counting cells, taps and macros over the core, and the top outline
then follows from it with the band and trunk widths above. The frozen outlines
of ``amu_bank`` and ``amu_top`` will be entered here from the placement at RTL
freeze.


Clocking
========

There is one clock, ``clk``, at 960 MHz in ``func`` mode and 100 MHz in
``shift`` mode, and there are no asynchronous clocks and no synchronizers. The
clock enters on the west edge of the hub. A top-level tree feeds the spine
registers and the four bank clock pins, and each bank has its own tree inside
its outline. The top tree is balanced against the insertion delay in the bank
timing views, so the band registers and the bank port registers see the same
clock edge. The clock uncertainty is 30 ps for setup and 8 ps for hold in both
modes.

Clock gates are instances of ``amu_clock_gate``, which wraps the kit's
``ICGx1_ASAP7_75t_R``. Wide data registers that load on a valid, such as the
payload fields of the band, queue and response registers, are gated by their
load enable. The test enable (``SE``) of every gate is driven by ``scan_en``, so
every gated clock runs during shift.

Every bank port is registered on both sides, so no combinational path crosses a
partition edge. The budget of each bank port is derived from the top floorplan.
The spine register at the other end of a port sits in the band next to it, and
the spine's share of the period is that register's clock-to-output time or
setup time and the wire across the band. The bank closes against these budgets alone. Flat timing, with parasitics
extracted at both levels, then closes at both corners. The worst setup and hold
slack of each level and of the flat run will be entered here from the sign-off
runs.


Reset
=====

``rst_n`` is synchronous and active low. The spine registers it and stretches
it, so the internal reset is held while ``rst_n`` is low and for 16 cycles
after it rises. Each bank's ``rst_n`` is driven from a pipeline of registers off
the stretched reset, laid along the route to the bank, so every bank is in reset
for at least 14 cycles. The spine's credit counters, request counters, inbound
band registers, hold buffer and side buffer stay in reset until the stretch
ends, so nothing that was in flight before a reset is counted after it.
``req_ready`` rises only when the stretch has ended and every bank is out of
reset.

Every flip-flop has a synchronous reset or none, because the ASAP7 scan flops
have no asynchronous reset. Control registers are reset, and registers that
hold only data (payloads, sectors, tags) are not. The data macros keep their
contents through a reset. The port behaviour during and after a reset is
specified in *Neversink-AMU ports and registers*.


Scan
====

The design is full scan with mux-D scan flops, shifted at 100 MHz with
``scan_en`` held high. Each bank has four chains, stitched by location after its
first global placement. The spine has four chains of its own, stitched the same
way in the top. The top passes each bank's chains through to its own pins.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Top pins
     - Chains
   * - ``scan_in[3:0]``, ``scan_out[3:0]``
     - The spine's chains 0 to 3
   * - ``scan_in[4k+7:4k+4]``, ``scan_out[4k+7:4k+4]``
     - Chains 0 to 3 of bank *k* (``u_bank``\ *k*)

In the RTL the scan outputs of both levels are tied low and the top wires the
bank chains through. The chains exist only in the netlist after stitching, and
a shift simulation on that netlist passes a pattern through every chain. The
bank is hardened once, so the four instances have the same chains.


Power grid
==========

In the bank, the standard-cell rails are on M1 and M2, and straps on M5 and M6
run over the rows and the macros, whose supply pins are on M4. The bank's supply
pins are on M6. The spine uses the same grid in its own area. M7 carries the
vias from M6 up to a mesh on M8 and M9 that covers the whole outline, banks
included. Signals stop at M7.

Static IR drop is limited to 3% on each rail in total. The drops of the two
levels add, so the limit is shared out as 1.5% to the bank grid and 1.5% to the
top grid. The grid is sized for 4 mW per data macro and 1.5 mW per
request-buffer macro, 42.5 mW of macro power per bank, and for the logic power of
the sustained atomic workload.


Targets
=======

.. list-table::
   :header-rows: 1
   :widths: 26 44 30

   * - Target
     - Value
     - Judged by
   * - Clock
     - 960 MHz (1041.67 ps) in ``func``, 100 MHz in ``shift``
     - Sign-off timing
   * - Setup
     - SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty
     - Sign-off timing, every mode
   * - Hold
     - SS and FF, 5% OCV, 8 ps uncertainty
     - Sign-off timing, every mode
   * - Request input delay
     - 420 ps
     - Sign-off timing, top
   * - Response output delay
     - 520 ps
     - Sign-off timing, top
   * - Invalidation output delay
     - 470 ps
     - Sign-off timing, top
   * - Bank port budgets
     - From the top floorplan, per port
     - Sign-off timing, bank
   * - Flat timing
     - Both corners, parasitics of both levels
     - Flat timing script
   * - Cells
     - About 22,000 per bank and 15,000 for the spine as first planned,
       ceilings 44,000 and 30,000
     - Sign-off size
   * - Partition utilization
     - 54%, which fixes the bank outline at RTL freeze
     - Floorplan check script
   * - Plain channels
     - At most 12 um
     - Floorplan check script
   * - Routing layers
     - Bank M1 to M6. Top up to M7, over banks on M7 only. M8 and M9 for supply
     - Sign-off routing, floorplan check script
   * - SLVT cells
     - At most 25% of the cells at each level
     - Netlist check script
   * - Static IR drop
     - 3% per rail, 1.5% bank and 1.5% top
     - Sign-off IR drop
   * - Latency
     - At most 13 cycles, uncontended, at the farthest bank
     - Testbench, ``FIGURE latency_cycles``
   * - Throughput
     - Two atomics per cycle, sustained
     - Testbench, ``FIGURE atomics_per_kcycle``
   * - Scan
     - Every chain shifts
     - Scan shift simulation
   * - Reset
     - No control output unknown after reset
     - Four-state simulation

Figures that rest on the SRAM models are estimates. The data and
request-buffer macros have an abstract outline and a typical-only timing view,
so slack at their pins, power and IR drop are estimates until real memory views
replace them.
