Global-route overflow
=====================

Global routing of the layout at 54a9902 ended with 255 tracks of overflow (167
on M6, 42 each on M2 and M4), which detailed routing cleared without a marker.
The constraints were taken at each interface's own budget first (164fb8c), which
gave 169 tracks, and then each idea was judged at global route, with the same
netlist unless a row says otherwise. Overflow is the router's total over the
reserved capacity, in tracks.

Cause
-----

The congestion report and the route guides put the overflow in two places. The
first was the south band by the east edge of the link-manager macros, where
pin channel 2 (group 1, west pair) opened onto the macro wall, so its wires met
the band's east-west traffic in the 12 um left above the 42 um macros. The
second, which remains, is M6 over the macro rows inside the pin channels of
groups 1 and 2. There M6 is the only east-west signal layer, and about 900 nets
cross each group's macros from one pin channel to the other. The largest
classes, counted on the routed layout of the 256-bit netlist at x = 140 um:

=====================================================  =====
nets crossing group 1's macros on M6                   count
=====================================================  =====
write data mux driving a macro in each pair            127
hold and repair buffers on macro pins                  about 200
read merge gates and their repair buffers              about 250
pass-through, middle station                           39
=====================================================  =====

The write-data nets are the RTL's: one mux output feeds the same bit of both
pairs, because either bank of a group is written from the same holding slice.
The buffers are there because an 8 um pin channel holds the capture, holding
and command registers, and the hold buffers that the macro inputs need find no
room beside them.

Attempts
--------

=================================================  ===========  ========  ============
change                                             commit       overflow  kept
=================================================  ===========  ========  ============
constraints at the interface budgets               164fb8c      169       yes
read merge gates held in the south band by a       not landed   25,259    no, placement
placement region                                                          wirelength +25%
link-manager pairs centred between channel mouths  9abcb36      102       yes
half-density soft blockages under the 8 mouths     not landed   112       no
M6 straps 0.288 to 0.160 um wide (+6% M6)          9abcb36      109       yes, IR 2.72%
pin channels 8 to 10 um, gaps between groups       not landed   124 (120  no
narrowed, new RTL netlist                                       at 8 um)
bus nets held to their planned layers              08e7d8e      158       yes, for the
                                                                          bus plan
=================================================  ===========  ========  ============

Holding the side-bus merge gates in the south band doubled the demand at global
route, because the legalizer treats a region as a fence and the gates dragged
their cones down with them. The mouth blockages and the wider channels moved the
overflow around without lowering it, so channel width and density at the
mouths are not the cause. The bus layer ranges added about 40 tracks on M6,
which the bus plan's layers cost.

The overflow stands at 158 tracks after the repair at global route (150
before it, 108 of those on M6 over the macro rows), and
detailed routing clears it with no marker. Three further remedies are left:
duplicating the write-data mux per pair in the RTL, which needs a reason from a
failing test under the freeze, moving the macro-input hold repair into the
clock tree by clocking the SRAMs earlier than their channel registers, and a
wider gap between the two macro rows, which would give the macro band east-west
tracks on M2 and M4.

Second round: the macro band and the router
-------------------------------------------

Every idea of this round started from the head's netlist and scripts at
commit e5209db and ran the flow from the floorplan through global route at 4
threads. Overflow is the router's count after the repair at global route, as
before; the head gives 158 tracks.

Over the macro rows M6 is the only east-west layer, and the two rows stood
only 2.16 um apart, so every wire that crosses a group's macros had to climb
to M6. The first change therefore opened the gap between the two macro rows
to 8.64 um, where M2 and M4 give about 320 east-west tracks in place of 80,
with the 6.48 um taken from the bands. The second made M6 itself larger, with
the M6 straps at twice their pitch (10.8 um), which adds 6% to M6. The third
was placement density, since the bands hold about 37% of cells on average
and the placer packs them to 64% where they are needed.

=========================================================  ========  =========================
change                                                     overflow  slack at global route
=========================================================  ========  =========================
none (head, e5209db)                                       158       -16.4 ps SS, +19.7 ps FF hold
rows 8.64 um apart, gap taken 70/30 from the bands         82        +14.9 ps
rows 8.64 um apart, gap taken from the south band          77        +14.6 ps
rows 4.32 um apart, gap taken 70/30 from the bands         93        -12.9 ps
M6 straps at 10.8 um                                       95        +1.6 ps
both of the first two                                      105       +20.7 ps
rows 8.64 um apart (south band) and M6 straps at 10.8 um   81        +8.9 ps
rows 8.64 um apart (south band), density 0.55              94        +12.6 ps
rows 8.64 um apart (south band), density 0.50              120       +14.2 ps
=========================================================  ========  =========================

