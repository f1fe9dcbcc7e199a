=================================================
Top: scan chains, supply feed onto the banks, ECO
=================================================

These runs took the top from the layout of 8625555 to that of 5288f0d. Each
was built with ``make top-final`` (``NUM_CORES=8``) on the routed bank of
8625555, whose final DEF is unchanged (MD5 89f20db9762a7b4cb0c6591e8746abd0).
Figures are the flow's own reports unless a line names another run.

Sixteen spine chains
====================

The spine's four chains held 6,329 flops each against 557 in a bank chain, so a
pattern took 6,329 shift cycles. ``SPINE_SCAN_CHAINS`` went from 4 to 16
(4320fd9), which gives the top 32 scan ports a side and chains of 1,583 and
1,582 flops. The banks' chains keep their order after the spine's, on bits 16
to 31, and those of banks 2 and 3 (24 to 31) stay on the east edge. The
floorplan check passes with 16 chains (mean hop 1.86 um at placement), and
``make netsim`` shifts all 32 chains of the routed netlist.

Scan order by leaf net
======================

``make measure-hold`` on the sixteen-chain layout counted 3,074 scan hops
within one leaf net of the clock tree and 20,658 between two, with 25,450 hold
buffers on the latter. A query of that layout's tree showed why reordering
alone can reach few of them: 72 clock gates each have a subtree of their own,
the flops of neighbouring registers behind different gates lie side by side,
and only 5,497 of 25,297 hops as stitched joined flops behind the same gate.
Flops behind different gates can never share a leaf net.

The order was therefore changed after the tree, within a wire bound: each chain
keeps its path, is cut into tiles of a few microns along it, and within a tile
visits the flops of one leaf net together. Two tile sizes were built to the
final stage in a scratch build:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - 8625555 (4 chains)
     - 16 chains, placed order
     - Tiles of 3 um
     - Tiles of 6 um
   * - Setup at global route (SS)
     - -31.2 ps
     - -67.3 ps
     - -42.5 ps
     - -70.4 ps
   * - Overflow at global route
     - 369
     - 451
     - 147
     - 167
   * - Setup, hold after the hold ECO
     - +12.5, +6.1 ps
     - +16.7, +6.9 ps
     - +31.8, +9.4 ps
     - +20.3, +8.9 ps
   * - Cells after the hold ECO
     - 113,189
     - 116,052
     - 108,469
     - 106,974
   * - Scan hops within one leaf net
     - 2,257
     - 3,074
     - 9,375
     - 11,931
   * - Hold buffers on scan hops
     - 25,103
     - 25,450
     - 18,592
     - 15,999
   * - Scan wire
     - 52.5 mm
     - 46.2 mm
     - 64.6 mm
     - 73.3 mm

Both orders were better than the placed order at global route and after the
ECO. Tiles of 3 um were adopted (2e61f41): they keep two thirds of the buffers
that 6 um tiles save, for half their extra wire, and the better setup. Most
hops still join two leaf nets, for the reason above.

The first version moved the scan output's first load, found by walking back
from the port through any cell with an A pin, to the new last flop of each
chain. On six chains that load was an inverter that also drove a response port.
The sign-off's ir check found it first, because its workload run on the routed
netlist failed (``response lane 2 is not valid but its fields are not 0``, and
wrong data bits). ``signoff --only equiv`` then failed on 6 ``rsp_data`` outputs
and 10 registers; run on the DEF of each stage, it passed at placement and
failed from the tree stage on. The order now keeps each chain's first and last
flop in place and touches no port path (e67c3d6), and equiv passes on the
rebuilt top.

Supply feed onto the banks
==========================

The feed analysis with the via stacks (e5a486c) read each bank copy at 1.50%
to 2.00% against the bank's 1.5% on the layout of 8625555. Each copy had 104
stacks a net: 8 M9 straps by 13 of its 18 M6 pin rows. The other five rows lay
under an M8 strap of the other supply, which keeps a stack off that pin. The
stack's resistance is 2.2 ohm, 47% of it in V7 and 48% in V8.

The banks' M8 straps were first moved into the gaps between pin pairs at their
old width of 1.6 um, with M9 every 10.8 um. The power grid generator then left
out the stacks next to each strap, since the wide-metal spacing of a 1.6 um
strap reaches the stacks' pads, and only 8 rows a net were fed. At 0.96 um
every 10.8 um the straps need no wide spacing, and every row is fed (437f272):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (``make measure-top``)
     - 8625555
     - 437f272
   * - Stacks a net onto each copy
     - 104
     - 270 to 288
   * - Bank copy fed through the stacks (limit 1.5%)
     - 1.498% to 1.998%
     - 0.929% to 1.143%
   * - Of which in the stacks
     - 0.33% to 0.52%
     - 0.107% to 0.141%
   * - The top's cells, VDD and VSS
     - 0.998%, 0.989%
     - 0.640%, 0.665%
   * - Copy and the top's worst cell (limit 3%)
     - up to 2.986%
     - up to 1.783%

The bad case, every VSS stack onto ``u_bank2`` cut to one cut a layer, reads
1.526% and is rejected. It is a narrow failure, since the copy now has 288
stacks a net.

Setup on the routed top
=======================

