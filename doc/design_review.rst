=============
Design review
=============

The architecture was reviewed before design work by reviewers who had no part
in it and worked from the requirements and the architecture alone. They worked
concrete cases through it and reported only faults they could show. Each fault
below is stated with its failing case and the fix now in the design. Runs of the
testbench are named by their plusarg, and flow runs by the step that covers
them. The protocol models run with ``make model``, outside CI. Where a cover is
partial or missing, the table says so.

.. list-table:: First review
   :header-rows: 1
   :widths: 4 32 9 32 23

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
     - ``+test=scopes`` (releases of every scope, a release in one beat with a
       write of its source, other sources passing), ``+test=contention``
       (a count above 128), the spine model
   * - 2
     - A one-cycle ``rst_n`` pulse in mid-traffic. Bank 0 enters reset two
       cycles after the spine and in between frees a request-buffer entry and
       answers a write. The spine, already out of reset, counts 33 credits and
       a count of 255, later overwrites a live entry and holds the source's
       next release for ever.
     - serious
     - ``rst_n`` is registered in the spine and stretched to 16 cycles after
       it rises. The banks enter reset with the spine. Credit counters,
       request counters, inbound band registers and the hold and side buffers
       stay in reset until the stretch ends, the banks leave reset through a
       pipeline off the stretched reset, and ``req_ready`` stays low until
       every bank is out of reset.
     - ``+test=reset`` (one-cycle pulse in mid-traffic, a release of a source
       whose writes were cancelled, every credit used again, a beat in the
       first ready cycle)
   * - 3
     - An L1 holds ``inv_ready`` low while it flushes. The response of its
       second acquire waits for ``inv_ready`` and, being oldest, blocks the
       responses to the flush writes. The queues fill, the credits stop and
       the slice deadlocks.
     - serious
     - A response that waits for its message parks in the side buffer and
       other responses pass it. A message request never waits for a
       side-buffer entry. It reserves one at dispatch, or, when it is held and
       finds all eight taken as it leaves the hold buffer, it is answered with
       RETRY (second review, case 2).
     - ``+test=backpressure`` (flush writes answered while ``inv_ready`` is
       low), the spine model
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
     - ``+test=scopes`` (remote release held, its message after the source's
       write, the owner reading new data), the spine model
   * - 5
     - Two ADDs to sector S pass the hazard check while S is only buffered,
       not in flight. The second reads S before the first writes it, and both
       return the same old value.
     - serious
     - Each arriving request is compared with the youngest buffered or
       in-flight request of every chain and linked behind a match.
     - ``+test=atomics``, ``+test=workload``, ``+test=random`` and
       ``+test=random +seed=2``, the bank model
   * - 6
     - Forwarding keyed to the ALU stage. A second same-sector atomic issued
       four cycles after the first takes an unrelated atomic's result as its
       operand, a wrong value at 0.25 atomics per cycle.
     - serious
     - Only an atomic whose same-sector predecessor is an atomic issued in the
       previous cycle is forwarded, from the ALU result register. Every other
       same-sector request waits for the predecessor's write.
     - ``+test=atomics`` (an unrelated atomic between two to one sector, a
       forwarded chain at one per cycle and an unforwarded one at one per
       three), the bank model
   * - 7
     - At ``ALU_LANES`` = 4 the ALU takes two cycles. Atomics take 12 cycles,
       14 at the farthest bank against a limit of 13, and reads must avoid the
       ALU overlap and the pending write, giving 0.4 atomics per bank per
       cycle.
     - serious
     - An atomic returns its read value, so the ALU is off the response path.
       The upper half of the sector runs one cycle behind the lower half
       through read, ALU and write. Every bank request takes 11 cycles, 13 at
       banks 2 and 3.
     - ``make bench-lanes4``, all twelve testbench runs in the simulator with
       every bank at four lanes, each judged by the four-lane figures (11 and
       13 cycles, forwarded atomics two cycles apart, ten reads in eleven
       cycles at banks 2 and 3): 12 of 12 pass at 7b2267e, with latency figure
       13 and 2,000 atomics per 1,000 cycles. The bank model leaves four lanes
       out.
   * - 8
     - With two request slots, reads spread over the four banks reach only 0.5
       per bank per cycle, against one.
     - serious
     - Four lanes, one per bank, on the request and response ports, each port
       one handshake. About 1,290 input and 1,080 output pins.
     - ``+test=reads`` (one read per bank per cycle)
   * - 9
     - With one invalidation per cycle, acquire atomics from many sources
       reach only one per cycle, and the far bank's invalidation adds a cycle.
     - moderate
     - Two message slots per beat. The message is loaded into the
       invalidation register at the same edge as the response enters the
       spine band register.
     - ``+test=scopes`` and ``+test=backpressure`` (both slots used),
       ``+test=latency`` (an acquire and a remote release keep 10 and 12
       cycles)
   * - 10
     - Band B at 30 um must carry the 1,228 wires of banks 2 and 3 across its
       west end on M4 and M6, which give 1,093 tracks at full use.
     - serious
     - Bands are sized from their wire count, band B to 48 um at 70% use. The
       lanes of banks 0 and 1 cross bank 1 on M7 into band A, and M3 stays free
       in the trunk.
     - ``amu_top`` global and detailed routing. At 48 um the mouth of band B
       asked for 150% of its tracks; band B is now 64 um, the trunk 48 um and
       the mouth kept free of cells, and the top routes with 0 violations.
   * - 11
     - The notch was 165 x 70 um, 0.45 of the width by 0.23 of the height,
       against about a third by a third.
     - serious
     - The notch is about 125 x 130 um. The east pair sits below it, and the
       strip beside it joins the trunk. The outline is about 370 x 390 um.
     - ``amu_top`` placement, whose floorplan makes the notch a third of the
       width and of the height
   * - 12
     - A bank outline of 165 x 100 um is 55 to 57% utilized with 22,000 cells
       and their scan flops, above 54%.
     - moderate
     - The first outline is 165 x 105 um, and the outline is fixed at RTL
       freeze from the measured cell area.
     - ``amu_bank`` placement, the floorplan check (``make check-floorplan``,
       utilization)
   * - 13
     - The spine's listed registers add up to about 10,500 flip-flops, 70% of
       its 15,000-cell estimate before any logic.
     - moderate
     - Two-entry ingress queues per lane, and trunk stages counted from wire
       lengths. The spine is re-estimated from its register list, which comes
       to about 25,000 registers with the 10-entry response queues that the
       credit loop needs. The first synthesis gave 67,481 cells, so the
       estimate did not hold, and the planned size was corrected from that
       synthesis (later findings, case 1).
     - Synthesis. The sign-off size check of ``amu_top`` failed against the
       first plan at 14ac41b.

