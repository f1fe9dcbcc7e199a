==================
Requirements trace
==================

Neversink-AMU is verified at three places: the testbench, which runs the
twelve runs of ``amu_tb`` on the RTL and on the netlists, the sign-off command,
configured for ``amu_bank`` and ``amu_top``, and the project's own checks, which
``make signoff`` runs after it. The tables below take the requirements item by
item and name the test, check or run that covers each, and the commit at which
it last ran. Items that no run covers are collected under Gaps.

.. list-table:: Runs cited
   :header-rows: 1
   :widths: 10 90

   * - Run
     - What ran
   * - R
     - ``make signoff`` from a clean clone of 87a55e3: both levels rebuilt to
       GDS with release 1.1's layouts (final DEF MD5
       08684c32e7656a5c00d44f1d3607ec5f at the top,
       6f84fc1ca9ae95efccf68019b83d1eb2 at the bank), the sign-off run of each
       level (``amu_bank`` SIGNOFF PASS, ``amu_top`` SIGNOFF OPEN (29 checks
       passed, open: ir)), the project's own checks (all eight passed)
       and ``make handoff``. Run record *Assertions in scan shift*. The runs of
       releases 1.0 and 1.1, with their ``--release`` runs, are recorded in
       *Top: sign-off*
   * - P
     - Queries of the layout of R made for this document, not make targets:
       the pin file that ``make handoff`` wrote from the final DEF, and the flat
       session of ``make timing-flat`` grouped by port. ``make measure-hold``
       ran on a build of the same layout (the same final DEF MD5s)
   * - T
     - Runs recorded with the scan, feed and ECO changes from 8625555 to
       5288f0d (run record *Top: scan chains, supply feed onto the banks, ECO*)
   * - H
     - ``make handoff`` when it was added at 78f937e: every view read back in a
       fresh session, and three spoilt folders rejected
   * - G
     - ``make bench``, ``bench-sim`` and ``bench-lanes4`` with the clock-gate
       check, its two bad RTL copies, and ``signoff run --only mutants`` of
       both levels, recorded at 57acd21 (run record *Mutants at the top*,
       section "Clock gates held open")
   * - B
     - ``make bench`` (Verilator), ``make bench-sim`` and ``make
       bench-lanes4`` (the simulator, the last with every bank at four ALU
       lanes) at 87a55e3: 12 of 12 runs pass in each
   * - L
     - ``make bench-bank`` in the CI trial at ba257fc: the bank alone at four
       ALU lanes (seeds 1 and 2) and at eight (seed 1), 3 of 3 runs pass, each
       with about 3,000 responses checked at the bank's ports and the
       uncontended latency (6 cycles at four lanes, 5 at eight). Run record
       *Mutants at the top*, section "Byte enables of the four-lane second
       pass"
   * - CI
     - ``make test`` on a clean clone of ba257fc with an empty HOME, 12 minutes,
       exit 0
   * - Y
     - Synthesis of the bank at c87e1a0 and of the spine at 08084fe (run
       record *First synthesis*)
   * - M
     - ``make model``, outside CI (*Protocol models*, Results)

Testbench runs are named by their plusarg. Status is one of: met, met as an
estimate (the figure rests on the SRAM models), partial, open (a check fails
and is listed as pending), not covered, or not applicable, with the limit of
the cover where it has one.


Function
========

.. list-table::
   :header-rows: 1
   :widths: 30 38 14 18

   * - Requirement
     - Where covered
     - Run
     - Status
   * - 1: one valid/ready request port, each request with a 256-bit payload,
       32 byte enables, opcode, scope, source and tag
     - Every run of the testbench; *Neversink-AMU ports and registers*, Top-level
       ports
     - R (bench, gatesim), B
     - met
   * - 1: reads, fills, byte-enabled writes and 32-bit and 64-bit atomics share
       one bank pipeline, byte-enabled writes as read-modify-write
     - ``+test=writes``, ``+test=atomics``, ``+test=latency`` (a read after a
       fill), the bank model
     - R, B, M
     - met
   * - 1: in-band configuration packets on the same port
     - ``+test=config``
     - R, B
     - met
   * - 2: eight 256x64 single-port data macros (16 KB) and seven 32x46
       two-port buffer macros (32 entries) per bank
     - ``make check-floorplan``: 15 macros in place and orientation
     - R
     - met
   * - 2: an eight-lane 32-bit atomic ALU
     - ``ALU_LANES`` = 8 in the built design, ``+test=atomics``
     - R, B
     - met
   * - 2: a hazard queue for requests to a sector in flight
     - ``+test=atomics``, ``+test=workload``, ``+test=random`` with seeds 1 and
       2, the bank model
     - R, B, M
     - met
   * - 2: a same-sector atomic may issue the next cycle with the forwarded
       result
     - ``+test=atomics`` (a forwarded chain at one per cycle), the bank model
     - R, B, M
     - met
   * - 3: the spine routes requests, merges responses and counts each of 64
       sources' unacknowledged writes
     - ``+test=scopes``, ``+test=contention`` (a count above 128), the spine
       model
     - R, B, M
     - met
   * - 3: a device-scope release waits for its source's count to drain
     - ``+test=scopes``, the spine model
     - R, B, M
     - met
   * - 3: an acquire sends one invalidation to the L1 it names, its own or the
       owner's for remote scope, never a broadcast
     - ``+test=scopes``, ``+test=backpressure``, the spine model
     - R, B, M
     - met


