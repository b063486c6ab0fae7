Release 1.1: first-envelope ECO
===============================

Release 1.0 (commit 962cbaa) sizes a burst's first envelope wrongly in two
cases, which the ``random`` run found after the release with seeds that its
bench did not run. Release 1.1 (commit e9e25cf) carries the RTL that mends
them. The layout of 1.1 is built again from that RTL with the flow of the
release commit, so it is not a patch on 1.0's database, no cell of 1.0 is
kept, and the sign-off command's ``frozen`` check has nothing to judge.

Fault and cause
---------------

Both faults are in the grant executor (``rtl/grant_exec.sv``), in the room
that a first envelope is sized against. The run record "First envelope sized
from the previous burst" traces them cycle by cycle.

1. The head grant's room (length less ``SYNC_WORDS``) was registered from the
   head in every cycle, so it followed a new head one cycle late. A head
   loaded already inside its fetch lead asks for its first envelope in the
   next cycle, and got the room of the burst that had just ended. The
   envelope then stopped short of its burst with idles after it (seeds 7 and
   28) or did not fit and overran it (seed 53).
2. A first envelope whose queue was empty at the fetch lead could be reserved
   a few cycles before its burst. It took no margin and was sized to fill the
   burst, but its fetch outlasted the sync words, so one idle went out before
   the header and the burst ended one word inside the envelope (seed 52 at
   128 bits).

Change
------

Commit 2d15df9 loads the head's room from the slot behind it in the cycle in
which the head is loaded. Commit b32f101 gives a first envelope the margin
unless its reservation is accepted before the burst and within 5 cycles of
the fetch lead (or of the start of its fetch, for the grant behind the head),
with a 3-bit count that the first response clears. "Calypso-MCRS interface",
section "Envelopes", states the rule, and "Calypso-MCRS plan", section
"Envelope margin", derives the 5 cycles. The change is 39 lines added and 5
removed in that one file. Synthesis gives 76,253 cells without macros where
1.0 gave 74,837, and 19,825 registers where it gave 19,817 (the count and a
flag for each channel).

Test
----

The bench of commit d683e7e, whose code the release carries, was built by
Verilator at each width once with the RTL of commit 962cbaa in place of its
own and once as it stands (``tests/run_stripes.sh`` and the four seeds on its
binaries). With the RTL of 1.0 the ``random`` run fails with every seed at
128 bits and with seeds 7, 28 and 53 at 256 and 512. With the RTL of the
release it passes all of them.

=====  ====  ====================  =====================
seed   bits  RTL of 962cbaa        RTL of d683e7e
=====  ====  ====================  =====================
7      128   fails, cycle 67921    passes
7      256   fails, cycle 67921    passes
7      512   fails, cycle 67921    passes
28     128   fails, cycle 25444    passes
28     256   fails, cycle 25444    passes
28     512   fails, cycle 25444    passes
53     128   fails, cycle 12559    passes
53     256   fails, cycle 12559    passes
53     512   fails, cycle 12559    passes
52     128   fails, cycle 3167     passes
52     256   passes                passes
52     512   passes                passes
=====  ====  ====================  =====================

The first failing line of each seed is the same at every width where it
fails:

.. code-block:: text

   seed 7:  ERROR cycle 67921: pcs0 envelope of 1304 bytes ends inside a frame with 484 words of the burst left, more than M = 16 (ENV_MARGIN 16)
   seed 28: ERROR cycle 25444: pcs0 envelope of 1464 bytes ends inside a frame with 0 words of the burst left and 0 idles in the burst before it, less than M = 16 (ENV_MARGIN 16)
   seed 53: ERROR cycle 12559: pcs0 envelope 1 of the burst (376 words, 2048 bytes) needs 257 words, 121 are left; 243 idles before it, the burst began 34 cycles after the last one
   seed 52: ERROR cycle 3167: pcs0 envelope 1 of the burst (192 words, 1504 bytes) needs 189 words, 188 are left; 1 idles before it, the burst began 30 cycles after the last one

