===========================================
Probe of the RTL against the specification
===========================================

The frozen RTL was probed against the ports-and-registers specification in
corners that the twelve testbench runs do not reach. The probe was a directed
testbench that drives ``amu_top`` in Verilator and logs every transfer by edge
number. It was a scratch bench and is not in the repository; the cases below
say enough to rebuild it. It found four places where the RTL and the
specification differ. None changes data or breaks an ordering rule, and each is
a question of timing, of which request is held, or of idle field values.

.. list-table::
   :header-rows: 1
   :widths: 5 30 35 30

   * - #
     - Specification before
     - RTL, as seen
     - Outcome
   * - 1
     - Handshakes: the fields of a lane whose ``rsp_lane_valid`` bit is low
       are 0.
     - With a response beat held by ``rsp_ready`` low and a one-cycle reset
       (edge R), the lanes show the held words at edge R + 1 and words of the
       queues at R + 2, with ``rsp_lane_valid`` low. Zeros from R + 3. The
       egress clears the valid bits at R, while the lane words are loaded
       until the reset reaches the queues.
     - Specification corrected: the two cycles after R are excepted, since
       ``rsp_valid`` is low and ``rsp_ready`` ignored then.
   * - 2
     - Invalidation messages: a message request reserves a side-buffer entry
       only while two are free beyond those reserved by the earlier message
       requests of its beat (non-releases older than releases).
     - The count takes the message requests in lower lanes. A remote release
       in lane 0 and an acquire in lane 1, with six entries in use: the
       acquire is held and answered at 12 cycles instead of 10.
     - Specification corrected to lane order.
   * - 3
     - Ordering: the count falls when the bank response reaches the spine
       band register.
     - A release in the beat register in the cycle in which its source's
       last response is in the band register is held (answered at 13 cycles
       instead of 10), because the zero flag is registered.
     - Specification made exact: the count falls at the end of that cycle.
   * - 4
     - As 2: only requests that reserved are counted.
     - A held message request in a lower lane is counted too. An acquire
       behind a held acquire of another source is held, 12 cycles instead
       of 10.
     - Specification corrected: held requests in lower lanes count.

The RTL was kept and the specification corrected for these reasons. Gating the
response fields with their valid bits (deviation 1) was tried: it added 1,540
cells to the spine's 67,481 after synthesis, and its first layout, in a scratch
build, missed setup by 8.6 ps after the hold ECO (-129.0 ps at global route,
on a write counter path). Deviation 3 would need the band register's decrement
in the zero flag within the same cycle, on the write counter's paths, which were
the worst at global route in that trial layout. Deviations 2 and 4 reserve at least as many entries as the
specification did, so one entry is still always left for the hold buffer.

Requests of one source were checked in the same setting, since a lane-ordered
count could in principle hold the older of two requests: a release and an
acquire of one source in either lane order, and two acquires of one source with
room for one reservation, with lane 0 free or held behind another source's
release. In each case the release was performed after the acquire, and no row
of the ordering table was broken. Two acquires of one beat may be performed in
either order, as the specification allows.

The probe found the following as specified: reset timing for one-cycle and
five-cycle resets (``req_ready`` at H + 20, first beat at H + 21); the first
beat after a reset with a held response, a parked message and a held release;
RETRY with the side buffer full, and the later requests of its source; 64-bit
and 32-bit min, max, add and compare-and-swap on lane pairs and halves; writes
and atomics with byte enables of zero; CTRL, OCCUPANCY, STATUS and COUNT
access rules, reserved addresses and opcode 15. The request-class table, the
write counters at their top value and the hold buffer at eight entries were
read in the RTL only. Four-lane corners, the remaining rows of the ordering
table and the ``req_ready`` lane-room condition were not probed.

The testbench now checks in every run that idle response lanes and empty
invalidation slots carry zeros, outside the two cycles after R. The check
failed on the RTL before the exception was written (reset and random runs, at
R + 1 and R + 2), and on two broken copies of the RTL: lane words not cleared
when a response is taken (every run), and slot 1 of the invalidation port
naming L1 1 when empty (every run).

Deviations 2, 3 and 4 are now checked in two of the twelve runs, with the
expected values taken from the corrected specification. In
``+test=backpressure`` six side-buffer entries are kept reserved by acquires
that wait behind chains of twenty writes on banks 2 and 3, and each case then
sends one beat on lanes 0 and 1, with a STATUS read in lane 2 where its snapshot
decides. In ``+test=scopes`` a device release and a STATUS read are taken so
that the release is in the beat register in the cycle in which its source's only
write has its response in the spine band register, and then one cycle later.
The latencies below are for eight ALU lanes and were seen as expected. At four
ALU lanes every bank response is one cycle later, and ``make bench-lanes4``
saw 11 and 13, 13, 13 and 23, 11 and 21, 14 and 11 for the same cases.

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - Case
     - Expected
   * - Remote release in lane 0, acquire of another source in lane 1
     - Release 10 cycles, acquire held (12), STATUS 0 held and 8 reserved
   * - Acquire in lane 0 held behind another source's release to its sector,
       acquire in lane 1
     - Lane 1 acquire held (12), STATUS 2 held and 7 reserved
   * - Release and acquire ADD of one source, release remote in lane 0
     - Acquire held (12), release 21, answered after the acquire
   * - The same with a device release in lane 0, or either release in lane 1
     - Acquire 10, release 19, answered after the acquire
   * - Release at the count's edge
     - Held (13, behind the STATUS read), STATUS 1 held
   * - Release one cycle later
     - 10 cycles, STATUS 0 held

