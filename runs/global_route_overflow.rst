Global-route overflow
=====================

Global routing of the layout at 54a9902 ended with 255 tracks of overflow (167
on M6, 42 each on M2 and M4), which detailed routing cleared without a marker.
We took the constraints at each interface's own budget first (164fb8c), which
gave 169 tracks, and then judged each idea at global route, with the same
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
