Protocol models
===============

The ordering protocol of Neversink-AMU is checked with two Murphi models
before its RTL is written. The spine model (``model/spine.m``) follows the
messages of two sources through the spine to two banks and back, with the
write counters, the release hold buffer, the side buffer and the
invalidation port. The bank model (``model/bank_pipeline.m``) follows one
bank cycle by cycle: request buffer, hazard chain, issue, data-macro port,
read-modify-write and forwarding. Both are explicit-state models, checked
exhaustively by rumur at the smallest size at which requests collide.

``make model`` builds and runs every configuration below. It is included
from the top Makefile through ``model/model.mk`` and runs outside CI. It
needs the Debian package ``rumur``. The generated verifiers are compiled
with ``cc -O2 -mcx16`` and run with four threads. Everything they write goes
to ``build/model``. Each run has an expected outcome, either no error or a
named error, and the target fails when a run differs from it.

Spine model
-----------

Structure
~~~~~~~~~

Each bank holds one sector in the model: the data sector D is in bank 0
and the flag sector F in bank 1, so "same bank" and "same bank and sector"
coincide. The spine is modelled as the following parts, each at its
smallest useful size:

.. list-table::
   :header-rows: 1

   * - part
     - model
     - size
   * - beat register
     - one lane per bank, moves as a whole
     - 1 beat
   * - release hold buffer
     - ordered by acceptance
     - 2 entries (3 in the larger run)
   * - lane queue
     - per bank, first in first out
     - 1 entry (2 in the larger run)
   * - request credits
     - per bank, returned when the bank performs
     - 1
   * - bank
     - performs its requests in arrival order
     - 1 request buffer entry
   * - response queue
     - per bank, behind the spine band register
     - 1 entry (2 in the larger run)
   * - side buffer
     - reserved at dispatch, holds a response until its message is taken
     - 1 entry
   * - RETRY answer register
     - per lane
     - 1 entry
   * - write counter
     - per source
     - 0 to 4

A request is counted when it leaves the beat register or the hold buffer
toward its lane, and the count falls when the bank performs it, which in
the model is the moment its response reaches the spine band register. A
release (order release or acquire-release, scope wider than workgroup)
always passes through the hold buffer and leaves only when its count is
zero. A held entry also blocks every later request of its source and every
later request to its bank and sector. A message request (an acquire or
acquire-release wider than workgroup, or a remote release) reserves a
side-buffer entry when it is dispatched. If no entry
is free it is answered with RETRY and has no effect. Its response carries
the INV flag, waits in the side entry until the invalidation port takes the
message, and only then goes to the egress. Other responses pass it.

Each L1 has a small request queue toward the port, a cache line for D and
one for F, and at most one dirty line. A message taken by the port reaches
its L1 before any response that the spine releases later (see Findings for
a network without this order). The L1 applies its messages by writing back
its dirty line through the request port, waiting for the acknowledgement,
and then invalidating its whole cache. From the start of that write-back until its
acknowledgement, inv_ready is low for the whole port. An L1 completes an
acquire whose response has INV set only when it has no message left to
apply. Before it issues a release it writes back its dirty line, and it does
not wait for that acknowledgement, because the release waits for the count.

Programs
~~~~~~~~

Source 0 is the producer and owner. It starts with D dirty (value 1) and
runs one of four programs:

.. list-table::
   :header-rows: 1

   * - program
     - producer requests
   * - 0
     - release F = 1
   * - 1
     - acquire F, then release F = 1
   * - 2
     - acquire-release exchange F = 1
   * - 3
     - acquire F and release F = 1 from two wavefronts, in either order

Source 1 is the consumer. Its last request reads D, and that read is checked
against the value that its acquire returned:

.. list-table::
   :header-rows: 1

   * - program
     - consumer requests, each after the previous one completes
   * - 0
     - read D, acquire F, read D
   * - 1
     - remote release F = 2 naming the producer, acquire F, read D
   * - 2
     - read D, remote acquire F naming the producer, read D
   * - 3
     - remote release F = 2, remote acquire F, read D

