Release 1.1 run
===============

Release 1.1 is commit e9e25cf. Its code is that of commit d683e7e, and the
commit adds the figures of the sign-off run that recorded them. The release was cloned
into an empty folder with the lock beside it, with empty build folders, and
``make signoff SIGNOFF_ARGS=--release`` was run there at 8 threads (88 minutes), then ``make
handoff``, ``make handoff-fails``, ``make handoff-diff-fails`` and ``make
handoff-diff`` against the views of release 1.0. The layout was rebuilt from
the RTL, and its routed DEF is the same file, byte for byte, as that of the
layout with the west pins at their 1.0 places (SHA-256 88ece547...).

The first attempt ran ``make signoff SIGNOFF_ARGS="--release --record"`` on
commit d683e7e, which the command refused (``SIGNOFF ERROR: CI and releases
compare figures with the record; write it in a run of your own``). The
record was then written by ``signoff run signoff/calypso.toml --record`` on
that clone's layout, 61 minutes, and committed as ``runs/signoff.csv``.

Flow
----

The flow's own report of each stage, from synthesis to the filled GDS, took
about 12 minutes::

    stage  setup slow  hold slow   setup fast   hold fast    area um2  overflow  markers
    place  11.3 / 0.0  21.1 / 0.0  130.4 / 0.0  -2.8 / -6.8  38040     -         -
    cts    15.0 / 0.0  40.3 / 0.0  129.2 / 0.0  20.0 / 0.0   38668     -         -
    grt    9.3 / 0.0   33.0 / 0.0  139.3 / 0.0  19.4 / 0.0   38808     42        -
    route  -           -           -            -            -         -         0
    final  2.1 / 0.0   40.7 / 0.0  138.1 / 0.0  17.7 / 0.0   38839     -         -

The final row times ``scan_en`` free, so its worst setup path at SS is a
``scan_in`` port into its first flop. The ECO found no violation on its own
extraction and brought the ends within 10 ps of hold up (385 cells added,
135 resized or moved, 989 nets routed again): setup at SS +9.9 ps before and
+10.4 ps after, hold at FF +12.4 ps before and +17.4 ps after.

Sign-off
--------

The sign-off command with the release bars took 60 minutes (the lines below
are a selection, in the order they ended):

.. code-block:: text

   signoff run signoff/calypso.toml --release
   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        36 of 36 items passed, 727 s
   PASS  bench        15 of 15 items passed, 1980 s
   PASS  coverage     3 of 3 items passed, 2266 s
   PASS  gatesim      24 of 24 items passed, 3022 s
   PASS  drc          3 of 3 items passed, 3068 s
   PASS  mutants      2 of 2 items passed, 3248 s
   PASS  routing      6 of 6 items passed, 3252 s
   PASS  clocks       10 of 10 items passed, 3260 s
   PASS  ir           2 of 2 items passed, 3383 s
   PASS  rtl          7 of 7 items passed, 3573 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS calypso: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

=======  ===========  ===========  ==========  ==========
mode     setup SS     setup FF     hold SS     hold FF
=======  ===========  ===========  ==========  ==========
func     +8.3 ps      +155.9 ps    +40.1 ps    +17.4 ps
shift    +3,117.9 ps  +3,292.0 ps  +40.1 ps    +17.4 ps
=======  ===========  ===========  ==========  ==========

TNS is 0 in every mode at every corner. The worst setup path at SS runs from
``scan_in[10]`` into the scan input of a register-file flop through two hold
buffers, and the next from ``reg_wdata[8]`` (+17.7 ps).

=====================================  ===========================================
item                                   result
=====================================  ===========================================
port registers from the mean arrival   11.7 ps at SS (limit 35.5 ps), 0 of 812 over
clock-pin slew at TT                   34.9 ps (limit 60 ps), 19,825 pins
static IR drop                         VDD 2.17% (15.2 mV), VSS 2.74% (19.2 mV),
                                       limit 3%, at 201.7 mW, worst at channel
                                       0's grant table
routing                                0 opens, 0 shorts, 0 rule violations
DRC deck                               0 judged violations; 132,335 markers in
                                       the 14 rules that stock blocks break
coverage                               98.8% of lines, 98.6% of branches
mutants                                27 of 30 caught, 20 of 20 in control logic;
                                       survivors 2, 7 and 30
gate-level runs                        24 of 24 pass, from three random starts
                                       and from all ones
equivalence, RTL to netlist            305 of 62,885 compare points rest on
                                       20,000 random cycles (the formatters'
                                       header registers), 0 differences
goals                                  52.203, 25.74 and 25.74 Gb/s, die
                                       60,069 um2 (limit 60,070)
record                                 every figure equal to ``runs/signoff.csv``,
                                       17 of 17 items
=====================================  ===========================================

The command's notes say what it did not judge: the SRAM views are typical
only, so their paths, the power and the IR drop are estimates; ASAP7 has no
LVS deck, so the GDS's metal and vias were traced to the cells' pins and no
device was extracted; the DRC deck ran on 126 of 629 windows.

Own checks
----------

``make signoff`` then ran the project's own checks, each with its case that
must fail, and ended with ``signoff: 21 passed, 0 failed``.

