Assertions in scan shift
========================

From 847d527 until 87a55e3 the testbench had a thirteenth run, ``scan``, which
held a response beat with ``rsp_ready`` low, raised ``scan_en`` for 100 cycles
with the clock running, held ``rst_n`` low from two cycles before ``scan_en``
fell to four after, filled the memories again, ran mixed traffic and read
every sector back. It judged no port and no clock gate while ``scan_en`` was
high or in the four edges after it fell. Since 87a55e3 the same steps end the
``reset`` run, and the testbench has twelve runs (section "The shift in the
reset run" below).

On the RTL of 0112e95 (release 1.1) the run stopped at the first edge with
``scan_en`` high, in all three of the project's bench builds::

    [590000] %Error: amu_spine_egress.sv:129: Assertion failed in amu_tb.dut.u_egress.held_beat_stable: 'assert' failed.
    ERROR: rtl/spine/amu_spine_egress.sv:129: [ProcAssertFail] concurrent assertion failed

``held_beat_stable`` was disabled by ``port_reset`` alone. In shift,
``scan_en`` opens the egress lane gates, so the lane words reloaded from the
empty queues while the beat was held. The simulator goes on after a failed
assertion: it reported this assertion and no other, 2 times in ``make
bench-sim`` and 44 times in ``make bench-lanes4``, and the run's own checks
passed.

Fix
---

Every assertion of the spine now has ``scan_en`` in its disable condition
(f0b44c3). Each one reads state that an entry gate holds (hold buffer, side
buffer, lane queues, response queues, egress lanes) or values derived from it,
or the banks' gated response fields.

The bank's assertions read only registers clocked by ``clk`` itself, so the
RTL runs left them quiet. The sign-off's gate-level check runs the top's
netlist with the banks' RTL, and there the spine's flops shift scan data into
the banks' inputs, their ``rst_n`` among them. A probe of that check on the
release 1.1 layout with f0b44c3's RTL failed the scan run on the final
netlist from every start, while the synthesized netlist, which has no chains
yet, passed::

    FAIL  gatesim      25 of 26 items passed, 329 s
            fail final/test=scan: fails from seed1, seed2, seed3, ones: %Error: amu_bank_issue.sv:237: Assertion failed in amu_tb.dut.u_u_bank2.u_issue.a_credit_range: 'assert' failed.

The bank's checks now wait for a reset seen after power-up or after the last
shift (a508fc4). The same probe then passed::

    PASS  gatesim      26 of 26 items passed, 351 s

The counter and answer register of the spine, and the request buffer, hazard,
issue and data-port modules of the bank, gained ``scan_en`` as an input that
only the assertions read. The specification now says that shift carries no
transfers and that ``rst_n`` is low at the first edge with ``scan_en`` low.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Check
     - 0112e95 RTL, new testbench
     - a508fc4
   * - ``make bench`` (Verilator)
     - ``scan`` fails (held_beat_stable); ``reset`` passes
     - 13 of 13 pass
   * - ``make bench-sim``
     - ``scan`` fails (held_beat_stable)
     - 13 of 13 pass
   * - ``make bench-lanes4``
     - ``scan`` fails (held_beat_stable)
     - 13 of 13 pass
   * - Sign-off gate-level check, release 1.1 layout
     - f0b44c3: ``final/test=scan`` fails (a_credit_range)
     - 26 of 26 pass
   * - Synthesized netlists (MD5)
     - bank bcd904c1..., top af537513...
     - the same, byte for byte

Sign-off's run count
--------------------

The sign-off's function rules allow twelve bench runs at most, so with
``scan`` listed its design check failed::

    fail bench/runs: 13 runs (at most 12)

From a80fd6b until b30c4de the item stood in ``signoff/pending`` as a fault of
the sign-off, which it was not: it is a stated rule, and the testbench now
keeps to it (section "The shift in the reset run"). The bank's own bench list
kept its twelve runs throughout.

In a CI trial of the function checks at f0b44c3, run beside other work, the
top counted 27 of 30 mutants and 20 of 20, with mutants 12, 14 and 28
surviving: the proof of mutant 28 ran out of time, as in earlier trials run
beside other work. Run U and the CI trial at e86624a, run alone, counted the
same, so the proof no longer ends in time. Coverage was 99.4% of lines and 98.6% of branches at the
top, as before, since the scan run reaches no new line.

Sign-off from a clean clone
---------------------------

``make signoff SIGNOFF_JOBS=8 NUM_CORES=8`` from a clean clone of a508fc4 took
90 minutes. Both levels came out with release 1.1's final DEFs (MD5
08684c32e7656a5c00d44f1d3607ec5f for the top, 6f84fc1ca9ae95efccf68019b83d1eb2
for the bank)::

    SIGNOFF PASS amu_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  gatesim      26 of 26 items passed, 761 s
    PASS  equiv        6 of 6 items passed, 421 s
    SIGNOFF OPEN amu_top (not signed off): 28 passed; open: design, ir; not applicable: frozen, antenna, rebuilt, faults