All sixteen pairs are start states of one run. The beat, hold, lane, bank,
response and side-buffer steps interleave freely, and the environment takes
responses, RETRY answers and messages whenever it likes.

Checks
~~~~~~

- Data: when the consumer's acquire returns F = 1, its later read of D
  returns 1.
- Same sector: requests to one bank and sector are performed in port
  acceptance order, over all sources.
- Release: a release is performed only after every older request of its
  source, and no later request of its source is performed before it.
- Counter: each write counter equals the number of counted requests of its
  source in flight, and never underflows or overflows.
- Unexpected messages are errors: a response for a request that is not
  waiting for one, a RETRY for a request that needs no side entry, an INV
  flag that does not match the request, an INV response without a reserved
  side entry, and any queue or buffer overflow.
- Deadlock: a state without any enabled rule, other than the state in
  which every request has completed, is an error.
- Liveness: from every reachable state, a state in which every request has
  completed and every message has been applied can still be reached.
- Cover properties show that the run reaches a RETRY, a full hold buffer, a
  parked response while an L1 flushes, a counted write that waits for a
  credit, a held release whose count is not zero, and an acquire that waits
  for the L1's own write-back.

Rule switches
~~~~~~~~~~~~~

Four constants select the rule that the plan first gave instead of the rule
in the specification. Each one, set alone, gives the counterexample that the
plan review predicted.

.. list-table::
   :header-rows: 1

   * - constant (false)
     - rule as first planned
     - result
   * - ``HOLD_BY_SECTOR``
     - a held entry blocks only later requests of its own source
     - same sector performed out of acceptance order
   * - ``RETRY_WHEN_SIDE_FULL``
     - a message request waits in the hold buffer while the side buffer is
       full
     - deadlock
   * - ``L1_WAITS_FOR_INV``
     - the L1 completes an acquire when its response arrives
     - acquire saw the release but a later read missed its write
   * - ``COUNT_AT_LANE``
     - a request is counted when it is sent to its bank
     - release performed before an older request of its source

``NETWORK_ORDERED = false`` lets the invalidation network deliver a taken
message at any later time, after responses that the spine released later.
``L1_WAITS_FOR_NEW_MESSAGE = true`` makes the L1 complete an acquire with
INV set only after it has applied a message delivered since it sent the
acquire.

Bank pipeline model
-------------------

Structure
~~~~~~~~~

One rule is one clock cycle, and every stage advances in it. A request
arrives in the cycle of its hazard check and request-buffer write, and can
be selected for issue in the same cycle. A request issued in cycle t uses
the data macro in t+1 for its read, the ALU in t+2, and writes back and
fills the response register in t+3:

.. list-table::
   :header-rows: 1

   * - request
     - macro read
     - macro write
     - response
   * - read
     - t+1
     - none
     - data
   * - write
     - t+1
     - t+3
     - acknowledgement
   * - atomic add
     - t+1
     - t+3
     - value before
   * - forwarded atomic add
     - none
     - t+3
     - value before, from the ALU result register
   * - fill
     - none
     - t+3
     - none

An arriving request is chained behind the youngest request of its sector
that holds a buffer entry. A request keeps its entry until its write-back
cycle, and the chain pointer to it is cleared at the end of that cycle, so
a successor issues one cycle after its predecessor's write. A successor of
a read may issue once the read has issued. An atomic whose predecessor is an
atomic issued in the previous cycle issues without a read and takes the
ALU result register as its operand. Each cycle the oldest ready request
issues. A request that needs a read is ready only if the next cycle's macro
slot holds no write. Every request except a fill reserves a response
credit at issue, and the spine returns at most one credit per cycle. After
four forwarded issues in a row, each made while an older request lacked
only the macro port, no atomic is forwarded until the oldest such request
has issued. Any cycle without such a forwarded issue starts the count again.

