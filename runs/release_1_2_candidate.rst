Release 1.2 candidate run
=========================

The candidate for release 1.2 is the layout of commit f73e211, which no
later commit changes. That commit was cloned into an empty folder with the
lock beside it and an empty build folder, and in it, with an empty HOME and a
bare PATH:

- ``make signoff THREADS=8 SIGNOFF_ARGS="--release --record -j 10"``. The
  flow rebuilt the layout from the RTL in about 12 minutes. The sign-off
  command refused the two flags together (``SIGNOFF ERROR: CI and releases
  compare figures with the record; write it in a run of your own``), and the
  project's own checks ran on: 22 passed, 3 failed (the command, and
  ``mutant-proofs-fails`` and ``mutant-proofs-open``, whose searches on
  ingress found no answer in 900 s; commit 8fa0a79 gives the seen-to-fail
  case to the link manager and moves the ingress searches out).
- ``signoff run signoff/calypso.toml --record -j 10``. The first attempt was
  ended by the kernel for want of memory after 51 minutes, while a CI dry run
  and the gate-level runs shared the machine. The second started at 16:51 and
  had not ended when this record was written, an hour later: Verilator's
  builds of the bench at the default C++ level had taken over 55 minutes and
  still ran. The lines below are what it had printed.
- ``make handoff``, ``make handoff-fails``, ``make handoff-diff`` and ``make
  handoff-diff-fails`` against the views of release 1.1, rebuilt from its
  commit e9e25cf at 8 threads.

The final DEF (sha256 3da8e4e1...) and netlist (75a84bf0...) are those of the
layout built in a worktree at 8 threads and of the CI dry run of commit
8fa0a79, byte for byte.

Flow
----

.. code-block:: text

   stage  setup slow  hold slow   setup fast   hold fast      area um2  overflow  markers
   place  17.1 / 0.0  18.7 / 0.0  139.6 / 0.0  -6.8 / -305.6  39424     -         -
   cts    12.0 / 0.0  38.3 / 0.0  130.6 / 0.0  20.0 / 0.0     40064     -         -
   grt    0.8 / 0.0   33.9 / 0.0  144.8 / 0.0  19.1 / 0.0     40176     163       -
   route  -           -           -            -              -         -         0
   final  5.7 / 0.0   42.7 / 0.0  130.4 / 0.0  15.9 / 0.0     40203     -         -

The timing ECO found no violation on its own extraction and brought the
hold ends within 10 ps up (348 cells added, 81 resized or moved, 836 nets
routed again): hold at FF +8.5 ps before and +18.7 ps after. The worst setup
path at SS, in the flow and in sign-off, runs from ``in_length[3]`` of
channel 0's grant port into the product of the grant's length and
``GRANT_SCALE``, a path that the mends did not change. Synthesis gives
81,777 cells, 20,642 of them registers (75,637 and 19,825 for the layout of
commit 3706c2b).

Sign-off
--------

.. code-block:: text

   signoff run signoff/calypso.toml --record -j 10
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 68 s
   PASS  placement    4 of 4 items passed, 75 s
   PASS  structure    7 of 7 items passed, 80 s
   PASS  grid         7 of 7 items passed, 130 s
   PASS  design       14 of 14 items passed, 191 s
   PASS  crossings    2 of 2 items passed, 203 s
   PASS  lvs          7 of 7 items passed, 492 s
   PASS  equiv        6 of 6 items passed, 674 s
   PASS  parasitics   3 of 3 items passed, 908 s
   PASS  electrical   13 of 13 items passed, 909 s
   PASS  slack        36 of 36 items passed, 920 s
   PASS  corners      11 of 11 items passed, 926 s

From the slack check's reports:

=======  ===========  ===========  ==========  ==========
mode     setup SS     setup FF     hold SS     hold FF
=======  ===========  ===========  ==========  ==========
func     +8.2 ps      +150.4 ps    +40.4 ps    +17.5 ps
shift    +3,094.9 ps  +3,297.3 ps  +40.4 ps    +17.5 ps
=======  ===========  ===========  ==========  ==========

The bench, mutants, coverage, gate-level simulation, DRC, IR drop, power,
routing, clocks, RTL and record checks had not ended, so the command gave no
verdict, and ``runs/signoff.csv`` still holds the figures of the layout of
commit 3706c2b. A CI dry run of commit 8fa0a79 in a clean clone passed
``ci-layout`` (16 passed, 0 failed, its final DEF the same file) and was
stopped during ``ci-function`` to leave the machine to the record run.

Own checks
----------

All in the clean clone, on the same layout:

=========================  ===================================================
check                      result
=========================  ===================================================
``check-floorplan``        0 failed; starting utilization 61.96% at RTL
                           freeze, the present netlist fills 63.26% of the
                           core; chains of 1,724 and 1,725
``check-slack``            setup +5.7 ps SS, +130.4 ps FF; hold +42.7 ps
                           SS, +15.9 ps FF (scan_en free)
``equivalence``            final netlist equal to the RTL with scan_en at 0
``check-scan``             12 of 12 chains, 20,690 flops shifted
``check-reset-x``          no control output unknown in 1,100 cycles
``latency``                farthest group 0: every hop +48.2 ps setup SS,
                           +23.5 ps hold FF; any group +23.5 / +21.8 ps;
                           pass-through +25.3 / +25.1 ps
``check-busplan``          19 stations and 7 buses within tolerance, write
                           bus 178.5 um between repeaters of 220
``vt-share``               SLVT 8.83% of 103,288 logic cells
``check-clock-slew``       worst 55.7 ps SS, 40.6 ps FF, 1,487 tree cells,
                           20,730 clock pins, both modes
``check-spares``           612 spares and 87 ties in 15 clusters, 0.100 mW
``check-dont-use``         none of 103,328 cells of a barred master
``mutant-proofs``          mutants 7 and 30 equal at their units' ports
``handoff``                0 failed; handoff-diff against 1.1: no pin moved
=========================  ===================================================

Each check's seen-to-fail case failed as it must. ``mutant-proofs-fails``
and ``mutant-proofs-open`` of commit 8fa0a79 passed in a worktree on the same
RTL (1 s and 9 s), not in the clone.

Not run
-------

The end of the record run, and the run with the release bars in a clean
clone of the commit that holds its record. The gate-level runs from start seeds 13 to 22. The ingress
searches of ``make mutant-proofs-ingress`` to their end.
