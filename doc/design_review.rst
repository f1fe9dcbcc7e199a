=============
Design review
=============

The architecture was reviewed before design work by reviewers who had no part
in it and worked from the requirements and the architecture alone. They worked
concrete cases through it and reported only faults they could show. Each fault
below is stated with its failing case and the fix now in the design. Runs of the
testbench are named by their plusarg, and flow runs by the step that covers
them.

.. list-table:: First review
   :header-rows: 1
   :widths: 4 34 9 35 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The request port takes whole beats. A release checked at the port
       either never enters, because its check counts a WRITE of its source in
       the same beat, or enters with that WRITE outstanding. A release counted
       at acceptance waits on itself, and a held port stops all 64 sources for
       8 to 74 cycles each.
     - serious
     - A release waits in the eight-entry hold buffer behind the beat register,
       with the later requests of its source, while other sources pass. It is
       counted only when it leaves the hold, and its check includes the
       same-beat requests of its source, which are older by the port rule.
     - ``+test=scopes``
   * - 2
     - A one-cycle ``rst_n`` pulse in mid-traffic. Bank 0 enters reset two
       cycles after the spine and in between frees a request-buffer entry and
       answers a write. The spine, already out of reset, counts 33 credits and
       a count of 255, later overwrites a live entry and holds the source's
       next release for ever.
     - serious
     - ``rst_n`` is registered in the spine and stretched to 16 cycles after
       it rises. Credit counters, request counters, inbound band registers and
       the hold and side buffers stay in reset until the stretch ends, the
       banks are reset through a pipeline off the stretched reset, and
       ``req_ready`` stays low until every bank is out of reset.
     - ``+test=reset``
   * - 3
     - An L1 holds ``inv_ready`` low while it flushes. The response of its
       second acquire waits for ``inv_ready`` and, being oldest, blocks the
       responses to the flush writes. The queues fill, the credits stop and
       the slice deadlocks.
     - serious
     - A response that waits for its message parks in the side buffer and
       other responses pass it. Acquires no longer wait in the hold buffer for
       a side-buffer entry (second review, case 2). A message request that
       finds no free entry is answered with RETRY.
     - ``+test=backpressure``
   * - 4
     - A remote-scoped store-release after a write to another bank is not
       held, since only device and system scope were, and no invalidation
       reaches the owner's L1. The owner keeps reading its stale lock and data
       (see "Using a static naming approach to implement remote scope
       promotion", sections 5 and 6.3.3).
     - serious
     - Every release wider than workgroup scope is held, remote scope
       included. After a remote release is performed, one message goes to
       ``req_owner``.
     - ``+test=scopes``
   * - 5
     - Two ADDs to sector S pass the hazard check while S is only buffered,
       not in flight. The second reads S before the first writes it, and both
       return the same old value.
     - serious
     - Each arriving request is compared with the sector of every buffered
       and in-flight request and chained behind the youngest match.
     - ``+test=atomics``, ``+test=hotspot``, ``+test=random``
   * - 6
     - Forwarding keyed to the ALU stage. A second same-sector atomic issued
       four cycles after the first takes an unrelated atomic's result as its
       operand, a wrong value at 0.25 atomics per cycle.
     - serious
     - Only an atomic whose same-sector predecessor is an atomic issued in the
       previous cycle is forwarded, from the ALU result register. Every other
       same-sector request waits for the predecessor's write.
     - ``+test=hotspot``
   * - 7
     - At ``ALU_LANES`` = 4 the ALU takes two cycles. Atomics take 12 cycles,
       14 at the farthest bank against a limit of 13, and reads must avoid the
       ALU overlap and the pending write, giving 0.4 atomics per bank per
       cycle.
     - serious
     - An atomic returns its read value, so the ALU is off the response path.
       The upper half of the sector runs one cycle behind the lower half
       through read, ALU and write. Atomics take 11 cycles, 13 at banks 2 and
       3.
     - ``+test=latency`` and ``+test=workload``, both with ``ALU_LANES`` = 4
   * - 8
     - With two request slots, reads spread over the four banks reach only 0.5
       per bank per cycle, against one.
     - serious
     - Four lanes, one per bank, on the request and response ports, each port
       one handshake. About 1,290 input and 1,080 output pins.
     - ``+test=reads``
   * - 9
     - With one invalidation per cycle, acquire atomics from many sources
       reach only one per cycle, and the far bank's invalidation adds a cycle.
     - moderate
     - Two message slots per beat, offered from the spine band register.
     - ``+test=scopes``, ``+test=latency``
   * - 10
     - Band B at 30 um must carry the 1,228 wires of banks 2 and 3 across its
       west end on M4 and M6, which give 1,093 tracks at full use.
     - serious
     - Bands are sized from their wire count, band B to 48 um at 70% use. The
       lanes of banks 0 and 1 cross bank 1 on M7 into band A, and M3 stays free
       in the trunk.
     - Floorplan check script, ``amu_top`` placement (routing overflow)
   * - 11
     - The notch was 165 x 70 um, 0.45 of the width by 0.23 of the height,
       against about a third by a third.
     - serious
     - The notch is 125 x 130 um. The east pair sits below it, and the strip
       beside it joins the trunk. The outline is about 370 x 390 um.
     - Floorplan check script
   * - 12
     - A bank outline of 165 x 100 um is 55 to 57% utilized with 22,000 cells
       and their scan flops, above 54%.
     - moderate
     - The first outline is 165 x 105 um, and the outline is fixed at RTL
       freeze from the measured cell area.
     - ``amu_bank`` placement at RTL freeze, floorplan check script
   * - 13
     - The spine's listed registers add up to about 10,500 flip-flops, 70% of
       its 15,000-cell estimate before any logic.
     - moderate
     - Two-entry ingress queues per lane, and trunk stages counted from wire
       lengths. The spine is re-estimated from its register list at the first
       synthesis and its planned size corrected from the count, neither padded
       nor cut. With the queue depths now fixed the list comes to about 24,800
       flip-flops.
     - Synthesis (spine cell count, sign-off size check)

The changes that followed were reviewed in the same way and gave six more
cases.

.. list-table:: Second review
   :header-rows: 1
   :widths: 4 40 38 18

   * - No.
     - Case
     - Fix
     - Covered by
   * - 1
     - Source A's release to sector S is held. A later request of source B to
       S is not held, because only A's later requests waited, so B's request
       is performed before the release it should follow.
     - A request also waits behind every held entry with the same bank and
       sector, whatever its source. Held entries leave in acceptance order per
       source and per sector.
     - ``+test=review``, ``+test=random``
   * - 2
     - With the side buffer full and ``inv_ready`` low, acquires wait in the
       hold buffer and the later requests of their sources wait behind them.
       The hold buffer fills and ``req_ready`` falls, which stops the flush
       writes and responses that the L1 needs before it takes the next
       message.
     - A message request reserves a side-buffer entry when it is dispatched.
       If none is free it is answered with RETRY and is neither performed nor
       counted. Only a response with a reserved entry waits on ``inv_ready``,
       in that entry.
     - ``+test=backpressure``, ``+test=review``
   * - 3
     - An acquire's response and its message travel by different paths once
       they leave the block. The response can reach the L1 first, and the L1
       completes the acquire and reads lines that the message would have
       invalidated.
     - The response is offered only after its message has been taken, with
       the INV bit set. The L1 must apply every message delivered to it before
       it completes an acquire whose response has INV set, and ``inv_ready``
       means taken by the network, not applied.
     - ``+test=review``
   * - 4
     - A chain of forwarded atomics to one sector issues every cycle and takes
       every write slot, so an older write to another sector of the bank,
       ready apart from the macro port, never issues.
     - After four forwarded issues in a row while an older request waits only
       for the data-macro port, the bank issues no forwarded atomic until that
       request has issued.
     - ``+test=hotspot``
   * - 5
     - A write counted only when sent to its bank waits uncounted in its lane
       queue for a credit. A release of the same source to another bank sees
       a count of zero and is performed before the write.
     - A counted request is counted when it leaves the beat register or the
       hold buffer towards its lane.
     - ``+test=review``
   * - 6
     - At four ALU lanes the halves of consecutive atomics collide on the
       macros and the ALU, and a bank reaches only one atomic per three cycles.
     - The lower half is read in cycle *t* and the upper half in *t* + 1, the
       ALU works in *t* + 1 and *t* + 2, and the halves are written back in
       *t* + 3 and *t* + 4. Atomics start at most every second cycle and
       forwarded atomics are spaced two cycles apart, so a bank keeps one
       atomic every two cycles.
     - ``+test=workload`` with ``ALU_LANES`` = 4
