Stripe width and the first timing closure in synthesis
======================================================

The specification estimates about 78,000 cells and lets the stripe width take
128, 256 or 512 bits, so the full design was synthesized at all three widths,
4 threads, slow corner, LVT and RVT cells, 709 ps.

First RTL
---------

The first complete RTL missed the clock by the synthesis estimate at every
width, by 79 to 112 ps:

.. list-table::
   :header-rows: 1

   * - width
     - cells
     - registers
     - estimate
     - worst path
   * - 512
     - 103,729
     - 24,901
     - -112 ps
     - ``scheduler.s3_bytes`` to ``scheduler.queue_bytes``
   * - 256
     - 86,735
     - 22,299
     - -85 ps
     - the same
   * - 128
     - 78,879
     - 20,989
     - -79 ps
     - ``ingress_unit.skid_read`` to ``links.queue_cells``

The paths were long carry chains with muxes behind them: the 17-bit byte
counts of the scheduler, the queue-cell counts that ingress checks against the
limit in the same cycle as it reads the skid buffer, the 16x16 product of the
grant end and the 32-bit wrap-safe time differences. At 512 bits the channels
held 12,360 registers, 4,096 of them in the formatter's quantum store, and the
ingress skid buffer 1,344.

Fix
---

Commit 6c238eb builds every wide addition and time difference in byte pieces
or as a carry select, works out the limit check as the head word is loaded,
gives the link manager's tail write and the grant end a stage of their own,
and cuts the quantum store (16 quanta), the skid buffer (8 words) and the
retire list to what their rates need.

.. list-table::
   :header-rows: 1

   * - width
     - cells
     - registers
     - estimate
   * - 512
     - 92,104
     - 22,431
     - met, 0 ps to spare
   * - 256
     - 75,557
     - 19,817
     - -18 ps, an output port path
   * - 128
     - 71,037
     - 18,499
     - -16 ps, an output port path

The remaining misses at 256 and 128 run from an output register to its pin
with nothing between them. The estimate counts a clock tree latency there,
while the port budgets count from the mean clock arrival, and placement with
ideal clocks met them (see the placement at 256 bits).

Decision
--------

256 bits comes nearest the estimated 78,000 cells (75,557), so it is the
default width from commit 9dae5c6. The bench and the flow were run at 256
from then on. What did not close: synthesis leaves no margin on its worst
internal paths, because it builds them only as fast as the slowest one needs.
