Calypso-MCRS integration
========================

Calypso-MCRS is the upstream path of the ONU, one flat hard block in ASAP7
with a single clock at 709 ps (1.41 GHz). It sits between the PCS/FEC block
to the west and the downstream MAC to the east, and both neighbors abut it.
Besides its own interfaces it carries the ONU's 160-bit downstream receive
bus from its west edge to its east edge in exactly 3 cycles.

The hand-off views described here are those of release 1.1, made by ``make
handoff`` from the routed database of commit e9e25cf in the clone of its
release run ("Release 1.1 run"). Each figure below names the run that gave
it. What changed since release 1.0 is in the last sections.

Views
-----

``make handoff`` writes the views into ``build/handoff/`` and then checks
them against each other. It reads the final database as it stands and runs
no stage of the flow again, and takes under a minute.

=========================  ==================================================
file                       contents
=========================  ==================================================
``calypso.gds``            the routed and filled layout
``calypso.lef``            abstract: outline, signal pins, supply pins on M8
                           and M9, M1 to M7 blocked over the outline
``calypso_ss.lib``         timing model at SS (0.63 V, 100 C), functional mode
``calypso_ff.lib``         timing model at FF (0.77 V, 0 C), functional mode
``calypso.v``              final netlist
``calypso_ss.spef``        extracted parasitics, written in the SS session
``calypso_ff.spef``        extracted parasitics, written in the FF session
``calypso_func.sdc``       functional mode constraints (``scan_en`` at 0)
``calypso_shift.sdc``      scan shift constraints (200 MHz, ``scan_en`` at 1)
``calypso_pins.csv``       every signal pin with direction, edge, layer and
                           position, in order along each edge
``calypso_budgets.csv``    port budgets by port, also in the models' header
=========================  ==================================================

Each timing model is written in a session with only its own corner loaded,
because with both corners loaded the fast model would get the slow
clock-to-output delays. The models come from the functional constraints
without ``set_driving_cell``, since the model writer would otherwise add the
driver's delay to every arc. ASAP7 has one set of extraction rules, so both
SPEF files carry the same wires and differ only in the session that wrote
them.

The check behind ``make handoff`` holds every port of the netlist to the
LEF, both models and the pin list, each with the same direction, and each LEF
pin to a layer from M1 to M7 and a shape on the outline. It also compares the
LEF outline with the die of the final DEF, and requires VDD and VSS pins on
M8 and M9. ``make handoff-fails`` shows it failing on a copy of the LEF with
one pin left out and an outline 1 um wider.

Outline and layers
------------------

The die is 363.528 by 165.240 um, with its origin at the lower left corner,
and the long axis runs east-west. Signals use M1 to M7, and the LEF blocks
all seven layers over the whole outline, so the chip routes no signal
through the block. M8 and M9 hold the block's supply mesh and carry no
signals. M9 straps run north-south and M8 straps east-west, each 1.6 um wide
at a pitch of 5.4 um for one rail, with VDD and VSS alternating 2.7 um apart.
The LEF lists them as the VDD and VSS pins (66 and 67 straps on M9, 29 and 30
on M8). The chip's grid joins the block on these straps, and no chip signal
should cross the block on M8 or M9. No keep-out is needed outside the
outline, because the neighbors abut and the pins lie on the edges.

Pins
----

Every signal pin is a 0.2 um stub at the die edge. Pins on the west and east
edges are on M4 (0.024 um wide) and M6 (0.032 um wide), and pins on the north
and south edges on M5. The complete list is ``calypso_pins.csv``, in order
along each edge: west and east from north to south, north and south from
west to east. The tables below group it by port, as printed by ``make
handoff``.

The pass-through pins stand at the height of the upper macro row, lane 0,
lane 1, the valid bits and the alignment bits, each from bit 0, with the
layers alternating. Bit n of ``ds_in_`` and bit n of ``ds_out_`` stand at
exactly the same height, so both neighbors see one order.

West edge, facing the PCS/FEC block:

