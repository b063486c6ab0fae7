Implementation flow
===================

The block is built flat in ASAP7 with OpenROAD-flow-scripts, from the synthesized
netlist to a routed and filled GDS. Each stage is a make target that saves its
database and a DEF, and runs again when the content of its scripts or settings
changes. Setup is repaired at the slow corner and hold at both corners, with a
hold margin of 10 ps.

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
     - outline from the synthesized area, pins by edge, scan flip-flops, macros in
       their bands, taps and the power grid
   * - ``place``
     - timing-driven placement with the pass-through stations and output registers
       held, scan stitching by location, setup repair on ideal clocks
   * - ``cts``
     - clock tree, then the constraints are read again on the built tree so that the
       port budgets count from its mean arrival, and setup and hold are repaired
   * - ``grt``
     - global route on M2 to M7, repair on the routes, antenna check
   * - ``route``
     - detailed route and filler cells; fails on any router marker, wiring fault,
       antenna violation or unrouted net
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
is held to 60 ps at the slow corner. The clock wires are estimated with the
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

The two rows of buffer macros, and the two grant table macros of each channel,
stand 2.16 um apart rather than abutting. The clock pin of a lower macro lies
0.3 um below its top edge, and with the macros abutting, its wire broke the
spacing to the macro above (20 router markers).

Results
-------

The figures below are from the RTL with 256-bit stripes (19,817 registers,
86,198 cells after routing), on 8 threads. Slack is in ps, the worst and the
total negative, with estimated wires up to global routing and extracted ones for
the final layout. The area counts cells and macros.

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
     - 20.1 / 0
     - 17.0 / 0
     - 133.6 / 0
     - -0.9 / -9.5 (ideal clock)
     - 37,789
     - 50
   * - cts
     - 12.1 / 0
     - 17.0 / 0
     - 122.9 / 0
     - 10.0 / 0
     - 37,972
     - 21
   * - grt
     - 6.8 / 0
     - 24.6 / 0
     - 133.1 / 0
     - 10.1 / 0
     - 38,100
     - 15
   * - final
     - 17.0 / 0
     - 4.5 / 0
     - 152.2 / 0
     - 2.6 / 0
     - 38,100
     - 26

Detailed routing took 16 s and left no marker. The whole flow from the netlist
to the GDS takes about three minutes, with a peak of 2.6 GB in detailed routing.

.. list-table::
   :header-rows: 1

   * - clock figure (final layout)
     - slow
     - fast
   * - mean insertion delay
     - 255.0 ps
     - 155.0 ps
   * - port registers, worst from the mean
     - 17.4 ps
     - 17.7 ps
   * - SRAM clock pins from the mean
     - -3.1 to +15.7 ps
     - -4.3 to +10.5 ps
   * - worst slew at register and SRAM clock pins
     - 59.0 ps
     - 38.7 ps
   * - worst slew at tree cell inputs
     - 85.7 ps
     - 72.3 ps

Open items
----------

- Global routing ends with 23 tracks over the reserved capacity, single tracks
  on M6, M4 and M2 in the bottom rows of the north band from x = 160 to 250 um,
  all within the physical tracks. Detailed routing closes there without a
  marker.
- At the slow corner 30 inputs of tree buffers see more than 60 ps of slew (up to
  86 ps), on the long trunks of the bank groups' trees. The registers and SRAMs
  behind them stay under 60 ps.
- Hold at the fast corner is met with 2.6 ps on the pass-through inputs, whose
  first stage is clocked up to 7 ps after the mean at that corner.
