=============
Neversink-AMU
=============

Neversink-AMU is the scoped atomic and data-bank unit of one L2 slice of a GPU
compute die. It holds 64 KB of slice data in four bank partitions around a
spine, performs reads, fills, byte-enabled writes and integer atomics, orders
releases by source and sends named L1 invalidations. It is built in ASAP7 at
960 MHz.

- `Neversink-AMU specification <plan.html>`_ gives the units, pipeline,
  throughput, floorplan, clocking, reset, scan, power grid and targets.
- `Neversink-AMU ports and registers <interface.html>`_ specifies everything
  seen at the ports and registers, including the ordering rules.
- `Design review <design_review.html>`_ lists the faults found in the
  architecture, their fixes and the runs that cover them.
- `Bank port budgets <budgets.html>`_ derives the budget of every bank port
  from the top floorplan.
- `Protocol models <models.html>`_ describes the model checking of the
  ordering protocol, its results and what the models leave out.
- `Neversink-AMU integration <integration.html>`_ is for the chip team.
- `Hand-off folder <handoff.html>`_ lists the views that ``make handoff``
  builds and how they are read back.
- `Requirements trace <requirements.html>`_ names the test, check or run that
  covers each item of the requirements, and lists the gaps.
