Hand-off folder
===============

The block is handed over as one folder, ``build/handoff``, which ``make
handoff`` builds from a clean checkout. It takes both levels through layout
where they are not yet built, writes the top's views, runs flat timing, reads
every view back and writes the manifest. ``make signoff`` ends with the same
target, so a sign-off run leaves the folder in place and reports it as its last
line.

.. list-table:: Contents
   :header-rows: 1
   :widths: 36 64

   * - File
     - Content
   * - ``amu_bank/amu_bank.gds``
     - Layout of the routed bank
   * - ``amu_bank/amu_bank.lef``
     - Abstract with outline, pins and a blockage over each layer in use
   * - ``amu_bank/amu_bank_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - Timing models at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V,
       0 C)
   * - ``amu_bank/amu_bank.v``
     - Routed netlist with the scan chains, without fill, decap and tap cells
   * - ``amu_bank/amu_bank.spef``
     - Parasitics of the routed bank
   * - ``amu_bank/amu_bank.func.sdc``, ``amu_bank.shift.sdc``
     - Constraints of each mode as written from the routed bank
   * - ``amu_bank/budgets/amu_bank.func.sdc``, ``amu_bank.shift.sdc``
     - Port budgets, the constraints that the bank closes against
   * - ``amu_bank/amu_bank.pins.tsv``
     - One row a pin with its layer, position and edge
   * - ``amu_bank/amu_bank.scan_chains.tsv``
     - Each scan flop with its chain, its position from the scan input and
       whether it holds the complement of the bit shifted in
   * - ``amu_top/amu_top.gds``
     - Layout of the routed top with the four banks merged in
   * - ``amu_top/amu_top.lef``
     - Abstract of the top, the router stop's notch left open
   * - ``amu_top/amu_top_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - Timing models at SS, TT and FF
   * - ``amu_top/amu_top.v``
     - Routed netlist of the top, with ``u_bank0`` to ``u_bank3`` as instances
       of ``amu_bank``
   * - ``amu_top/amu_top.spef``
     - Parasitics of the top level, without the banks' insides
   * - ``amu_top/amu_top.func.sdc``, ``amu_top.shift.sdc``
     - Constraints of each mode as written from the routed top
   * - ``amu_top/amu_top.pins.tsv``
     - One row a pin with its layer, position and edge
   * - ``amu_top/amu_top.scan_chains.tsv``
     - The spine's chains in the order written after the clock tree, in the
       same form as the bank's
   * - ``timing/flat_slow.rpt``, ``flat_fast.rpt``
     - Flat timing at SS and FF with both levels' parasitics
   * - ``readback.log``
     - Output of the read-back of every view
   * - ``MANIFEST.tsv``
     - Every file with its size, SHA-256 checksum, the make target that made it
       and the build file it was copied from, under the commit, the state of
       the work tree and the command of the run

Every view of a level is written from its routed database in a session of its
own. The timing models are written one corner to a session, with the parasitics
read and the clock propagated, from the functional constraints less their
``set_driving_cell`` lines. The top's models are written with the banks' models
of the same corner loaded. The kit has one set of extraction rules, so each
level has one SPEF, which serves every corner.

The written constraints give every port delay against a register clock pin
(``-reference_pin``), so they stand alone. The budget files are the sources
in ``constraints/``. They place the port delays at the mean clock arrival
through the sign-off command's SDC helper, which must be installed to read them.


Abstracts
---------

The abstract of a level has its bounding box as ``SIZE`` and blocks each layer
in use over the whole die. The kit's technology LEF has no ``OVERLAP`` layer, so the
top's outline is given by its blockages alone: each layer is blocked by two
rectangles that leave the notch in the north-east corner open on every layer.
The exact outline is in the GDS and in the routed DEF. The invalidation pins lie
on the notch's west inner edge, inside the die.


GDS
---

The top's GDS holds the cell ``amu_bank`` from the bank's own GDS, placed four
times. The SRAM macros have no layout in the kit, so their cells hold only
their outline, on layer 100/0.


Flat timing
-----------

Each report begins with the worst setup and hold path of the whole design and a
table with the worst setup and hold slack of these groups:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Group
     - Paths
   * - ``u_bankN into``
     - Through an input pin of bank *N*, the clock pin excepted
   * - ``u_bankN out``
     - Through an output pin of bank *N*
   * - ``u_bankN inside``
     - From a register of bank *N* to a register of the same bank
   * - ``spine inside``
     - From a register of the top level to a register of the top level

The summary also gives the clock arrival at the registers and memories of each
level. The design's five worst setup and hold paths follow, then the worst
path of each group at setup and hold, and the clock latency and skew close the
report. Slack on paths to and from the memory pins rests
on the typical-only SRAM models and is an estimate at every corner.


Read-back and manifest
----------------------

Each level's LEF, Liberty, netlist, SPEF and SDC files are read into a fresh
session of the router, and each GDS into KLayout. The session fails when a
file is missing or empty, when a reader stops or reports an error or a
warning, or when a LEF or Liberty file holds no block of its name. The top's
GDS must also place ``amu_bank`` four times with the same content as the
bank's own GDS. ``make handoff`` then gives the read-back three spoilt copies
of the folder, which it must reject: one with half of the bank's SS Liberty
file, one without the top's SPEF and one with half of the bank's GDS. Note that
a constraint file cut at the end of a line still reads, so only its checksum
shows the loss.

The manifest is written again at every run. Its checksums can be checked in
the folder with::

    awk -F'\t' 'NR > 5 { print $3 "  " $1 }' MANIFEST.tsv | sha256sum -c