Rates, size and clocking
========================

.. list-table::
   :header-rows: 1
   :widths: 30 38 14 18

   * - Requirement
     - Where covered
     - Run
     - Status
   * - 4: one 32-byte atomic per bank every two cycles, two atomics per cycle
       sustained over four banks
     - ``+test=workload``, ``FIGURE atomics_per_kcycle``: 2,000 over 2,000
       cycles of steady state, at eight and at four ALU lanes; the sign-off's
       goals check (at least 2,000)
     - R (2,000), B (2,000 and 2,000)
     - met
   * - 4: one read per bank per cycle
     - ``+test=reads``
     - R, B
     - met
   * - 4: about 22,000 cells per bank and 15,000 for the spine, corrected at
       the first synthesis
     - Synthesis: 13,906 per bank, 67,481 for the spine. The plan is now
       15,000 and 70,000 (7b2267e). The sign-off size check passes against it:
       68,277 cells at the top and 13,915 at the bank
     - Y, R
     - met against the corrected plan. The spine is about 4.5 times the first
       estimate
   * - 4: ``ALU_LANES`` planned 8, accepted 4 to 8
     - ``ALU_LANES`` = 8 is built. ``make bench-lanes4`` runs all twelve runs at
       four lanes, with latency figure 13, and ``make bench-bank`` checks the
       bank alone at four and at eight lanes at its ports; both are in ``make
       test``. The sign-off's checks build eight lanes only, so no mutants run
       draws from the four-lane branch. Four lanes are not laid out
     - B, L, CI
     - met
   * - 5: one clock, 960 MHz, no asynchronous clocks
     - Functional SDC; the sign-off's crossings check (0 crossings)
     - R
     - met
   * - 5: functional and scan shift modes, shift at 100 MHz
     - SDC of both modes at both levels; the sign-off's slack check in every
       mode. ``+test=reset`` ends by entering shift with a response beat
       held, resetting the block before ``scan_en`` falls and then running
       traffic, on the RTL and on both netlists of each level
     - R, B
     - met
   * - 5: full scan
     - ``make netsim``: shift through the bank's 4 chains and the top's 32
       (16 spine chains of 1,583 and 1,582 flops, 16 bank chains), and a cut
       chain rejected. ``make check-floorplan`` (chains) and
       ``check-floorplan-top`` (sixteen spine chains at placement, mean hop
       3.05 um, 9.3% of the hops changing clock gate against at most 15%,
       and every SE net at 48 loads or fewer). The move from four spine
       chains to sixteen is recorded in T, the stitch by clock-gate segment in
       the run record *Scan chains that follow the clock tree*
     - R, T
     - met
   * - 5: clock gating
     - Clock gates behind a wrapper with their test enable on ``scan_en``. The
       clock-gate check in the project's bench builds judges every gate at
       every edge after reset and fails all twelve runs on either RTL copy
       with a gate held open (mutants 12 and 14). It judges the enables in full
       for the beat-register and egress gates and the others on idle edges.
       The sign-off bench may not reach inside the design, so the sign-off's
       mutants check still counts mutants 12 and 14 as survivors
     - G
     - met in the project's bench. The sign-off counts two survivors


Floorplan and targets
=====================

