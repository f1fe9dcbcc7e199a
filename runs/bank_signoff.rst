===============================
Bank: final stages and sign-off
===============================

``amu_bank`` was rebuilt by make from synthesis to GDS on commit c87e1a0
("Count fills in the bank's starvation bound"). Its netlist is byte for byte
the one that the routing record's last row was built from, so the change
moved no figure of the flow. The flow gained its final stages:

- filler and decap cells of the kit's list, in all three flavours (the kit's
  rows need the filler beside a cell to carry its implant), then the
  router's checker run again, since decaps draw M1 inside the cells;
- ``final.odb`` and ``final.def``, which sign-off reads;
- ``final.gds``, merged by KLayout from the DEF and the kit's cell layouts;
- the hand-off views from the routed database, each written in a session of
  its own: parasitics (``amu_bank.spef``), the abstract (``amu_bank.lef``),
  Liberty at SS, TT and FF from the SDC without ``set_driving_cell`` and with
  the extracted parasitics, the netlist without physical cells, and the
  constraints of both modes as applied to the routed block.

The kit ships no layout for ``fakeram_256x64`` and ``fakeregfile_32x46``.
The merge allows exactly these two masters to go without one, by name, and
stops on any other cell that no GDS holds (tried: with only one of the two
listed it stopped with ``1 cells have no layout in any GDS``). In the GDS each
of the 15 memory instances is a cell of its master's name that holds only its
LEF outline on the boundary layer (100/0): no metal, no pins and no devices.
Sign-off therefore treats them as black boxes at their LEF pins, and DRC and
LVS say nothing about the memories themselves.

IR drop
=======

A first run of the layout and deck groups on the database that the routing
record ended with (the same netlist, the first grid) failed the static drop,
at a request-buffer macro::

    FAIL  ir           0 of 2 items passed, 501 s
            fail drop/VDD: 2.6161 % (at most 1.5), 18.3 mV at u_reqbuf.g_part[4].u_rf.u_macro (107.152, 26.928)
            fail drop/VSS: 2.4619 % (at most 1.5), 17.2 mV at u_reqbuf.g_part[4].u_rf.u_macro (107.152, 26.16)

Sign-off takes the memories' power from their Liberty files, 5.3 mW for each
buffer macro and 2.7 mW for each data macro. The buffer macros are 6.08 um
wide against a strap pitch of 5.4 um, so one or two M5 straps of each net
crossed their eleven M4 supply bars, and the drop at the seven macros ranged
from 11 to 18 mV with where the straps happened to fall. The data macros,
three pitches wide, dropped 1 mV. The power grid now gives the buffer macros
a grid of their own with M5 straps at a pitch of 1.08 um, joined to their M4
bars and to the M6 straps. The drop fell to 0.55% (VDD) and 0.60% (VSS), its
worst now in the top row of cells. The grid step warns that the rail just
below four of the buffer macros has no via up over two strap pitches (one
rail segment each); the grid and drop checks pass with it.

Sign-off
========

The whole sign-off then ran on the rebuilt database
(``build/signoff/amu_bank-full``, 12 minutes)::

    SIGNOFF FAIL amu_bank (not signed off): 24 passed; failed: coverage, gatesim, electrical, record; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The failing items:

.. code-block:: text

    ERROR coverage     1 of 2 items passed, 465 s
            error run: run test=workload of amu_tb does not pass: %Error: tb/amu_tb.sv:111: Null pointer dereferenced
    FAIL  gatesim      0 of 24 items passed, 575 s
            fail synth/test=workload: fails from seed1, seed2: %Error: amu_spine_hold.sv:406: Assertion failed in amu_tb.dut.u_hold.valid_mirrored: 'assert' failed.
            (the same for all twelve tests on the synthesized and the final netlist)
    FAIL  electrical   12 of 13 items passed, 110 s
            fail port_buffers: 5 ports meet logic with no buffer or pad between: breq_valid, brsp_credit, scan_out[1], scan_out[2], scan_out[3]
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for amu_bank: run once with --record, and commit it