======================  ============================================================
check                   result
======================  ============================================================
floorplan               PASS, and fails on its broken case (a macro turned)
slack (flow's report)   setup +2.1 ps SS, +138.1 ps FF; hold +40.7 ps SS, +17.7 ps FF
equivalence             final netlist equal to the RTL with ``scan_en`` at 0
                        (EQUIVALENT, exit 0); the swapped-register case fails
scan shift              12 chains of 1,652 and 1,653 flops, every one of 19,825
                        flops shifted through in simulation of the routed netlist
four-state reset        no control output unknown in 1,100 cycles after reset
fixed latencies         stripe read from group 0 (188.2 um), every hop at least
                        +49.3 ps setup (SS) and +23.5 ps hold (FF); any group
                        +40.1 ps and +21.1 ps; pass-through at least +48.0 ps
                        and +24.7 ps
bus plan                19 stations and 7 buses within tolerance; worst row the
                        write bus, longest wire between repeaters 167.4 um
                        against 220 um
SLVT share              9.61% of 96,518 logic cells (limit 28%)
clock slew              55.6 ps at SS and 37.4 ps at FF, 0 of 800 tree cells and
                        19,865 clock pins over 60 ps, both modes
mutant proofs           7 and 30 equal without bound; 1 found different; 2 and 102
                        different at their units' ports
======================  ============================================================

Hand-off
--------

``make handoff`` built and checked every view::

    PASS files: 11 views and the final DEF
    PASS lef: outline 363.528 x 165.240 um equals the final DEF's die
    PASS lef: 831 ports with their direction, a layer in M1 to M7 and a shape on the outline
    PASS lef: supply pins on M8 and M9 (VDD 29 on M8, VDD 66 on M9, VSS 30 on M8, VSS 67 on M9)
    PASS liberty: ss and ff are corners of their own (clock tree 286.05 and 177.0 ps, 0.63 and 0.77 V)
    PASS pins: 831 rows, every port once, in order along its edge, on its LEF layer and shape
    PASS budgets: 47 ports, each within what the layout was closed to

``make handoff-fails`` saw the check refuse a LEF with one pin left out and a
wider outline. ``make handoff-diff`` against the views of release 1.0,
rebuilt from a clean clone of 962cbaa, ended with status 0::

    handoff-diff: pins 0 added, 0 removed, 0 moved; outline 0 changed; obstructions 0 shapes changed;
      arcs moved ss 1627, ff 1591; arcs added/removed ss 0/0, ff 0/0; capacitance ss 502, ff 504;
      sdc lines func -1660 +1660, shift -1660 +1660
    handoff-diff: floorplan unchanged, timing changed, re-time the chip

``make handoff-diff-fails`` moved ``reg_req`` by 0.288 um in a copy of the
views, and the comparison stopped on it with status 1. The run record
"Release 1.1: first-envelope ECO" sets the two releases side by side. With an
ideal clock edge at the pins and no driver, the timing models' worst hold
from an input is +18.7 ps at SS (``ds_in_``) and +7.6 ps at FF
(``ing_data``).

Bench at three widths
---------------------

``make test-cases`` and ``tests/run_stripes.sh`` at 128, 256 and 512 bits,
which is what ``make test`` runs, passed on commit d683e7e in a clean clone:
the model's self-test and case files, and all twelve runs at each width, 36
of 36, with the link-entry check bound into the link manager. The
``random`` run with seeds 7, 28, 53 and 52 passed on the same binaries at
every width. The ``envelopes`` run now reaches both edges of the margin
check at every width:

=====  ==============================  =============================  ==============
bits   cut at the margin, ENV_MARGIN   cut at the margin, whole run   cut at 65528
       0 / 8                                                          bytes
=====  ==============================  =============================  ==============
128    32 / 33                         130                            1
256    32 / 33                         127                            1
512    31 / 33                         126                            1
=====  ==============================  =============================  ==============

Each check was seen to fail once on a bad input in a throw-away copy, at 256
bits. A channel that used ``ENV_MARGIN`` alone instead of the larger of it
and F failed the lower bound (``pcs1 envelope of 152 bytes ends inside a
frame with 0 words of the burst left and 0 idles in the burst before it,
less than M = 15 (ENV_MARGIN 0)``), and overran bursts as well. A bench
whose length bound was 65520 failed on the first header (``pcs0 header
0006fff80000605b has payload length 65528, above 65520``), and an RTL that
cut at 65520 bytes failed the upper bound and the expected header
(``envelope case: channel 0 header 5 payload length is 0xfff0, expected
0xfff8``). A copy of the RTL with mutant 2 failed 10 of the 12 runs at 256
bits on the link-entry check (``link macro read of cell 0x129 for channel 0
scan, but its entry is not written since the cell was handed out``).

What this run did not do
------------------------

The overflow of 42 tracks at global route is the flow's own figure, which no
check of this run judges; detailed routing cleared it. The bench at 128 and
512 bits and the link-entry check are not part of ``make signoff``, so they
ran separately on the same code (above). CI was run on the release commit
separately, from another clean clone with an empty home folder: ``ci-layout: 14 passed, 0 failed`` and ``ci-function: passed`` (bench 15 of 15, coverage, mutants) in 40 minutes 37 seconds, beside this run.