.. list-table::
   :header-rows: 1
   :widths: 30 38 14 18

   * - Requirement
     - Where covered
     - Run
     - Status
   * - 6: a rectangle less its north-east corner, about a third of the width
       by a third of the height
     - The top's floorplan stage (notch 128.088 x 129.860 um of 384.642 x
       389.340 um). ``make check-floorplan-top`` holds the notch to a third of
       the width and the height within a tenth (0.333 and 0.334), and rejects
       a notch of half the width (c534467)
     - R
     - met
   * - 6: requests on the west edge, responses on the south edge,
       invalidations on the notch's inner edges
     - ``make check-floorplan-top``, pin sides: 2,459 pins on their edges and
       layers, the 64 scan pins included, on the placed top of R. The pin file
       of R puts the same pins on the same edges in the final DEF
     - R, P
     - met
   * - 6: four banks, two mirrored pairs of one partition about the spine
     - ``make check-floorplan-top``, macro orientation (R0, MX, MY, R180); the
       top's LVS traced to the banks' pins
     - R
     - met
   * - 7: setup at SS (0.63 V, 100 C), hold at SS and FF, 5% OCV
     - The sign-off's slack check, every mode: bank +42.3 ps and +8.0 ps,
       top +29.9 ps and +12.0 ps
     - R
     - met as an estimate at the macro pins
   * - 7: clock uncertainty 30 ps for setup and 8 ps for hold
     - SDC of both levels; the sign-off's sdc check
     - R
     - met
   * - 7: input delay 420 ps on requests, output delay 520 ps on responses and
       470 ps on invalidations
     - ``constraints/amu_top.func.sdc`` and the top's limits; the sign-off's sdc
       and slack checks
     - R
     - met
   * - 7: partition utilization 54%, which fixes the outline at RTL freeze
     - ``make measure-utilization`` (56.34% routed, 54% +/- 3 points),
       ``make check-floorplan`` (placed, outline sized at 54.0%)
     - R
     - met
   * - 7: plain channels between partitions at most 12 um
     - ``make measure-channels`` and ``check-floorplan-top``: seven channels,
       widest 1.104 um
     - R
     - met
   * - 7: partitions on M1 to M6, the top to M7 and over partitions on M7 only,
       M8 and M9 for power
     - The sign-off's routing check at both levels;
       ``make measure-layers-bank`` and ``measure-layers-top`` (0 um off M7
       over the banks, supply pins on M9 only)
     - R
     - met
   * - 7: SLVT at most 25% of the cells at each level
     - ``make measure-slvt-bank`` and ``measure-slvt-top``: 0 of 18,096 and 0 of
       93,744
     - R
     - met
   * - 7: static IR drop within 3% per rail, at 4 mW per data macro and 1.5 mW
       per buffer macro
     - ``make measure-ir-bank`` and ``measure-ir-top``: 1.210% and 1.229%
       together. ``make measure-ir-feeds``: each copy fed through 270 to 288
       via stacks a supply as drawn, 0.838% to 0.978% (the stacks 0.144% to
       0.163%), at most 1.429% with the top's worst cell; a copy whose stacks
       keep one cut a via is rejected (1.831%). The sign-off's ir check at the
       top read 3.0023% (VDD) and 3.3416% (VSS) at each bank's single
       current node, listed as a fault of its model (sign-off 1.6d)
     - R
     - met as an estimate in the project's measurements. Open in the sign-off
       (``amu_top:ir``)
   * - 7: at most 13 cycles from request accepted to response valid,
       uncontended, at the farthest bank
     - ``+test=latency``, ``FIGURE latency_cycles``: 12 at eight ALU lanes and
       13 at four; the sign-off's goals check (at most 13)
     - R (12), B (12 and 13)
     - met
   * - 8: a budget for every partition port from the top floorplan
     - *Bank port budgets*, ``constraints/amu_bank.func.sdc`` and
       ``amu_bank.shift.sdc``, the bank's port entries for the sign-off. Every
       port is budgeted (``breq_*``, ``brsp_credit``, ``rst_n``, ``brsp_*``,
       ``breq_credit``, ``scan_*``; ``clk`` is the clock), and the sign-off's
       constrained check finds no unconstrained port. The band budgets are
       derived from the placed top's 64 um band B (input 270 ps, output
       230 ps; 2667178), and flat timing checks them across every bank edge
     - R
     - met
   * - 8: the partition closes against those budgets alone
     - The bank's whole sign-off with its own SDC
     - R
     - met
   * - 8: flat timing with parasitics across both levels closes at both corners
     - ``make timing-flat``: SS +33.1 ps setup and +35.7 ps hold, FF +263.4 ps
       and +9.9 ps. Across the bank edges at SS at least +86.0 ps of setup,
       and at FF at least +17.3 ps of hold. By port group at least +33.1 ps of
       setup at SS and +17.3 ps of hold at FF
     - R, P
     - met
   * - 8: every partition port faces the spine in all four instances
     - ``make check-floorplan``: all 611 bank pins on the bank's south edge.
       ``make check-floorplan-top``: the four orientations, and the edge of
       each bank pin in each copy, found from the bank's LEF and the copy's
       orientation. 2,444 pins in 4 copies face the spine. With ``u_bank0``
       mirrored north to south its 611 pins face the outline, and the check
       rejects that case
     - R
     - met


