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
