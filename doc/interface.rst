=================================
Neversink-AMU ports and registers
=================================

Neversink-AMU has three transfer ports. Requests enter on the west edge,
responses leave on the south edge and invalidation messages leave on the inner
edge of the notch. Each port is one valid/ready handshake, sampled at the rising
edge of ``clk``. The request and response ports carry four lanes, and lane *k*
belongs to bank *k*. Their lane fields are flat packed vectors, so a field of
width W for lane *k* is bits [W\*k+W-1 : W\*k] of its port. Every output of
``amu_top`` comes straight from a flip-flop. Latency and throughput are given in
*Neversink-AMU specification*.


Top-level ports
===============

.. list-table::
   :header-rows: 1
   :widths: 22 8 12 58

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - The only clock, 960 MHz in function mode, 100 MHz in scan shift
   * - ``rst_n``
     - in
     - 1
     - Synchronous reset, active low
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable, also the test enable of every clock gate. Low in
       function mode
   * - ``scan_in``
     - in
     - 32
     - Scan chain inputs. Bits [15:0] feed the spine's chains, bits
       [4k+19:4k+16] the chains of bank *k*
   * - ``scan_out``
     - out
     - 32
     - Scan chain outputs, numbered as ``scan_in``
   * - ``req_valid``
     - in
     - 1
     - A request beat is offered
   * - ``req_ready``
     - out
     - 1
     - The block can take a beat
   * - ``req_lane_valid``
     - in
     - 4
     - Lane *k* holds a request for bank *k*
   * - ``req_sector``
     - in
     - 4 x 9
     - Sector in the bank (512 sectors of 32 bytes), or register address for
       config requests
   * - ``req_op``
     - in
     - 4 x 4
     - Opcode
   * - ``req_wide``
     - in
     - 4 x 1
     - Atomics work on 64-bit words
   * - ``req_order``
     - in
     - 4 x 2
     - 0 relaxed, 1 acquire, 2 release, 3 acquire-release
   * - ``req_scope``
     - in
     - 4 x 2
     - 0 workgroup, 1 device, 2 system, 3 remote
   * - ``req_source``
     - in
     - 4 x 6
     - Requesting L1
   * - ``req_owner``
     - in
     - 4 x 6
     - Owner L1, read only for remote scope
   * - ``req_tag``
     - in
     - 4 x 4
     - Tag of the source, returned in the response
   * - ``req_data``
     - in
     - 4 x 256
     - Payload
   * - ``req_be``
     - in
     - 4 x 32
     - Byte enables, bit *j* for byte *j* of the payload
   * - ``rsp_valid``
     - out
     - 1
     - A response beat is offered
   * - ``rsp_ready``
     - in
     - 1
     - The receiver takes the beat
   * - ``rsp_lane_valid``
     - out
     - 4
     - Lane *k* holds a response
   * - ``rsp_source``
     - out
     - 4 x 6
     - ``req_source`` of the request
   * - ``rsp_tag``
     - out
     - 4 x 4
     - ``req_tag`` of the request
   * - ``rsp_data``
     - out
     - 4 x 256
     - Response data
   * - ``rsp_status``
     - out
     - 4 x 3
     - Bits [1:0] result code, bit [2] INV
   * - ``inv_valid``
     - out
     - 1
     - An invalidation beat is offered
   * - ``inv_ready``
     - in
     - 1
     - The network takes the beat
   * - ``inv_slot_valid``
     - out
     - 2
     - Slot *s* holds a message
   * - ``inv_l1``
     - out
     - 2 x 6
     - The L1 that the slot's message names


Handshakes
==========

A request beat is taken at a rising edge at which ``req_valid`` and
``req_ready`` are both high. The beat is taken whole, with every lane whose
``req_lane_valid`` bit is set. A beat with no lane valid is taken and has no
effect. ``req_ready`` is a register output, so it does not depend on
``req_valid`` in the same cycle, and a beat that has not been taken can be
changed or withdrawn. Its conditions are given below.