``electrical`` was a miss of the flow. Repair had put buffers behind most
ports, but two inputs went straight to their registers and the last flop of
three scan chains drove its scan output. Placement now buffers every port
once the chains are stitched (610 buffers). The timing group, run again on
the rebuilt layout (``build/signoff/amu_bank-timing``), passed all eight of
its checks, with setup at +49.0 ps and hold at +6.7 ps. The worst hold path
is now ``breq_valid`` through its new buffer into
``u_input.request_valid`` at FF. That margin is thin, because hold inside a
block has been seen 4 to 6 ps worse in flat timing than alone.

``gatesim`` stops at the first clock edge in every run that starts from a
random state (seeds 1 and 2), on an assertion of the spine's hold buffer.
That assertion is disabled only by ``spine_reset``, a register that is itself
random until ``rst_n`` has been clocked in, so it fires before reset has
taken effect. The runs that start from all ones and from seed 3 pass all
twelve tests with both bank netlists. The miss lies in the spine's RTL,
which this work does not change, and it stays listed.

``coverage`` is a fault of the command's simulator. Its line-coverage build
dereferences ``r`` in ``(r != null) ? r.data : '0`` although the condition is
false. A ten-line module shows the same: it runs without ``--coverage-line``
and stops with "Null pointer dereferenced" with it (Verilator 5.046). The
plain bench build, which the bench check runs, passes all twelve runs.

``record`` had no row to compare with. The closing run below was made with
``--record``, which writes ``runs/signoff.csv``.

The first whole run started while the testbench file was still being edited
in the working tree (it was committed later as 2177760). A second whole run,
on the final layout and with every file but the flow's as committed at
2177760, was made with ``--record`` (``build/signoff/amu_bank-final``, 13
minutes)::

    PASS  electrical   13 of 13 items passed, 123 s
    PASS  ir           2 of 2 items passed, 693 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL amu_bank (not signed off): 25 passed; failed: coverage, gatesim; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Its coverage and gatesim items are the same as in the first run, and each
now has a row in ``signoff/pending`` with its figure and cause. Coverage and
gatesim were run once more with those rows (``build/signoff/amu_bank-function``),
and both came out OPEN, with all 25 failing items under a row. No whole run
was made with the rows in place. Every other check passed in the closing
run, so the bank stands open and is not signed off.

After the closing run two causes were removed, and only their groups were
run again:

- The bench's request driver now assigns the lane fields in an if statement
  instead of the guarded null accesses, so the coverage build runs.
  ``--only coverage`` (``build/signoff/cov-bank``): lines 100% (231 of 231),
  branches 98.9% (90 of 91; the one left is the else arm at
  ``rtl/bank/amu_bank_issue.sv:153``). At the top (``build/signoff/cov-top``)
  99.4% of lines and 98.6% of branches.
- The spine's assertions are now disabled by ``port_reset``, which also holds
  ``rst_n`` before it is registered. ``--only gatesim``
  (``build/signoff/gatesim-bank``): 24 of 24 runs pass from every start. The
  pending row for gatesim was removed.

A whole run was then made on the same layout with the RTL, bench and
constraints of 075a8a1 (``signoff run signoff/amu_bank.toml -j 8``,
``build/signoff/amu_bank-full2``, 16 minutes)::

    PASS  slack        36 of 36 items passed, 154 s
    PASS  coverage     3 of 3 items passed, 708 s
    PASS  gatesim      24 of 24 items passed, 710 s
    PASS  ir           2 of 2 items passed, 762 s
    PASS  mutants      2 of 2 items passed, 762 s
    PASS  drc          3 of 3 items passed, 772 s
    PASS  record       16 of 16 items passed, 0 s
    figures: ... synth_cells=13891 die_area_um2=16165 core_area_um2=15600 cell_area_um2=2395.7
      power_mw=66.189 setup_slack_ns=0.049024 hold_slack_ns=0.006726
    SIGNOFF PASS amu_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The partition is signed off against its own budgets. What this leaves out is
