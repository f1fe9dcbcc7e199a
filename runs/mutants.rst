=======================================
Mutants at the top: from 22 to 27 of 30
=======================================

The first mutants run at ``amu_top`` (``signoff run signoff/amu_top.toml --only
lock,design,bench,mutants``) caught 22 of 30 mutants of the whole draw, against
26 needed, and 17 of 20 control mutants. At ``amu_bank`` the same bench caught
30 of 30 and 20 of 20. The survivors sat in states the runs never reached::

    survivor 5 (all): rtl/spine/amu_spine_side.sv:114: u_side.older[28] stuck at 1
    survivor 11 (all): rtl/spine/amu_spine_ingress.sv:234: 'lane_open[lane] && hold_lane_pending[lane]' inverted
    survivor 22 (all): rtl/bank/amu_bank_config.sv:39: u_bank0.u_config.address_ctrl stuck at 1
    survivor 29 (all): rtl/bank/amu_bank_age.sv:48: u_bank0.u_issue.u_age.g_select[1].older_request[30] stuck at 0

Stimulus was added inside the existing runs, each check taken from the
interface specification: exact OCCUPANCY reads of bank 0 with forwarding off
and on (config), side-buffer entries freed and taken again while ``inv_ready``
rises one edge at a time and seven acquires waiting on one bank
(backpressure), bank 0's request buffer filled to between 30 and 41 entries
with a same-sector chain at the end (contention), a lane kept full while held
reads wait for it (reads), and held reads of one source behind a release
whose write sits in a long chain (scopes).

.. list-table::
   :header-rows: 1

   * - Run
     - All
     - Control
     - Bench time
   * - before
     - 22 of 30
     - 17 of 20
     - 2.8 s
   * - after
     - 27 of 30
     - 20 of 20
     - 3.1 s

