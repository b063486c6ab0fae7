Routed layout at 256 bits and sign-off timing
=============================================

Commit abde6d3, ``make final image check-floorplan`` with 8 threads, then
``signoff run signoff/calypso.toml --only timing`` on its final DEF. The flow
took 3.5 minutes from floorplan to GDS, and two runs gave the same figures.

.. list-table:: Flow stages (slack in ps, worst / total negative)
   :header-rows: 1

   * - stage
     - setup slow
     - hold slow
     - setup fast
     - hold fast
     - area um2
     - overflow
     - router markers
   * - place
     - 20.1 / 0
     - 17.0 / 0
     - 133.6 / 0
     - -0.9 / -9.5
     - 37,789
     - 
     - 
   * - cts
     - 12.1 / 0
     - 17.0 / 0
     - 122.9 / 0
     - 10.0 / 0
     - 37,972
     - 
     - 
   * - grt
     - 6.8 / 0
     - 24.6 / 0
     - 133.1 / 0
     - 10.1 / 0
     - 38,100
     - 23 tracks
     - 
   * - final (extracted)
     - 17.0 / 0
     - 4.5 / 0
     - 152.2 / 0
     - 2.6 / 0
     - 38,100
     - 
     - 0

Sign-off's timing group passed all its items:

.. code-block:: text

   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  corners      11 of 11 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       10 of 10 items passed
   PASS  sdc          20 of 20 items passed
   figures: period_ns=0.709 setup_slack_ns=0.025011 hold_slack_ns=0.002605

The worst setup path at the slow corner runs from a channel's
``grant_scale`` register into the grant-end product. The worst hold path at
both corners is a pass-through input into its first station
(``ds_in_lane0[33]`` to ``downstream.stage_west[33]``). The tree's mean
insertion delay is 255 ps slow and 155 ps fast; port registers lie within
17.4 ps (slow) and 17.7 ps (fast) of the mean, the scan pins' registers being
the farthest, and the 40 SRAM clock pins within -4.3 to +15.7 ps. Register and
SRAM clock pins see at most 59.0 ps of slew at the slow corner; 30 inputs of
tree buffers on the bank-group trunks exceed 60 ps (up to 85.7 ps). The
routed design has 86,198 cells, 8.0% of them SLVT.

On the way to this run, three faults were found and fixed: M5 pins 0.032 um
wide broke the layer's width table (566 router markers), a lower macro's
clock-pin wire broke spacing to the macro stacked above it and shorted to VSS
(stacked macros now stand 2.16 um apart), and the platform's 25% reserve on
M4 to M7 left the east-west layers over the macro rows short (15% now). Three
other attempts raised the overflow and were dropped: bank-group registers
held at their macro pins (3,070 tracks), a placement blockage over the macro
rows (8,700 tracks and -129 ps), and taller pass-through stations (27).

Not run: the rest of sign-off (simulation on netlists, coverage, mutants,
equivalence, power, IR drop, DRC and LVS). The 23 tracks of global-route
overflow, single-track excesses on M2, M4 and M6 in the bottom rows of the
north band between x = 160 and 250 um, were cleared by detailed routing but
have no fix at their cause yet. The bank-group registers are placed outside
their pin channels, which departs from the plan's bus plan.
