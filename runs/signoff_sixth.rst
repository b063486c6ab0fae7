Sixth full sign-off run
=======================

Commit 2d15df9: the layout scripts of the fifth run (macro rows 8.64 um
apart with the gap kept free of cells, tree cells at most 60 um apart) and the
grant executor's fix, with the ``random`` run of seed 7 in the bench. In a
clean clone with the lock beside it, ``make signoff SIGNOFF_ARGS=--record``
with 8 threads synthesized the RTL, ran the flow through the ECO and the
filled GDS, ran the sign-off command and then every own check with its fail
case, 89 minutes in all. ``signoff/pending`` was empty.

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  equiv        6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  slack        36 of 36 items passed
   PASS  bench        14 of 14 items passed
   PASS  coverage     3 of 3 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  ir           2 of 2 items passed
   PASS  clocks       10 of 10 items passed
   SIGNOFF PASS calypso: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff: 21 passed, 0 failed

Slack from the sign-off report, worst of each mode and corner:

=======  ===========  ===========  ==========  ==========
mode     setup SS     setup FF     hold SS     hold FF
=======  ===========  ===========  ==========  ==========
func     +18.8 ps     +156.2 ps    +41.9 ps    +17.3 ps
shift    +3,101.9 ps  +3,296.8 ps  +41.9 ps    +17.3 ps
=======  ===========  ===========  ==========  ==========

TNS is 0 in every mode at every corner. The ECO found no violation on its own
extraction (worst hold at FF +8.0 ps) and added 415 hold buffers to bring the
ends under 10 ps up to it.

=============================  ==================  ==================
figure                         fifth (d581864)     sixth (2d15df9)
=============================  ==================  ==================
global-route overflow          72 tracks           96 tracks
router markers                 0                   0
static IR drop, VSS            2.74% (19.2 mV)     2.74% (19.2 mV)
power                          200.6 mW            201.2 mW
port registers from the mean   8.7 ps              9.2 ps
clock slew at SS, any pin      55.2 ps             52.4 ps
clock tree cells               775                 622
SLVT share of logic cells      7.96%               8.92%
mutants caught                 27 of 30, 20 of 20  27 of 30, 20 of 20
coverage, lines and branches   98.8%, 98.6%        98.8%, 98.6%
bench runs                     10                  11
=============================  ==================  ==================

The overflow moved from 72 to 96 tracks with the small change to the
netlist, in the same places (run record "Global-route overflow").

Own checks on the same layout: floorplan, extracted slack, equivalence of the
final netlist with the RTL, scan shift, four-state reset, fixed latencies
(farthest stripe read, group 0, every hop at least +56.6 ps of setup at SS
and +24.9 ps of hold at FF; any group +30.7 and +22.3 ps; pass-through +28.0
and +26.8 ps), bus plan (19 stations and 7 buses, write bus longest wire
between repeaters 169.4 um against 220 um), SLVT share, clock slew at every
pin of the tree, the mutant proofs. Each fail case failed as it must.
``make handoff`` and ``make handoff-fails`` then ran in the same clone.

Not run here: ``--release``.