The changes that followed were reviewed in the same way and gave six more
cases.

.. list-table:: Second review
   :header-rows: 1
   :widths: 4 32 9 32 23

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Source A's release to sector S is held. A later request of source B to
       S is not held, because only A's later requests waited, so B's request
       is performed before the release it should follow.
     - serious
     - A request also waits behind every held entry with the same bank and
       sector, whatever its source. Held entries leave in acceptance order per
       source and per sector.
     - ``+test=scopes`` (a request of another source to a held release's
       sector), ``+test=random``, the spine model
   * - 2
     - With the side buffer full and ``inv_ready`` low, acquires wait in the
       hold buffer and the later requests of their sources wait behind them.
       The hold buffer fills and ``req_ready`` falls, which stops the flush
       writes and responses that the L1 needs before it takes the next
       message.
     - serious
     - A message request reserves a side-buffer entry when it is dispatched,
       leaving one entry for the hold buffer. A held message request that
       finds all eight taken as it leaves is answered with RETRY and is
       neither performed nor counted. Only a response with a reserved entry
       waits on ``inv_ready``, in that entry.
     - ``+test=backpressure`` (12 of 20 acquires retried, held requests
       performed or retried, flush writes answered), the spine model
   * - 3
     - An acquire's response and its message travel by different paths once
       they leave the block. The response can reach the L1 first, and the L1
       completes the acquire and reads lines that the message would have
       invalidated.
     - serious
     - The response is offered only after its message has been taken, with
       the INV bit set. The L1 invalidates itself on the INV response of its
       own device or system acquire before it completes it. For remote scope
       the block guarantees only that the owner's message was taken.
     - ``+test=scopes`` (messages delivered 400 cycles after they are taken,
       so that only the invalidation on the response keeps a stale copy out,
       and an owner that reads new data once its message is delivered),
       ``+test=backpressure`` (INV responses while ``inv_ready`` is held low),
       the spine model. The testbench's L1s invalidate as the specification
       requires, and the scoreboard judges every read from an L1's cache
       against the sector as it was at that L1's last invalidation.
   * - 4
     - A chain of forwarded atomics to one sector issues every cycle and takes
       every write slot, so an older write to another sector of the bank,
       ready apart from the macro port, never issues.
     - serious
     - A forwarding candidate issues ahead of older requests. After four
       issues in a row that take a write slot without a read (forwarded
       atomics or fills) while a dependency-ready request that needs a read
       waits with a response credit, no such issue is made until a request
       that needs a read has issued.
     - ``+test=contention`` (the lock holder's write among 63 spinning CAS
       answered within 200 cycles), the bank model
   * - 5
     - A write counted only when sent to its bank waits uncounted in its lane
       queue for a credit. A release of the same source to another bank sees
       a count of zero and is performed before the write.
     - serious
     - A counted request is counted when it leaves the beat register or the
       hold buffer towards its lane.
     - ``+test=scopes`` (a write to a bank out of credits and a release in one
       beat), ``+test=contention`` (COUNT of a source whose writes wait for
       credits), the spine model
   * - 6
     - At four ALU lanes the halves of consecutive atomics collide on the
       macros and the ALU, and a bank reaches only one atomic per three cycles.
     - serious
     - The lower half is read in cycle *i* + 1 and the upper half in *i* + 2,
       the ALU works in *i* + 2 and *i* + 3, and the halves are written back
       in *i* + 4 and *i* + 5. Writes and atomics issue at most every second
       cycle and forwarded atomics are spaced two cycles apart, so a bank keeps
       one atomic every two cycles.
     - ``make bench-lanes4``, as for case 7 of the first review: 12 of 12
       runs pass at 7b2267e, with 2,000 atomics per 1,000 cycles in
       ``+test=workload`` and forwarded atomics two cycles apart in
       ``+test=atomics``

