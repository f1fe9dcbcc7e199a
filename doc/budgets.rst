===================
Bank port budgets
===================

``amu_bank`` is hardened once and placed four times, and it closes against the
budgets in this document alone. Every request, response and credit port is
registered inside the bank and again at the spine register in the band in front
of it, so the budget of such a port is the spine's share of one cycle. That
share is the spine register's clock-to-output time or setup time and the wire
between the band register and the bank pin. The reset comes from the last
register of the bank's reset pipeline, which also stands in the band. The scan
ports are different, because they run from the top's pins to the bank with no
register at the top, so their budget is the top's own port budget plus the wire
across the die.

The budgets count from the mean clock arrival at the bank's registers, like the
top's port budgets. The bank sees a ``BUFx2_ASAP7_75t_R`` driving every input
and 4 fF on every output.


Figures
=======

The spine registers are ``SDFHx1_ASAP7_75t_R`` once the layout flow has swapped
in the scan flops. Wire delays come from a chain of repeaters timed at the slow
corner (SS, 0.63 V, 100 C, RVT) with the platform's resistance and capacitance
per micron of each layer. A 100 um stage on M4 with ``BUFx12f_ASAP7_75t_R``
takes 63 ps, and longer or shorter stages are slower per millimetre.

.. list-table:: Spine register and wire figures
   :header-rows: 1
   :widths: 55 20 25

   * - Figure
     - Value
     - Condition
   * - Clock-to-output of the spine register
     - 81 ps
     - SS, light load
   * - Clock-to-output of the spine register
     - 40 ps
     - FF, light load
   * - Setup of the spine register
     - 45 ps
     - SS, slow data edge
   * - Hold of the spine register
     - 7 ps
     - SS and FF
   * - Repeated wire on M4
     - 630 ps/mm
     - SS, ``BUFx12f`` every 100 um
   * - Repeated wire on M6
     - 480 ps/mm
     - SS, ``BUFx12f`` every 150 um
   * - Repeated wire on M7
     - 440 ps/mm
     - SS, ``BUFx12f`` every 150 um
   * - Late derate on the outside path
     - 5%
     - As in sign-off
   * - Clock skew between a spine register and the bank's mean arrival
     - 30 ps
     - Left after the top's tree is balanced to the bank's insertion delay


Wire lengths
============

The lengths follow the placed top (the specification's floorplan: band A
30 um, band B 64 um, trunk 48 um). The first budgets followed the
first-estimate floorplan, with band B 48 um high; they were derived again once
the top was placed (see below). A band register is placed in front of its pin,
so its wire crosses the band and runs a short way along it. The budget allows
twice that straight length, for detours and for the spread of the band
registers.

The scan pins are assumed on the hub's west edge. The farthest bank pin from
there is at the east end of band B, 370 um across and about 80 um up. The top
routes such wires on M6 and M7, so they are budgeted at the M6 figure over the
whole 450 um.

In the placed top, ``scan_en`` enters the hub's west edge level with the axis of
band B. A repeated route of its own, apart from the spine's ``SE`` tree, runs
300 um east on M6 to a junction between the pins of banks 2 and 3, and 210 um
to a junction in band A over bank 1 on M7, with a ``BUFx12f`` about every
150 um. It reaches the bank pins at 574 to 596 ps at placement, inside the
680 ps budget.

.. list-table:: Lengths per port group
   :header-rows: 1
   :widths: 34 20 16 15 15

   * - Ports
     - Other end
     - Straight
     - Budgeted
     - Layers
   * - ``breq_*``, ``brsp_credit``, ``rst_n`` (in)
     - Band register
     - 114 um
     - 230 um
     - M4, M5
   * - ``brsp_*``, ``breq_credit`` (out)
     - Band register
     - 114 um
     - 230 um
     - M4, M5
   * - ``scan_en``, ``scan_in`` (in)
     - Top pin
     - 450 um
     - 450 um
     - M6, M7
   * - ``scan_out`` (out)
     - Top pin
     - 450 um
     - 450 um
     - M6, M7

The straight length of a band port is the 64 um of band B, the wider band, and
50 um along it; twice that, 228 um, is rounded to 230 um.

