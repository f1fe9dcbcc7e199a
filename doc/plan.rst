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
   :widths: 22 78

   * - Unit
     - Contents
   * - Ingress
     - The beat register for the four lanes. Opcode, order and scope are
       decoded at the port, so the beat register holds whether each request
       is counted, a release, a message request or a config request. In cycle
       1 the ingress sends each request to its lane or into the hold buffer,
       counts it and reserves its side-buffer entry. It also computes
       ``req_ready``.
   * - Lanes
     - For each bank, a two-entry queue, the request credit counter (32 after
       reset) and the band register toward the bank. A request passes an empty
       queue when its lane has a credit.
   * - Request counters
     - One 8-bit counter per source. A READ, WRITE or atomic is counted when it
       leaves the beat register or the hold buffer toward its lane, and
       uncounted when its bank response reaches the spine band register.
       Increments are applied one cycle late, and every lookup adds the
       pending ones.
   * - Release hold
     - Eight entries behind the beat register, with a wait-for matrix and an
       age matrix. A release waits here until the count of its source is zero.
       Later requests of the same source, and later requests of any source to
       the same bank and sector, wait behind it.
   * - Side buffer
     - Eight entries for responses that wait for their invalidation message,
       and the invalidation register with two slots. A reservation is a count
       taken at dispatch. The entry itself is allocated when the response
       reaches the spine band register.
   * - Answer register
     - One register, shared by the four lanes, for the answers that the spine
       gives itself: spine config requests and RETRY.
   * - Response merge
     - One 10-entry response queue per bank, returned to the bank by credit,
       and the four-lane egress register.
   * - Trunk registers
     - One register stage each way for banks 2 and 3.
   * - Reset
     - The input register for ``rst_n``, the 16-cycle stretch and the reset
       pipeline to each bank.

Order and scope apply only to READ, WRITE and the atomics. FILL, config
requests and opcode 15 are treated as relaxed, so they are never held as
releases and send no message.

A release goes straight to its lane only when the count of its source is zero,
including the requests of its source dispatched in the cycle before, and no
other request of its source is in its beat. Otherwise it is held. Any other
request is held when it matches a held entry, either by source or, unless one of
the two is a config request, by bank and sector. A spine config request is
always held. Within a beat, requests that are not releases count as older than
releases, and lane order decides between requests of the same kind.

One held entry leaves per cycle, the oldest whose conditions are met. An entry
that waits on another can leave at the earliest in the cycle after that one.
Held entries enter their lane queue, not the band register, and only where the
beats already promised by ``req_ready`` still fit.

A message request in the beat register reserves a side-buffer entry only if two
entries stay free beyond one for each message request in a lower lane of its
beat, reserved or held, so one entry is always left for the hold buffer. Otherwise it is held. A
held message request reserves its entry when it leaves the hold buffer, or, if
all eight entries are taken, it is answered with RETRY through the answer
register and has no effect. RETRY is given at no other point.

A response with ``brsp_inv`` set reaches the spine band register together with
its message, which is loaded into the invalidation register at the same edge
when there is room for it. The response is parked in its side-buffer entry and
returns its bank response credit at once. The invalidation register takes the
oldest waiting messages first and then new arrivals in bank order, two per
beat, filling slot 0 first. A parked response is released when its message has
been taken, and the released responses of a lane leave oldest first.

Each lane of the egress register takes a released side-buffer response of its
lane first, then the answer register if its answer belongs to that lane, and
then the head of its response queue. Idle lanes carry zeros, and the egress
register loads zeros during reset. The lane valid bits clear at the edge that
first sees ``rst_n`` low, but the lane words are loaded from the queues until
the reset reaches them, so idle lanes can show earlier responses for two
cycles.

