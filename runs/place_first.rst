First placement
===============

The flow was brought up on the full design at 512 bits (a working copy of the
RTL just before commit 6c238eb, 91,665 cells at synthesis), through floorplan,
scan swap, timing-driven placement, scan stitching and repair, 8 threads.

With LVT and RVT cells only, placement missed the clock by 175 to 235 ps. The
worst paths had 17 to 32 logic stages and almost no wire delay: the scheduler,
the link manager, the ingress skid buffer into the queue-cell counts, and the
grant-end product. Two layout causes came on top. The pass-through stages,
left to the placer, were pulled together and missed by 226 ps, and the report
stream's output registers sat far from their pins (-91 ps on ``rpt_data``).

The next run let the flow's repair use SLVT cells, fixed the three
pass-through stations at 28, 50 and 72% of the length in the bottom rows of
the north band in pin order, and held the output registers beside their pins
during global placement. Holding the input registers at their pins as well
made internal paths worse, so that was dropped.

.. list-table::
   :header-rows: 1

   * - run
     - setup WNS
     - hold WNS
     - SLVT
   * - LVT and RVT only
     - -175 to -235 ps
     - 
     - 0%
   * - SLVT in repair, stations and output registers held
     - +21.6 ps (``ingress_unit.skid`` to ``ingress_unit.word_over_limit``)
     - -2.7 ps (ideal clocks)
     - 5.7%

Twelve chains of 1,861 to 1,862 flops were stitched, with the flops of each of
the 6 clock gates kept together. Not run: clock tree, routing.