Three mutants still survive. Two keep a clock gate open (the beat register of
lane 1, the free slots of lane 2's queue): the extra loads fill registers that
nothing reads before they are written again, so only clock power changes. The
third inverts a bit written into hold entry 7 from lane 1, which no beat can
reach: a beat is taken only when at least four hold entries are free, and lane
1 takes the second free entry. The proof of that ran out of time, so the
mutant is counted as a survivor. The four-state simulator runs and the
coverage check were not repeated after these changes.

At the bank the same changes let control mutant 102 survive (19 of 20):
``u_hazard.alloc_onehot[15]`` stuck in the logic that sets ``needs_read``.
From the all-ones start it only affects requests that need no read (fills,
config, the reserved opcode) in request-buffer entry 15, and the config run
had reached it through a CTRL write that a younger CTRL read of the same
source then passed. The new stimulus moved the free list, so the pair no
longer landed in entry 15. The config run now sends a CTRL write and a CTRL
read right behind it after 18 to 34 writes to one bank, which puts the pair in
entries 11 to 19; the read must return the written value, since config
requests of one source to one bank keep their order. The bank is back at 30 of
30 and 20 of 20, and the top stays at 27 of 30 and 20 of 20.

In the CI trial at 96d90fa the mutants check's own proof settled the third
survivor, mutant 28 (hold entry 7 written from lane 1), as equivalent, where
every earlier run's proof had run out of time, among them the CI trial at
7df3e03 on the same machine with other runs beside it. That run counts 28 of
30 (93.3%) and 20 of 20. The same bench and RTL were judged both times, so
whether the proof ends depends on the run's time, and 27 of 30 stays the
figure of the whole sign-off runs. Mutants 12 and 14, the open clock gates,
still survive.

Clock gates held open
=====================

Mutants 12 and 14 of the top's draw keep a clock gate open::

    survivor 12 (all): rtl/common/amu_clock_gate.sv:8: u_ingress.g_beat[1].u_gate.enable stuck at 1 at pin ENA of u_ingress.g_beat[1].u_gate.u_icg
    survivor 14 (all): rtl/spine/amu_spine_lane.sv:105: g_bank[2].u_lane.hold_pending stuck at 1 in 'hold_pending || beat_queued', in the logic of g_bank[2].u_lane.slot_clock

The first reloads the beat-register word of lane 1 at every edge, and the second
clocks the free slots of lane 2's request queue at every edge. Every reader of
those words also takes the lane's valid bit, so no output changes, and the
check's proof of either mutant ended without an answer. Only clock power
differs.

The Clocking section of *Neversink-AMU specification* now gives the enable of
every clock gate at both levels, and the rule that follows from them: outside
reset, no gated clock rises while the block holds no request. A clock-gate
check (``tb/amu_gate_check.sv``) binds a monitor to every ``ICGx1_ASAP7_75t_R``
cell and judges every edge after reset. The beat-register gates are compared
with the request handshake, the egress gates with the response handshake, and
the hold-entry gates with the lanes of the beat taken one edge before. On idle
edges, 24 or more after the last unanswered request, taken beat or estimated
FILL write-back, every gate must stay closed. Each run has 16 such edges at its
end (41 in ``test=scopes``).

A trial run with the check in the sign-off bench caught both mutants, each in
``test=latency``, and the top reached 29 of 30. The same bench failed the design
check, because the sign-off bench must not reach inside the design::

    FAIL  design       13 of 14 items passed, 5 s
            fail bench/inside: 1 places where the bench reaches inside the design: tb/amu_tb.sv:135 bind ICGx1_ASAP7_75t_R

The check was therefore moved to a file of its own, which ``make bench``, ``make
bench-sim`` and ``make bench-lanes4`` compile and the sign-off bench does not.
All twelve runs pass in each of the three. On copies of the RTL with either
gate held open, as the two mutants hold it, all twelve runs fail in each, with
lines such as::

    ERROR cycle 543: beat register gate of lane 1 opened at an edge that took no request on the lane
    ERROR cycle 6324: clock gate amu_tb.dut.g_bank[2].u_lane.g_entry[0].u_gate.u_icg opened while the block held no request

The sign-off bench still observes the ports alone, so mutants 12 and 14 survive
its mutants check. The bars are met without them.

.. list-table::
   :header-rows: 1

   * - Run
     - Top, all
     - Top, control
     - Bank, all
     - Bank, control
     - Mutants 12 and 14
     - Design check
   * - before
     - 28 of 30
     - 20 of 20
     - 30 of 30
     - 20 of 20
     - survive
     - pass
   * - trial, check in the sign-off bench
     - 29 of 30
     - 20 of 20
     - 30 of 30
     - 20 of 20
     - caught
     - fail
   * - after, check in the project's own builds
     - 28 of 30
     - 20 of 20
     - 30 of 30
     - 20 of 20
     - survive
     - pass

In the runs before and after, the proof settled mutant 28 (hold entry 7 written
from lane 1) as equivalent, and in the trial it ran out of time, so the trial's
29 of 30 counts mutant 28 as a survivor. The gate-level and coverage checks were
not repeated, since neither compiles the clock-gate check and the sign-off
bench only gained a counter that stays unused there. The check covers the
enables in full only for the beat-register and egress gates. The other gates are
judged on idle edges alone, and the hold-entry gates also against the beat
before them.

Release 1.0
===========

The whole run of the top in ``make signoff`` at 95b9c2e counted 28 of 30 and
20 of 20: mutants 12 and 14 survive, and the proof settled mutant 28 as
equivalent (``mutants/mutants.csv`` of that run). The CI trial at 95b9c2e,
which ran beside that sign-off run, counted 27 of 30 with mutant 28 among the
survivors, as its proof ran out of time again, and so did the top's
``--release`` run in the same build (27 of 30). All pass the bar of 26 of 30.
The bank counted 30 of 30 and 20 of 20 in both.

Release 1.1
===========

The RTL did not change. The whole run of the top in ``make signoff`` at
ea51a0a counted 28 of 30 and 20 of 20, mutants 12 and 14 surviving and mutant
28 proved equivalent, and so did the CI trial at ea51a0a. The bank counted 30
of 30 and 20 of 20.

Assertions in scan shift
========================

The testbench gained the ``scan`` run, and the spine's and bank's assertions
gained ``scan_en``. The survivors are the mutants of earlier runs, at the same
places. The whole run of the top in ``make signoff`` at a508fc4 counted 27 of
30 and 20 of 20: mutants 12 and 14 survive, and the proof of mutant 28 ran out
of time. CI trials at f0b44c3, run beside other work, and at e86624a, run
alone, counted the same. The check's proof of mutant 28 is limited to 20 s
and 46 s of CPU, and it settled the mutant as equivalent in release 1.1's runs. The bank counted 30 of 30 and 20 of 20. The bar is 26 of
30.

The shift in the reset run
==========================

With the scan shift at the end of the ``reset`` run and twelve runs (87a55e3),
the whole run of the top in ``make signoff`` from a clean clone of 87a55e3
counted 27 of 30 and 20 of 20, mutants 12, 14 and 28 surviving, and the bank
30 of 30 and 20 of 20. The CI trials at 87a55e3, run beside that command's
timing audit, and at eca057a, run alone, counted the same at the top.

Byte enables of the four-lane second pass
=========================================

At ``ALU_LANES`` = 4 the bank's execute stage (``amu_bank_execute``, branch
``g_two_pass``) works on the lower half of a sector in one cycle and on the
upper half in the next, with the upper half's operands held for that cycle.
This one-line fault in that branch passed ``make test`` at edf58cf::

    rtl/bank/amu_bank_execute.sv:150
      held_enable <= byte_enable[BE_BITS-1:BE_BITS/2];   as written
      held_enable <= byte_enable[BE_BITS-1:BE_BITS/1];   the fault