A response beat is taken at a rising edge at which ``rsp_valid`` and
``rsp_ready`` are both high. Every beat has at least one valid lane. While
``rsp_valid`` is high and ``rsp_ready`` low, the whole beat is held unchanged.
``rsp_valid`` is high exactly when a bit of ``rsp_lane_valid`` is set. The
fields of a lane whose ``rsp_lane_valid`` bit is low are 0, except in the two
cycles after the edge at which ``rst_n`` is first sampled low (edge R under
Reset), when ``rsp_valid`` is low and they can still show earlier responses.
Lane *k* carries the responses to requests that arrived on lane *k*, whether
bank *k* or the spine answers them.

An invalidation beat is taken at a rising edge at which ``inv_valid`` and
``inv_ready`` are both high, with both slots. While ``inv_valid`` is high and
``inv_ready`` low, the beat is held unchanged. ``inv_valid`` is high exactly
when slot 0 holds a message, and slot 1 is used only together with slot 0. The
``inv_l1`` field of an empty slot is 0, and the two slots of a beat can name the
same L1. No request and no response waits on ``inv_ready`` except a response
whose own message has not yet been taken.

Requests are accepted in the order of their beats. The requests of one beat
are accepted together and have no order among themselves, except that a
release is younger than every other request of its source in the same beat.
Two requests to one sector are never in one beat, because a beat holds one
request per bank.

``req_ready`` is high in a cycle exactly when all of the following held in the
cycle before:

- The hold-buffer entries in use, the requests that the beat register placed in
  the hold buffer in that cycle and the lanes of the beat taken at its end come
  to at most four.
- In each lane, the requests in the lane queue or on their way into it, the
  lane's request in the beat taken at the end of that cycle, and one more, fit
  in the two queue entries and the requests that the lane's remaining credits
  let it send on, counted up to two.
- No held request was waiting for room in its lane queue.
- The reset stretch had ended and every bank was out of reset.

These conditions have three consequences that show at the port. A bank that
runs out of request credits fills its lane queue and then stops the whole port,
because beats are taken whole. While any request is held or about to be, a
beat with four lanes is followed by a cycle with ``req_ready`` low, so such
beats are taken every second cycle. ``req_ready`` is low after any cycle with
five or more hold-buffer entries in use, but the beat taken as it falls still
enters, so the hold buffer can fill to eight. For example, with four requests
held, a beat that adds three more lowers ``req_ready`` with seven held.


Requests
========

.. list-table:: Opcodes
   :header-rows: 1
   :widths: 8 16 48 28

   * - Code
     - Name
     - Operation
     - Response data
   * - 0
     - READ
     - Read the sector
     - The sector
   * - 1
     - FILL
     - Write all 32 bytes, byte enables ignored
     - No response
   * - 2
     - WRITE
     - Replace the bytes whose enable is set
     - 0
   * - 3
     - ADD
     - old + operand, wrapping
     - The sector before
   * - 4
     - AND
     - old AND operand
     - The sector before
   * - 5
     - OR
     - old OR operand
     - The sector before
   * - 6
     - XOR
     - old XOR operand
     - The sector before
   * - 7
     - SMIN
     - Minimum, as signed two's complement
     - The sector before
   * - 8
     - SMAX
     - Maximum, signed
     - The sector before
   * - 9
     - UMIN
     - Minimum, unsigned
     - The sector before
   * - 10
     - UMAX
     - Maximum, unsigned
     - The sector before
   * - 11
     - XCHG
     - The operand
     - The sector before
   * - 12
     - CAS
     - Compare and swap
     - The sector before
   * - 13
     - CFG_READ
     - Register read
     - The register in bits [31:0]
   * - 14
     - CFG_WRITE
     - Register write from ``req_data[31:0]``
     - 0
   * - 15
     -
     - Reserved, nothing is done, status ERROR
     - 0