Risks and exit criteria
=======================

.. list-table::
   :header-rows: 1
   :widths: 30 38 14 18

   * - Requirement
     - Where covered
     - Run
     - Status
   * - The far bank's buses bend round the router stop within the latency bound
     - One trunk register each way for banks 2 and 3; ``+test=latency`` (12
       cycles at banks 2 and 3); the routed top of R with 0 router violations
       (the final stage's metrics and the sign-off's routing check)
     - R, B
     - met
   * - The forwarding loop is fixed at one cycle
     - ``+test=atomics`` (forwarded chain at one per cycle); the bank's setup
       at SS
     - R, B
     - met
   * - Mirroring reverses the pin order in half the instances
     - The spine's pin assignment follows it; the top's LVS traced to every
       bank pin; flat timing with the bank's
       netlist at each instance path
     - R
     - met
   * - The partition signs off once against its budgets
     - The bank's whole sign-off
     - R
     - met
   * - The assembled top passes flat sign-off
     - The top's whole sign-off: SIGNOFF OPEN, 29 checks passed, open: ir.
       ``make timing-flat`` passes
     - R
     - open (ir, a fault of the check's model)
   * - The testbench measures the latency bound and two atomics per cycle,
       sustained
     - ``+test=latency`` and ``+test=workload``; the sign-off's goals check
     - R, B
     - met
   * - Handed over: the partition's abstract and GDS, budgets, pin files, the
       top's GDS and flat timing
     - ``make handoff`` (*Hand-off folder*), which ``make signoff`` ends with;
       *Bank port budgets*; *Neversink-AMU integration*
     - H, R
     - met
   * - Figures that rest on the SRAM models marked as estimates
     - *Neversink-AMU specification*, Targets; *Neversink-AMU integration*,
       Estimates; the README's table of targets
     - 
     - met


Reset, supply and verification rules
====================================

.. list-table::
   :header-rows: 1
   :widths: 30 38 14 18

   * - Requirement
     - Where covered
     - Run
     - Status
   * - The specification says what a reset of one clock domain alone does
     - *Neversink-AMU ports and registers*, Reset. There is one clock domain
       and one reset, ``rst_n``
     - 
     - met
   * - No port accepts a transfer while the logic behind it is in reset
     - The testbench checks in every run that ``req_ready``, ``rsp_valid`` and
       ``inv_valid`` stay low in reset and that ``req_ready`` rises only after
       the stretch; ``make netsim`` on the routed netlist (``req_ready`` at
       H + 20)
     - R, B
     - met
   * - Each reset alone, in mid-traffic
     - ``+test=reset``: a one-cycle ``rst_n`` pulse 250 cycles into traffic on
       all four lanes, with ``inv_ready`` high half the time, and a six-cycle
       reset with the hold and side buffers in use. ``+test=random`` may reset
       for one to four cycles at a random time (four cycles with its default
       seed). The design has one clock domain and one reset, ``rst_n``. The
       banks' resets are stages of its pipeline, so a bank is never reset
       alone
     - R (bench and gatesim), B
     - met
   * - An access in the first cycle after each reset ends
     - ``+test=reset`` takes a waiting beat at the first edge at which
       ``req_ready`` is high (H + 21), after both resets. A bank leaves reset
       two or three cycles after ``rst_n`` rises and the spine takes no request
       until 16 cycles after, so a bank's ports see no access in their first
       cycle out of reset by construction
     - R, B
     - met
   * - A port on a divided clock gets that clock or its phase
     - No divided clock
     - 
     - not applicable
   * - The IR-drop limit is shared out between the levels
     - 1.5% in each level's limits; ``make measure-ir-top`` judges the sum
       against 3%, and ``make measure-ir-feeds`` each copy fed through the
       stacks with the top's worst cell
     - R
     - met as an estimate
   * - The design review table
     - *Design review*
     - 
     - met
   * - The ordering protocol model-checked before its RTL, in one or two small
       models
     - The spine and bank pipeline models, ``make model``
     - M
     - met
   * - The testbench on RTL and netlists, coverage and mutants
     - The sign-off's bench, gatesim (24 of 24 at each level, the scan shift
       on both netlists), coverage (bank 100% of lines and 98.9% of branches, top 99.4%
       and 98.6%) and mutants (bank 30 of 30 and 20 of 20, top 27 of 30 and 20
       of 20) checks in R. Mutants 12 and 14 survive, and the proof of
       mutant 28 ran out of time in that run
     - R, G
     - met
   * - A sustained workload that gives the activity for power
     - ``+test=workload``; the sign-off's power check: 66.18 mW at the bank,
       296.23 mW at the top
     - R
     - met as an estimate
   * - Equivalence and clock-domain crossings
     - The sign-off's equiv, rtl and crossings checks; ``make ci-layout``
       (placed bank against the RTL)
     - R, CI
     - met
   * - Setup and hold in every mode at the slow and fast corners, extracted,
       5% OCV; port budgets and skew at port registers; slew, capacitance and
       fanout
     - The sign-off's slack, corners, parasitics, clocks and electrical checks
     - R
     - met
   * - Placement, routing, antennas, power grid
     - The sign-off's placement, routing and grid checks. The kit has no
       antenna rules
     - R
     - met
   * - DRC and LVS
     - The sign-off's drc and lvs checks. The deck reads sampled windows, and
       the memories are black boxes
     - R
     - met, partly sampled
   * - Own scripts: scan shift through every chain, and no control output
       unknown after reset in four states
     - ``make netsim``: every chain of both levels shifts, no control output is
       unknown after a one-cycle reset, and a cut chain and a cut reset are
       rejected
     - R
     - met
   * - Own scripts: flat timing across the hierarchy, and each target that the
       command does not measure
     - ``make timing-flat``, ``timing-clock``, ``timing-cases``,
       ``measure-bank``, ``measure-top``, ``check-floorplan`` and
       ``check-floorplan-top``, all in ``make signoff``
     - R
     - met
   * - Every timing exception has a written reason
     - The sign-off's exceptions check
     - R
     - met
   * - An ECO asked for is a script on the frozen database with its own
       configuration
     - No ECO has been asked for. The top's setup and hold repair on the
       routed database, with a hold margin of 7 ps, is a stage of the flow
     - 
     - not applicable
   * - Each miss stands in the pending list with its figure
     - Row ``amu_top:ir``. The size row was removed when the size check passed
       against the corrected plan (2bad8b6), and the row of the bank budgets
       when they were derived from the placed top (2667178)
     - R
     - met
   * - CI: lock, design, bench, mutants and coverage; the flow through
       placement of the main partition with equivalence; the early sign-off of
       every level; the floorplan check
     - ``make test``
     - CI
     - met
   * - The hand-off views GDS, LEF, Liberty, netlist, SPEF and SDC from the
       Makefile
     - ``make handoff`` writes both levels' GDS, LEF, Liberty at SS, TT and
       FF, netlist, SPEF, SDC of each mode and pin file, reads every view back
       and writes a manifest. The top's LEF leaves the notch open. The
       read-back rejected three spoilt folders when the target was added
       (78f937e) and again in ``make signoff`` at ea51a0a, where every view of
       the folder was read back
     - H, R
     - met