With the new feed the route ended at -17.0 ps, on ``rsp_ready`` into the side
buffer's count (``u_side.used[2]``), whose leaf is clocked 52 ps ahead of the
mean arrival that the port budgets count from. Flat timing at SS read -4.4 ps.
A setup repair on the extracted wires ahead of the hold repair in the ECO
(8067443) reached +3.7 ps. The repair had stopped where a picosecond cost more
area than its default ratio, with 278% of the cells' area free, so the repair
at global route and in the ECO may now spend more area a picosecond (0cd1c7f).
The global route then ended at -16.9 ps, the route at +20.9 ps, and flat timing
at +18.6 ps.

With the ECO's hold margin at 3 ps, flat timing at FF ended at +4.6 ps, below
the +6.1 ps of 8625555. At 7 ps (5288f0d) it ends at +9.9 ps, for about 3,200
more hold buffers.

.. list-table:: 8625555 against 5288f0d
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 8625555
     - 5288f0d
   * - Setup at global route (SS)
     - -31.2 ps
     - -51.1 ps
   * - Overflow at global route
     - 369
     - 328
   * - Setup and hold after the ECO, flow
     - +12.5 ps, +6.1 ps
     - +20.7 ps, +10.0 ps
   * - Flat timing, SS setup and FF hold (``make timing-flat``)
     - +3.8 ps, +6.1 ps
     - +20.4 ps, +9.9 ps
   * - Cells, cell area
     - 113,189, 17,949 um2
     - 111,740, 17,837 um2
   * - Hold buffers, on scan hops (``make measure-hold``)
     - 29,915, 25,103
     - 24,916, 20,087
   * - Scan hops within one leaf net
     - 2,257
     - 9,244
   * - Scan wire
     - 52.5 mm
     - 62.4 mm
   * - Longest chain
     - 6,329 flops
     - 1,583 flops

No sign-off check other than equiv and the ir check's failed workload run was
made on these layouts. The whole sign-off runs of 5288f0d are in
``runs/top_signoff.rst``.

Band budgets from the placed top
================================

The bank's band port budgets had been derived from the first-estimate
floorplan, with band B 48 um high, and were kept when band B grew to 64 um.
Derived again from the placed top's 64 um band (the specification's budget
section), inputs from the band registers get 270 ps instead of 250 ps and
outputs to them 230 ps instead of 210 ps (2667178). The scan budgets stay as
they were. Both levels were built again with ``NUM_CORES=8``, first in a
scratch build and then by ``make signoff`` from clean clones of 2667178 and
95b9c2e, all three with the same final DEFs (MD5
6f84fc1ca9ae95efccf68019b83d1eb2 for the bank and
b7a8c18c512a8763793d76d6b2d29f50 for the top). The bank was synthesized again
under the tighter budgets (13,915 cells against 13,891, buffers and ties
aside).

.. list-table:: Layout of a28b320 against that of 2667178
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - a28b320 (budgets 250 and 210 ps)
     - 2667178 (270 and 230 ps)
   * - Bank, flow: setup and hold after routing, cells
     - +30.5 ps, +8.9 ps, 18,268
     - +33.7 ps, +7.0 ps, 18,096
   * - Bank, whole sign-off run: setup, hold, power
     - +38.6 ps, +7.4 ps, 66.12 mW (SIGNOFF PASS)
     - +42.3 ps, +8.0 ps, 66.18 mW (SIGNOFF PASS)
   * - Top, global route: setup, overflow
     - -30.1 ps, 276
     - -12.3 ps, 347
   * - Top, flow after the ECO: setup, hold
     - +26.0 ps, +7.5 ps
     - +13.4 ps, +11.5 ps
   * - Top cells, cell area
     - 109,821, 17,727 um2
     - 112,081, 17,872 um2
   * - Hold buffers at the top, on scan hops (``make measure-hold``)
     - 24,466, 20,002
     - 26,226, 21,126
   * - Flat timing, SS setup and FF hold (``make timing-flat``)
     - +22.9 ps, +7.5 ps
     - +15.5 ps, +9.9 ps
   * - Flat timing across the bank edges, SS setup (least of the four copies)
     - +68.9 ps
     - +83.8 ps
   * - Static drop, bank grid and top's cells, VDD (``make measure-top``)
     - 0.951%, 0.655%
     - 0.759%, 0.481%
   * - Each bank copy fed through the stacks (``make measure-ir-feeds``)
     - 0.929% to 1.143%
     - 0.838% to 0.978%

The top's setup margin fell by 7.4 ps in flat timing, and both levels keep
more than the margins of 8625555 (+3.8 ps and +6.1 ps). The worst flat setup
path is now inside the spine, from a request lane's stored beat into
``req_ready``'s register, and the worst flat hold path at FF is inside each
bank, from the request buffer's read enable register into a memory pin, an
estimate. The drops are lower in both grids because the worst cells moved: in
both layouts the worst cell is a clock buffer, at (30.9, 162.3) um in the top
of a28b320 and at (134.5, 163.4) um in that of 2667178. The layout was
adopted, since the budgets now follow the final floorplan and every figure
keeps its margin; the whole sign-off runs are in ``runs/top_signoff.rst``.

The project's bad case for the feed check, every via of the ``VSS`` stacks onto
``u_bank2`` cut back to its first cut, read 1.492% on the new layout, under the
bank's 1.5%, and was not rejected: ``make measure-top`` failed on the
scratch build, and the ``make signoff`` of 2667178 was stopped during the top's
sign-off run so that the case could be mended first. A V6 bar cut that is kept
whole counts as eight cuts. The bad case now cuts each kept bar back to a
square of its width (95b9c2e): 22.7 ohm a stack, 1.831%, rejected.
