Spare cells and metal revision
==============================

Release 1.2 adds 612 spare cells in 15 clusters and 4 metal revision tie pairs
to the layout, so that a later logic fix can be made in metal alone.
"Calypso-MCRS plan", section "Spare cells", gives the mix, the count and the
distance rule. This record gives how the clusters were placed, what they did
to global routing and what they cost against release 1.1.

Placement of the clusters
-------------------------

The first placement (commit 26bc25e) packed each cluster into the free sites
nearest its centre. For the fix clusters the centre is the mean place of the
unit's registers after global placement, which is also where that unit's
logic is densest. Global routing then ended with 95 tracks of overflow, and
the congestion report put a group of overflowing gcells in the south band
around the envelope scheduler's cluster (185.8 to 186.4 um, 23.9 to 26.8 um),
with the scan net of one of its spare flops among the nets there.

Commit 6533e2a moves each cluster to the least dense 5 um bin within 20 um of
its centre (density is the area of the placed cells over the free site area
of the bin), leaves one free site beside each spare, and gives each tie cell
the inputs of neighbouring spares in one row, so that no tie net spans the
cluster. To tell the spares' share of the overflow from that of the new
netlist, the same netlist was also placed and routed globally without
spares, with the flow of the same commit and 8 threads.

======================================  ========  ===============  ======================
spares                                  commit    overflow         spares within 1 um
                                                  (tracks)         of an overflowing gcell
======================================  ========  ===============  ======================
none, same netlist                      scratch   142              no spares
packed at the cluster centre            26bc25e   95               scheduler's cluster
least dense bin within 20 um            6533e2a   132              none
release 1.1 (other netlist)             e9e25cf   42               no spares
======================================  ========  ===============  ======================

Overflow is the router's last count at global route, after repair. In all
three runs of the 1.2 netlist the overflow lies mostly on M2, M4 and M6 in
the south band between x = 180 and 240 um, and in the pin channels of groups
1 and 2 on M6, with or without spares. The spares do not raise it, and the
run without them has the most. The 1.2 netlist differs from 1.1's by the
``METAL_REV`` register alone, so the move from 42 to 132 tracks comes from
placement's response to a small netlist change, as the record "Global-route
overflow" saw for earlier changes. Detailed routing clears it with no marker.
The head's layout keeps the second placement, because it keeps the
spares out of the crowded gcells by rule rather than by chance.

Check
-----

``make check-spares`` reads the final database. It fails unless the count
is the plan's and every spare is held, has its inputs on a spare tie-low net
and its outputs open, and every spare flop is clocked. ``make
check-spares-fails`` sees it refuse a plan of 613 spares. On the layout of
commit 6533e2a:

.. code-block:: text

   spares: 612 cells (48 flip-flops, 48 of them clocked) and 87 tie cells, 72.26 um2 without ties, 0.125% of the core
   spares: kind SDFHx1_ASAP7_75t_L         48
   spares: kind AO22x1_ASAP7_75t_L         96
   spares: kind AND2x2_ASAP7_75t_L         120
   spares: kind NAND2x1_ASAP7_75t_L        72
   spares: kind NOR2x1_ASAP7_75t_L         72
   spares: kind INVx1_ASAP7_75t_L          72
   spares: power at the slow corner 0.104 mW of 296.0 mW
   spares: PASS

The sign-off command's structure, equivalence and placement checks pass with
the spares and need no entry for them. The spare flops sit in the scan
chains, whose 12 chains now hold 1,656 or 1,657 flops.

Cost against release 1.1
------------------------

Both columns come from the final layouts built by the flow at 8 threads
(release 1.1 from its release run, 1.2 from commit 6533e2a, whose layout a
clean clone of 3706c2b rebuilt byte for byte). The sign-off rows are from the
release 1.1 run and from the record run on the layout of 3706c2b.

========================================  ================  ================
figure                                    1.1               1.2
========================================  ================  ================
synthesized cells without macros          76,253            75,637
logic cells after routing                 96,518            94,944
spare cells, tie cells                    none              612, 87
spare cell area                           none              72.3 um2
cell and macro area (flow's report)       38,839 um2        38,743 um2
utilization (flow's report)               67%               67%
SLVT share of logic cells                 9.61%             8.12%
registers on the clock tree               19,825            19,873
clock tree cells                          800               838
mean insertion delay, SS / FF             279.4 / 171.8     302.7 / 186.1
worst setup, SS (flow's final report)     +2.1 ps           +24.7 ps
worst hold, SS / FF (flow's report)       +40.7 / +17.7     +38.8 / +17.9
sign-off setup SS, hold FF                +8.3 / +17.4 ps   +26.8 / +17.6 ps
sign-off power                            201.7 mW          201.7 mW
========================================  ================  ================

The spares themselves take 72.3 um2 and their 87 tie cells 3.8 um2, 0.13% of
the core, and 0.104 mW of 296 mW at the slow corner (their clock pins, since
every input is tied). The other differences in cells, area, SLVT share and
slack are the placement's response to the new netlist and lie within the
spread of earlier builds. The 48 spare flops are spread over the whole die,
and the tree reaches them with 38 more cells, which raised the mean
insertion delay by 23.3 ps at SS and 14.3 ps at FF. The port budgets count
from the built tree's mean arrival, so the ports are not affected, and the
hand-off's timing models carry the new delay.

Not done
--------

No fix has used the spares in the head's layout. "Metal-only ECO trial"
shows one on a scratch copy. The distance rule of the plan is derived, not
measured on a routed fix.