===========  =========  ====  ======  ===========  =========
group        direction  bits  layers  y from (um)  y to (um)
===========  =========  ====  ======  ===========  =========
ds_in_lane0  input      72    M4, M6  141.200      123.468
ds_in_lane1  input      72    M4, M6  123.216      105.468
ds_in_valid  input      2     M4, M6  105.168      104.940
ds_in_align  input      14    M4, M6  104.720      101.436
gnt0_length  input      16    M4      99.180       94.908
gnt0_llid    input      8     M4      94.620       92.604
gnt0_ready   output     1     M4      92.364       92.364
gnt0_start   input      32    M4      92.076       83.244
gnt0_valid   input      1     M4      82.956       82.956
gnt1_length  input      16    M4      82.668       78.396
gnt1_llid    input      8     M4      78.108       76.092
gnt1_ready   output     1     M4      75.804       75.804
gnt1_start   input      32    M4      75.516       66.684
gnt1_valid   input      1     M4      66.396       66.396
mpcp_time    input      32    M4      66.156       57.324
rst_n        input      1     M4      53.868       53.868
reg_ack      output     1     M4      53.244       53.244
reg_addr     input      12    M4      52.620       45.708
reg_rdata    output     32    M4      45.084       25.740
reg_req      input      1     M4      25.116       25.116
reg_wdata    input      32    M4      24.492       5.100
reg_write    input      1     M4      4.476        4.476
===========  =========  ====  ======  ===========  =========

East edge, facing the downstream MAC:

============  =========  ====  ======  ===========  =========
group         direction  bits  layers  y from (um)  y to (um)
============  =========  ====  ======  ===========  =========
ds_out_lane0  output     72    M4, M6  141.200      123.468
ds_out_lane1  output     72    M4, M6  123.216      105.468
ds_out_valid  output     2     M4, M6  105.168      104.940
ds_out_align  output     14    M4, M6  104.720      101.436
============  =========  ====  ======  ===========  =========

Bus bits run from bit 0 at the first coordinate to the highest bit at the
last. The north edge holds ingress, the report stream, ``clk`` and the scan
pins, and the south edge both PCS channels with their laser enables.

Port budgets
------------

Every port is registered at the boundary. A budget is the delay outside the
block, counted from the mean clock arrival at the block's registers, so the
neighbor's launch or capture and its wire must fit in it. The minimum
outside delay is 0 on every port, so data at an input may change no earlier
than that mean arrival.

.. include:: port_budgets.inc

In the scan shift mode every port has 1.5 ns.

Hold at the inputs relies on the neighbor's driver. Sign-off counts a BUFx2
driver at every input and reads +40.1 ps at SS and +17.4 ps at FF as the
block's worst hold slack ("Release 1.1 run"). With an ideal edge at
the pins and no driver, the hold margin from the inputs is smaller by that
driver's delay, and reads +18.7 ps at SS (``ds_in_``) and +7.6 ps at FF
(``ing_data``) in the timing models of release 1.1 (``make handoff`` in the
release run). The models carry
these hold checks as tables of the input slew, so the chip's timing with its
own drivers shows the true margin. A neighbor that drives an input straight
from a fast flop with a short wire must be checked for it.

Clock
-----

``clk`` enters on M5 in the middle of the north edge, at x = 181.788 um,
y = 165.140 um. The tree is balanced over the whole block, and the port
registers on all four edges lie within about 12 ps of the mean arrival. The
insertion delay below is the arrival at the 19,825 register clock pins,
midway between the early and the late edge, with 5% derate.

=====================================  =============  =============
insertion delay                        SS             FF
=====================================  =============  =============
ideal edge at ``clk``, mean            265.1 ps       165.0 ps
ideal edge at ``clk``, range           250.9 to       155.7 to
                                       279.8 ps       173.3 ps
port registers from the mean, worst    12.0 ps        7.9 ps
=====================================  =============  =============

The first two rows are from ``make handoff`` in the release 1.1 run, and the
last from the project's clock report on the same layout, one corner a
session. Release 1.0's layout read 274.8 and 167.9 ps. The
models carry the tree as clock tree path delays, so the chip can balance its
own registers against them.

Reset
-----

``rst_n`` is active low and synchronous to ``clk``, and enters on the west
edge. It must be low for at least 8 consecutive cycles. What each port does
during and after reset is specified in "Calypso-MCRS interface", section
"Reset". The pass-through is not reset and keeps its latency through reset.