Codes 3 to 12 are the atomics. READ, WRITE and the atomics are the counted
requests. ``req_wide`` matters only to atomics, and ``req_be`` is ignored by
READ, FILL, config requests and code 15.

The order and scope of a request decide whether the spine holds it and whether
it needs an invalidation message. A request with workgroup scope, or with
relaxed order, is plain and gets neither.

.. list-table:: Request classes
   :header-rows: 1
   :widths: 22 18 30 30

   * - ``req_order``
     - Workgroup
     - Device or system
     - Remote
   * - 0 relaxed
     - plain
     - plain
     - plain
   * - 1 acquire
     - plain
     - acquire, message to ``req_source``
     - acquire, message to ``req_owner``
   * - 2 release
     - plain
     - release
     - release, message to ``req_owner``
   * - 3 acquire-release
     - plain
     - release, message to ``req_source``
     - release, message to ``req_owner``

A release is held until the earlier counted requests of its source have been
performed. A request that needs a message is a message request, and it needs
exactly one, also for acquire-release. Device and system scope are treated alike
in this block. The block does not compare ``req_owner`` with ``req_source``, so
an owner that is also the source gets its message like any other.

Order and scope matter only to the counted requests. FILL, CFG_READ,
CFG_WRITE and code 15 are treated as relaxed whatever their ``req_order`` and
``req_scope``, so they are never held as releases and send no message.


Data operations
===============

A sector is 32 bytes. Byte *j* is ``req_data[8j+7:8j]`` of the payload and
``req_be[j]`` is its enable, and the sector's bytes are numbered the same way.
A READ returns the sector. A FILL writes all 32 bytes and is not answered. A
WRITE replaces byte *j* with payload byte *j* wherever ``req_be[j]`` is set,
and leaves the other bytes unchanged. A WRITE with no enable set changes
nothing and is answered as usual.

An atomic divides the sector and the payload into words, little endian.

.. list-table:: Atomic words
   :header-rows: 1
   :widths: 14 14 14 28 30

   * - ``req_wide``
     - Word size
     - Words
     - Word *i*
     - Takes part when
   * - 0
     - 32 bits
     - 8
     - bits [32i+31:32i]
     - ``req_be[4i+3:4i]`` are all set
   * - 1
     - 64 bits
     - 4
     - bits [64i+63:64i]
     - ``req_be[8i+7:8i]`` are all set

For ADD to XCHG, each word that takes part becomes op(old, operand), where the
operand is the payload word at the same position. Add wraps modulo 2^32 or
2^64. A word whose enables are only partly set does not take part. Words that
do not take part are unchanged.

CAS uses the lower half of the payload as swap values and the upper half as
compare values. Word *i* takes part when its enables are set and it lies in the
lower half (words 0 to 3 at 32 bits, 0 to 1 at 64 bits). It becomes the swap
value, payload word *i*, if it equals the compare value, payload word *i* + 4 at
32 bits or *i* + 2 at 64 bits, and is unchanged otherwise. The upper half of
the sector is never changed by CAS, and the enables of the upper half are
ignored. (A 32-bit CAS with ``req_be`` = 0x0000000F swaps word 0 for payload word
0 if it equals payload word 4.)

Every atomic returns the whole sector as it was before the operation,
whatever its enables. Forwarding changes no result, so the CTRL bit
FORWARD_EN affects timing only.


Responses
=========

Every request except a FILL gets exactly one response, with the ``req_source``
and ``req_tag`` of the request.

.. list-table:: ``rsp_status``
   :header-rows: 1
   :widths: 12 18 70

   * - Bits
     - Value
     - Meaning
   * - [1:0]
     - 0 OK
     - The request was performed
   * - [1:0]
     - 1 RETRY
     - A held message request found every side-buffer entry taken when it
       left the hold buffer. It had no effect
   * - [1:0]
     - 2 ERROR
     - Opcode 15, an unknown register address or a write to a read-only
       register. It had no effect
   * - [1:0]
     - 3
     - Never sent
   * - [2]
     - INV
     - Set on the response of a message request that was performed. Its
       message was taken at the invalidation port before this response was
       offered

