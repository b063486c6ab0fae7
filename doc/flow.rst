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
   * - ``eco-metal``
     - metal-only ECO on the final database with spare cells and the metal
       revision (see below), written to ``build/eco_metal``
   * - ``image``
     - picture of the routed block, 1200 pixels wide, in ``build/flow/calypso.png``

The flow's list of cells not to be used (``*x1p*``, ``*xp*`` and ``DFFHQx4``)
holds only in the session that sets it, so every stage that resizes or
inserts cells sets it, the floorplan stage through its ``PRE_FLOORPLAN`` hook.
``make check-dont-use`` counts the cells of those masters in the final
netlist and fails on any.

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
from its header), reads it at both corners with the functional constraints.
Every clock-tree buffer whose input slew passes the clock-slew limit less 2 ps
takes the next smaller buffer (``BUFx12f`` to ``BUFx10`` to ``BUFx8``), which
lowers the load on the net that drives it. The 2 ps are for the metal fill
that comes after the stage. On the layout of the release 1.4 candidate two
inputs under one ``BUFx12f`` that drives nine others read 60.1 and 60.3 ps,
and after the rule 58.5 ps was the worst. On the layout of release 1.4 the
rule resized two buffers, and the worst clock slew was 58.8 ps at SS ("Release
1.4 run"). On that of release 1.5 it resized none, and the worst was 55.0 ps
("Release 1.5 run"). The stage then repairs slew,
capacitance and setup, with 12 ps in hand, and hold with 10 ps. The setup margin is
large because the nets that the stage routes again and the fill cost up to
5.4 ps at the slow corner against the stage's own parasitics. Ends that the
repair leaves get an RVT ``BUFx2`` in front of the pin, because the kit's
delay cells are among the cells not to be used. Unchanged cells are locked
while the new and resized ones are legalized, the wires of every net whose pins
changed are routed again, and fillers go back. The stage writes
``5_4_eco.odb``, which the final stage reads, and prints its count of violations
before and after. It runs even when there is nothing to fix. Each sign-off mode
at each corner is then timed before and after the ECO, one corner a session, in
``build/flow/eco_timing.txt``, and the routed checks run again on the ECO's
database. The shift mode is reported but not repaired, because with ``scan_en``
held at 1 the clock gates pass no edge in the timer.

Metal-only ECO
--------------

A fix after tape-out that changes only metal is made on the released layout
with ``make eco-metal ECO_PATCH=FILE``. The patch takes spare cells that the
layout already holds, rewires pins and sets the metal revision (``METAL_REV``
in "Calypso-MCRS interface", section "Registers"). ``flow/eco_metal.tcl``
applies it to the flow's final database (``6_final.odb``), removes the wires of
the nets that the patch touched, and routes those again, globally and then in
detail. The stage adds, removes, moves and resizes no cell. Before it writes
the database it checks that every instance has the master, location and
orientation that it had at the start, and fails otherwise. Where a fix needs
timing repair, the patch does it with spare cells, since the stage runs no
repair of its own.

The stage never builds its start. ``make final`` writes the released
database, and a rebuilt one need not equal it.

Spare cells are named ``spare_<cluster>_<master>_<nn>`` (for example
``spare_ch0_NAND2x1_ASAP7_75t_L_03``) and carry ``dont_touch``. Every input of
a spare gate is on one of its cluster's tie-low nets, and its outputs are
unconnected. A cluster has several tie cells (``spare_<cluster>_tie_<k>``, each
driving ``spare_<cluster>_low_<k>``). Spare flip-flops are ``SDFHx1`` with D on
a tie-low net, clocked from the tree and stitched into the scan chains. A
spare counts as free while every input other than ``CLK``, ``SE`` and ``SI`` is
on a tie-low net.

Patch format
~~~~~~~~~~~~

A patch is plain text with one edit a line, and ``#`` starts a comment. The
edits run in order. Instances and nets are named as in the netlist
(``registers.ctrl[0]$_DFFE_PP_``), and a pin as ``INSTANCE/PIN``. A label
given by ``take`` stands for its spare in the later lines.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - edit
     - effect
   * - ``take LABEL MASTER near INSTANCE``
     - takes the free spare of that master nearest to the instance and names
       it LABEL; MASTER may hold ``*`` (``NAND2x*``)
   * - ``take LABEL MASTER near X Y``
     - the same, nearest to the point (X and Y in um)
   * - ``net NAME``
     - makes a new net
   * - ``connect PIN NET``
     - connects the pin to the net
   * - ``connect PIN OTHER``
     - connects the pin to the net of the pin OTHER
   * - ``cut PIN``
     - disconnects the pin from its net
   * - ``replace OLD NEW``
     - pin NEW takes the place of pin OLD on its net, and OLD is left
       unconnected
   * - ``revision N``
     - sets ``METAL_REV`` to N (0 to 15)
   * - ``flip BIT``
     - flips one bit of ``METAL_REV``
   * - ``move INSTANCE SITES``
     - shifts a cell along its row, which the stage then refuses (see below)

Distances are measured between cell centres, along x plus along y, and the
log gives the spare that each ``take`` found. ``connect`` takes a pin that is
on a net only if that net is a tie-low net of the spares. Any other pin must
be cut first, so that no wire is moved by mistake.

Bit i of ``METAL_REV`` reads the net of ``registers.revision_ties.tie[i].low/L``.
Setting the bit moves that net to ``tie[i].high/H``, whose output is
unconnected until then, and leaves ``L`` unconnected. Clearing it moves the
net back.

The stage fails with the patch's line number on a name that does not exist,
a master with no free spare left, a new net whose name is taken, and a
second driver on a net. After the last edit it fails on an input pin that the
patch disconnected and left unconnected, and on a touched net with loads but
no driver.

``SDFHx1`` has only ``QN``. A new register whose RTL value is x therefore
takes x at D and gives it to its loads through a spare inverter after ``QN``,
so that the flop holds x as the synthesized register does. Its ``QN`` already
drives the next flop's ``SI``, and the inverter becomes one more load on that
net, which leaves the chain as it was.

Sign-off compares the layout with the synthesized netlist register by
register and pairs registers by name. The RTL of the change therefore names
a new register after the spare flip-flop that holds it (the log of a first
run tells which one ``take`` finds). A scratch run that renamed the spare in
the layout instead failed the frozen check, which counted the flop as removed
and a new one as added in both ``placement`` and ``clock_tree``. Without
either, the new register had no partner and ``equiv`` failed on the register
that reads it.

This patch sets revision 1 and adds a register that holds ``ctrl[0]`` and
``ctrl[1]`` (ingress and channel 0 enabled) a cycle later, read at bit 3 of
``METAL_REV`` in place of its tie:

.. code-block:: text

   revision 1
   take both NOR2x1_ASAP7_75t_L near registers.ctrl[0]$_DFFE_PP_
   take flag SDFHx1_ASAP7_75t_L near registers.ctrl[0]$_DFFE_PP_
   net eco_flag_next
   connect both/A registers.ctrl[0]$_DFFE_PP_/QN    # NOR of the inverted outputs
   connect both/B registers.ctrl[1]$_DFFE_PP_/QN
   connect both/Y eco_flag_next
   connect flag/D eco_flag_next
   take flag_out INVx1_ASAP7_75t_L near registers.revision_ties.tie[3].low
   connect flag_out/A flag/QN
   replace registers.revision_ties.tie[3].low/L flag_out/Y

On the candidate layout of commit 3706c2b, where the trial ran, the flop is
``spare_south_0_SDFHx1_ASAP7_75t_L_01``, and the
RTL change declares the register under that name in ``calypso``. The patch,
the RTL change and a patch that also moves a cell are kept in
``tests/cases/`` (``eco_trial.patch``, ``eco_trial_rtl.diff``,
``eco_moved_cell.patch``), and the run record "Metal-only ECO trial" gives
the commands and results.

Outputs and checks
~~~~~~~~~~~~~~~~~~

Everything goes to ``build/eco_metal``. The stage's database is
``results/asap7/calypso/eco_metal/6_1_fill.odb``, from which the flow's own
final steps write ``6_final.odb``, the DEF, netlist, SDC and GDS, copied to
``calypso_eco_metal.def``, ``.gds``, ``.sdc`` and ``.v``.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - file
     - contents
   * - ``eco_metal.log``
     - the patch as applied (spares taken, nets moved), the touched nets,
       ``cells_added``, ``cells_removed``, ``cells_moved``, ``cells_resized``,
       ``nets_rerouted`` and the router's markers
   * - ``route_check.txt``
     - ``flow/check_route.tcl`` on the new database
   * - ``timing.txt``
     - setup and hold in both sign-off modes at both corners, before and
       after, on parasitics extracted as sign-off extracts them
   * - ``clock.txt``
     - the clock report at both corners
   * - ``eco_metal.txt``
     - the figures of all four; the target fails unless no cell was added,
       removed, moved or resized

A net counts as rerouted when its wire changed in length, number of segments
or extent. The router moves the wires of untouched neighbours to make way,
so ``nets_rerouted`` can exceed the touched nets.

``signoff/calypso_eco.toml`` signs off such a layout with the limits and the
common settings of the release (``signoff/calypso.common.toml``, which
``signoff/calypso.toml`` includes too). Its synthesized netlist is that of the
RTL with the change, so ``equiv`` and ``rtl`` prove the patch. Its
``[frozen]`` table compares the new DEF with the released one and keeps the
base layers, placement, pins, pin order, outline and clock tree. Its
``layers`` names the layers that are compared wire by wire, which are the
contact layer, the power mesh (V7 to M9) and the pad layer. M1 to M7 and V1
to V6 are left out, because the ECO's wires and vias lie there and a new V1
via brings its M1 enclosure.

``move`` and ``ECO_METAL_FORCE=1`` exist to show that sign-off catches a
moved cell. With ``ECO_METAL_FORCE=1`` the stage writes its database although
its own check fails.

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