Scan
----

Every flop is a scan flop, in 12 chains of 1,652 or 1,653 flops. Chain k
runs from ``scan_in[k]`` to ``scan_out[k]``, and both pins stand in the k-th
twelfth of the north edge, with ``scan_en`` just west of ``clk``. The chains
shift at 200 MHz in the ``shift`` mode, with ``scan_en`` held at 1, so a
whole load takes about 8.3 us.

``scan_en`` also drives the test enable of the block's 6 clock gates. It may
change only between shift and capture. The implementation gives its paths 7
cycles of the 709 ps clock for setup (4,963 ps), so after each change
``scan_en`` must be stable at the pin for at least 7 core cycles, one 5 ns
shift period, before the first clock edge that uses it. Its hold check stays
at the launch edge. ``make check-scan`` simulates the routed netlist and
shifts a pattern through every chain, checking each chain's length and
polarity.

Power
-----

The block's VDD and VSS come from the chip's bumps onto its M9 straps. The
static IR-drop figure assumes each rail's bumps on a 50 um grid, the other
rail's bumps offset by half a pitch in both directions, and a 16 um pad on
M9 joining every strap of its rail beneath it. VDD bumps stand at 12.5 um
plus multiples of 50 um in x and y from the lower left corner, and VSS bumps
at 37.5 um plus multiples of 50 um.

With that feed the block's own drop is at most 2.74% (19.2 mV, VSS) at 201.7
mW, against the specification's limit of 3% ("Release 1.1 run"). The drop of
the chip's grid and bumps adds to the block's, so the chip has 0.26% (1.8 mV
at 0.7 V) left for its own share if the 3% stands for the sum. A sparser bump
grid or pads that miss the straps will raise the block's share too.

Bus plan and fixed latencies
----------------------------

The stripe read takes exactly 5 cycles from every bank group, and the
pass-through exactly 3 cycles from ``ds_in_`` to ``ds_out_``, constant and
without stall. The routes, layers and stations of the read buses and the
pass-through are given in "Calypso-MCRS plan", section "Bus plan", and the
timing of each hop in sections "Stripe read, 5 cycles" and "Pass-through, 3
cycles". A neighbor that relies on the pass-through latency can take it as
fixed at 3 cycles of ``clk``.

Comparing two hand-offs
-----------------------

``make handoff-diff HANDOFF_OLD=<folder>`` compares the views in ``HANDOFF``
(``build/handoff/`` by default) with an earlier set, so that integration can
see what a new release asks of it. Both folders must hold views written by
``make handoff``, because the comparison reads them as they are and builds
nothing. It is not part of CI.

It lists the pins added, removed or moved (from the LEF and from
``calypso_pins.csv``), changes of the outline and the obstructions, the arcs
of each timing model that moved by more than ``HANDOFF_DIFF_TIME_PS`` (1 ps)
anywhere in their tables, pin capacitance changes above
``HANDOFF_DIFF_CAP_FF`` (0.3 fF), and the constraint lines that differ in
each mode. Tables on different indices are compared only over the range that
both cover. Each clock-to-output arc appears twice, because the models keep
the early times in a second group with an ``sdf_cond``.

======  =============================================================
status  meaning
======  =============================================================
0       pins, outline and obstructions unchanged, so re-timing with the
        new models and constraints is enough
1       a pin, the outline or an obstruction changed, so the chip's
        floorplan or routing must follow
2       a view is missing or one of its lines cannot be read, and the
        message gives the file and line
======  =============================================================

Make shows the status as ``Error 1`` or ``Error 2``. ``make
handoff-diff-fails`` moves one pin in a copy of the views and passes only
when the comparison stops on that pin.

Release 1.1
-----------

Release 1.1 mends two faults of release 1.0 in the size of a burst's first
envelope, and its layout is built again from the mended RTL (see the run
record "Release 1.1: first-envelope ECO"). ``make handoff-diff`` of the 1.1
views against the 1.0 views, rebuilt from a clean clone of commit 962cbaa,
gives the following ("Release 1.1 run").

