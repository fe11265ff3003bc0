Queue depth against partition size
==================================

The partition's queue logic grows with ``QUEUE_DEPTH`` (a next pointer per
slot, the free list and the route FIFOs), so the depth sets the partition's
size. The plan asks for about 24,000 placed cells per partition. We ran
``flow/synth.tcl`` at four depths and placed two of them with the flow of
commit 3508626 (``make pp-place``, at 6 threads for 125 and 3 threads for 115).

.. list-table::
   :header-rows: 1

   * - ``QUEUE_DEPTH``
     - Synthesized cells
     - Flops
     - Placed cells (no taps)
     - Placed WNS (ps)
   * - 125
     - 28,493
     - 4,143
     - 25,270
     - 0.0
   * - 115
     - 26,604
     - 3,899
     - 23,646
     - -0.4
   * - 110
     - 25,620
     - 3,791
     - not placed
     -
   * - 100
     - 23,801
     - 3,547
     - not placed
     -

The 110 and 100 rows come from an earlier state of the synthesis script and
of the RTL (commit b32ea43), so they are about 2% low against the others.
Placed cells are counted from ``3_place.odb`` without taps, fill or macros.

115 comes nearest to 24,000 (354 cells short, against 1,270 over at 125),
and it is a multiple of 5 as the credit regions need. The shared pool shrinks
from 105 to 95 slots. The reference model gives the same uniform figure at
both depths (0.802 at 20,000 cycles, seed 1), and the bench's ``workload``
run moved from 0.8004 to 0.7959.