The row gap halves the overflow and almost empties the macro rows of it. What
remains sits at the mouths of the pin channels of groups 1 and 2, in the
south band between x = 170 and 235 um and in the north band above the write
station. Lower density spreads the same wires over more length and makes it
worse, and the M6 straps gain nothing once the gap is there.

Two tests asked whether the router rather than the layout sets the floor. On
the clock-tree database of the 77-track layout, global routing without timing
stopped after 12 rounds at 65 tracks whether it was allowed 100 or 200, so the
count is not a matter of rounds. On the same placement, taking out half of
the M6 strap segments (4% more M6) gave 129 tracks. At this level the count
moves by tens of tracks with small changes, so differences of 20 between the
rows above say little, and only the row gap is a clear gain.

The layout with the rows 8.64 um apart went on through detailed routing, the
ECO and the final report (4 threads):

=====  =================  ==================  =======  ===========================
stage  setup SS / FF      hold SS / FF        markers  clock slew (own check, SS)
=====  =================  ==================  =======  ===========================
final  +23.7 / +160.5 ps  +41.2 / +18.0 ps    0        62.3 ps at one trunk input
=====  =================  ==================  =======  ===========================

It is better than the head's layout in setup (+11.2 ps in the same report) and
routes without a marker, but it is not taken yet. One trunk net of the clock
tree, 183 um long from a BUFx12f at the centre to a branch 63 um west, reaches
62.3 ps at the slow corner, over the 60 ps limit (the tree's own aim of 55 ps
for trunks changed nothing), and the bus-plan check fails because the arbiter,
staging and capture rows of the plan's table moved 24 rows down. Both need
work on the layout's own scripts and the plan before a sign-off run. The
remaining overflow, about half of the head's, is still over zero, so the
target of no overflow at global route is missed by every attempt so far; its
best figure is 77 tracks, and what limits it is the east-west demand at the
channel mouths of the two middle groups, where the read data of both pairs,
the side buses of the outer groups and the write bus turn.

Third round: the gap, the clock tree and the south centre
---------------------------------------------------------

This round started from the layout with the rows 8.64 um apart (77 tracks)
and ran the flow through global route at 4 threads, with the netlist of the
head. The congestion map of that layout showed that the placer had filled the
gap between the macro rows with link-manager, arbiter and channel registers,
so the new M2 and M4 tracks served those cells' own pins. The other hot spots
were the south band just east of the staging stations, where the 512 staging
outputs run about 60 um east to the two byte aligners (counted from the route
guides: 196 net crossings of the overflowing cells there), and the north band
beside the write station.

====================================================  ===========  ========  ========  ===================
change, each on the 8.64 um rows                      first route  overflow  setup SS  clock trunk slew SS
====================================================  ===========  ========  ========  ===================
none (rows 8.64 um apart)                             112          77        +14.6 ps  92.7 ps
SRAM clocks 45 ps ahead of their registers            100          82        -0.3 ps   75.4 ps
placement aims at 90% of routing capacity             112          108       +18.2 ps  74.1 ps
gap kept free of cells outside the pin channels       64           58        +4.9 ps   109.2 ps
tree cells at most 60 um apart                        112          66        +9.1 ps   59.1 ps
gap kept free and tree cells at most 60 um apart      92           72        +8.6 ps   60.7 ps
the same, and half density under the staging outputs  117          96        +12.2 ps  54.1 ps
the same, and staging stations 32 rows tall           87           67        +2.1 ps   66.0 ps
the same, and placement density 0.72                  78           99        +14.5 ps  56.4 ps
the same, and hold repaired with 10 ps in hand        86           94        +9.4 ps   60.8 ps
====================================================  ===========  ========  ========  ===================

"First route" is the global route of the clock-tree database, before the
repair at global route; "overflow" is the count after that repair, as in the
rows above. Slacks and slews are the flow's estimates at global route, which
read trunk slews 20 to 30 ps higher than the extracted wires do.

