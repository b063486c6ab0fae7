Implementation flow
===================

The block is built flat in ASAP7 with OpenROAD-flow-scripts, from the synthesized
netlist to a routed and filled GDS. Each stage is a make target that saves its
database and a DEF, and runs again when the content of its scripts or settings
changes. Setup is repaired at the slow corner and hold at both corners, with a
hold margin of 20 ps.

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - target
     - what it does
   * - ``synth``
     - synthesis at the slow corner, every register kept under its RTL name
   * - ``floorplan``
     - the outline fixed at RTL freeze (``flow/outline.mk``, derived by
       ``flow/outline.py`` from the synthesized area), pins by edge, scan
       flip-flops, macros in their bands, taps and the power grid
   * - ``place``
     - timing-driven placement with the pass-through stations, the bus stations
       (capture, command and holding registers in their pin channels, arbiter
       and staging registers at the south centre, write station at the north
       centre) and the output registers held, scan stitching by location, setup
       repair on ideal clocks
   * - ``cts``
     - clock tree, then the constraints are read again on the built tree so that the
       port budgets count from its mean arrival, and setup and hold are repaired
   * - ``grt``
     - global route on M2 to M7, repair on the routes, antenna check
   * - ``route``
     - detailed route and filler cells; fails on any router marker, wiring fault,
       antenna violation or unrouted net
   * - ``eco``
     - timing ECO on the routed database against the parasitics that sign-off
       extracts (``flow/eco.tcl``), then the routed checks again on its database
   * - ``final``
     - metal fill, final database and DEF (written before extraction), netlist,
       extracted timing at both corners, GDS, and the table of every stage's figures
       in ``build/flow/stages.txt``
   * - ``image``
     - picture of the routed block, 1200 pixels wide, in ``build/flow/calypso.png``

Clock tree
----------

The tree is rooted at the ``clk`` pin in the middle of the north edge and built
with LVT buffers from x4 to x16. Its skew is bounded to 40 ps, so that the port
registers on all four edges arrive near the mean, and the slew at register pins
is aimed at 55 ps at the slow corner, so that every pin of the tree meets the
constraints' clock-path limit of 60 ps there once the wires are extracted. The
clock wires are estimated with the
resistance of M4 and M5, on which they are routed, rather than the platform's
value, which is about 2.5 times higher.

Each of the six clock gates (one per bank group, one per channel's staging
register) drives up to a thousand registers, so it is sized up to x4 and moved to
the middle of its registers before the tree is built. The SRAM clock pins stay in
the tree, which gives each one a leaf buffer of its own under its group's gate and
balances it with the group's registers.

``scripts/clock_report.tcl`` reads the committed constraints on the built tree in
one session a corner, as sign-off does. It reports the insertion delay of every
register, the arrival of each interface's port registers against the mean, the
SRAM clock pins against the mean, and the slew at every input pin of the clock
network.

Routing
-------

Signals use M1 to M7, and M8 and M9 carry only the power mesh. The global router
keeps a quarter of M2 and M3 in reserve for detailed routing, since the cells' pins
are reached there, and 15% of M4 to M7. Over the macro row M6 is the only
east-west layer, and it carries about half of all east-west demand.

The two rows of buffer macros stand 8.64 um apart, and the two grant table
macros of each channel 2.16 um apart, rather than abutting. Outside the pin
channels the gap between the macro rows holds soft placement blockages, so
that it stays free for east-west wires. The clock pin of a lower macro lies
0.3 um below its top edge, and with the macros abutting, its wire broke the
spacing to the macro above (20 router markers).

ECO
---

The last repair runs on the routed database and judges what sign-off judges.
At the fast corner sign-off read +1.1 ps of hold where the flow's own extracted
timing read +8.3 ps on the same layout and the same path (``ing_data[49]`` into
its port register). Taking one difference at a time, 4.7 to 4.9 ps of the gap
came from extraction, because the flow's own estimate gave the port net 8.27 fF
where sign-off's extraction gives 5.76 fF, and 2.0 ps from the register that the
port budgets count from, which the timer picks differently with both corners
loaded. Mode, case analysis and the SRAM derates made no difference.

So ``make eco`` first extracts the routed DEF with the same rules and via
resistances as sign-off (``flow/extract.tcl``, whose SPEF equals sign-off's apart
from its header), reads it at both corners with the functional constraints, and
repairs slew, capacitance, setup and then hold with 10 ps in hand. Ends that the
repair leaves get a delay cell in front of the pin. Unchanged cells are locked
while the new and resized ones are legalized, the wires of every net whose pins
changed are routed again, and fillers go back. The stage writes
``5_4_eco.odb``, which the final stage reads, and prints its count of violations
before and after. It runs even when there is nothing to fix. Each sign-off mode
at each corner is then timed before and after the ECO, one corner a session, in
``build/flow/eco_timing.txt``, and the routed checks run again on the ECO's
database. The shift mode is reported but not repaired, because with ``scan_en``
held at 1 the clock gates pass no edge in the timer.

Results
-------

The figures below are from the release 1.1 run (commit e9e25cf, 256-bit
stripes, 19,825 registers), on 8 threads, in a clean clone of the release.
Slack is in ps, the worst and the total negative, with estimated wires up to
global routing and extracted ones for the final layout. The area counts cells
and macros. The final row is the flow's own timing, in which ``scan_en`` is
free, so the worst setup path at the slow corner is a ``scan_in`` port into
its first flop (+2.1 ps). Sign-off holds ``scan_en`` at 0 in ``func`` and
reads +8.3 ps there.

.. list-table::
   :header-rows: 1

   * - stage
     - setup slow
     - hold slow
     - setup fast
     - hold fast
     - area (um2)
     - run time (s)
   * - place
     - 11.3 / 0
     - 21.1 / 0
     - 130.4 / 0
     - -2.8 / -6.8 (ideal clock)
     - 38,040
     - 133
   * - cts
     - 15.0 / 0
     - 40.3 / 0
     - 129.2 / 0
     - 20.0 / 0
     - 38,668
     - 67
   * - grt
     - 9.3 / 0
     - 33.0 / 0
     - 139.3 / 0
     - 19.4 / 0
     - 38,808
     - 88
   * - final
     - 2.1 / 0
     - 40.7 / 0
     - 138.1 / 0
     - 17.7 / 0
     - 38,839
     - 42

Global routing ends with 42 tracks of overflow, and detailed routing took 205
s and left no marker, with a peak of 3.1 GB. The whole flow from the netlist
to the GDS takes about 12 minutes, and synthesis under one. The hold slack of
the scan inputs, timed with ``scan_en`` free, is +40.7 ps (slow) and +17.7 ps
(fast).

.. list-table::
   :header-rows: 1

   * - clock figure (final layout)
     - slow
     - fast
   * - mean insertion delay
     - 279.4 ps
     - 171.8 ps
   * - port registers, worst from the mean
     - 12.0 ps
     - 7.9 ps
   * - SRAM clock pins from the mean
     - -8.8 to +15.6 ps
     - -6.7 to +8.7 ps
   * - worst slew at register and SRAM clock pins
     - 47.2 ps
     - 31.1 ps
   * - worst slew at tree cell inputs
     - 55.6 ps (800 tree cells)
     - 37.4 ps

Open items
----------

- Global routing ends with 42 tracks over the reserved capacity on the
  layout of release 1.1 (97 on that of commit e323e03, 158 on that of
  release 1.0), on 42 gcell edges with 1 track each.
  Detailed routing closes there without a marker. The attempts so far are
  in the run record "Global-route overflow".
