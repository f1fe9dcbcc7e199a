=============
Top: sign-off
=============

``amu_top`` is judged with the bank as a hardened block: the bank's routed
hand-off views (abstract, Liberty at SS, TT and FF), its GDS, and its own
whole run, which gave SIGNOFF PASS on the same GDS and RTL
(``build/signoff/amu_bank``, ``runs/bank_signoff.rst``).

First runs
==========

Two whole runs on earlier layouts were stopped before they ended, because the
layout under them changed; what they had judged by then:

- On the layout of c4ba25a the power and IR drop checks could not read the
  routed netlist: each scan enable driver had the name of its net, which a
  Verilog module does not allow (``Cannot add cell `\scan_enable_banks'
  because a signal with the same name was already created``). The drivers now
  end in ``_buffer`` (c4ba25a).
- On the layout of 29165d6 every check up to power passed but one::

    FAIL  electrical   12 of 13 items passed, 2486 s
            fail port_buffers: 66 ports meet logic with no buffer or pad between: req_order[0], req_order[1], req_owner[0], req_owner[10], req_owner[11] and 61 more

  Placement now buffers every port after the chains are stitched (7bd6d9a), as
  the bank's did after the same finding.

The drc check cuts a die of this size into about 1,500 windows of 10 um and
runs the deck on a fifth of them, 305 here. On four jobs it took about three
minutes a window, two at a time, so the closing run was given 12 jobs.

Closing run
===========

The whole run on the layout of 7bd6d9a, with every file as committed there and
``--record`` (``signoff run signoff/amu_top.toml -j 12 --record``,
``build/signoff/amu_top``, 81 minutes)::

    SIGNOFF FAIL amu_top (not signed off): 21 passed; failed: gatesim, ir, drc, clocks, sdc, constrained, exceptions; open: size; not applicable: frozen, antenna, rebuilt, faults, record

Among the checks that passed: slack (36 items; setup +41.4 ps, hold +9.9 ps),
corners, parasitics, electrical, routing (0 violations), lvs (traced to every
pin; the banks traced to their pins), grid, macros, levels (the bank's own run
passed on the same GDS and RTL), goals (2000 atomics per 1000 cycles, 12
cycles), equiv, rtl, bench, coverage, mutants and power (297 mW). The failures:

.. code-block:: text

    FAIL  gatesim      0 of 24 items passed, 921 s
            fail synth/test=workload: fails from seed2, seed3: %Error: amu_bank_reqbuf.sv:150: Assertion failed in amu_tb.dut.u_u_bank1.u_reqbuf.a_alloc_free: 'assert' failed.
    FAIL  ir           0 of 2 items passed, 2458 s
            fail drop/VDD: 7.2597 % (at most 1.5), 50.8 mV at u_bank2 (299.925, 209.607)
            fail drop/VSS: 5.9374 % (at most 1.5), 41.6 mV at u_bank2 (299.925, 209.223)
    FAIL  drc          3 of 5 items passed, 4514 s
            fail rule/M4.S.2: 2 of 'Min. horizontal spacing between M4 : 40nm' at (67.44, 168.19) in amu_top, (67.48, 168.19) in amu_top; stock blocks have none
            fail rule/M7.W.2: 40 of 'Max. horizontal width of M7 : 640nm' at (132.68, 259.77) in amu_top, (154.28, 259.77) in amu_top, (3.08, 259.77) in amu_top and 37 more; stock blocks have none
    ERROR sdc          0 of 1 items passed, 4824 s
            error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out)

(``clocks``, ``constrained`` and ``exceptions`` ended with the same error.)

- gatesim: every run from a random start (seeds 2 and 3) stops at the first
  clock edge, at 1.0 ns, on a bank assertion. At the top a bank's ``rst_n``
  comes from the spine's reset registers, which hold their random start value
  until that edge, so the bank's assertions are not yet disabled. The runs from
  all ones and from seed 1 pass. The bank's own run drives ``rst_n`` from the
  bench and passes. The remedy lies in the frozen RTL and is left for a run of
  its own.
- ir: the analysis draws each bank's whole power (66 mW, from its own run) at
  one node on M1, a layer on which the bank has no supply pin, and reads the
  drop there. In the same analysis the worst cell of the top drops 0.60%
  (``ir/VDD.voltage.csv``), and the project's own measurement gives 0.635% and
  0.671% for the top's cells. This stays open as a fault of the check's model.
- drc: the M7 pads of the stacked vias from the banks' M6 supply straps up to
  the 1.6 um M9 straps are as wide as the M9 strap, against a largest M7 width
  of 640 nm; the banks' grid must hold those via arrays narrower. The two M4
  markers lie 3.5 um inside bank 1's south edge and are counted in the top
  cell; their cause is not found yet.
- clocks, sdc, constrained, exceptions: the audit session of the functional
  constraints at the slow corner did not end within the hour, while the deck ran
  beside it on 12 jobs. The configuration now triples the time-outs.

Each is a row of ``signoff/pending``. No whole run was made with those rows in
place, and no run after these changes, so the top is not signed off.

Second layout
=============

The first closing run's findings were mended, each in its own change:

- gatesim: the bank's assertions wait until a reset has been seen
  (9a684ec); synthesis leaves them out, so both netlists stayed byte for
  byte the same. On the synthesized top all ten tests then passed from seeds
  1 to 3 in the simulator.
- drc, M4.S.2: the two markers were the bank's own. A VSS strap on M5 ran
  along the west edge of a data macro, and its vias onto the macro's M4 bars
  stood 37 nm from the wires that end on the pins. The bank's own deck had
  not drawn that window. The straps moved 1.0 um east, and the pdn stage now
  stops on a strap within 0.2 um of a macro's pins (41a50cf,
  ``runs/bank_signoff.rst``).
- drc, M7.W.2: the stacked vias from the banks' M6 pins to the M9 straps had
  five columns of cuts, which made their M7 pads 1.392 um wide. Two columns
  give 0.628 um (0b5c77a).
- clocks, sdc, constrained, exceptions: the time-outs are five times the
  standard (8625555).

``make signoff`` from a clean clone of 8625555 rebuilt both levels and signed
off the bank (SIGNOFF PASS, ``runs/bank_signoff.rst``). Its top run was
stopped after 20 minutes, because the make target showed a level's lines only
once its run had ended; it now writes them as they come (c75320d). The top was
then run in the same clone with the same command
(``signoff run signoff/amu_top.toml -j 12 --record``). The flow's figures of
this layout are in ``runs/runs.rst``: setup +12.5 ps and hold +6.1 ps after
the hold ECO, flat timing +3.8 ps at SS and +6.1 ps hold at FF. The project's own
checks, which ``make signoff`` runs last, were run one by one in the same
clone and all pass.

Every check but the four behind the constraint audit had ended after 69
minutes:

.. code-block:: text

    OPEN  size         1 of 2 items passed, 49 s
    PASS  gatesim      24 of 24 items passed, 800 s
    PASS  mutants      2 of 2 items passed, 984 s
    PASS  lvs          7 of 7 items passed, 1296 s
    PASS  power        3 of 3 items passed, 1632 s
    PASS  electrical   13 of 13 items passed, 1648 s
    PASS  slack        36 of 36 items passed, 1660 s
    OPEN  ir           0 of 2 items passed, 2211 s
            fail drop/VDD: 8.0467 % (at most 1.5), 56.3 mV at u_bank2 (299.925, 209.607)
            fail drop/VSS: 6.8419 % (at most 1.5), 47.9 mV at u_bank2 (299.925, 209.223)
    PASS  routing      6 of 6 items passed, 2986 s
    PASS  drc          3 of 3 items passed, 4153 s

Two more draws of windows, as the command allows for a review, found no
marker either: the top's deck with ``--seed 1`` (another 305 windows, which
cross the banks' merged layout too) and the bank's own with ``--seed 1`` and
``--seed 2`` (36 windows each), all in the same clone. Later, ``--only drc``
with ``--seed 2`` and ``--seed 3`` on the same layout passed as well (305
windows each, 90 minutes each side by side). On the layout rebuilt at 14ac41b, the
top's deck with seeds 4 to 8 and the bank's with seeds 3 and 4 passed too
(``signoff run ... --only drc --seed N``, 305 and 36 windows a draw, 50 to 72
minutes for a top draw beside the others).

The other checks that ended passed too: lock, bench, design, structure,
placement, coverage, crossings, equiv, rtl, grid, macros, parasitics and
corners. Slack at SS is +15.8 ps for setup (``rsp_ready`` to
``u_side.used[3]``), and hold is +5.0 ps at FF, +29.8 ps at SS. The deck ran on
the same 305 of 1,521 windows as before and found no marker beyond the rules
that stock blocks break. The same three mutants as before survive
(``runs/mutants.rst``).

The drop at the banks' nodes rose from 7.26% to 8.05%, since the narrower
stacks have fewer cuts. The analysis draws each bank's current at the bank's
centre line, on the 13 M6 straps a net that the top's via stacks reach (its
``ir/VDD.current.csv``: 7.27 mA a strap), and reads the drop at that one
node. The worst cell of the top drops 0.79% on VDD and 0.56% on VSS in the
same analysis. ``make measure-ir-top`` gives 0.998% and 0.989% for the top's
cells, and ``make measure-ir-feeds``, which feeds each bank copy only where
the stacks land, 1.17% to 1.50% per copy and supply, against 0.95% and 0.80%
when the pins are fed along their length. The vias themselves are in neither
figure; at the kit's via resistances two columns of cuts and 104 stacks a net
would add about 0.3% per bank (a hand estimate).

The audit of the constraints traces paths from each of the top's 2,435
ports, once before and once after the exceptions, and each trace is a timing
search of the whole routed top. Its functional session at SS took 113 minutes
for the first pass, most of it on the 1,318 inputs (5.7 a minute beside the
deck, 14 later), while the outputs went at about 60 a minute. A whole audit
therefore takes about four hours, within the time-out of five. A smaller top
(``amu_top:size``) is what would shorten each search.

The audit's checks ended after 244 minutes, and with them the run:

.. code-block:: text

    PASS  exceptions   3 of 3 items passed, 14640 s
    PASS  clocks       10 of 10 items passed, 14644 s
    PASS  constrained  19 of 19 items passed, 14644 s
    PASS  sdc          20 of 20 items passed, 14649 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN amu_top (not signed off): 27 passed; open: size, ir; not applicable: frozen, antenna, rebuilt, faults, record

The top's whole run thus gives SIGNOFF OPEN: 27 checks pass, and the two
that do not, size and the IR drop read at the banks' single nodes (a row
marked as a fault of the check's model), are in ``signoff/pending``. The
top, and the design, are not signed off.

Denser M9 straps, not adopted
=============================

A trial layout halved the pitch of the top's M9 straps to 10.8 um, so that
the stacked vias onto the banks' M6 pins stand twice as often along each pin.
Everything else was as in 8625555. It was built to GDS in a scratch build and
measured with the project's own scripts:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - M9 at 21.6 um (8625555)
     - M9 at 10.8 um (trial)
   * - ``make measure-ir-feeds``, per copy and supply
     - 1.17% to 1.50%
     - 1.00% to 1.29%
   * - ``make measure-ir-top``, the top's cells (VDD, VSS)
     - 0.998%, 0.989%
     - 0.865%, 0.920%
   * - Setup at global route (SS)
     - -31.2 ps
     - -88.6 ps (``scan_en`` to a band register's SE pin)
   * - Setup after the hold ECO (SS, extracted)
     - +12.5 ps
     - -66.7 ps
   * - Overflow at global route
     - 369
     - 369

The trial's worst path after routing runs from ``u_bank0/brsp_valid`` through
three hold buffers that the repair at global route put on the bank's output
net, then through the side buffer's slot logic to ``u_side.slot_l1[10]``. The
placement and the hold repair came out differently, and why the denser straps
moved them is not yet known. The drop gained 0.1 to 0.2 points against a setup
miss of 67 ps, so the layout keeps the 21.6 um pitch and no sign-off check was
run on the trial.

The trial was built again on the layout of 8625555, with the same figures (-88.6 ps
at global route, -66.7 ps after the hold ECO). Its worst path after routing
carries eight hold buffers, three behind ``u_bank0/brsp_valid`` and five in
front of ``u_side.slot_l1[10]``, about 300 ps of the path, which the hold
repair at global route had put on branches shared with short paths. A setup
repair before the hold repair in the ECO, on the extracted wires, then resized
65 cells and brought the routed figure to +0.4 ps with a margin of 10 ps and
-0.6 ps with 25 ps, the worst path becoming ``rsp_ready`` into an egress clock
gate's enable. Neither leaves margin, and the setup repair would also change
the adopted layout, so neither change was kept.

Whole make signoff from a clean clone
=====================================

``make signoff SIGNOFF_JOBS=10 NUM_CORES=8`` ran from a clean clone of 14ac41b
as one command: synthesis and layout of both levels, the hand-off views, the
sign-off run of each level and then the project's own checks. No commit after
8625555 touched the RTL, the constraints or the flow, and every layout figure
came out as that layout's (113,189 cells at the top, +12.5 ps and +6.1 ps after
the hold ECO). The MD5 sums of the final DEFs are 7409b24111f864361a2d616c2abc2e6a (top)
and 89f20db9762a7b4cb0c6591e8746abd0 (bank), for later rebuilds to compare. On this machine
the layout of both levels took 7 minutes, the bank's run 6 and the top's 118,
the constraint audit being the last to end.

.. code-block:: text

    SIGNOFF PASS amu_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    OPEN  size         1 of 2 items passed, 33 s
            fail cells: 67338 cells (at most 45000), buffers and ties aside; 30000 planned
    PASS  mutants      2 of 2 items passed, 1709 s
    OPEN  ir           0 of 2 items passed, 1711 s
            fail drop/VDD: 8.0467 % (at most 1.5), 56.3 mV at u_bank2 (299.925, 209.607)
            fail drop/VSS: 6.8419 % (at most 1.5), 47.9 mV at u_bank2 (299.925, 209.223)
    PASS  drc          3 of 3 items passed, 2819 s
    PASS  sdc          20 of 20 items passed, 7068 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF OPEN amu_top (not signed off): 28 passed; open: size, ir; not applicable: frozen, antenna, rebuilt, faults

Every figure is that of the earlier whole runs on this layout: the bank at
+38.6 ps setup, +7.4 ps hold and 0.71% drop, the top at +15.8 ps setup (SS),
+5.0 ps hold (FF) and 296.7 mW, 27 of 30 mutants at the top with the same
three survivors. The record check, which compares the run's main figures with
``runs/signoff.csv`` within 2%, passed with all 16. The IR drop check, tried
again with sign-off 1.6d, gave the same 8.0467% and 6.8419%, so its row stays
open as a fault of the check's model. The top is therefore still not signed
off, for the same two items.

The project's own checks then ran in the same command and all passed:
check-floorplan, check-floorplan-top, netsim, timing-flat (SS +3.8 ps setup,
+30.2 ps hold; FF +221.5 ps and +6.1 ps), timing-clock, timing-cases,
measure-bank (IR 0.951% and 0.799%) and measure-top (the top's cells 0.998%
and 0.989%, with the bank 1.949% and 1.788% of 3%). The command exited with
status 1, as its recipe gives whenever a level's verdict is not PASS.

``make measure-ir-feeds``, judged since 2bd25f8 and now part of
``measure-top``, ran on the same layout afterwards: each bank copy fed only at
the top's via stacks drops 1.17% to 1.50% (u_bank3's VSS, 1.495%), within the
bank's 1.5%, and at most 2.484% with the top's worst cell, within 3%.

Release 1.0
===========

Three ``make signoff SIGNOFF_JOBS=8 NUM_CORES=8`` runs were started from clean
clones in this round; the last one is the release run.

- c8a19c1, the layout of a28b320 (top final DEF MD5
  f0ea7d7b9fca313656c326225e0542c8, the same as before). The bank's run gave
  SIGNOFF PASS, and so did ``signoff run --release`` of the bank in the same
  build. The top's run had passed 20 checks and read the ir check's
  2.9996% and 3.3386% when it was stopped, because the bank's port budgets
  were derived again (``runs/top_closure.rst``).
- 2667178, the new budgets. The bank's run and its ``--release`` run gave
  SIGNOFF PASS. The top's run was stopped after 19 checks had passed, because
  the project's bad case for the feed check had passed on a scratch build of
  the same layout (``runs/top_closure.rst``).
- 95b9c2e, the same layout with the bad case mended: the release run.

The release run took 81 minutes on 15 cores: synthesis and layout of both
levels 5 minutes, the bank's sign-off 5, the top's 68, the project's own checks
and ``make handoff`` 4. The final DEFs are those of the scratch build and of
2667178 (MD5 6f84fc1ca9ae95efccf68019b83d1eb2 for the bank,
b7a8c18c512a8763793d76d6b2d29f50 for the top). The command's lines
(``build/signoff/amu_bank.log``, ``amu_top.log`` and the make output)::

    SIGNOFF PASS amu_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    PASS  size         2 of 2 items passed, 25 s
    PASS  coverage     3 of 3 items passed, 175 s
    PASS  equiv        6 of 6 items passed, 323 s
    PASS  lvs          7 of 7 items passed, 539 s
    PASS  electrical   13 of 13 items passed, 545 s
    PASS  slack        36 of 36 items passed, 548 s
    PASS  power        3 of 3 items passed, 876 s
    PASS  gatesim      24 of 24 items passed, 930 s
    OPEN  ir           0 of 2 items passed, 1397 s
            fail drop/VDD: 3.0023 % (at most 1.5), 21 mV at u_bank0 (84.723, 339.477) [open: tool: ...]
            fail drop/VSS: 3.3416 % (at most 1.5), 23.4 mV at u_bank2 (299.925, 209.223) [open: tool: ...]
    PASS  routing      6 of 6 items passed, 1407 s
    PASS  mutants      2 of 2 items passed, 2116 s
    PASS  drc          3 of 3 items passed, 2626 s
    PASS  exceptions   3 of 3 items passed, 4041 s
    PASS  constrained  19 of 19 items passed, 4043 s
    PASS  clocks       10 of 10 items passed, 4043 s
    PASS  sdc          20 of 20 items passed, 4044 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF OPEN amu_top (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults

    check-floorplan: pass
    check-floorplan-top: pass
    netsim: pass
    timing-flat: pass
    timing-clock: pass
    timing-cases: pass
    measure-bank: pass
    measure-top: pass
    handoff: build/handoff

(The other checks of the top, lock, structure, placement, bench, design,
crossings, grid, rtl, macros, parasitics and corners, passed as well.) The
command exited with status 2 from make, since its recipe fails whenever a
level's verdict is not PASS. ``make handoff`` was then run once more on its own
in the same clone and wrote the same 27 files with the same SHA-256 sums.

.. list-table:: The top's whole runs, 14ac41b (layout of 8625555) and 95b9c2e
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 14ac41b
     - 95b9c2e
   * - Verdict
     - OPEN: size, ir
     - OPEN: ir
   * - Setup at SS, hold at FF
     - +15.8 ps, +5.0 ps
     - +11.7 ps, +10.6 ps
   * - Worst setup path
     - ``rsp_ready`` to the side buffer's use count
     - ``rsp_ready`` to an egress clock gate's enable
   * - Output setup at SS, output hold at FF
     - +90.6 ps, +47.2 ps
     - +84.9 ps, +39.7 ps
   * - Port register skew at SS, clock slew at TT (limits 52.1 ps, 60 ps)
     - 37.6 ps, 51.9 ps
     - 22.3 ps, 33.0 ps
   * - Power at TT (estimate)
     - 296.7 mW
     - 296.77 mW
   * - ir check at the banks' single nodes, VDD and VSS
     - 8.0467%, 6.8419%
     - 3.0023%, 3.3416%
   * - Mutants, all and control
     - 27 of 30, 20 of 20
     - 28 of 30, 20 of 20
   * - Cells placed, wire
     - 113,189, 1.44 m
     - 112,081, 1.43 m
   * - Run time
     - 118 minutes
     - 68 minutes

The size check now passes against the corrected plan. The ir check was tried
again with sign-off 1.6d and still draws each bank's power at one node on the
bank's M6 straps; in the same analysis the top's worst cell drops 0.514% on
VDD and 0.614% on VSS. Its row stays open as a fault of the check's model,
with the project's feed analysis standing in (``make measure-top``: each copy
fed through the stacks 0.838% to 0.978%, at most 1.459% with the top's worst
cell). Mutants 12 and 14, the open clock gates, survive as before, and the
check's proof settled mutant 28 as equivalent in this run (``runs/mutants.rst``).
The deck drew its own 305 windows; the further draws are given below.

The own checks' figures are those of ``doc/integration.rst``: flat timing
+15.5 ps setup at SS and +9.9 ps hold at FF, the bank's drop 0.759% and
0.684%, the top's cells 0.481% and 0.484%, every chain shifted, and the
thin-stack case rejected at 1.831%.

``signoff run --release`` of each level followed in the same build, with
its own ``--out`` (``-j 6``; the top's ran beside the end of the whole run,
72 minutes)::

    SIGNOFF PASS amu_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    FAIL  ir           0 of 2 items passed, 1284 s
            fail drop/VDD: 3.0023 % (at most 1.5), 21 mV at u_bank0 (84.723, 339.477) [open: tool: ...]
            fail drop/VSS: 3.3416 % (at most 1.5), 23.4 mV at u_bank2 (299.925, 209.223) [open: tool: ...]
    PASS  mutants      2 of 2 items passed, 2988 s
    PASS  drc          3 of 3 items passed, 3560 s
    PASS  sdc          20 of 20 items passed, 4079 s
    SIGNOFF FAIL amu_top (not signed off): 29 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults

Under the release bars the open ir row fails, and nothing else does: the
other 29 checks pass with the same figures as the whole run, but for the
mutants check, whose proof ran out of time on mutant 28 this time (27 of 30,
against the bar of 26). The bank passes under the release bars as well.

Two more draws of the deck's windows were made on the release layout in the
same build: the bank's with ``--seed 1`` and ``--seed 2`` (36 windows each,
``signoff run signoff/amu_bank.toml --only drc --seed N``), both passing,
and the top's with ``--seed 1`` (another 305 windows, 34 minutes), passing too.


Release 1.1
===========

Release 1.1 changes how the spine's scan chains are stitched (e4f1ea9, run
record *Scan chains that follow the clock tree*). ``make signoff
SIGNOFF_JOBS=8 NUM_CORES=8`` ran from a clean clone of ea51a0a, the build
inputs of e4f1ea9 with the records and ``runs/signoff.csv`` of that layout.
Synthesis and the layout of both levels were built in the same clone before
ea51a0a was pulled into it, which changed no build input, and ``make signoff``
found them up to date. It took 75 minutes: the bank's sign-off 5, the top's
67, the project's own checks and ``make handoff`` 3. The final DEFs are those
of the trial T4 (MD5 08684c32e7656a5c00d44f1d3607ec5f for the top, and
6f84fc1ca9ae95efccf68019b83d1eb2 for the bank, unchanged since release 1.0).
Like release 1.0's, the command ends with exit status 2, because the top's
verdict is not PASS. The command's lines::

    SIGNOFF PASS amu_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    PASS  equiv        6 of 6 items passed, 180 s
    PASS  slack        36 of 36 items passed, 532 s
    PASS  gatesim      24 of 24 items passed, 684 s
    PASS  power        3 of 3 items passed, 720 s
    OPEN  ir           0 of 2 items passed, 1143 s
            fail drop/VDD: 3.0023 % (at most 1.5), 21 mV at u_bank0 (84.723, 339.477) [open: tool: ...]
            fail drop/VSS: 3.3416 % (at most 1.5), 23.4 mV at u_bank2 (299.925, 209.223) [open: tool: ...]
    PASS  routing      6 of 6 items passed, 1344 s
    PASS  mutants      2 of 2 items passed, 1960 s
    PASS  drc          3 of 3 items passed, 2411 s
    PASS  sdc          20 of 20 items passed, 4016 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF OPEN amu_top (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults

    check-floorplan: pass
    check-floorplan-top: pass
    netsim: pass
    timing-flat: pass
    timing-clock: pass
    timing-cases: pass
    measure-bank: pass
    measure-top: pass
    handoff: build/handoff

.. list-table:: amu_top, release 1.0 and release 1.1
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.0 (95b9c2e)
     - Release 1.1 (ea51a0a)
   * - Setup at SS, hold at FF (sign-off)
     - +11.7 ps, +10.6 ps
     - +29.9 ps, +12.0 ps
   * - Flat timing: setup at SS, hold at FF
     - +15.5 ps, +9.9 ps
     - +33.1 ps, +9.9 ps
   * - Cells, cell area (final stage)
     - 112,081, 17,872 um2
     - 93,744, 16,638 um2
   * - Hold buffers, on scan hops (``make measure-hold``)
     - 26,226, 21,164
     - 7,750, 3,049
   * - Scan wire, longest chain
     - 62.3 mm, 1,583 flops
     - 74.2 mm, 1,583 flops
   * - Wire length (sign-off)
     - 1.43 m
     - 1.39 m
   * - Power at TT with the four banks, the top's own
     - 296.77 mW, 32.05 mW
     - 296.23 mW, 31.51 mW
   * - Mutants, all and control
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20
   * - Run time of the top's sign-off
     - 68 minutes
     - 67 minutes

The ir check was tried again and reads the same 3.0023% and 3.3416% at the
banks' single nodes; in the same analysis the top's worst cell drops 0.521% on
VDD and 0.648% on VSS. Its row stays open as a fault of the check's model, with
the project's feed analysis standing in (``make measure-top``: each copy fed
through the stacks 0.838% to 0.978%, at most 1.429% with the top's worst
cell). Mutants 12 and 14, the open clock gates, survive as before. The flat
hold at FF is unchanged at +9.9 ps because it lies inside each bank, which did
not change. The top's own power, its ``power_mw`` less the four banks'
264.72 mW, fell by 0.54 mW: its clock power from 5.11 to 4.99 mW and its
switching power from 15.07 to 14.75 mW.

``signoff run --release`` of each level followed in the same build, with its
own ``--out`` (``-j 4``; the top's ran beside the end of the whole run and the
deck's further draw, 88 minutes)::

    SIGNOFF PASS amu_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    FAIL  ir           0 of 2 items passed, 1778 s
            fail drop/VDD: 3.0023 % (at most 1.5), 21 mV at u_bank0 (84.723, 339.477) [open: tool: ...]
            fail drop/VSS: 3.3416 % (at most 1.5), 23.4 mV at u_bank2 (299.925, 209.223) [open: tool: ...]
    PASS  mutants      2 of 2 items passed, 4843 s
    PASS  drc          3 of 3 items passed, 5305 s
    SIGNOFF FAIL amu_top (not signed off): 29 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults

Under the release bars the open ir row fails, and nothing else does: the other
29 checks pass with the figures of the whole run, mutants 28 of 30 and 20 of
20 included. These are release 1.0's verdicts at both levels.

One more draw of the deck's windows was made at each level on the release
layout in the same build: the bank's with ``--seed 1`` (36 windows, ``signoff
run signoff/amu_bank.toml --only drc --seed 1``) and the top's with ``--seed 1``
(another 305 windows, 78 minutes beside the ``--release`` run), both passing.

Assertions in scan shift
========================

The testbench gained the ``scan`` run and the RTL's assertions are no longer
judged in shift (f0b44c3, a508fc4; run record *Assertions in scan shift*). Both
synthesized netlists stayed byte for byte as they were. ``make signoff
SIGNOFF_JOBS=8 NUM_CORES=8`` from a clean clone of a508fc4 took 90 minutes and
rebuilt both levels to the final DEFs of release 1.1 (MD5
08684c32e7656a5c00d44f1d3607ec5f and 6f84fc1ca9ae95efccf68019b83d1eb2)::

    SIGNOFF PASS amu_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    PASS  bench        16 of 16 items passed, 96 s
    OPEN  design       13 of 14 items passed, 112 s
            fail bench/runs: 13 runs (at most 12) [open: tool: ...]
    PASS  gatesim      26 of 26 items passed, 761 s
    OPEN  ir           0 of 2 items passed, 1340 s
            fail drop/VDD: 3.0023 % (at most 1.5), 21 mV at u_bank0 (84.723, 339.477) [open: tool: ...]
            fail drop/VSS: 3.3416 % (at most 1.5), 23.4 mV at u_bank2 (299.925, 209.223) [open: tool: ...]
    PASS  mutants      2 of 2 items passed, 2421 s
            note: survivor 28 (all): rtl/spine/amu_spine_hold.sv:153: u_ingress.g_beat[1].stored[156] inverted in ...
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF OPEN amu_top (not signed off): 28 passed; open: design, ir; not applicable: frozen, antenna, rebuilt, faults

The ir check was tried again and reads the same figures. Setup +29.9 ps at SS,
hold +12.0 ps at FF, 296.23 mW, 16,638 um2 of cells and the record's 16 figures
are release 1.1's. The top's mutants came to 27 of 30 and 20 of 20, since the
proof of mutant 28 ran out of time. Every own check passed with release 1.1's
figures (flat timing SS +33.1 ps setup, FF +9.9 ps hold; IR 1.210% and 1.229%
together), and ``make handoff`` wrote 27 files. Its manifest counts one path
that differs from the commit, the command's own log written into the clone.
``--release`` runs and further draws of the deck were not made.

The shift in the reset run
==========================

The testbench's scan shift now ends the ``reset`` run, and the testbench has
twelve runs again (b30c4de, 87a55e3; run record *Assertions in scan shift*).
The RTL and the flow did not change. ``make signoff SIGNOFF_JOBS=8
NUM_CORES=8`` from a clean clone of 87a55e3 rebuilt both levels to the final
DEFs of release 1.1 (MD5 08684c32e7656a5c00d44f1d3607ec5f and
6f84fc1ca9ae95efccf68019b83d1eb2). The top's whole run took 149 minutes, the
timing audit of each mode on one thread most of it (a CI trial ran beside it
for 21 of them)::

    PASS  design       14 of 14 items passed, 115 s
    PASS  bench        15 of 15 items passed, 139 s
    PASS  gatesim      24 of 24 items passed, 2395 s
    OPEN  ir           0 of 2 items passed, 3041 s
            fail drop/VDD: 3.0023 % (at most 1.5), 21 mV at u_bank0 (84.723, 339.477) [open: tool: ...]
            fail drop/VSS: 3.3416 % (at most 1.5), 23.4 mV at u_bank2 (299.925, 209.223) [open: tool: ...]
    PASS  mutants      2 of 2 items passed, 4139 s
            note: survivor 12 (all): rtl/common/amu_clock_gate.sv:8: u_ingress.g_beat[1].u_gate.enable stuck at 1 ...
            note: survivor 14 (all): rtl/spine/amu_spine_lane.sv:105: g_bank[2].u_lane.hold_pending stuck at 1 ...
            note: survivor 28 (all): rtl/spine/amu_spine_hold.sv:153: u_ingress.g_beat[1].stored[156] inverted ...
    PASS  drc          3 of 3 items passed, 5253 s
    PASS  sdc          20 of 20 items passed, 8926 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF OPEN amu_top (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults

Setup +29.9 ps at SS, hold +12.0 ps at FF, 296.23 mW, 16,638 um2 of cells and
68,277 cells after synthesis are release 1.1's. The ir check, tried again,
reads the same figures. The mutants came to 27 of 30 and 20 of 20, as in run
U. ``--release`` runs and further draws of the deck were not made.