Bank
----

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Contents
   * - Input register
     - Every ``breq_`` field and ``brsp_credit``, registered at the port edge.
       It is not clock-gated, because its enable comes from a port.
   * - Request buffer
     - 32 entries in seven ``fakeregfile_32x46`` two-port macros, 322 bits per
       entry. The word is written straight from the input register. A free
       list allocates the entries, and ``breq_credit`` pulses once for each
       entry freed.
   * - Hazard tracker
     - For each entry, its sector, a link to its successor, a ready flag and
       its class (needs a read, writes, needs a response, atomic). The chains
       keep the requests to one sector in arrival order. A chain is kept by
       pointer and cannot overflow.
   * - Age matrix
     - The arrival order of the entries, for the issue select.
   * - Issue
     - One issue per cycle. It holds the response credit counter (10 after
       reset), the forwarding rule and the starvation bound.
   * - Data array
     - Eight ``fakeram_256x64`` single-port macros in two groups of four.
       ``sector[8]`` selects the group and ``sector[7:0]`` the row. Macro *k*
       of each group holds bits 64\ *k* + 63 to 64\ *k* of the sector, so
       macro pair *k* holds slice *k* of both groups. Slices 0 and 1 are the
       lower half of the sector.
   * - Execute and ALU
     - Operand select, the byte merge for writes and ``ALU_LANES`` 32-bit
       lanes, paired for 64-bit operations. The ALU result register feeds
       forwarding. At ``ALU_LANES`` = 4 registers hold the upper half for the
       second pass.
   * - Response register
     - The ``brsp_`` fields. An atomic returns the sector as it was read, so the
       ALU is not on the response path.
   * - Config registers
     - CTRL (forwarding enable) and OCCUPANCY.

.. list-table:: Request-buffer word
   :header-rows: 1
   :widths: 30 70

   * - Bits
     - Field
   * - 255:0
     - Payload
   * - 287:256
     - Byte enables
   * - 296:288
     - Sector
   * - 300:297
     - Opcode
   * - 301
     - Wide
   * - 307:302
     - Source
   * - 311:308
     - Tag
   * - 312
     - Count flag
   * - 313
     - Invalidation flag
   * - 319:314
     - L1 named by the invalidation
   * - 321:320
     - 0

Macro *p* of the request buffer holds bits 46\ *p* + 45 to 46\ *p* of the word.
The macro instances are ``u_data/g_group[G].g_slice[K].u_ram/u_macro`` for
group *G* and slice *K*, and ``u_reqbuf/g_part[P].u_rf/u_macro`` for part *P*.

A request is in the input register in cycle 3. Its sector is compared there
with the youngest in-use request of every chain, and its link, ready flag, class
and age are written at the end of that cycle, together with its request-buffer
word. Config requests and opcode 15 skip the chains. Issue selects in cycle 4
and loads the macro and buffer read addresses. The data macro and the buffer are
read in cycle 5. In cycle 6 the operand is selected, the merge or ALU result and
the response value are formed, config registers are accessed and the write port
is loaded, and the entry is freed at the end of that cycle. In cycle 7
``brsp_valid`` and ``breq_credit`` are high and the write-back takes place.

A data macro does one operation per cycle. The table gives the macro slots of
each request from its issue cycle *i*, with *L* = 0 at eight ALU lanes and *L* =
1 at four.

.. list-table:: Macro slots and successors
   :header-rows: 1
   :widths: 30 18 18 34

   * - Request
     - Read
     - Write
     - Next request to the sector may issue
   * - READ
     - *i* + 1
     -
     - *i* + 1
   * - FILL
     -
     - *i* + 3 + *L*
     - *i* + 3 + *L*
   * - WRITE, atomic
     - *i* + 1
     - *i* + 3 + *L*
     - *i* + 3 + *L*, or *i* + 1 + *L* if forwarded
   * - Forwarded atomic
     -
     - *i* + 3 + *L*
     - *i* + 3 + *L*, or *i* + 1 + *L* if forwarded
   * - Config, opcode 15
     -
     -
     - Outside the chains

At four lanes the slots given are those of the lower half, and the upper half
uses its own macros one cycle later. A FILL writes in the same slot as a
read-modify-write, because its data come from the request-buffer read. Every entry is freed at *i* + 2 + *L*, so
``breq_credit`` pulses at most once per cycle.

A request is eligible for issue when its chain allows it, when a response
credit is free if it needs a response (every opcode but FILL), and, if it needs
a read, when the next cycle's macro slot holds no write. Config requests and
opcode 15 issue in age order among the rest.