Data are 2-bit sector values. An atomic adds 1, a write sets bit 1 and
keeps bit 0 (so a write that reads a stale sector gives a wrong result), a
fill writes 0 and a read returns the value.

Checks
~~~~~~

- Data: a sequential reference, updated in arrival order, gives each
  request its expected response. Each atomic and read must return that
  value, and a sector with no request in flight must hold the reference
  value.
- Order: no request issues while an older request of its sector has not
  issued.
- Port: at most one data-macro operation (read or write) in a cycle.
- Chain: each pointer names an older request of the same sector that still
  holds its entry, no request has two successors, and a request has a
  predecessor exactly when an older request of its sector is buffered. The
  request buffer and the response credits never overflow, and credits are
  conserved.
- Starvation: the oldest request that is free of hazards and credit stalls
  never waits more than ``WAIT_LIMIT`` cycles. A cover property shows that
  the wait reaches the limit, so each limit below is exact.
- Deadlock: from every reachable state the bank can drain when no further
  request arrives. The clock rule is always enabled, so this liveness
  property is the deadlock check.

Configurations
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - run
     - entries
     - sectors
     - response credits
     - arrivals
     - wait limit
   * - ``bank``
     - 4
     - 2
     - 3
     - any request to any sector
     - 3
   * - ``bank_port``
     - 5
     - 2
     - 6
     - reads to sector 0, atomics and fills to sector 1
     - 9
   * - ``bank_fill``
     - 5
     - 5
     - 6
     - reads to sector 0, fills to sectors 1 to 4
     - 12

``STARVATION_BOUND = false`` removes the bound, as first planned.
``FILL_IN_BOUND = true`` also counts fills in the bound (see Findings).
``FORWARD_FIRST = true`` issues a forwarded atomic ahead of older ready
requests. Its run then counts while any request that needs a read is free
of hazards, and the block ends at the next issue with a read.

Results
-------

The table is one run of ``make model`` on the 15-core machine with four
verifier threads, while other jobs shared the machine. Times are the
verifier's own and include the liveness proof. They vary with the load, for
example the ``bank`` run took 210 s in an earlier run. A failing run stops
at its first error, so its state count covers only part of the space. With
four threads that point, and the trace, vary a little from run to run, but
the fault does not. The whole target took 10 minutes 34 seconds, compilation
included.

.. list-table::
   :header-rows: 1

   * - run
     - rules
     - states
     - time (s)
     - result
   * - ``spine``
     - specification
     - 114,307
     - 8
     - no error
   * - ``spine_large``
     - specification, larger buffers
     - 123,414
     - 8
     - no error
   * - ``spine_plan_hold``
     - ``HOLD_BY_SECTOR = false``
     - 1,111
     - 0
     - same sector performed out of acceptance order (expected)
   * - ``spine_plan_side``
     - ``RETRY_WHEN_SIDE_FULL = false``
     - 36,464
     - 0
     - deadlock (expected)
   * - ``spine_plan_inv``
     - ``L1_WAITS_FOR_INV = false``
     - 41,375
     - 0
     - stale read after an acquire (expected)
   * - ``spine_plan_count``
     - ``COUNT_AT_LANE = false``
     - 2,447
     - 0
     - release performed before an older write (expected)
   * - ``spine_network``
     - ``NETWORK_ORDERED = false``
     - 53,523
     - 1
     - stale read after an acquire (finding)
   * - ``spine_network_wait``
     - ``NETWORK_ORDERED = false``, ``L1_WAITS_FOR_NEW_MESSAGE = true``
     - 220,298
     - 18
     - no error
   * - ``bank``
     - specification
     - 1,707,960
     - 238
     - no error
   * - ``bank_port``
     - specification
     - 52,703
     - 11
     - no error
   * - ``bank_port_plan``
     - ``STARVATION_BOUND = false``
     - 42,688
     - 2
     - request starved of the data-macro port (expected)
   * - ``bank_port_forward_first``
     - ``FORWARD_FIRST = true``, wait limit 6
     - 51,737
     - 11
     - no error
   * - ``bank_fill``
     - specification
     - 185,608
     - 11
     - request starved of the data-macro port (finding)
   * - ``bank_fill_bound``
     - ``FILL_IN_BOUND = true``
     - 350,183
     - 93
     - no error

