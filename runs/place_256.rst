Placement at 256 bits
=====================

Commit 9dae5c6, ``make place`` with 6 threads. Synthesis gave 75,557 cells
(19,817 registers) and 11,524.7 um2 of standard cells by their LEF sizes.
With the macros' 24,227.3 um2 at 62% the outline script chose a core of
358.614 x 160.650 um (62.06%) in a die of 362.934 x 164.970 um.

.. list-table::
   :header-rows: 1

   * - corner
     - setup WNS
     - setup TNS
     - hold WNS
     - hold TNS
   * - slow
     - +20.1 ps
     - 0
     - +17.0 ps
     - 0
   * - fast
     - +133.6 ps
     - 0
     - -0.9 ps
     - -9.5 ps

Clocks are ideal at this stage, and the scan flops, clock gates, 5% derate
(10% on the macros) and 25 ps of setup uncertainty are in. The worst setup
path runs from ``ingress_unit.word`` to ``links.queue_cells`` (the cell count
that the limit check reads), then the grant-end product and the fetch's
release count, all within 1.2 ps of it. The placed design has 83,822 cells,
of which 6.5% are SLVT (limit 28%), and 38,173 um2 of design area with the
macros, 66% of the core after repair and buffering. The placer ended at an
overflow of 0.099. The small hold misses at the fast corner wait for the
clock tree and its hold repair.