An atomic whose same-sector predecessor is an atomic issued in the previous
cycle (two cycles before at ``ALU_LANES`` = 4) is the forwarding candidate.
When FORWARD_EN is set and a response credit is free, it issues ahead of every
older eligible request, because its chance lasts one cycle. It skips its macro
read and takes the ALU result register as its operand, which is the one-cycle
loop from the ALU result back to its own operand, and it writes back like any
atomic. Otherwise the oldest eligible request issues. Every other request
behind a FILL, WRITE or atomic to the same sector waits until that write is
done.

Forwarded atomics and fills take a write slot without a read, so a stream of
them could hold off an older request that needs a read. Such an issue counts
toward a run while a dependency-ready request that needs a macro read waits
with a response credit. After four such issues in a row, the bank makes no
forwarded or FILL issue until a request that needs a read has issued. The run
starts again whenever such a request issues or none waits.

With ``ALU_LANES`` = 4 the two halves of the sector are different macros, and
the upper half runs one cycle behind the lower half.

.. list-table:: Timing in the bank, from the issue cycle *i*
   :header-rows: 1
   :widths: 28 24 24 24

   * - Step
     - 8 lanes
     - 4 lanes, lower half
     - 4 lanes, upper half
   * - Data-macro read
     - *i* + 1
     - *i* + 1
     - *i* + 2
   * - ALU or merge
     - *i* + 2
     - *i* + 2
     - *i* + 3
   * - Write-back
     - *i* + 3
     - *i* + 4
     - *i* + 5
   * - Response register (``brsp_valid``)
     - *i* + 3
     - *i* + 4
     - *i* + 4

At four lanes every response leaves the bank one cycle later, reads and config
requests included. A FILL, WRITE or atomic does not issue in the cycle after
another one, and forwarded atomics are spaced two cycles apart, so the rate
stays one atomic per bank every two cycles. Values other than 4 and 8 are
rejected at elaboration.


Size
====

Both levels were synthesized at full size, flat, as the layout flow builds
them. The spine is ``amu_top`` with the banks as blocks.

.. list-table:: First synthesis against the first estimates and the corrected plan
   :header-rows: 1
   :widths: 28 13 13 15 15 16

   * - Level
     - Cells
     - Registers
     - First estimate
     - Corrected plan
     - Size check (1.5 times the plan)
   * - ``amu_bank``, ``ALU_LANES`` = 8
     - 14,365
     - 2,229
     - 22,000
     - 15,000
     - 22,500
   * - ``amu_bank``, ``ALU_LANES`` = 4
     - 13,457
     - 2,589
     - 22,000
     - 15,000
     - 22,500
   * - Spine (``amu_top``)
     - 67,481
     - 25,313
     - 15,000
     - 70,000
     - 105,000

``ALU_LANES`` is 8 because it comes nearest the planned 22,000 cells per bank.
Four lanes save only about 900 cells, because the registers that hold the upper
half for its second pass offset the smaller ALU. With the hierarchy kept, the
ALU falls from 3,587 to 1,909 cells while the execute stage grows from 1,037 to
2,044, and the bank has 360 more registers. Four lanes would also put banks 2
and 3 at the latency limit and lengthen their response credit loop past the ten
credits.

The spine was first estimated at 15,000 cells. That estimate did not hold. Its
registers alone come to about 25,000, and the response queues are nearly half
of them. Each queue has 10 entries because the response credit loop of banks 2
and 3 is ten cycles long (see Throughput), and a shorter queue would stop a bank
that returns one response per cycle. The register list below is from the
synthesis before the spine's long paths were shortened, and those changes
brought the total to 25,313.

.. list-table:: Spine registers
   :header-rows: 1
   :widths: 60 20

   * - Unit
     - Registers
   * - Ingress (beat register with decoded flags)
     - 1,293
   * - Release hold (8 x 325 bits, wait-for and age matrices)
     - 2,736
   * - Request counters
     - 611
   * - Lanes, 4 x (two-entry queue, credit counter, band register)
     - 3,884
   * - Trunk registers toward banks 2 and 3
     - 644
   * - Responses, 4 x (band register, 10-entry queue)
     - 11,900
   * - Trunk registers from banks 2 and 3
     - 556
   * - Side buffer
     - 2,307
   * - Answer register
     - 54
   * - Egress register
     - 1,081
   * - Reset
     - 16
   * - Total
     - 25,082

