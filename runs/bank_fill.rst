===================================
Bank: fills in the starvation bound
===================================

The bank pipeline model (``make model``) found that fills can hold back an
older read. A fill needs no read slot and writes in the write-back cycle, so
fills to other sectors at one per cycle leave every data-macro slot a write.
The bound on forwarded atomics did not count them, and the model's run
``bank_fill`` ended in a starved read. Counting fills as well (run
``bank_fill_bound``) kept the wait to 12 cycles.

In the RTL the counter of issues that take a write slot without a read now
counts fills as well as forwarded atomics, and at four such issues in a row
neither issues until a request that needs a read has issued. A bank-level
test outside the project's bench streamed fills against a waiting read:

.. list-table:: Worst wait of the read, cycles
   :header-rows: 1

   * - Case
     - 8 lanes, before
     - 8 lanes, after
     - 4 lanes, before
     - 4 lanes, after
   * - read behind a fill stream
     - 63
     - 6
     - 1
     - 1
   * - read behind forwarded atomics and fills
     - 32
     - 6
     - 57
     - 9

Latency and throughput with nothing waiting are unchanged. The twelve runs of
the bench and the bank's mutants check (30 of 30, 20 of 20) pass. No run of
the project's bench streams fills against a waiting read yet; the review table
says so.