.. list-table:: Response by request
   :header-rows: 1
   :widths: 40 16 14 30

   * - Request
     - Status
     - INV
     - ``rsp_data``
   * - READ
     - OK
     - message request
     - The sector
   * - WRITE
     - OK
     - message request
     - 0
   * - Atomic
     - OK
     - message request
     - The sector before
   * - CFG_READ of a known register
     - OK
     - 0
     - Register in [31:0], 0 above
   * - CFG_WRITE to CTRL
     - OK
     - 0
     - 0
   * - Config error, opcode 15
     - ERROR
     - 0
     - 0
   * - Held message request without a free side-buffer entry
     - RETRY
     - 0
     - 0


Invalidation messages
=====================

Each message request that is performed sends one message, which names one L1 in
``inv_l1``. What the L1 does with it is given under Obligations of the sender
and the L1s. The message is offered when the request's bank response reaches the
spine, and the response is offered on the response port only after the message
has been taken. Until then it waits in its side-buffer entry, and other
responses pass it.

A message request reserves one of the eight side-buffer entries when it leaves
the beat register toward its lane, but only while two entries are free beyond
one for each message request in a lower lane of its beat, whether that request
reserved its entry or was held. Otherwise it is held, and later requests of its
source wait behind it. A held message request reserves its entry when it leaves
the hold buffer. If all eight entries are taken at that moment, it is not
performed, not counted and sends no message, and the spine answers it with RETRY
on its own lane. RETRY is given for no other reason, so a message request that
is not held always gets its entry. When several message requests compete for the
last free entries, which of them is answered with RETRY is not specified. The
STATUS register shows the entries in use.


Config registers
================

A CFG_READ or CFG_WRITE on lane *k* addresses register ``req_sector[3:0]`` of
bank *k* when ``req_sector[8]`` is 0, and of the spine when ``req_sector[8]``
is 1. ``req_sector[7:4]``, ``req_be`` and ``req_wide`` are ignored. A spine
register is answered by the spine on lane *k* and the request never reaches the
bank. A spine config request always passes through the hold buffer, so it
waits behind the held requests of its source, and the spine answers one at a
time. Config requests are not counted.

.. list-table::
   :header-rows: 1
   :widths: 10 8 14 8 12 48

   * - Target
     - Addr
     - Name
     - Access
     - Reset
     - Bits
   * - Bank
     - 0
     - CTRL
     - RW
     - 0x00000001
     - [0] FORWARD_EN. Other bits read 0 and ignore writes
   * - Bank
     - 1
     - OCCUPANCY
     - RO
     - 0x00000000
     - [5:0] requests in the bank's request buffer, not counting the read, two
       cycles after the read issues in the bank
   * - Spine
     - 0
     - STATUS
     - RO
     - 0x00000000
     - [3:0] hold-buffer entries in use, not counting the read's own entry,
       and [11:8] side-buffer entries reserved, whether or not their response
       has arrived, both in the cycle in which the read leaves the hold buffer
   * - Spine
     - 1
     - COUNT
     - RO
     - 0x00000000
     - [7:0] count of the source given in ``req_data[5:0]`` of the read, in
       the cycle before the egress register takes the answer

Bits not listed read 0. A request holds a request-buffer entry from the second
cycle after its ``breq_valid`` until the cycle before the bank sends its
response (for a FILL, the cycle before its write-back). The count of a source is
the number of its counted requests that have left the beat register or the hold
buffer and whose bank response has not yet reached the spine band register.
Under load these values can only be bounded from the ports, and they are exact
when the block is idle.

.. list-table:: Config errors
   :header-rows: 1
   :widths: 60 20 20

   * - Case
     - Status
     - Effect
   * - Address 2 to 15, bank or spine, read or write
     - ERROR
     - None
   * - CFG_WRITE to OCCUPANCY, STATUS or COUNT
     - ERROR
     - None


