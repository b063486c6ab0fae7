Fifth full sign-off run
=======================

Commit d581864: the RTL and constraints of the release, with the floorplan
and clock tree of the third round against global-route overflow (macro rows
8.64 um apart with the gap kept free of cells, tree cells at most 60 um
apart). ``make signoff`` with 8 threads in a work tree whose build folder
held the stages of an earlier run of the same scripts, so the flow ran again
from the clock tree, then the sign-off command and every own check with its
fail case, 103 minutes in all. ``signoff/pending`` was empty. The work tree
had no lock folder beside it, so the lock check was not applicable here (CI
compares it).

.. code-block:: text

   PASS  placement    4 of 4 items passed
   PASS  equiv        6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  bench        13 of 13 items passed
   PASS  coverage     3 of 3 items passed
   PASS  gatesim      20 of 20 items passed
   PASS  drc          3 of 3 items passed
           note: 126470 markers lie in 15 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed
   PASS  ir           2 of 2 items passed
   PASS  clocks       10 of 10 items passed
   PASS  sdc          20 of 20 items passed
   SIGNOFF PASS calypso: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   signoff: 21 passed, 0 failed

Slack from the sign-off report, worst of each mode and corner:

=======  ===========  ===========  ==========  ==========
mode     setup SS     setup FF     hold SS     hold FF
=======  ===========  ===========  ==========  ==========
func     +18.9 ps     +156.9 ps    +41.3 ps    +17.1 ps
shift    +3,103.4 ps  +3,299.1 ps  +41.3 ps    +17.1 ps
=======  ===========  ===========  ==========  ==========

TNS is 0 in every mode at every corner. Against the release run, setup at SS
is 2.5 ps lower and hold at FF 0.7 ps higher. The ECO found one hold end at
FF 2.5 ps short on its own extraction and added 321 hold buffers with 10 ps
in hand, which cost 8 ps of setup at SS in the flow's report.

=============================  ==================  ==================
figure                         release (962cbaa)   this run
=============================  ==================  ==================
global-route overflow          158 tracks          72 tracks
router markers                 0                   0
static IR drop, VSS            2.73% (19.1 mV)     2.74% (19.2 mV)
power                          199.0 mW            200.6 mW
port registers from the mean   11.7 ps             8.7 ps
clock slew at SS, any pin      52.6 ps             55.2 ps
clock tree cells               1,254               775
SLVT share of logic cells      7.82%               7.96%
mutants caught                 27 of 30, 19 of 20  27 of 30, 20 of 20
coverage, lines and branches   98.8%, 98.6%        98.8%, 98.6%
=============================  ==================  ==================

Own checks on the same layout: floorplan (rows 8.64 um apart), extracted
slack, equivalence of the final netlist with the RTL, scan shift, four-state
reset, fixed latencies (farthest stripe read, group 0, every hop at least
+40.0 ps of setup at SS and +23.3 ps of hold at FF; any group +38.8 and
+21.0 ps; pass-through +23.0 and +29.6 ps), bus plan (19 stations and 7
buses, write bus longest wire between repeaters 184.6 um against 220 um),
SLVT share, clock slew at every pin of the tree, the mutant proofs. Each fail
case failed as it must.

Not run here: the hand-off views, and ``--release``.