The logic beyond the registers is mostly the read multiplexers of the queues
and buffers and the comparisons in the hold buffer, the side buffer and the
counters. With the hierarchy kept, the spine came to about 69,500 cells.

.. list-table:: Spine cells by unit, hierarchy kept
   :header-rows: 1
   :widths: 60 20

   * - Unit
     - Cells
   * - Response units (four)
     - 20,000
   * - Lanes (four)
     - 13,200
   * - Side buffer
     - 12,000
   * - Release hold
     - 10,700
   * - Request counters
     - 7,000
   * - Egress
     - 3,300
   * - Ingress
     - 3,000
   * - Answer register, reset and the rest
     - 400

The whole block comes to about 125,000 cells at synthesis against the 103,000
first estimated, because the spine's excess outweighs the smaller banks. The
first estimates (22,000 cells per bank and 15,000 for the spine) were made
before the credit loop and the ordering rules were worked out. The plan now
follows the measured design, with ``ALU_LANES`` at 8, its largest value: 15,000
cells for ``amu_bank`` and 70,000 for ``amu_top``. The spine's size comes from
the ten-entry response queues that cover the ten-cycle credit loop of banks 2
and 3, the release hold and the side buffer, which the tables above count.
Nothing was padded or cut to meet the corrected plan. The following options
to shrink the spine are known, and none has been applied:

- Keep a parked response in its bank's response queue instead of the side
  buffer. This saves about 10,000 cells, but the bank's later responses then
  wait while the message is held.
- Tie the hold and side-buffer entries to banks, which shortens their
  multiplexers and comparisons.
- Build the response queues from register-file macros, which adds 24 macros.


Pipeline and latency
====================

Cycle 0 is the cycle in which ``req_valid`` and ``req_ready`` are both high. A
request is uncontended when its bank and its lane have nothing else in flight,
it is not held, its lane has credits, and ``rsp_ready`` and ``inv_ready`` are
high. A release is not held only when its source's count is zero and no other
request of its source is in its beat.

.. list-table:: Uncontended pipeline at ``ALU_LANES`` = 8
   :header-rows: 1
   :widths: 60 20 20

   * - Stage
     - Banks 0 and 1
     - Banks 2 and 3
   * - Request taken at the port
     - 0
     - 0
   * - Beat register, hold check, dispatch, count, reservation
     - 1
     - 1
   * - Spine band register
     - 2
     - 2
   * - Trunk register
     -
     - 3
   * - Bank input register, hazard check, request-buffer write
     - 3
     - 4
   * - Issue select
     - 4
     - 5
   * - Data-macro read, request-buffer read
     - 5
     - 6
   * - Operand select, byte merge, ALU, response value
     - 6
     - 7
   * - Bank response register (``brsp_valid``), ``breq_credit``, write-back
     - 7
     - 8
   * - Trunk register
     -
     - 9
   * - Spine band register, message in the invalidation register
       (``inv_valid``)
     - 8
     - 10
   * - Response queue or side-buffer entry, egress register loaded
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
   * - Any bank request, ``ALU_LANES`` = 8
     - 10
     - 12
   * - Any bank request, ``ALU_LANES`` = 4
     - 11
     - 13
   * - Spine STATUS read, spine config error
     - 4
     - 4
   * - Spine COUNT read
     - 5
     - 5

Bank requests are READ, WRITE, the atomics, bank config requests and opcode
15. The limit is 13 cycles at the farthest bank, which four ALU lanes reach
exactly. A message request keeps the latency of its opcode when ``inv_ready`` is
high, because its message is in the invalidation register while its response is
in the spine band register, in cycle 8 (cycle 10 for banks 2 and 3). Spine
config requests always pass through the hold buffer and share the answer
register, and RETRY answers come only from the hold buffer, so both have no
fixed latency. The figures above for spine config requests hold only when
nothing else is held or waiting for the answer register. A held request has no
fixed latency, and how long it stays held once its conditions are met is not
specified.