Ordering
========

A request is performed when its bank reads or writes the sector for it.
Requests to the same bank and sector are performed in acceptance order, so the
data of every response, and the contents of every sector, follow from the
accepted requests alone. They are what applying the requests to each sector one
at a time in acceptance order gives, leaving out those answered with RETRY or
ERROR. The other rules fix when requests are performed relative to each other,
which shows at the ports through the invalidation port, the response timing and
the register snapshots.

A counted request is counted for its source when it is dispatched from the beat
register or the hold buffer towards its lane, not when it is sent to its bank.
The count falls at the end of the cycle in which its bank response is held in
the spine band register, which is before the response is offered at the port. A
release in the beat register in that same cycle still sees the request counted.
A release goes on toward its lane from the beat register only when the count of
its source is zero and no other request of its source is in its beat. Otherwise
it waits in the hold buffer until the count of its source is zero, including the
counted requests of its source dispatched in the same cycle, and it is counted
when it leaves.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests that meet
     - Outcome
   * - Two requests to the same bank and sector, of any sources and opcodes
       but config
     - Performed in acceptance order. Their responses can be offered in
       either order.
   * - A release and the earlier READ, WRITE and atomic requests of its source
     - The release is performed after all of them. Earlier fills, config
       requests and requests answered with RETRY are not waited for. The
       responses can be offered in any order.
   * - A held release and later requests of its source
     - Performed after the release.
   * - A held release and later requests of other sources to the same bank and
       sector
     - Performed after the release.
   * - A held release and later requests of other sources to other sectors
     - Order not specified. They are not held.
   * - Requests of one source to different sectors, with no held release of
       the source accepted between them
     - Order not specified.
   * - The requests of one beat
     - Order not specified, except that a release is younger than the other
       requests of its source in the beat.
   * - An acquire and later requests of its source
     - Order not specified. The block holds no request behind an acquire.
   * - A message request and its message
     - The message is taken before the response is offered, and the response
       has INV set.
   * - Messages among themselves, and messages against the responses of other
       requests
     - Order not specified.
   * - A remote-scoped request and the owner's requests
     - Ordered only by the same-sector rule. A remote release waits for the
       earlier requests of its source, not of the owner.
   * - A config request and other traffic
     - Performed after the held requests of its own source that were accepted
       before it. Config requests of one source to the registers of one bank,
       or to the spine's, are performed in acceptance order. Otherwise the
       order is not specified. Config requests are outside the same-sector
       rule.
   * - A request answered with RETRY and later requests
     - The retried request has no effect. Later requests, including those of
       its source and those that waited behind it in the hold buffer, are
       performed without it.
   * - Message requests and the last free side-buffer entries
     - Which of them is answered with RETRY is not specified.
   * - A forwarding candidate and older requests of its bank
     - The candidate can issue first. A request that needs a read and waits
       only for the data-macro port is passed by at most four forwarded
       atomics or fills in a row, and then none of them issues until a
       request that needs a read has issued.
   * - A reset and the traffic in flight
     - The traffic is cancelled as given under Reset. Requests taken after the
       reset are performed normally.
   * - Responses
     - Order not specified, across lanes and sources and within a lane.
   * - A spine config response and the bank responses of its lane
     - Order not specified.

A CTRL read sent by the source of a CTRL write, after it and to the same
bank, returns the written value. A read from another source that is accepted
after the write's response was taken sees the write, and one accepted earlier
can return the old or the new value.


Reset
=====

``rst_n`` is synchronous and active low, and one cycle low is a complete reset.
The block has one clock and one reset, so a reset always covers the spine and
all four banks.

