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