Under the specification's rules the spine model meets every check when the
invalidation network keeps its order, and misses the data check when it
does not. The bank model meets every check except starvation by fills. The worst wait of
a request free of hazards is 3 cycles with four entries, and 9 cycles in
``bank_port``: three older atomics ahead of it, four younger forwarded
atomics, then two cycles while their write slots drain. Without the bound
the wait has no limit. A run of ``bank_port_plan`` with a wait limit of 30
also failed. With forwarding issued first, the worst wait is 6 cycles in
``bank_port_forward_first``. It is 3 cycles with four entries and any
request, in a run that checked everything but the liveness property
(1,723,248 states, 65 s).

Each check was also seen to fail once on a changed model. These changes
were made for one run each and are not part of ``make model``:

.. list-table::
   :header-rows: 1

   * - change
     - error reported
   * - side entry not reserved at dispatch
     - INV response without a reserved side entry
   * - INV flag cleared in the bank response
     - INV flag does not match the request
   * - no check of the next macro slot at issue
     - two data-macro operations in one cycle
   * - forwarding from an atomic issued two cycles before
     - response value differs from the sequential result
   * - successor issues before its predecessor's write
     - response value differs from the sequential result
   * - hazard check against issued requests only
     - chain has one successor per request (with the chain checks removed,
       same sector issued out of arrival order)
   * - chained behind the oldest match
     - chain has one successor per request

Counterexamples
---------------

Each trace below is the one that rumur reported, and each one is also a
testbench case.

Hold by source only (``spine_plan_hold``):

#. The consumer's remote release of F is accepted and held.
#. The producer's acquire of F is accepted after it. It passes the held
   release because their sources differ, and it is performed first.

The testbench holds a release of source A behind a pending write of A to
another bank, then sends a request of source B to the release's sector. B's
request must return the value that A's release wrote.

Message request waits for the side buffer (``spine_plan_side``):

#. The consumer's remote release of F, naming the producer, is performed.
   Its message is taken and its response released.
#. The consumer's acquire of F, local or remote, takes the only side entry.
#. The producer's acquire of F finds the side buffer full and waits in the
   hold buffer.
#. The consumer's acquire response parks in the side entry.
#. The producer applies the remote release's message. Its dirty line makes
   it write back, so inv_ready goes low.
#. The producer's write-back is accepted behind its own held acquire. No
   rule can fire again.

The testbench fills the side buffer with parked acquire responses while an
L1 holds inv_ready low, and that L1 then sends an acquire followed by its
write-back. The acquire must get RETRY, and the write-back must be
acknowledged.

L1 completes an acquire on its response (``spine_plan_inv``):

#. The consumer reads D = 0 and caches it.
#. The producer writes back D = 1 and releases F = 1 in one beat. The
   write is performed, then the release.
#. The consumer's acquire returns F = 1. Its message is taken, and its
   response with INV set is released.
#. The consumer completes the acquire before it applies the message, and
   its next read hits the stale D = 0.

The testbench checks that an acquire's response has INV set and does not
appear before its message has been taken, and that other responses still
pass while inv_ready is held low. The testbench's L1 flash-invalidates on
that response.

Unordered invalidation network (``spine_network``):

#. The consumer reads D = 0 and caches it.
#. The producer's write of D and its release of F are performed.
#. The consumer's acquire returns F = 1. Its message is taken but is still
   in the network when the response, with INV set, reaches the consumer.
#. The consumer has no delivered message to apply, completes the acquire,
   and reads the stale D = 0.