Let edge R be the first rising edge at which ``rst_n`` is sampled low, and edge
H the first one after it at which ``rst_n`` is sampled high. Transfers at R or
before belong to the traffic before the reset, and a request beat taken at R is
discarded with the rest of that traffic. From the cycle after R on,
``req_ready``, ``rsp_valid`` and ``inv_valid`` are low, and ``rsp_ready`` and
``inv_ready`` are ignored. The internal reset is held while ``rst_n`` is low and
for 16 cycles from H, and the banks leave reset two cycles later (three for
banks 2 and 3). ``req_ready`` is loaded high at edge H + 20, whatever the length
of the reset, so the earliest beat after a reset is taken at edge H + 21. No
port therefore takes a transfer while any logic behind it is in reset. A beat
taken at the first edge at which ``req_ready`` is high is performed normally.

A request is in flight at the reset if it was taken at R or before and its
response was not taken at R or before. A FILL, which has no response, is in
flight unless a later READ, WRITE or atomic to its sector had an OK response
taken by then.

.. list-table:: State after a reset
   :header-rows: 1
   :widths: 45 55

   * - State
     - After reset
   * - Requests in flight
     - Cancelled. They get no response, and a message not taken at R or before
       is not sent
   * - Responses and messages offered but not taken
     - Dropped
   * - Request counters
     - 0
   * - Lane queues, hold buffer, side buffer, response queues
     - Empty
   * - Request credits, response credits
     - 32 and 10 per bank
   * - CTRL
     - FORWARD_EN = 1
   * - Sectors with a request in flight
     - Undefined
   * - Other sectors
     - Unchanged

Scan shift (``scan_en`` high) carries no transfers. The handshake rules do not
apply in it, and every register and memory word can change. ``rst_n`` must be
low at the first edge at which ``scan_en`` is sampled low, and the block then
leaves reset as after any other reset, with every sector undefined.


Obligations of the sender and the L1s
=====================================

The slice's tag pipeline, which assembles the beats, must put at most one
release of a source in a beat, and no request of that source in the same beat
that is younger than the release.

Each L1 must:

- write back its dirty data before it sends a release, as section 4.1 of "Using
  a static naming approach to implement remote scope promotion" describes. The
  block waits only for the requests it has accepted.
- send a request that must follow an acquire only after the acquire's response
  has arrived
- flash-invalidate itself when the response to its own acquire of device or
  system scope arrives with INV set, and complete the acquire only after that
- when a message names it, write back its dirty lines and then flash-invalidate,
  whatever request sent the message. A message carries only ``inv_l1``, so the
  L1 cannot tell why it was sent, and the message of its own acquire can arrive
  after it holds new dirty data, which an invalidation alone would discard.
  "Using a static naming approach to implement remote scope promotion"
  propagates local modifications before every invalidation (sections 4.1 and
  6.3.3).
- send again a request answered with RETRY if it is still wanted. The new
  request is ordered by its own acceptance, and nothing was held for the old one.

``inv_ready`` means that the network has taken a message, not that the L1 has
applied it, and the network can deliver a message later than a response that the
block offers after it. The block guarantees only that the message of a message
request was taken before its response is offered. For device and system scope
the message names the requesting L1, and the block relies on that L1
invalidating itself on the response. The message, when it arrives, only makes it
write back and invalidate again. Waiting instead for a message delivered after
the acquire was sent is not enough, because messages carry no tag, and a message
taken earlier for another request that names the same L1 (an earlier acquire of
its own, or a remote request that names it as owner) can be delivered in that
interval.

For remote scope the message names the owner. The block guarantees that the
owner's message was taken by the network before the response is offered, and
the INV bit tells the requesting L1 so. It does not wait for the message to be
delivered or applied, or for the owner's write-back, and it sends the
requesting L1 no message. The rest is left to the system. The network must
deliver the message to the owner, which acts on it as every named L1 does
(section 6.3.3 of the same document), and the owner's later
synchronization must follow that. Before a remote acquire is sent, the owner's
dirty data must reach the L2 through the named flush, and the requesting L1
flushes and invalidates its own cache (section 6.3.2).