written above: the memories are black boxes to DRC and LVS, power and drop
rest on their Liberty power, and flat timing with the top has not been run.

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - First grid
     - Buffer-macro grid
     - Grid and port buffers
   * - WNS, flow, extracted (ps)
     - +23.4
     - +35.1
     - +41.3
   * - Hold, flow (ps)
     - +7.4
     - +9.4
     - +9.8
   * - Setup and hold, sign-off (ps)
     - 
     - +44.3 and +10.4
     - +49.0 and +6.7
   * - Global route overflow
     - 17
     - 7
     - 9
   * - Router violations
     - 0
     - 0
     - 0
   * - IR drop, VDD and VSS
     - 2.62% and 2.46%
     - 0.55% and 0.60%
     - 0.53% and 0.59%
   * - Cell area (um2)
     - 2,348.0
     - 2,376.2
     - 2,395.7
   * - Utilization
     - 56.21%
     - 56.39%
     - 56.52%
   * - Port buffers missing
     - 
     - 5
     - 0

The GDS was streamed once more after a comment in the merge script changed
and the merge stopped writing a time stamp. KLayout's layout comparison found
it equal in every shape to the one that the closing run checked.

Not checked or only estimated:

- The deck ran on 36 of the die's 170 windows of 10 um, as the command draws
  them, and the memories have no layout to check.
- Power and drop rest on the memories' Liberty power, not on the 4 mW and
  1.5 mW of the specification, so both are estimates.
- The hand-off views were only read back, in one session with the abstract,
  the three Liberty files, the netlist, the parasitics and the functional
  constraints. The netlist linked and gave +41.3 ps of setup at SS, as the
  final stage did. The top still reads the placed bank's views.
- Flat timing across both levels was not run.

RTL freeze
==========

The bank's layout was rebuilt by make at 29165d6, after the RTL freeze fixed
the core height at 94.5 um and the routing and final stages became shared
with the top. ``final.def`` is byte for byte the one judged above, so the GDS
was not streamed again. A whole run on it with every file as committed at
29165d6 (``signoff run signoff/amu_bank.toml -j 4``, ``build/signoff/amu_bank``,
18 minutes, beside the top's run) gave::

    SIGNOFF PASS amu_bank

with the same figures as the closing run: setup +49.0 ps at SS, hold +6.7 ps at
FF, drop 0.59%, 0 router and DRC violations, LVS traced to the memories' pins.
The top now reads the routed bank's hand-off views, and flat timing across both
levels has been run (``runs/top_route.rst``): inside the banks hold is +12.6 ps
at the fast corner and setup +42.5 ps at the slow one.

Straps off the pin edges
========================

The top's deck found two M4 spacing markers inside bank 1's outline
(``runs/top_signoff.rst``). In the bank's own GDS the same pair stands at
(66.336, 93.18) um: an M4 wire that ends on a pin of the data macro at x
66.312 um, and 37 nm east of it the M4 pad of a supply via from a VSS strap
down to the macro's M4 bar. The strap ran along the macro's west edge, so the
via landed 61 nm inside it, against an end-of-line spacing of 40 nm
(M4.S.2). The bank's own deck reads 36 of its 170 windows and had not drawn
that one.

The M5 strap pair now stands 1.0 um further east (offset 1.3 um), in the
widest gap that the macros' pin edges leave on the 5.4 um pitch, and the pdn
stage stops when a strap of the lowest strap layer runs within 0.2 um of any
macro's signal pins. At the old offset it stopped on four straps beside two
macros::

    Error: pdn.tcl, 89 4 M5 straps run within 0.2 um of macro pins:
    VDD strap at x 66.312-66.432 um beside the pins of u_data.g_group\[1\].g_slice\[1\].u_ram.u_macro at x 66.312-66.336 um

In the same change the bank's assertions start once a reset has been seen
(``runs/top_signoff.rst``, gatesim). Synthesis leaves the assertions out, and
the synthesized netlist is byte for byte the frozen one.

``make signoff`` from a clean clone of 8625555 rebuilt the bank and ran its
whole sign-off (``-j 12 --record``, 12 minutes)::

    SIGNOFF PASS amu_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 29165d6
     - 8625555
   * - Setup at SS (ps)
     - +49.0
     - +38.6
   * - Hold (ps)
     - +6.7
     - +7.4
   * - Sign-off drop
     - 0.59%
     - 0.71%
   * - Own drop, VDD and VSS (``make measure-ir-bank``)
     - 0.670% and 0.700%
     - 0.951% and 0.799%
   * - Cells, utilization
     - 18,357, 56.52%
     - 18,268, 56.35%
   * - DRC markers, router violations
     - 0, 0
     - 0, 0

The drop rose because the worst rows, beside the request-buffer macros at
(126.2, 20.8) um, now have their nearest strap pair inside the macro's halo,
where the rails end. It stays within the bank's share of 1.5%.

Release 1.0
===========

The band port budgets were derived again from the placed top (270 ps in,
230 ps out, 2667178), and the bank was synthesized and laid out again on them
(``runs/top_closure.rst``). ``make signoff`` from a clean clone of 95b9c2e
rebuilt it and ran its whole sign-off (``-j 8``, 5 minutes), and ``signoff run
--release`` followed in the same build (``-j 6``)::

    SIGNOFF PASS amu_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 8625555
     - 95b9c2e
   * - Setup at SS (ps)
     - +38.6
     - +42.3
   * - Hold (ps)
     - +7.4
     - +8.0
   * - Sign-off drop
     - 0.71%
     - 0.64%
   * - Own drop, VDD and VSS (``make measure-ir-bank``)
     - 0.951% and 0.799%
     - 0.759% and 0.684%
   * - Cells, utilization
     - 18,268, 56.35%
     - 18,096, 56.34%
   * - Power at TT (estimate)
     - 66.12 mW
     - 66.18 mW
   * - DRC markers, router violations
     - 0, 0
     - 0, 0

The release run's verdict is in run record *Top: sign-off*, section "Release
1.0". The worst cell of the bank's own drop moved from (126.2, 20.8) um to
(126.0, 33.8) um, still beside the request-buffer macros.


Release 1.1
===========

Release 1.1 changes only the top's scan stitch. The bank's flow shares the
chain wiring with the top, which was rewritten into a procedure of its own,
and the bank's layout came out the same (final DEF MD5
6f84fc1ca9ae95efccf68019b83d1eb2, as in release 1.0). ``make signoff`` from a
clean clone of ea51a0a ran its whole sign-off (``-j 8``, 5 minutes), and
``signoff run --release`` followed in the same build (``-j 4``)::

    SIGNOFF PASS amu_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Both runs gave SIGNOFF PASS with release 1.0's figures: setup +42.3 ps at SS,