Band B was widened from 48 to 64 um and the trunk from 40 to 48 um after the
first global route of the whole top (see the specification's floorplan). The
band budgets first stayed at the 48 um figures (input 250 ps, output 210 ps)
and are now derived from the 64 um band (2667178). In the flat timing of the
routed top with these budgets at the slow corner, paths into the banks keep
83.8 to 133.2 ps of setup slack and paths out of them 102.2 to 198.4 ps
(``make timing-flat`` in ``make signoff`` at 95b9c2e, the layout of 2667178).


Budgets
=======

An input delay is the outside path to the bank pin, and an output delay is the
outside path from the pin to the capturing register, both from the mean clock
arrival. The late derate applies to cell and wire delays outside the bank, the
skew allowance is added once, and each sum is rounded up to 10 ps.

.. list-table:: Maximum delays, function mode
   :header-rows: 1
   :widths: 34 46 20

   * - Ports
     - Outside path
     - Budget
   * - ``breq_*``, ``brsp_credit``, ``rst_n``
     - (81 + 0.23 mm x 630) x 1.05 + 30 = 267 ps
     - input 270 ps
   * - ``brsp_*``, ``breq_credit``
     - 0.23 mm x 630 x 1.05 + 45 + 30 = 227 ps
     - output 230 ps
   * - ``scan_en``, ``scan_in``
     - 420 + 0.45 mm x 480 x 1.05 + 30 = 677 ps
     - input 680 ps
   * - ``scan_out``
     - 520 + 0.45 mm x 480 x 1.05 + 30 = 777 ps
     - output 780 ps

The minimum delays bound hold at both ends. The earliest a band register can
change a bank input is its fast clock-to-output less the derate and the skew,
40 x 0.95 - 30 = 8 ps, which is taken as 0. A bank output must not change before
the band register's hold time and the skew have passed, 7 + 30 = 37 ps, so the
output delay is at most -40 ps. The scan ports have a minimum of 0 ps, as at the
top's pins.

.. list-table:: Minimum delays, both modes
   :header-rows: 1
   :widths: 60 40

   * - Ports
     - Budget
   * - ``breq_*``, ``brsp_credit``, ``rst_n``, ``scan_en``, ``scan_in``
     - input 0 ps
   * - ``brsp_*``, ``breq_credit``
     - output -40 ps
   * - ``scan_out``
     - output 0 ps

In shift mode (10 ns) the band ports keep their function-mode budgets, since
their wires do not change with the mode. The scan ports take the top's 4,000 ps
and the same wire, 4,000 + 257 = 4,257 ps, so ``scan_in`` has an input delay and
``scan_out`` an output delay of 4,260 ps. ``scan_en`` is held at 1 in shift mode.


The bank's share
================

What is left of the cycle, after the budget and the 30 ps setup uncertainty, is
the bank's time from its pin to a register or from a register to its pin.

.. list-table:: Time left inside the bank, function mode
   :header-rows: 1
   :widths: 50 20 30

   * - Ports
     - Time left
     - Inside path
   * - ``breq_*``, ``brsp_credit``, ``rst_n``
     - 742 ps
     - Pin to the input register, or the reset tree
   * - ``brsp_*``, ``breq_credit``
     - 782 ps
     - Output register to the pin
   * - ``scan_en``, ``scan_in``
     - 332 ps
     - Pin to every ``SE`` and the first ``SI``
   * - ``scan_out``
     - 232 ps
     - Last register of a chain to the pin

``scan_en`` is the tightest. It reaches about 2,200 scan flops and the clock
gates of the bank, and the ``SE`` setup of ``SDFHx1`` is 65 to 85 ps at the slow
corner, so the bank's own ``scan_en`` tree has about 250 ps. The band ports
leave the bank far more time than its input and output registers need, and
that margin belongs to the top, where the band registers may end up further
from their pins than estimated.

The budgets are checked by the bank's sign-off against its own layout, and the
split is checked by flat timing of the top with parasitics at both levels. The
band budgets follow the placed top's floorplan; the scan budgets follow the
scan pins' places in it (above).