The eight own checks passed and ``make handoff`` wrote its 27 files. The
figures equal release 1.1's, except the top's mutants (27 of 30, see above).
The equivalence check proved the routed netlists of both levels against the
mended RTL. ``make measure-hold`` on the same build gave release 1.1's counts
(7,750 hold buffers at the top, 3,049 on scan hops). Run record *Top:
sign-off*, section "Assertions in scan shift", has the command's lines.

The shift in the reset run
--------------------------

The testbench's locked source now runs the steps of the former ``scan`` run at
the end of the ``reset`` run, in task ``shift_and_reset``, and the ``reset``
run's watchdog grew from 8000 to 10000 cycles. There is no ``scan`` run. The
testbench was copied again from that source, and ``design.json`` and the
simulator recipes list twelve runs (b30c4de, 87a55e3). The RTL did not change.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Check
     - 0112e95 RTL, the new testbench
     - 87a55e3
   * - ``make bench`` (Verilator)
     - ``reset`` fails at the first shift edge (held_beat_stable, ``make bench
       BENCH_RUNS=reset``)
     - 12 of 12 pass
   * - ``make bench-sim``
     - not run
     - 12 of 12 pass
   * - ``make bench-lanes4``
     - not run
     - 12 of 12 pass

The figures are unchanged: 2000 atomics per 1000 cycles in each build, latency
12 cycles in Verilator and the simulator and 13 at four lanes.

``make signoff SIGNOFF_JOBS=8 NUM_CORES=8`` from a clean clone of 87a55e3 took
181 minutes, 149 of them in the top's sign-off, most of which its timing
audit took on one thread for each mode. Both levels came out with release
1.1's final DEFs (MD5 08684c32e7656a5c00d44f1d3607ec5f for the top,
6f84fc1ca9ae95efccf68019b83d1eb2 for the bank)::

    SIGNOFF PASS amu_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  design       14 of 14 items passed, 115 s
    PASS  bench        15 of 15 items passed, 139 s
    PASS  gatesim      24 of 24 items passed, 2395 s
    SIGNOFF OPEN amu_top (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults

The bank's bench list runs ``reset`` too, so its sign-off now shifts as well:
its gate-level check passed 24 of 24 (twelve runs on each of its two
netlists) and its mutants 30 of 30 and 20 of 20. At the top the gate-level
check passed 24 of 24, the shift on both netlists, and the mutants counted 27
of 30 and 20 of 20, with mutants 12, 14 and 28 surviving as in the run at
a508fc4. The ir check was tried again and read the same 3.0023% and 3.3416%.
The eight own checks passed with release 1.1's figures (flat timing SS +33.1
ps setup, FF +9.9 ps hold; IR 1.210% and 1.229% for both levels together,
0.838% to 0.978% for each bank copy fed through the top's via stacks), and
``make handoff`` wrote its 27 files from a clean tree. ``make measure-hold``
on the same build gave release 1.1's counts (7,750 hold buffers at the top,
3,049 on scan hops). Run record
*Top: sign-off*, section "The shift in the reset run", has the command's
lines.