The block does not look at tags. A source that matches responses by tag keeps
its tags unique among its outstanding requests.


Bank partition ports
====================

Every port of ``amu_bank`` lies on the edge that faces the spine, and every one
is registered inside the bank. ``breq_`` inputs and ``brsp_credit`` go into
flip-flops first, and ``brsp_`` outputs and ``breq_credit`` come from
flip-flops. The flow control is by credit, so neither direction has a ready.
The bank takes a request in the first cycle in which its ``rst_n`` is high.

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - Clock
   * - ``rst_n``
     - in
     - 1
     - Reset from the spine's reset pipeline
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - The bank's four scan chains
   * - ``breq_valid``
     - in
     - 1
     - A request is sent. The spine sends one only when it holds a credit
   * - ``breq_sector``
     - in
     - 9
     - Sector, or register address in bits [3:0]. A config request with bit 8
       set is answered with ERROR, and the spine never sends one
   * - ``breq_op``
     - in
     - 4
     - Opcode, as at the top
   * - ``breq_wide``
     - in
     - 1
     - Atomics work on 64-bit words
   * - ``breq_source``
     - in
     - 6
     - Requesting L1
   * - ``breq_tag``
     - in
     - 4
     - Tag
   * - ``breq_data``
     - in
     - 256
     - Payload
   * - ``breq_be``
     - in
     - 32
     - Byte enables
   * - ``breq_count``
     - in
     - 1
     - The response must lower the source's count (READ, WRITE, atomic)
   * - ``breq_inv``
     - in
     - 1
     - A side-buffer entry is reserved and a message follows the response
   * - ``breq_inv_l1``
     - in
     - 6
     - L1 named by that message
   * - ``breq_credit``
     - out
     - 1
     - One request-buffer entry freed, one cycle per entry. It is high in the
       cycle in which the request's response leaves the bank, or would for a
       FILL
   * - ``brsp_valid``
     - out
     - 1
     - A response is sent. The bank sends one only on a reserved credit. The
       other ``brsp_`` outputs keep the last response while it is low
   * - ``brsp_data``
     - out
     - 256
     - Response data
   * - ``brsp_source``
     - out
     - 6
     - ``breq_source`` of the request
   * - ``brsp_tag``
     - out
     - 4
     - ``breq_tag`` of the request
   * - ``brsp_status``
     - out
     - 2
     - 0 OK, 2 ERROR
   * - ``brsp_count``
     - out
     - 1
     - ``breq_count`` of the request
   * - ``brsp_inv``
     - out
     - 1
     - ``breq_inv`` of the request
   * - ``brsp_inv_l1``
     - out
     - 6
     - ``breq_inv_l1`` of the request
   * - ``brsp_credit``
     - in
     - 1
     - One spine response-queue entry freed, one cycle per entry

The spine holds 32 request credits per bank after reset, one for each entry of
the request buffer. It spends one for every ``breq_valid`` and gets one back for
every cycle in which ``breq_credit`` is high. The bank frees at most one entry
per cycle.

The bank holds 10 response credits after reset, one for each entry of the
spine's response queue for that bank. It reserves one when it issues a request
that gets a response, which is every opcode but FILL, and gets one back for every
cycle in which ``brsp_credit`` is high. It never raises ``brsp_valid`` without a
reserved credit, and the spine takes every response.

The bank answers READ, WRITE, atomics, CFG_READ and CFG_WRITE of its own
registers, and opcode 15, as the top does, with ERROR for the error cases above.
It never sends RETRY. Requests to one sector are performed in arrival order.
Config requests and opcode 15 are outside that rule and issue in age order, and
the order of the bank's responses is not specified. An uncontended request whose
``breq_valid`` is high in cycle *n* has ``brsp_valid`` high in cycle *n* + 5 at
``ALU_LANES`` = 8 and in cycle *n* + 6 at ``ALU_LANES`` = 4, whatever its
opcode.