The testbench delivers the consumer's messages 400 cycles after they are
taken, so that every acquire response arrives first. The consumer's L1
flash-invalidates on the response, as the specification requires, and the
scoreboard judges each read from an L1's cache against the sector as it was
at that L1's last invalidation. An L1 that did not invalidate on the
response would read the stale D there, and the run would fail.

Count at the bank (``spine_plan_count``):

#. The consumer's read of D takes bank 0's only credit.
#. The producer's write of D and its release of F arrive in one beat. The
   write waits in lane queue 0 for a credit and is not counted. The release
   is held.
#. The producer's count is zero, so the release leaves and is performed
   at bank 1 before the write.

The testbench uses up bank 0's request credits, then sends a write to bank
0 and a release to bank 1 from one source in one beat. The release's
response must not come before the write's response, and a COUNT read for
that source by another source, while the write waits for its credit, must
not return zero.

Forwarding without the bound (``bank_port_plan``):

#. Three atomics to sector 1 are buffered, then a read to sector 0 arrives.
#. An atomic to sector 1 keeps arriving each cycle, and each issues
   forwarded in the cycle after its predecessor. Its write takes the macro
   slot that the read needs.
#. The read waits past every limit tried (9 and 30 cycles).

The testbench sends a read to one sector of a bank, then one atomic per
cycle to another sector of the same bank. The read must be answered within
the bound.

Fills (``bank_fill``):

#. A read to sector 0 arrives.
#. A fill arrives every cycle, rotating over sectors 1 to 4. Each fill's
   predecessor in its sector has written back by then, so one fill issues
   every cycle and every macro slot is a write.
#. The read is not issued.

The testbench streams fills one a cycle to four sectors of a bank, behind a
chain of fills to a fifth sector that leaves a fill ready in every cycle,
and sends a read of another sector into the stream. The read must be
answered no more than six cycles after its uncontended time, which is four
fills passing it and the last of their writes. At four ALU lanes a fill
issues every second cycle, so the bound is ten cycles.

Findings
--------

Starvation by fills. A fill takes no read slot, so a stream of fills to at
least four different sectors, one per cycle, keeps every macro slot a write,
and an older read or read-modify-write in the same bank waits as long as
the stream lasts. The bound in the specification counts only forwarded
atomics. Counting fills in the same bound, and stopping fills too while the
bound holds, limits the wait to 12 cycles in ``bank_fill_bound``. Whether
fills can arrive that fast depends on the memory side, and nothing in the
bank limits them.

The release rule and data. In the spine model every read of D by the
consumer passes through the same port as the producer's write, and the
same-sector order keeps it behind that write. A write counter that misses a
queued write therefore shows up as a release that is performed before its
source's older write, not as a stale value. The release order is checked
directly for this reason.

Invalidation delivery. The rule that an L1 applies the messages delivered
to it before it completes an acquire with INV set is enough only if a
message taken on the invalidation port reaches the L1 before any response
that the spine releases after it. If the network can deliver the message
later (``spine_network``), the consumer's acquire response arrives first,
the consumer has no message to apply, and its next read hits its stale copy
of D. Either the specification requires that order of the network, or the
L1 completes an acquire with INV set only after it has applied a message
delivered since it sent the acquire (``spine_network_wait`` passes).
Counting messages against INV responses would not do, because a remote
release's message to the same L1 looks the same as the acquire's own. That
last point is reasoning, not a model run.

Issue priority. The plan issues the oldest ready request. Issuing a
forwarded atomic ahead of older ready requests, as ``FORWARD_FIRST``
does, also meets every check and the bound. The specification should say
which of the two the bank uses, because the worst wait differs (9 or 6
cycles in ``bank_port``) and a testbench bound must match it.