The protocol models, checked after the second review, found two more faults.

.. list-table:: Found by the protocol models
   :header-rows: 1
   :widths: 4 32 9 32 23

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A fill takes a write slot without a read. Fills to four or more
       sectors of a bank, one per cycle, keep every macro slot a write, and an
       older read or read-modify-write of that bank waits as long as the
       stream lasts.
     - moderate
     - Fills count toward the starvation bound together with forwarded
       atomics (second review, case 4).
     - ``+test=contention`` (at banks 0 and 3 a read waits for the macro port
       while fills stream in one a cycle, is passed by four of them and is
       answered six cycles late, and the reads of its sector inside the
       stream return the last fill before them; at four ALU lanes, ``make
       bench-lanes4``, at most ten cycles late), the bank model (the bound
       with fills counted)
   * - 2
     - The network delivers an acquire's message after the response. The L1
       has no message to apply, completes the acquire and reads a stale line,
       although the message was taken before the response was offered.
     - serious
     - The L1 invalidates itself on the INV response of its own device or
       system acquire. For remote scope, delivery to the owner and the
       owner's part are left to the system.
     - ``+test=scopes``, as for case 3 of the second review, and the spine
       model, which shows the fault with an unordered network

Later work gave seven more findings. A cover whose run is still to come says so.