Gaps
====

These items are not covered, or only in part:

- The top is not signed off. Its IR drop check is open: it reads
  3.0023% and 3.3416% at each bank's single current node, which row
  ``amu_top:ir`` lists as a fault of the check's model, with the project's
  feed analysis standing in.
- The sign-off's mutants check counts mutants 12 and 14 (open clock gates) as
  survivors, since its bench may not reach inside the design; the project's
  bench kills both (G). Mutant 28 survived R, where the check's proof, which
  settled it as equivalent in release 1.1's run, ran out of time.
- The four-lane branch of the bank's execute stage is outside the sign-off's
  mutants and coverage checks, which build eight lanes only. ``make
  bench-lanes4`` and ``make bench-bank`` judge it in CI (B, L), but no mutants
  run draws from it.

The size check, the drop in the via stacks, the clock-gate enables, the top's
LEF, Liberty and SDC, the facing of the bank ports, the notch's share and the
bank port budgets are no longer gaps. The
size check passes against the corrected plan, ``make measure-ir-feeds`` counts
the stacks, the project's bench judges the clock gates (the sign-off's mutants
check still counts mutants 12 and 14 as survivors), ``make handoff`` writes the
top's views, and ``make check-floorplan-top`` finds the edge of every bank pin
in all four copies and rejects ``u_bank0`` mirrored.