Each new check failed on a broken copy of the RTL, built outside the
repository, and the other checks of the two runs passed on all three copies:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Change to the copy
     - Checks that failed
   * - Reservations counted from lane 3 down
     - ``backpressure``, 9: the lane-order case (both latencies and STATUS),
       the held case and both same-source orders
   * - Only message requests sent on to their lane counted
     - ``backpressure``, 3: the held case and the remote release in lane 0
       with its acquire
   * - The zero flag also taking the band register's decrement of the same
       cycle
     - ``scopes``, 2: the release at the count's edge went on at 10 with STATUS
       0 held. ``backpressure``, 4: every same-source release one cycle early

The checks were then widened to the far banks and to other numbers of
reserved entries, each expected figure again taken from the specification.
The release at the count's edge now also runs with its source's write on bank
2 (release in lane 0) and on bank 3 (release in lane 2), where the band
register holds the response in cycle 10. The lane-order reservation runs with
4 to 7 entries reserved and with two or three message requests in the beat,
and the held case with five reserved as well as six. With seven reserved both
message requests of the beat are held, the acquire leaves the hold buffer
first, as non-releases count as older, and takes the last entry, so the remote
release is answered with RETRY. Every case was seen as expected, at eight and
at four ALU lanes, in Verilator and in the simulator, and each new check
failed once on an expected figure changed by one.

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - Case
     - Expected at eight lanes
   * - Release at the count's edge, write on bank 2, release in lane 0
     - Held (13), one cycle later 10, STATUS 1 then 0 held
   * - The same, write on bank 3, release in lane 2
     - Held (15), one cycle later 12
   * - Lane order, five reserved
     - Release and acquire 10, both with INV, STATUS 7 reserved
   * - Lane order, seven reserved
     - Acquire held (12), release RETRY, STATUS 1 held and 8 reserved
   * - Three message requests, four reserved
     - 10, 10 and 12, STATUS 7 reserved
   * - Three message requests, five reserved
     - 10, 10 and lane 2 held (14), STATUS 8 reserved
   * - Held case, five reserved
     - Lane 1 acquire 10, STATUS 2 held and 6 reserved

Ordering table and req_ready
============================

The rows of the ordering table and the conditions for ``req_ready`` that the
probe left out were then checked in the testbench, again from the
specification's text. Each row was traced to the run that checks it at the
port, and stimulus was added where none did:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Row or condition
     - Check added (run)
   * - A release and earlier fills or config requests of its source
     - A system release whose source has a fill behind 16 writes and a bank
       config read in flight is answered in the uncontended time
       (``scopes``)
   * - An acquire and later requests of its source
     - A read behind its source's own outstanding acquire is answered in the
       uncontended time (``scopes``)
   * - A remote-scoped request and the owner's requests
     - A remote release with the owner's write outstanding is answered in the
       uncontended time with INV; it holds none of the owner's reads to other
       sectors, and the owner's later read of its sector returns the
       release's data (``scopes``)
   * - A config request and the held requests of its source
     - Two STATUS reads of one source behind its held release see one held
       entry and then none (``scopes``)
   * - A request answered with RETRY and later requests
     - A read of another source held behind the retried remote write returns
       the sector without that write (``backpressure``)
   * - ``req_ready`` and the hold buffer
     - In every cycle whose hold entries, placed requests and beat lanes come
       to more than four, ``req_ready`` is low in the next; four-lane beats
       are taken every second cycle while requests are held (``scopes``)
   * - ``req_ready`` and a bank out of credits
     - With ``rsp_ready`` low, reads to bank 0 alone are taken 45 times (32
       credits, ten response-queue entries, the egress register and two
       lane-queue entries), and then the port stays stopped, also for a beat
       to bank 1 (``backpressure``)

The other rows were already checked, or leave the order unspecified and are
judged by their data only. Every new check passed at eight and at four ALU
lanes, in Verilator and in the simulator, and each failed once on an expected
figure made wrong. One thing is still not checked at the port: that
``req_ready`` is high whenever its conditions hold, which the specification
does not require. That forwarded atomics, as well as fills, pass a waiting
read at most four times in a row was checked later in the contention run,
where the read is answered six cycles late at eight ALU lanes and eight or
nine at four, the most that four passing atomics and their writes allow.
