Seventh full sign-off run
=========================

Commit e323e03: the layout scripts of the sixth run and the grant executor's
second fix, in which a first envelope reserved late takes the margin, with
the reference model, the ``envelopes`` case and the bench following the same
rule and the ``random`` run of seed 52 in the bench (twelve runs). In a clean
clone with the lock beside it, ``make signoff SIGNOFF_ARGS=--record`` with 8
threads synthesized the RTL, ran the flow through the ECO and the filled GDS,
ran the sign-off command and then every own check with its fail case, 86
minutes in all. ``signoff/pending`` was empty.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        36 of 36 items passed, 890 s
   PASS  bench        15 of 15 items passed, 1868 s
   PASS  coverage     3 of 3 items passed, 2479 s
   PASS  gatesim      24 of 24 items passed, 2690 s
   PASS  drc          3 of 3 items passed, 2795 s
   PASS  routing      6 of 6 items passed, 2926 s
   PASS  mutants      2 of 2 items passed, 2980 s
   PASS  ir           2 of 2 items passed, 3206 s
   PASS  clocks       10 of 10 items passed, 3354 s
   SIGNOFF PASS calypso: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff: 21 passed, 0 failed

Slack from the sign-off report, worst of each mode and corner:

=======  ===========  ===========  ==========  ==========
mode     setup SS     setup FF     hold SS     hold FF
=======  ===========  ===========  ==========  ==========
func     +25.6 ps     +162.6 ps    +39.9 ps    +17.8 ps
shift    +3,105.4 ps  +3,295.2 ps  +39.9 ps    +17.8 ps
=======  ===========  ===========  ==========  ==========

TNS is 0 in every mode at every corner. This time the ECO found one hold
violation on its own extraction (-0.1 ps at FF) and mended it, with 402 hold
buffers and 143 cells resized to bring that end and those under 10 ps up
(``build/flow/eco_timing.txt``: hold at FF -0.1 ps before, +18.0 ps after).

=============================  ==================  ==================
figure                         sixth (2d15df9)     seventh (e323e03)
=============================  ==================  ==================
cells at synthesis, no macros  74,642              76,253
global-route overflow          96 tracks           97 tracks
router markers                 0                   0
DRC deck, judged violations    0                   0
static IR drop, VSS            2.74% (19.2 mV)     2.74% (19.1 mV)
static IR drop, VDD            2.17%               2.17% (15.2 mV)
power                          201.2 mW            201.6 mW
port registers from the mean   9.2 ps              10.2 ps
clock slew at SS, any pin      52.4 ps             58.5 ps
clock tree cells               622                 785
SLVT share of logic cells      8.92%               10.00%
mutants caught                 27 of 30, 20 of 20  27 of 30, 20 of 20
coverage, lines and branches   98.8%, 98.6%        98.8%, 98.6%
bench runs                     11                  12
workload, Gb/s                 51.25, 25.74,       52.20, 25.74,
                               25.74               25.74
=============================  ==================  ==================

Synthesis gives 1,611 more cells for 8 more registers, which is the spread
that small changes give this script. The clock tree came out with 163 more
cells and a worst slew 6 ps higher, at a leaf buffer's input, still under
the 60 ps limit. The DRC deck left 130,383 markers in the 14 rules that stock
blocks break, which are not judged.

Own checks on the same layout: floorplan, extracted slack, equivalence of the
final netlist with the RTL, scan shift (12 chains of 1,652 and 1,653 flops),
four-state reset, fixed latencies (farthest stripe read, group 0, every hop at
least +39.1 ps of setup at SS and +20.2 ps of hold at FF; any group +19.5 and
+20.2 ps; pass-through +29.5 and +25.9 ps), bus plan (19 stations and 7
buses, write bus longest wire between repeaters 169.0 um against 220 um),
SLVT share, clock slew at every pin of the tree (785 tree cells and 19,865
clock pins, worst 58.5 ps at SS and 40.4 ps at FF in both modes), the mutant
proofs. Each fail case failed as it must.

Not run here: ``--release``.