The testbench prints ``FIGURE latency_cycles N`` for the worst uncontended
request at the farthest bank.


Throughput
==========

One data-macro operation per bank per cycle sets the rates. A read or fill takes
one slot, and a write or atomic takes two (read, then write).

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Traffic
     - Bank, 8 lanes
     - Bank, 4 lanes
     - Four banks, 8 lanes
   * - READ
     - 1 per cycle
     - 1 per cycle
     - 4 per cycle
   * - FILL
     - 1 per cycle
     - 1 per 2 cycles
     - 4 per cycle
   * - WRITE or atomic
     - 1 per 2 cycles
     - 1 per 2 cycles
     - 2 per cycle
   * - Same-sector atomics, forwarded
     - 1 per cycle
     - 1 per 2 cycles
     -
   * - Same-sector requests behind a FILL, WRITE or atomic, not forwarded
     - 1 per 3 cycles
     - 1 per 4 cycles
     -
   * - Invalidation messages
     -
     -
     - 2 per cycle

The request and response ports each carry one beat of four lanes per cycle. The
target is two atomics per cycle, sustained, which the testbench reports as
``FIGURE atomics_per_kcycle N`` with N at least 2,000.

A bank reserves a response credit at issue, and the credit comes back through
the spine's response queue, the egress and ``brsp_credit``. The loop is eight
cycles for banks 0 and 1 and ten for banks 2 and 3, so the ten credits let a
bank return one response per cycle while ``rsp_ready`` stays high. At
``ALU_LANES`` = 4 the loop is one cycle longer, and a stream of reads to bank 2
or 3 reaches ten responses in eleven cycles.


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
     - 64 high
     - About 1,230 wires along its length, and their entry from the trunk
   * - Trunk
     - 48 wide, about 88 beside the notch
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
Global routing of the first whole top showed that this is not enough. At 48 um
and a 40 um trunk the mouth of band B, where those buses turn out of the trunk,
asked for 150% of its tracks, because the spine's cells there take M2 and M3
and the placer packs the mouth as densely as the hub. Band B is therefore 64 um
high, the trunk 48 um wide, and a placement blockage keeps cells out of the
first 32 um of band B and of the trunk beside it. The same global route then
leaves no gcell edge short of tracks (``runs/top_route.rst``).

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
then follows from it with the band and trunk widths above. The placed outlines
and utilization of ``amu_bank`` and ``amu_top`` are in the run records.

Outlines
--------

The outlines were fixed at RTL freeze from the frozen netlists (synthesis of
the frozen RTL, ``ALU_LANES`` = 8). Three changes have been made to the RTL
since. The bank's assertions wait until a reset has been seen (9a684ec),
because the top's gate-level runs from random starts stopped on them before
the spine's reset registers had a value. The spine has 16 scan chains in place
of four (4320fd9), which widens the top's scan ports and leaves the logic as it
was. No assertion is judged in scan shift (f0b44c3, a508fc4), because every
clock gate is open and the registers hold scan data: the spine's are disabled
while ``scan_en`` is high, and the bank's wait for a reset after the last
shift. Synthesis leaves the assertions out, the synthesized logic is
unchanged, and so are the outlines.

The bank core is as wide as its macro row, four facing pairs of 16.722 um
macros with a 7.02 um pin channel in each pair and 1.08 um between pairs, which
is 165.078 um on the site grid. Its height carries 54% of the core:

.. list-table:: Bank outline
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Area or size
   * - Standard cells after the scan swap (13,891 cells)
     - 1,984 um2
   * - Macros (8 data, 7 request buffer)
     - 6,333 um2
   * - Tap cells (3,023)
     - 88 um2
   * - Core at 54%
     - 15,565 um2, 94.29 um high, rounded up to 94.5 um (pairs of rows)
   * - Core
     - 165.078 x 94.500 um
   * - Die (1.08 um margin)
     - 167.238 x 96.660 um, 16,165 um2

Clock tree, repair and hold buffers then raised the routed bank to 56.5%
(``make measure-utilization``).

