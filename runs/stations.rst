Bus stations held at their places
=================================

Commit c610010, ``make final`` with 8 threads, then ``make check-busplan
latency vt-share``. Before it, the same flow with the RTL fix of 42832bb but
without held stations (run b2 below) routed cleanly, but the bus-plan check
failed on 20 counts.

.. code-block:: text

   station group 0 holding register   512 cells, centre (190.6, 142.7) um, 0 in a pin channel, farthest 174.7 um out
   station channel 0 staging          256 cells, centre (265.6, 52.3) um, +23.3% of the width from the centre
   FAIL bus plan: group 0 command register has 13 of 13 flops outside its pin channels, up to 133.1 um away
   FAIL bus plan: arbiter command register reaches y = 103.5 um, above the south band

The placer put each group's write holding register near the write station in
the north band, the arbiter's command register in the macro rows, and the
staging registers a quarter of the width east of the centre, so the read bus
from group 0 ran 265 um. Timing met, but the layout was not the plan's.

The flow now holds these registers through global placement
(``flow/station_place.tcl``): each capture, command and holding register in
the pin channel nearest the macro pins that it takes from or drives, at their
height, with four rows free at each end of the channel; the arbiter's command
register and both staging registers at the centre of the south band, channel
0 to the west; the write station at the centre of the north band above the
middle pass-through station. That placement was reached in steps, judged at global route
and after routing:

.. list-table::
   :header-rows: 1

   * - run
     - held
     - setup slow (ps)
     - hold slow / fast (ps)
     - overflow at global route
     - router markers
     - bus-plan failures
   * - b2
     - pass-through and output registers only
     - +15.6
     - +14.9 / +3.4
     - 21
     - 0
     - 20
   * - b3
     - and capture, command, arbiter, staging
     - +20.8
     - -0.4 / +4.1
     - 117
     - 0
     - 12
   * - b4
     - and holding, hold margin 20 ps
     - +13.3
     - +32.5 / +15.9
     - 167
     - 0
     - 8
   * - c610010
     - and the capture valid bits and the write station
     - +14.3
     - +14.0 / +10.0
     - 223
     - 0
     - 1

The hold miss of b3 (one path in the grant unit, 0.4 ps at the slow corner on
extracted wires) is why hold repair now keeps 20 ps in hand. In the final run
every capture, command and holding register lies in its pin channel, the
arbiter and staging registers within 3.9% of the width of the centre, and one
of the 480 pass-through flops 1.2 um below the north band. The farthest
stripe read (group 0, macros 183 um from the staging registers) has at least
+68.9 ps of setup slack on every hop at the slow corner; the worst hop of any
group is +49.6 ps (group 1, side bus into staging), and the worst hold +21.6
ps at the fast corner. The pass-through has +48.6 ps of setup and +14.8 ps of
hold end to end. SLVT is on 7.48% of the 92,874 logic cells.

What got worse is the global route: its overflow grew from 21 to 223 tracks,
mostly on M6 and M2 between x = 100 and 140 um in the south band and the
lower macro row, at the east edge of the link-manager macros, which block M1
to M4. Detailed routing cleared every one (0 markers, 0 unrouted nets), so the
stations were kept, and the cause of the overflow is open. The write bus also
departs from the plan's layers: it fans out from the centre over the macro
rows on M6 (58% of its wire there) rather than only down the macro columns.