hold +8.0 ps, 66.18 mW, 18,096 cells, mutants 30 of 30 and 20 of 20. A further
draw of the deck with ``--seed 1`` (36 of the bank's 170 windows,
``signoff run signoff/amu_bank.toml --only drc --seed 1``) passed. The bank has
59 hold buffers on scan hops of its 2,383 (``make measure-hold``), 0.3% of its
18,096 cells, so its chains were not stitched again.

Assertions in scan shift
========================

The bank's assertions now wait for a reset seen after power-up or after the
last shift (a508fc4). Synthesis leaves them out, and the bank's netlist and
layout are those of release 1.1 (final DEF MD5
6f84fc1ca9ae95efccf68019b83d1eb2). In ``make signoff`` from a clean clone of
a508fc4 its whole sign-off gave SIGNOFF PASS with release 1.1's figures, the
mutants at 30 of 30 and 20 of 20. Its bench list keeps its twelve runs.

The shift in the reset run
==========================

The bank's bench list runs ``reset``, which now ends with the scan shift
(b30c4de), so the bank's sign-off shifts as well. In ``make signoff`` from a
clean clone of 87a55e3 the bank's layout was release 1.1's (final DEF MD5
6f84fc1ca9ae95efccf68019b83d1eb2) and its whole run gave::

    PASS  bench        15 of 15 items passed, 487 s
    PASS  gatesim      24 of 24 items passed, 639 s
    PASS  mutants      2 of 2 items passed, 668 s
    SIGNOFF PASS amu_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with release 1.1's figures (setup +42.3 ps, hold +8.0 ps, 66.18 mW) and the
mutants at 30 of 30 and 20 of 20.