.. list-table:: Later findings
   :header-rows: 1
   :widths: 4 32 9 32 23

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The planned size did not hold at the first synthesis. A bank came to
       14,365 cells against 22,000 planned, and the spine to 67,481 cells and
       25,313 registers against 15,000. The top's size check then failed with
       67,338 cells against the 45,000 allowed on the first plan.
     - moderate
     - The planned size was corrected from the first synthesis, as the plan
       provides: 15,000 cells per bank and 70,000 for the top (7b2267e).
     - The sign-off size check of both levels: ``signoff --only size`` at
       2bad8b6 (amu_top 68,277 and amu_bank 13,891 cells), and the whole
       sign-off runs of 5288f0d (``runs/top_signoff.rst``)
   * - 2
     - Each level's analysis feeds the banks' M6 supply pins along their whole
       length, and the sign-off's draws each bank's power at one node. The top
       reaches those pins only through two-column via stacks from its M9
       straps, every 21.6 um, so the resistance of the pins between the stacks
       and of the stacks themselves was in no analysis. Fed only at the stacks, the
       copies drop 1.17% to 1.50% (``u_bank3``, VSS, 1.495% of the bank's
       1.5%), and the stacks add about 0.3% by hand estimate.
     - moderate
     - ``make measure-ir-feeds`` feeds each copy through the stacks as drawn,
       with the kit's resistance per cut (e5a486c), which read 1.50% to
       2.00%. Five of the 18 pin rows a supply had no stack, under an M8 strap
       of the other supply. The top's M8 straps over the banks now lie between
       the pin pairs and M9 runs every 10.8 um, so every row is fed (437f272):
       0.93% to 1.14% per copy.
     - ``make measure-ir-feeds`` (part of ``make measure-top``), with the bad
       case ``top_thin_stacks``; ``runs/top_closure.rst``
   * - 3
     - The spine's flops are stitched into four chains of 6,329 flops, against
       558 in a bank chain, so every pattern shifts 6,329 cycles (63 us at
       100 MHz) and the spine alone sets the block's shift time.
     - moderate
     - The spine has 16 chains of 1,582 and 1,583 flops on 16 more scan
       ports a side (4320fd9), ordered by leaf net of the clock tree after the
       tree is built.
     - ``make netsim`` (shift through every chain) and ``make
       check-floorplan-top`` (chains) on 5288f0d; ``runs/top_closure.rst``
   * - 4
     - Clock-gate mutants 12 and 14 survive. Mutant 12 holds the enable of the
       clock gate of lane 1's beat register at 1, and mutant 14 holds
       ``hold_pending`` of lane 2 at 1 in the enable of the clock gate of that
       lane's free queue slots. The extra loads fill registers that nothing reads before they
       are written again, so only clock power changes, and no run sees it.
     - minor
     - The specification gives each gate's enable, and a check bound to the
       kit's gate cell judges every gate in ``make bench`` (57acd21), which
       fails on both faults. The sign-off's bench may not reach inside the
       design, so its mutants check still counts both as survivors (28 of
       30).
     - ``make bench``, ``bench-sim`` and ``bench-lanes4`` (``bench`` and
       ``bench-lanes4`` in ``make test``); ``runs/mutants.rst``
   * - 5
     - The bank's band port budgets came from the first-estimate floorplan,
       with band B 48 um high. The placed top has band B at 64 um, so the
       budgets allowed 20 ps less wire outside the bank than the floorplan
       needs, and the partition closed against a split that the top does not
       have.
     - minor
     - The budgets were derived again from the placed top's band (270 ps in,
       230 ps out; 2667178) and both levels built again on them.
     - The bank's whole sign-off (SIGNOFF PASS, +42.3 ps setup) and ``make
       timing-flat`` (at least +83.8 ps across the bank edges at SS) in ``make
       signoff`` at 95b9c2e; ``runs/top_closure.rst``
   * - 6
     - The feed check's bad case, every via of the ``VSS`` stacks onto
       ``u_bank2`` kept to its first cut, read 1.492% on the layout of 2667178
       and passed: the check no longer showed that it fails on thin stacks. A
       kept V6 bar cut still counts as eight cuts.
     - minor
     - Each kept bar is cut back to a square of its width (95b9c2e), which
       gives 22.7 ohm a stack and 1.831%.
     - ``make measure-top`` (the case ``top_thin_stacks``, rejected) in ``make
       signoff`` at 95b9c2e; ``runs/top_closure.rst``
   * - 7
     - Nearly a quarter of the top's cells were hold buffers (26,226 of
       112,081 at 95b9c2e). The chains ran in strips by location, while the
       registers of the spine's 72 clock gates lie side by side, so 14,072 of
       25,297 scan hops joined flops behind two different gates. Their clock
       paths part at the root tree, and the 5% derate below that point costs
       a median 18.8 ps at the fast corner, so those hops took 20,140 hold
       buffers.
     - moderate
     - The spine's chains are stitched from segments of one gate's flops in
       tiles of 20 um and ordered leaf by leaf after the tree (2206922,
       e4f1ea9); the specification's scan section was reviewed again (table
       below).
     - ``make measure-hold`` (release 1.0's breakdown and each trial);
       ``make check-floorplan-top`` (share of hops that change gate);
       ``runs/scan_stitch.rst``

The changed scan section was reviewed before its first trial, by a reviewer
who had no part in it and worked from the requirements, the specification and
release 1.0's layout. The figures in the failing cases are the reviewer's,
computed on release 1.0's placement.

.. list-table:: Review of the scan stitch
   :header-rows: 1
   :widths: 4 32 9 32 23

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Segments of whole clock gates: the entries behind up to ten gates lie
       interleaved bit by bit, so the flops of one gate are spread over the
       whole queue. On release 1.0's placement the chains would hold 138.8 mm
       of scan wire after the leaf order, and no order less than 86.6 mm,
       against the 77.9 mm allowed (1.25 times 62.3 mm).
     - serious
     - The first trials confirmed it (108.9 mm, 101.7 mm and 98.7 mm). Each
       gate's flops are cut into segments by tiles of 20 um (e4f1ea9): 74.2 mm,
       with 3,049 hold buffers on scan hops.
     - ``make measure-hold``; ``runs/scan_stitch.rst`` (trials T1 to T4)
   * - 2
     - Each segment's serpentine ran north only, so every step to the next
       segment, which overlaps it, went back south. The placed chains had a
       mean hop of 10.06 um against the floorplan check's 8.0 um, and the
       check's rule that chains follow strips from west to east failed.
     - serious
     - The flops of each segment are taken nearest first from the flop before
       (2206922). For the top, the strip rule is replaced by the share of hops
       that change clock gate, at most 15% (e4f1ea9).
     - ``make check-floorplan-top``: mean hop 3.05 um and 9.3% of hops
       changing gate on trial T4, and the bad case with the gated flops' clock
       pins dealt out again (80.4%) rejected
   * - 3
     - A chain's ends fall where the cuts land, not near its ports. The
       longest wire from a scan input port to the first flop grew from 229 um
       to 423 um, and these paths carry the port budgets in the functional
       mode.
     - minor
     - None. The paths are timed in both modes; trial T4 has at most 415 um
       and 349 um.
     - The sign-off's slack check of the top; ``runs/scan_stitch.rst``
   * - 4
     - The section said that two flops behind different gates part about
       twelve buffers above the leaves and that the hop's delay does not cover
       the derate. The twelve count both paths, and the median slack before
       repair is +8.1 ps, with 1,662 of 14,072 hops below 0 ps: the buffers
       come from the margins to which the flow repairs.
     - minor
     - The text now gives about six buffers above each leaf and the margins
       as the cause (2206922).
     - ``make measure-hold``; ``runs/scan_stitch.rst``
   * - 5
     - The clocking section called the band registers' payload fields gated.
       ``band_word`` and ``trunk_word`` (3,576 flops) load at every edge and
       have no gate.
     - minor
     - The text now names the gated registers and says that the band and
       trunk registers are not gated (2206922).
     - ``make measure-hold`` (4,661 ungated flops at the top)