The top is built from four bank outlines. Its width is two banks, the 48 um
trunk and the margins (384.642 um on the site grid). The east column holds
bank 3, band B of 64 um and bank 2 with the margins, 259.48 um, and the notch
above it is a third of the height, so the die is 389.34 um high (pairs of
rows). The notch is 128.088 x 129.860 um. Every bank stands on the row grid,
with its halo on whole rows, so banks 1 and 2 move down to it: band A is
30.24 um, band B 63.99 um, and the hub below bank 1 is 164.70 um high.

.. list-table:: Top outline
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Size
   * - Die
     - 384.642 x 389.340 um less the notch, 133,123 um2
   * - Notch (north-east corner)
     - 128.088 x 129.860 um
   * - Banks
     - four of 167.238 x 96.660 um, 64,661 um2
   * - Spine (die less banks and margins)
     - about 66,000 um2, 56% of the core used after routing with the banks counted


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
words of the beat register, the hold buffer, the lane queues and the response
queues, are gated by their load enable. The band and trunk registers load at
every edge and are not gated. The test enable (``SE``) of every gate is driven by ``scan_en``, so
every gated clock runs during shift.

With ``scan_en`` low, a gate passes the rising edge of ``clk`` that ends a cycle
only if its enable is true in that cycle, and its registers hold at every other
edge. The enables are given in the table, with *k* for a lane or bank, *e* for
an entry and *i* for the issue cycle in the bank. A gate whose registers are
clocked in a cycle when its enable is false is a fault, even where nothing reads
the extra value.

.. list-table:: Clock-gate enables
   :header-rows: 1
   :widths: 30 24 46

   * - Gate instances
     - Registers
     - Enable
   * - ``u_ingress.g_beat[k].u_gate``
     - Word of beat-register lane *k*
     - A beat is taken (``req_valid`` and ``req_ready``) with
       ``req_lane_valid[k]`` set.
   * - ``u_hold.g_entry[e].u_gate``
     - Hold entry *e*
     - A request in beat-register lane *k* is held, and entry *e* is free with
       exactly *k* free entries below it.
   * - ``g_bank[k].u_lane.g_entry[e].u_gate``, *e* = 0 and 1
     - Slot *e* of the lane *k* queue
     - Slot *e* is free or is the head that drains in this cycle, and either the
       hold buffer has an entry for bank *k* or the beat-register request of
       lane *k* is queued rather than passing an empty queue. A free slot so
       clocked but not written takes a value that is overwritten before it is
       read.
   * - ``g_bank[k].u_response.g_entry[e].u_gate``, *e* = 0 to 9
     - Entry *e* of the bank *k* response queue
     - The spine band register of bank *k* holds a response without
       ``brsp_inv``, and the queue's write pointer is *e*.
   * - ``u_side.g_entry[e].u_gate``
     - Side-buffer entry *e*
     - A response with ``brsp_inv`` in a spine band register is allocated
       entry *e*.
   * - ``u_egress.g_lane[k].u_gate``
     - Egress lane *k* (``rsp_source``, ``rsp_tag``, ``rsp_data`` and
       ``rsp_status`` of the lane)
     - The spine is in reset, or the egress register advances (``rsp_valid``
       low or ``rsp_ready`` high) and ``rsp_lane_valid[k]`` is set before or
       after the edge.
   * - Bank ``u_response.u_response_gate``
     - ``brsp_`` fields other than ``brsp_valid``
     - A response is formed, so ``brsp_valid`` is high after the edge.
   * - Bank ``u_execute.g_one_pass.u_result_gate`` (``ALU_LANES`` = 8)
     - ALU result register
     - A FILL, WRITE or atomic is in cycle *i* + 2.
   * - Bank ``u_execute.g_two_pass.u_hold_gate`` and ``u_lower_result_gate``
       (``ALU_LANES`` = 4)
     - Upper-half operands for the second pass, lower half of the ALU result
       register
     - A FILL, WRITE or atomic is in cycle *i* + 2.
   * - Bank ``u_execute.g_two_pass.u_upper_result_gate`` (``ALU_LANES`` = 4)
     - Upper half of the ALU result register
     - A FILL, WRITE or atomic is in cycle *i* + 3.
   * - Bank ``u_execute.g_two_pass.u_answer_gate`` (``ALU_LANES`` = 4)
     - Lower half of the response, held for the upper half
     - A request other than FILL is in cycle *i* + 2.