==========================================  ===================================
item                                        1.1 against 1.0
==========================================  ===================================
signal pins added, removed or moved         none (LEF and ``calypso_pins.csv``)
outline, obstructions, supply straps        unchanged, the LEF is the same file
port budgets (``calypso_budgets.csv``)      unchanged, the same file
timing model arcs moved by more than 1 ps   1,627 of 1,630 at SS, 1,591 at FF
pin capacitance moved by more than 0.3 fF   502 pins at SS, 504 at FF
constraint lines that differ                1,660 in each mode, only in
                                            ``-reference_pin``
netlist, SPEF, GDS                          new
==========================================  ===================================

The arcs move most at the far corners of their tables (input slews near 320
ps, loads of 46 to 92 fF), where the output wires of the two layouts differ
most. The budgets assume a BUFx2 driver and 5 fF, near the other corner, and
the comparison gives no figure at that point. The tree's insertion delay moved
from 274.8 to 265.1 ps at SS and from 167.9 to 165.0 ps at FF.

A chip built with release 1.0 therefore keeps its floorplan, its abutment
with both neighbors and its routing to the block's pins and supply straps. It
must take the new GDS, netlist, SPEF files and timing models, and time the
chip again with them. The constraints differ only in the register named as
the reference of the port budgets (``-reference_pin``), which is the
register nearest to the tree's mean arrival in each layout, and every budget
value is the same. At the ports, envelopes are sized by the rules of
"Calypso-MCRS interface", section "Envelopes", which the 1.0 RTL broke in the
cases named above. A late first envelope now leaves up to the margin of its
burst as idles, which an OLT that follows the interface already allows for.
No register, port or reset rule changed.

Release 1.5
-----------

The views of release 1.5 ("Calypso-MCRS releases", section "Release 1.5")
differ from those of 1.4 as follows.

- Software. ``ID`` and ``METAL_REV`` read as in 1.4, and no register
  changed.
- Envelopes. With no cell handed out, the fetch now keeps up when both
  channels read ranges of small frames whose link entries lie in one or two
  of the four link macros. The one exception left is such a placement in one
  macro while ingress takes cells at a high rate ("Calypso-MCRS interface",
  section "Envelopes"). The workload run's figures are those of 1.4.
- Scan. The chains hold 1,796 flops each, 21,552 in all with the 48 spare
  flops, against 1,788 or 1,789 in 1.4, so the chip's scan patterns must be
  generated again.
- Clock. The mean insertion delay at the 21,552 register clock pins is
  340.5 ps at SS and 206.5 ps at FF in the flow's clock report, against
  341.3 and 208.0 ps for release 1.4.

In a clean clone of the release layout (final DEF sha256 2c64afb2...),
``make handoff`` passed, and ``make handoff-diff`` against the views of
release 1.4 found no pin added, removed or moved and the same outline and
obstructions. 1,624 arcs at SS and 1,608 at FF moved by more than 1 ps, 469
pins changed capacitance by more than 0.3 fF, and 1,660 constraint lines
differ in each mode, only in the register named by ``-reference_pin``. The
chip must be timed again with the new models.

Release 1.4
-----------

The views of release 1.4 ("Calypso-MCRS releases", section "Release 1.4")
differ from those of 1.3 as follows.

- Software. ``ID`` and ``METAL_REV`` read as in 1.3, and no register
  changed.
- Envelopes. The first envelope of the grant behind the head takes the margin
  unless the cell fetch holds no range at step 3, so a burst that follows
  another can leave up to 28 words unused at its end where 1.3 waived the
  margin. In the bench's workload run, where every burst follows another,
  each channel carried 25.40 Gb/s against 25.74 in 1.3.
- Scan. The chains hold 1,788 or 1,789 flops each, 21,457 in all with the 48
  spare flops, against 1,732 or 1,733 in 1.3, so the chip's scan patterns
  must be generated again.
- Clock. The mean insertion delay at the 21,457 register clock pins is
  341.3 ps at SS and 208.0 ps at FF in the flow's clock report, against
  311.1 and 187.6 ps for release 1.3.