Seed 28 fails earlier than with the bench of 1.0 (cycle 29789, an envelope
that ended 303 words before its burst), on the lower bound of the margin
check that the bench has had since: a later envelope of the burst ended
exactly at the burst's end instead of leaving the margin. The failure was not
traced further, and the release's RTL passes the seed at every width.
Seeds 7 and 52 are runs of the bench, so the fault stays caught at every
width that ``make test`` builds.

Layout of 1.0 and 1.1
---------------------

Both columns come from the release runs, each a clean clone of its commit
with ``make signoff SIGNOFF_ARGS=--release`` at 8 threads ("Release 1.0 run"
and "Release 1.1 run"). Slack is the sign-off command's, with extracted
parasitics.

=====================================  ======================  ======================
figure                                 release 1.0 (962cbaa)   release 1.1 (e9e25cf)
=====================================  ======================  ======================
cells at synthesis, without macros     74,837                  76,253
registers                              19,817                  19,825
logic cells after routing              95,132                  96,518
``func`` setup, SS / FF                +21.4 / +161.6 ps       +8.3 / +155.9 ps
``func`` hold, SS / FF                 +40.7 / +16.4 ps        +40.1 / +17.4 ps
``shift`` setup, SS / FF               +3,135.5 / +3,308.5 ps  +3,117.9 / +3,292.0 ps
``shift`` hold, SS / FF                +40.7 / +16.4 ps        +40.1 / +17.4 ps
global-route overflow                  158 tracks              42 tracks
router markers                         0                       0
DRC deck, judged violations            0                       0
static IR drop, VDD                    2.17% (15.2 mV)         2.17% (15.2 mV)
static IR drop, VSS                    2.73% (19.1 mV)         2.74% (19.2 mV)
power                                  199.0 mW                201.7 mW
SLVT share of logic cells              7.82% of 95,132         9.61% of 96,518
clock slew, any tree pin, SS / FF      52.6 / 39.0 ps          55.6 / 37.4 ps
clock tree cells                       1,254                   800
port registers from the mean           11.7 ps                 11.7 ps
stripe read from group 0, worst hop    +67.0 ps setup (SS),    +49.3 ps setup (SS),
                                       +24.1 ps hold (FF)      +23.5 ps hold (FF)
pass-through, worst hop                +36.5 ps setup (SS),    +48.0 ps setup (SS),
                                       +27.7 ps hold (FF)      +24.7 ps hold (FF)
bus plan, worst row                    write bus, 165.2 um     write bus, 167.4 um
                                       of 220 um               of 220 um
=====================================  ======================  ======================

The setup slack at SS fell from +21.4 to +8.3 ps. The worst path of 1.1 runs
from the port ``scan_in[10]`` (390 ps outside the block) into the scan input
of a register-file flop, through two buffers that the hold repair at FF put
there, and the next from ``reg_wdata[8]`` at +17.7 ps. The worst path of 1.0
was inside channel 0's grant executor. No target moved: the farthest stripe read keeps more than
+49 ps on every hop, and the overflow fell from 158 to 42 tracks. The slack
and the overflow both move by tens of ps and tracks with small changes of
the placement (run record "Global-route overflow"), so neither is taken as
the result of one change.

Layout changes that are not the RTL's
-------------------------------------

=========  ===================================================  =================================================
commit     change                                               reason
=========  ===================================================  =================================================
4800a1a    the two macro rows stand 8.64 um apart instead of    the macro band had no east-west tracks on M2 and
           2.16 um, the south band gives up the height          M4, and the overflow at global route sat on M6
                                                                over the middle groups
11bdabc    no cells in the gap between the rows outside the     cells placed there took the gap's tracks for
           pin channels (soft blockages)                        their own pins (first global route 112 to 64
                                                                tracks)