It follows that, outside reset, no gated clock rises while the block holds no
request: from the cycle in which every request taken at the port has been
answered and every FILL has been written back, until the next beat is taken.

Every bank port is registered on both sides, so no combinational path crosses a
partition edge. The budget of each bank port is derived from the top floorplan.
The spine register at the other end of a port sits in the band next to it, and
the spine's share of the period is that register's clock-to-output time or
setup time and the wire across the band. The bank closes against these budgets alone. Flat timing, with parasitics
extracted at both levels, then closes at both corners. The worst setup and hold
slack of each level and of the flat run are in the run records.


Reset
=====

``rst_n`` is synchronous and active low. The spine registers it, and the spine
is in reset from the cycle after ``rst_n`` is first sampled low until 16 cycles
after it is first sampled high. Each bank's ``rst_n`` comes from a pipeline of
registers, two for banks 0 and 1 and three for banks 2 and 3, which ``rst_n``
sets at once. The banks therefore enter reset with the spine and leave it two or
three cycles after it, so every bank is in reset for at least 19 cycles. The
spine's credit counters, request counters, inbound band registers, hold buffer
and side buffer stay in reset until the stretch ends, so nothing that was in
flight before a reset is counted after it. The port handshakes are dropped in
the cycle after ``rst_n`` is sampled low, and ``req_ready`` rises again only
when the stretch has ended and every bank is out of reset.

Every flip-flop has a synchronous reset or none, because the ASAP7 scan flops
have no asynchronous reset. Control registers are reset, and registers that
hold only data (payloads, sectors, tags) are not. The data macros keep their
contents through a reset. A write-back already loaded into the macro's write
port can still take place at the first reset edge (at four ALU lanes only that
of the lower half), which leaves its sector undefined. The port behaviour during
and after a reset is specified in *Neversink-AMU ports and registers*.


Scan
====

The design is full scan with mux-D scan flops, shifted at 100 MHz with
``scan_en`` held high. The test enable of every clock gate is driven by
``scan_en``, so every gated clock runs during shift. Each bank has four chains,
stitched by location after its first global placement, and the top passes each
bank's chains through to its own pins. The spine has 16 chains of its own, so
that a pattern needs no more shift cycles than the longest chain holds.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Top pins
     - Chains
     - Flops per chain
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - The spine's chains 0 to 15
     - 1,583 (chain 0) and 1,582
   * - ``scan_in[4k+19:4k+16]``, ``scan_out[4k+19:4k+16]``
     - Chains 0 to 3 of bank *k* (``u_bank``\ *k*)
     - 558 (chain 0) and 557

A scan hop is a hold path of its own, from one flop's ``QN`` to the next
flop's ``SI``, with no logic between. Against it stand the hold uncertainty, the
skew between the two flops' clock arrivals, and the 5% derate of both clock
paths below the point where they part. Two flops on one leaf net part at the
leaf buffer and need no hold buffer. Two flops behind one clock gate part
within that gate's subtree, about one buffer above each leaf, and the derate
costs about 4 ps at the fast corner. Two flops behind different gates part
above the gates, about six buffers above each leaf, and the derate costs about
19 ps. The hop's own delay covers that in most cases, but not with the margin
to which the flow repairs hold, so such a hop takes one or two buffers.

The spine's chains therefore follow the clock structure. Its scan flops are
divided into segments: the flops behind one clock gate within a square tile of
20 um form a segment, and the ungated flops, which share the root's tree, one
segment for each tile of 50 um. After the first global placement the segments
are put in order from the scan input ports, each time the segment whose centre
is nearest to the last flop taken, and the flops of each segment are taken
nearest first as well. This sequence is cut into the 16 chains, 1,583 or 1,582
flops each. A chain changes clock gate only between segments, at about one hop
in ten.