Clocking the SRAMs early was meant to remove the hold buffers on the macro
inputs (about 500 hold chains end on macro pins). The tree builder gave the
lead by delaying every register instead, so the mean insertion delay rose from
311 to 424 ps, and the overflow did not fall. Aiming the placement at 90% of
the routing capacity changed nothing that could be seen in the first route.
Keeping the gap free of cells was the one clear gain: the first route fell
from 112 to 64 tracks, and the macro band was almost clear of overflow. Half
density under the staging outputs spread the aligners and made it worse.
Staging stations twice as tall spread the staging outputs over 8.6 um of
height instead of 4.3 um, and gained 5 tracks, which is within what small
changes move. A denser placement (0.72 in place of 0.64) shortened the first
route's overflow but left more after the repair. Repairing hold with 10 ps in hand
rather than 20 left 1,352 hold buffers after the tree in place of 4,540, and
the overflow did not fall, so the hold buffers are not its cause.

The tree change is not about overflow. With the rows apart, the tree drove a
trunk of 183 um from one BUFx12f, and holding the tree cells to 60 um apart
kept every trunk input under 60 ps. It also brought the port registers within
12 ps of the mean (26 ps without it), and its small changes to the hold
buffers move the overflow by tens of tracks, as the last three rows show.

The gap kept free of cells and the tree cells at most 60 um apart were adopted.
The remaining overflow lies in the south band between x = 170 and 235 um,
below the staging stations and at the mouth of group 2's west pin channel,
where the staging outputs, the east side bus and the channel logic cross; and
in a few cells by the write station. Every attempt of the three rounds has
left it above zero, so the target of no overflow at global route is missed.

The grant executor's fix (commit 2d15df9) changed the netlist slightly, and
the same scripts then left 96 tracks (first route 81), in the same places.
That is the head's figure, and it is within the spread that small changes
give.

Fourth round: the channel output logic
--------------------------------------

The staging outputs cross the south band because each channel's byte aligner
and envelope formatter are placed 60 to 150 um east of their staging station
and output registers, although both ends of that path stand at the centre. On
the head's placement (commit 2d15df9) the aligner registers of channel 0 lie
at x = 235 to 257 um (10th to 90th percentile) and its formatter at 260 to
291 um, against a station at 158 to 182 um and PCS output registers at 152 to
176 um. Channel 1 lies further east still. The centre of the band holds the
scheduler, the cell fetch and the staging stations.

An attempt was made to hold each channel's aligner and formatter in a fence of 50 by 32
um under its own station, with the netlist and scripts of commit 2d15df9.

====================================================  ============================================
fence contents                                        result
====================================================  ============================================
aligner and formatter registers (2,243 a channel)     placement wirelength 1.10 to 1.52 million
                                                      um (+38%), first global route 408,271
                                                      tracks; stopped
the same, and every gate whose loads are all in the   placement stops at once: the fence would be
fence (7,682 and 7,877 more)                          109% full
====================================================  ============================================

With the registers alone in the fence their logic cones stay outside it and
are dragged apart from them, as the read merge gates were in the first round.
With the cones included, each channel's output logic needs about 1,740 um2 of
cells, more than the centre of the south band holds for one channel, and the
two channels need it side by side. The aligners and formatters therefore take
the free rows east of the centre, and their 512 staging inputs a channel must
run there. No fence was kept.

With the grant executor's second fix (commit b32f101) the head's scripts
leave 97 tracks after the repair at global route (104 at the first route),
and the layout routes with no marker. What remains is thin and scattered: 95
gcells of 0.57 um, none more than 2 tracks over, all but 3 on the horizontal
layers. Four columns of gcells (x = 120.3, 153.3, 209.2 and 212.6 um) hold 37
of the tracks, from the south band to the north band, and what narrows the
horizontal layers there has not been found. The first route of the tree's
database puts the heaviest gcells in the south band between x = 180 and 220
um, as before, and the repair at global route moves them.

The west pins of the grants, the local time and the register port went back
to their places of release 1.0 (commit e0987fd), which was not a step
against the overflow. With the same netlist the repair at global route then
left 42 tracks on 42 gcell edges (101 at the first route), against 97 with
the pins 6.48 um lower. The figure moves by tens of tracks with small changes
of the placement, so neither change is taken as a fix.
