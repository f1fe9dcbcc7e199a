===================================
First synthesis: size and ALU lanes
===================================

Both levels were synthesized at the slow corner with RVT and LVT cells, the
bank alone and the top with ``amu_bank`` as a black box, and counted with the
hierarchy kept for the figures by unit. The counts decided the lane count and
corrected the spine's planned size.

.. list-table:: Cells after synthesis
   :header-rows: 1

   * - Level
     - Cells
     - Registers
     - Planned
   * - ``amu_bank``, ``ALU_LANES`` = 8
     - 14,365
     - 2,229
     - about 22,000
   * - ``amu_bank``, ``ALU_LANES`` = 4
     - 13,457
     - 2,589
     - about 22,000
   * - spine (``amu_top`` less the banks)
     - 69,794
     - 25,082
     - about 15,000

Four lanes saved only about 900 cells, because the registers that hold the
upper half of a sector for its second ALU pass offset most of the smaller ALU.
Eight lanes come nearest 22,000 cells per bank, so ``ALU_LANES`` stays at 8.
By unit the bank's largest parts are the ALU (3,587 cells), the hazard chains
(3,423) and the age matrix (1,807).

The spine's registers were counted from its register list and equal the
synthesized count. The ten-entry response queues of the four banks hold 10,720
of them: one response per bank per cycle needs as many entries as the credit
loop has cycles, about ten at the far banks. With the hold buffer (2,736), the
side buffer of full responses (2,307), the lane queues and band registers
(3,884) and the egress (1,081), the plan's 15,000 cells cannot hold. The
spine's count is open against the size limit of the top (``signoff/pending``);
the options for it are given in the specification's size section.

After "Shorten the spine's long paths" the spine has 67,481 cells and 25,313
registers; after "Count fills in the bank's starvation bound" the bank has
13,906 cells, which synthesis reached by restructuring, not by the change.