The specification has since settled all three points. The bank counts fills
in the bound (the model's ``FILL_IN_BOUND``) and issues the forwarding
candidate first (``FORWARD_FIRST``), and an L1 flash-invalidates itself on an
INV response to its own acquire. The rows labelled "specification" above keep
the rules that the models were written to, and ``make model`` still expects
the outcome recorded for each.

Remote acquire. The message of a remote acquire goes to the owner, and
nothing in the spine waits for the owner's write-back. The owner's dirty
data reach the L2 through the named flush between the two L1s before the
remote acquire is sent ("Using a static naming approach to implement remote
scope promotion", section 6.3.2). The model has
the requester invalidate its own cache when the response arrives, and it
does not check owner-to-requester data through a remote acquire.

Decisions
---------

The following points were not fixed by the specification, and the models
take them as stated. Each should be written into the specification or
changed there.

Spine:

- A beat leaves the beat register in one cycle as a whole. If one of its
  requests cannot move (hold buffer full, lane queue full, RETRY register
  busy), the whole beat waits. The beat's requests enter the hold buffer
  non-releases first.
- A release always enters the hold buffer, even when its count is already
  zero.
- A request goes straight to its bank when its lane queue is empty and a
  credit is free. Otherwise it waits in the lane queue, already counted.
- A RETRY answer is held in a one-entry register per lane. A message request
  that must be answered with RETRY waits while that register is full. The
  order of a RETRY against the lane's bank responses is free.
- A side entry is freed when its response leaves for the egress, not when
  its message is taken.
- inv_ready is one signal for both slots. The L1 in the model keeps it low
  from the start of its write-back until the acknowledgement. Messages that
  reach an L1 before it applies them are merged, because a flash
  invalidation is idempotent.
- All releases and acquires in the model are wider than workgroup. Fills,
  config requests and workgroup-scope requests are not modelled.

Bank:

- An arriving request may issue in its own hazard-check cycle.
- A request keeps its buffer entry until its write-back or response cycle,
  so the chain pointer always names a live entry. This costs entries (an
  atomic holds one for four cycles) but not ordering.
- A non-forwarded successor issues in the cycle after its predecessor's
  write, and a successor of a read issues any cycle after the read.
- A fill writes in the write-back cycle, like a write, because its data
  come from the request-buffer read in the cycle after issue.
- The starvation count runs over consecutive cycles that each have a
  forwarded issue while an older request, free of hazards and with a
  response credit, lacks only the macro port. Any other cycle sets it to
  zero. The block is released when the oldest such request at the moment of
  blocking issues.
- Response credits are reserved at issue for every request except fills,
  and the spine returns at most one per cycle.

What the models leave out
-------------------------

The spine model leaves out reset, config requests, fills,
workgroup-scope requests, timing and the latency of the credit loops. It
also leaves out a second sector per bank, so a hold rule by bank alone
would look the same as one by bank and sector. Its banks perform their
requests in arrival order, and the bank model covers reordering across
sectors. Each source runs one of a few fixed programs, not any sequence of
requests. The invalidation network either delivers a message ahead of
later responses or delays it for any time. It never loses or duplicates a
message.

The bank model leaves out byte enables beyond the one partial-write
pattern, and every atomic operation except add. It also leaves out 64-bit
operation, ``ALU_LANES = 4`` with its split halves, config registers,
``FORWARD_EN = 0`` (a subset of the modelled behaviour) and the latency of
the request-credit loop: a freed entry can be reused in the next cycle. It
has 4 or 5 request-buffer entries instead of 32, and 3 or 6 response
credits instead of 10.

The bank model was cut to stay within five minutes. With five entries,
any request and four credits, an earlier form with a wait counter per entry
had explored over 14 million states after ten minutes, and the present form
7.7 million states after four minutes, neither finishing. Four entries and
three credits give 1.7 million states in 210 to 242 seconds. At that size
no more than two forwarded atomics can be in a row (a cover property for
three was not hit), so the bound itself is checked only in
``bank_port`` and ``bank_fill_bound``. There, arrivals are limited to the
pattern that the bound needs. With four sectors and both atomics and fills,
the run did not finish in ten minutes, so fills are checked on their own
with five sectors. Liveness is proven in every passing run. A failing run
stops at its first error, before its liveness proof.