631638a    clock tree cells at most 60 um apart                 a 183 um trunk from one BUFx12f reached 62 ps
                                                                at the slow corner, above the 60 ps clock-path
                                                                limit
d581864    plan, floorplan check and bus-station windows at     the stations of the south band moved with it
           the new gap
e0987fd    west pins of the grants, local time, register port   the west neighbor abuts them; without this the
           and ``rst_n`` at the places of 1.0                   wider gap moved 227 of them by up to 6.5 um
=========  ===================================================  =================================================

Hand-off against 1.0
--------------------

``make handoff-diff`` compared the views of the release run with those of
release 1.0, rebuilt from a clean clone of commit 962cbaa (``make final`` and
``make handoff`` at 8 threads). That rebuild gave the same final DEF and the
same views, byte for byte, as the release 1.0 run, except the GDS, which
differs only in the date fields of its library and structure records. The
comparison ended with status 0::

    handoff-diff: pins 0 added, 0 removed, 0 moved; outline 0 changed; obstructions 0 shapes changed;
      arcs moved ss 1627, ff 1591; arcs added/removed ss 0/0, ff 0/0; capacitance ss 502, ff 504;
      sdc lines func -1660 +1660, shift -1660 +1660
    handoff-diff: floorplan unchanged, timing changed, re-time the chip

==================================  ==========================================
view                                difference from 1.0
==================================  ==========================================
LEF (pins, outline,                 none, the file is the same byte for byte
obstructions, supply straps)
pin order (``calypso_pins.csv``)    none, the same byte for byte
port budgets                        none, the same byte for byte
timing models                       1,627 of 1,630 arcs at SS and 1,591 at
                                    FF moved by more than 1 ps somewhere in
                                    their tables; largest: setup +141.1 ps
                                    (``ds_in_align[8]``, SS), hold -127.2 ps
                                    (``ds_in_align[8]``, SS), clock to output
                                    +169.4 ps (``ds_out_lane1[50]``, SS), output
                                    transition -393.4 ps (``scan_out[9]``, SS);
                                    the clock tree paths by 6 to 12 ps; 502
                                    and 504 pins' capacitance by more than 0.3 fF
constraints                         1,660 lines in each mode, the port delays,
                                    differ only in ``-reference_pin``, the
                                    register nearest the tree's mean arrival
                                    (``links.cache_cells[120]`` instead of
                                    ``buffer.arbiter.command_row[15]``)
netlist, SPEF, GDS                  new, since the layout was built again
==================================  ==========================================

The largest arc changes fall at the far corners of the models' tables, at
input slews near 320 ps and loads of 46 to 92 fF, where the two layouts'
output wires differ most (``ds_out_lane0[39]`` reads 2.0 fF of pin
capacitance in 1.1 and 22.8 fF in 1.0). The budgets assume a BUFx2 driver and
5 fF, near the other corner of the tables, where the comparison gives no
figure of its own.

``make handoff-diff-fails`` moved ``reg_req`` by 0.288 um in a copy of the
views, and the comparison stopped on it with status 1::

      moved   reg_req  M4 (0.100, 25.116) -> M4 (0.100, 25.404)
      moved   reg_req  west M4 (0.100, 25.116) -> west M4 (0.100, 25.404)
    handoff-diff: pins 0 added, 0 removed, 1 moved; outline 0 changed; obstructions 0 shapes changed; ...
    handoff-diff: FLOORPLAN CHANGED, the chip's floorplan or routing must be redone

Not done
--------

- The change was not made as a patch on 1.0's routed database. The whole
  layout was built again, so every cell may have moved, and the chip takes a
  new GDS, netlist and timing models even though no pin moved.
- The four seeds were run on the RTL only, not on 1.0's netlist.
- The comparison reports each arc's largest change over its table, not its
  change at the driver and load that the budgets assume.
- Global routing still ends with overflow (42 tracks), and the bus
  repeaters are still placed by timing repair, as in 1.0.