It reached no check in CI. The sign-off command builds every bank as the
design description gives it, at eight lanes, where the branch does not exist:
its bench and gate-level runs never build it, its mutants check draws nothing
from it, and its coverage check does not count code that parameters switch
off. ``make bench`` builds eight lanes as well, and ``make bench-lanes4``, the
only target that built four-lane banks, was not in ``make test``.

The fault selects ``byte_enable[31:32]``, a range that runs against the
declared one and reaches past it. Verilator builds it, with two SELRANGE
warnings (the order of the range, and index 32 outside 31:0), and the
four-lane bank then leaves the upper half of sectors wrong (below). The
simulator refuses to compile the line.

``make bench-bank`` (``tests/bench/bank_lanes_tb.sv``, e73ffb5 and 059a969)
now runs the bank alone in Verilator, with ``ALU_LANES`` set at the bench's
own top, which Verilator takes where it refuses the defparam across levels that
the top's four-lane build needs. It fills twelve sectors and sends 3,000 data
requests back to back on the bank's credits: FILL, WRITE, READ and every
atomic, narrow and wide, with byte enables of all bytes, one half, one 32- or
64-bit word, or random bytes. Each response is checked at the bank's ports
against the reference model's sector when the request was sent, and an
isolated READ against the uncontended latency (five cycles at eight lanes,
six at four). Its runs are seeds 1 and 2 at four lanes and seed 1 at eight.
``make test`` now runs ``make bench-lanes4`` and ``make bench-bank`` (ba257fc).

``make -k test`` with the new Makefile and benches, on a copy of edf58cf with
the fault, run in a worktree of its own (11 minutes 31 seconds):

.. list-table::
   :header-rows: 1

   * - Check
     - Without the fault
     - With the fault
   * - Sign-off design, bench, mutants, coverage (both levels)
     - pass
     - pass (its lock check had no copy to compare in the worktree)
   * - ``make bench`` (eight lanes)
     - 12 of 12
     - 12 of 12
   * - ``make bench-lanes4``
     - 12 of 12
     - 0 of 12: the simulator refuses the line
   * - ``make bench-bank``, four lanes, seeds 1 and 2
     - pass, pass
     - fail, fail: 2,000 and 1,935 errors, the first at cycle 55, a READ
       whose upper half differs
   * - ``make bench-bank``, eight lanes
     - pass
     - pass

The column without the fault is the CI trial at ba257fc (``.ci/run`` on a
clean clone with an empty HOME, exit 0 in 12 minutes 5 seconds). There the
top's mutants check counted 27 of 30 and 20 of 20 (mutants 12, 14 and 28
survive, as in run V) and the bank's 30 of 30 and 20 of 20. The bench of
``make bench-bank`` also passes in the simulator, four-state, at both lane
counts and both seeds, run by hand and not by a make target.

Since ``make bench-lanes4`` catches this fault at compile time, the line was
also given a form that the simulator compiles, with the upper half's enables
all low except bit 0, which takes ``byte_enable[31]``
(``{{(BE_BITS/2-1){1'b0}}, byte_enable[BE_BITS-1]}``). ``make bench-lanes4``
then failed eleven of its twelve runs on data (``test=latency`` passed), such
as::

    ERROR cycle 1029: #2070 UMIN lane 3 sector 0x012 source 1 tag 0 order 0 scope 0 owner 0 wide 0 accepted at 1012: data expected 613a5cd4...
         seen 7317dcbc...

and ``make bench-bank`` failed both four-lane runs (1,997 and 1,922 errors)
and passed the eight-lane one.

The four-lane branch still has no mutants run: the sign-off command's check
draws from the eight-lane build alone, and the project has no mutants run of
its own. The faults above are the only ones tried there.