Once the tree is built, each chain is ordered again within each of its
segments, leaf net by leaf net. The next leaf net is the one with the flop
nearest to the flop before, its flops are taken nearest first, and that path is
shortened by reversing any stretch of it that makes it shorter (2-opt). The
first and the last flop of each chain keep their places, so the paths from and
to the scan ports stay as stitched. Every hop within a segment then stays
inside one gate's subtree, and most stay on one leaf net.

The tile of a gate's segment is a compromise. The registers of a queue are
placed bit by bit, so the entries behind up to ten gates lie interleaved, and
the flops behind one gate are spread over the whole queue. Segments of whole
gates left one change of gate for every 300 flops but gave 1.6 times the scan
wire of a stitch by location, and tiles of 20 um give about 1.2 times for one
change of gate in ten hops, each of which takes about one hold buffer. The
floorplan check holds the share of hops that change gate to at most 15%.

The chains have no lockup latch. A hop between two gates takes about one hold
buffer, and a latch in its place is one cell as well.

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

The bank's M5 straps keep 0.2 um clear of the macros' signal pins. A via from
a strap onto a macro's M4 bar next to a pin would otherwise stand closer to
the wire that ends on the pin than M4's end-of-line spacing of 40 nm. The top
reaches the banks' M6 pins by stacked vias down from its M9 straps, two
columns of cuts wide, so that the M7 pad of each stack stays under M7's
largest width of 640 nm. The M9 straps run every 10.8 um. Over the banks, the
top's M8 straps are 0.96 um wide, every 10.8 um, and lie in the gaps between
the banks' pairs of M6 supply pins, so that a stack stands on every pin row
under every M9 strap of its supply (270 to 288 stacks a supply on each copy).
The gaps sit differently in copies mirrored about the x axis, and the grid
script finds them from the bank's pins.

Static IR drop is limited to 3% on each rail in total. The drops of the two
levels add, so the limit is shared out as 1.5% to the bank grid and 1.5% to the
top grid. The grid is sized for 4 mW per data macro and 1.5 mW per
request-buffer macro, 42.5 mW of macro power per bank, and for the logic power of
the sustained atomic workload.

Each level's own analysis feeds the bank's M6 pins along their whole length,
so the resistance of those pins between the top's via stacks, and of the stacks
themselves, counts in neither. ``make measure-ir-feeds`` feeds each bank copy
through the stacks as drawn in the top's layout, with the kit's resistance per
cut, and holds the copy to the bank's 1.5% and, with the top's worst cell, to
3%.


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
     - ``make timing-flat``
   * - Cells
     - 15,000 per bank and 70,000 for the spine (corrected from the first
       estimates of 22,000 and 15,000 after the first synthesis)
     - Sign-off size
   * - Partition utilization
     - 54%, which fixes the bank outline at RTL freeze
     - ``make measure-utilization``
   * - Plain channels
     - At most 12 um
     - ``make check-floorplan-top``, ``make measure-channels``
   * - Routing layers
     - Bank M1 to M6. Top up to M7, over banks on M7 only. M8 and M9 for supply
     - Sign-off routing, ``make measure-layers-bank`` and ``measure-layers-top``
   * - SLVT cells
     - At most 25% of the cells at each level
     - ``make measure-slvt-bank`` and ``measure-slvt-top``
   * - Static IR drop
     - 3% per rail, 1.5% bank and 1.5% top
     - Sign-off IR drop of each level, ``make measure-ir-top`` for the shares
   * - Latency
     - At most 13 cycles, uncontended, at the farthest bank
     - Testbench, ``FIGURE latency_cycles``, judged by the sign-off's goals
   * - Throughput
     - Two atomics per cycle, sustained
     - Testbench, ``FIGURE atomics_per_kcycle``, judged by the sign-off's goals
   * - Scan
     - Every chain shifts
     - Scan shift simulation, ``make netsim``
   * - Reset
     - No control output unknown after reset
     - Four-state simulation of the netlists, ``make netsim``

Figures that rest on the SRAM models are estimates. The data and
request-buffer macros have an abstract outline and a typical-only timing view,
so slack at their pins, power and IR drop are estimates until real memory views
replace them.