In a clean clone of the release layout (final DEF sha256 fed70668...),
``make handoff`` passed, and ``make handoff-diff`` against the views of
release 1.3 found no pin added, removed or moved and the same outline and
obstructions. 1,630 arcs at SS and 1,629 at FF moved by more than 1 ps, 497
pins changed capacitance by more than 0.3 fF, and 1,660 constraint lines
differ in each mode, only in the register named by ``-reference_pin``. The
chip must be timed again with the new models.

Release 1.3
-----------

The views of release 1.3 ("Calypso-MCRS releases", section "Release 1.3")
differ from those of 1.2 as follows.

- Software. ``ID`` and ``METAL_REV`` read as in 1.2. ``ENV_MARGIN`` values
  below 27 now act as 27 at every width, so with the reset value each later
  envelope can leave up to 11 more words of its burst unused.
- Grants. The first header's bound is 63 cycles after step 3, so the least
  ``FETCH_LEAD`` and ``LASER_LEAD`` of "Calypso-MCRS interface", section
  "Execution", are higher than in 1.2 (8 ticks instead of 4 for the
  workload's tick of 7 cycles with 4 sync words). The reset value of 32
  ticks still covers any tick of 2 cycles or more. Firmware that sets the
  leads should be checked against the new bound.
- Scan. The chains hold 1,732 or 1,733 flops each, 20,788 in all with the 48
  spare flops, against 1,724 or 1,725 in 1.2, so the chip's scan patterns
  must be generated again.
- Clock. The mean insertion delay at the 20,788 register clock pins is
  311.1 ps at SS and 187.6 ps at FF in the flow's clock report, against
  329.2 and 198.1 ps for release 1.2.

In a clean clone of the release layout (final DEF sha256 96b21fd1...),
``make handoff`` passed, and ``make handoff-diff`` against the views of
release 1.2 found no pin added, removed or moved and the same outline and
obstructions. 1,630 arcs at SS and 1,628 at FF moved by more than 1 ps, most
at the far ends of the tables (a load of 92 fF), 536 pins changed
capacitance by more than 0.3 fF, and 1,660 constraint lines differ in each
mode, only in the register named by ``-reference_pin``. The chip must be
timed again with the new models.

Release 1.2
-----------

The views of release 1.2 ("Calypso-MCRS releases", section "Release 1.2")
differ from those of 1.1 as follows.

- Software. ``ID`` still reads ``0xCA15_0100`` at 256 bits. The new
  read-only register ``METAL_REV`` (0x00A) reads 0 in every layout built
  from the RTL, and a later fix made in metal alone sets its own number
  there. A chip's software tells such a fix from the layout it was made
  from by reading ``METAL_REV``. On release 1.1 the address is unmapped and
  also reads 0, so software that must tell 1.1 from 1.2 has to use the
  chip's own identity. The rule that refuses a ``QUEUE_LIMIT`` write
  changed ("Calypso-MCRS interface", section "Registers"), so software that
  moves cells from one queue's limit to another's should lower first.
- Grants. Step 3 of the interface's section "Execution" changed, and with it
  the least fetch lead, and ``LASER_LEAD`` has a least value (section
  "Registers"). Firmware that sets the leads should be checked against
  both.
- Scan. The chains hold 1,724 or 1,725 flops each, 20,690 in all with the
  48 spare flops, against 1,652 or 1,653 in 1.1, so the chip's scan patterns
  must be generated again.
- Clock. The mean insertion delay at the 20,690 register clock pins is
  329.2 ps at SS and 198.1 ps at FF in the flow's clock report, against
  279.4 and 171.8 ps for release 1.1. The timing models give 339.9 ps at SS
  and 205.6 ps at FF with an ideal edge at ``clk``.

In the clean clone of the release run, ``make handoff`` and ``make
handoff-diff`` against the views of release 1.1 (rebuilt from its commit
e9e25cf at 8 threads) found no pin added, removed or moved and the same
outline and obstructions. All 1,630 arcs moved by more than 1 ps at both
corners, most at the far ends of the tables (an input slew of 80 ps and a
load of 92 fF), 562 pins changed capacitance by more than 0.3 fF, and 1,660
constraint lines differ in each mode, only in the register named by
``-reference_pin``. The chip must be timed again with the new models.
