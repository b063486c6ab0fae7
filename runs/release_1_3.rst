Release 1.3 run
===============

Release 1.3 is commit 7967ba7. Its RTL, constraints and flow are those of
commit 34c9e85, the merge of the mends ("Mends of the RTL for release 1.3").
Commit 456caf2 adds the figures of the sign-off run that recorded them, and
the commits between change documents, the proofs of the surviving mutants,
a directed run of ``make test`` and the pictures, and no flow input. 7967ba7
mends the harness of one proof (below). The final DEF
is the same file (SHA-256 96b21fd1...) in every build of it: the merge's
worktree, the clone of the runs below and a second clone for the hand-off,
all at 8 threads.

All runs below were made in a clone of 34c9e85 with the lock beside it, an
empty HOME and a bare PATH, brought to 456caf2 by ``git pull`` for the run
with the release bars. Its build folder was kept, so ``make signoff`` found
every stage's inputs unchanged and rebuilt nothing.

Layout
------

``make final THREADS=8`` from synthesis, 13 minutes:

.. code-block:: text

   stage  setup slow    hold slow   setup fast   hold fast      area um2  overflow  markers
   place  13.2 / 0.0    13.4 / 0.0  138.3 / 0.0  -5.9 / -199.5  39607     -         -
   cts    11.6 / 0.0    33.4 / 0.0  125.4 / 0.0  19.7 / 0.0     40163     -         -
   grt    -7.5 / -12.4  40.7 / 0.0  151.2 / 0.0  20.0 / 0.0     40368     140       -
   route  -             -           -            -              -         -         0
   final  3.7 / 0.0     30.3 / 0.0  158.8 / 0.0  17.5 / 0.0     40391     -         -

The global-route estimate missed setup by 7.5 ps, which the routed and
extracted design does not show. A trial layout of the merge before the
margin-floor branch joined it (commit b30e476) gave +5.5 ps setup and
+18.5 ps hold at the end, with 96 tracks of overflow. Synthesis gives 83,334
cells with macros, 20,740 of them registers (81,777 and 20,642 for release
1.2).

Record
------

``signoff run signoff/calypso.toml --record -j 12`` on 34c9e85, 66 minutes:

.. code-block:: text

   PASS  placement    4 of 4 items passed, 69 s
   PASS  lvs          7 of 7 items passed, 615 s
   PASS  equiv        6 of 6 items passed, 1081 s
   PASS  slack        36 of 36 items passed, 1453 s
   PASS  bench        15 of 15 items passed, 2140 s
   PASS  coverage     3 of 3 items passed, 2756 s
   PASS  rtl          7 of 7 items passed, 2867 s
   PASS  gatesim      24 of 24 items passed, 3160 s
   PASS  drc          3 of 3 items passed, 3314 s
   PASS  clocks       10 of 10 items passed, 3319 s
   PASS  mutants      2 of 2 items passed, 3531 s
   PASS  ir           2 of 2 items passed, 3964 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS calypso: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures went into ``runs/signoff.csv`` as commit 456caf2.

Mutants
-------

The draw of this RTL has 30 mutants in all and 20 in control logic. 26 and
17 are caught (bars 85% and 70%). A run of ``signoff run --only mutants`` on
the merge, before the record, gave the same list.

========  ==================================================  ==============================
mutant    change                                              why it survives
========  ==================================================  ==============================
2         the link manager reads a macro for a cell that      caught by the link-entry check
          its tail registers serve                            of ``make test`` only
7         the arbiter flags a group when no write of it       seen only where both channels
          waits, and not when one does                        read one group while its
                                                              writes wait, where the RTL
                                                              itself falls short
8         channel 0's grant table loads its accepted event    proved equal at the unit's
          during reset (mutant 7 of the earlier draws)        ports, ``make mutant-proofs``
9         channel 1's walk may follow on with its 4 cell      needs an entry that returns
          records full                                        with the records full, which
                                                              no reachable state gives
102, 103  ingress's group turn, a bit of the executor's       survivors of the release 1.2
104       word count, the laser kept after a chained start    draw (control)
========  ==================================================  ==============================

A case written for mutants 7 and 9 (``one_group_both_channels``) failed on
the mended RTL itself and stays in ``make test`` as a listed miss. For
mutant 9, a run of 150 frames of 8 to 10 bytes on channel 1 at 3 ready
cycles in 7 passed with the mutation applied, so it was not kept. The
project's proof of mutant 30 was dropped, because the follow-on reads make a
macro enable that is always on visible at the link manager's ports.

Sign-off
--------

``make signoff THREADS=8 SIGNOFF_ARGS="--release -j 12"`` on 456caf2, 90
minutes with the own checks. ``make final`` rebuilt nothing.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1323 s
   PASS  bench        15 of 15 items passed, 2590 s
   PASS  gatesim      24 of 24 items passed, 3451 s
   PASS  mutants      2 of 2 items passed, 3960 s
   PASS  ir           2 of 2 items passed, 4150 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS calypso: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

=======  ===========  ===========  ==========  ==========
mode     setup SS     setup FF     hold SS     hold FF
=======  ===========  ===========  ==========  ==========
func     +12.4 ps     +154.8 ps    +35.3 ps    +16.8 ps
shift    +3,118.8 ps  +3,291.9 ps  +35.3 ps    +16.8 ps
=======  ===========  ===========  ==========  ==========

=====================================  ==========================================
figure                                 release 1.3 (release 1.2)
=====================================  ==========================================
synthesized cells, registers           83,294 and 20,740 without macros
                                       (81,737 and 20,642)
placed logic cells, cell area          103,556, 15,809 um2 (103,288, 15,621 um2)
port-register skew                     11.2 ps, limit 35.5 (12.4)
static IR drop                         VDD 2.18% (15.3 mV), VSS 2.76% (19.3 mV)
                                       at 205.7 mW (2.18%, 2.76% at 205.6 mW)
coverage                               99.2% of lines, 98.7% of branches
                                       (99.2%, 98.9%)
mutants                                26 of 30, 17 of 20 in control logic
                                       (27 of 30, 18 of 20)
DRC deck                               0 judged violations; 133,366 markers in
                                       15 rule classes that stock blocks break
workload at 256 bits                   52.123, 25.74, 25.74 Gb/s
                                       (52.203, 25.74, 25.74)
=====================================  ==========================================

Every figure of the release run equals the record run's but the run times.

Own checks
----------

=========================  ===================================================
check                      result
=========================  ===================================================
``check-floorplan``        0 failed; starting utilization 61.96% at RTL
                           freeze, every register a scan flop (20,788)
``check-scan``             12 of 12 chains, 20,788 flops shifted, lengths
                           1,732 to 1,733
``check-reset-x``          no control output unknown in 1,100 cycles
``latency``                farthest group 0: every hop +45.9 ps setup SS,
                           +25.5 ps hold FF; any group +45.9 / +20.6 ps;
                           pass-through +36.8 / +23.9 ps
``check-busplan``          19 stations and 7 buses within tolerance, write
                           bus 175.9 um between repeaters of 220
``vt-share``               SLVT 11.39% of 103,556 logic cells
``check-clock-slew``       worst 56.3 ps SS, 40.9 ps FF, 681 tree cells,
                           20,828 clock pins, both modes
``check-spares``           612 spares and 87 ties, 0.101 mW at SS
``check-dont-use``         none of 103,596 cells of a barred master
``mutant-proofs``          failed on 456caf2, passed on 7967ba7 (below)
=========================  ===================================================

The own checks ended with ``signoff: 24 passed, 1 failed ( mutant-proofs )``,
and every seen-to-fail case failed as it must. The proof of mutant 8 (the
change of mutant 7 of earlier draws) held, but the proof that the cell fetch
takes link responses only with their valid could not elaborate its harness
("cannot read fetch_responses"): the harness connects the fetch by name and
lacked the ``write_waiting`` input that the slot yield added. Commit 7967ba7
declares it, and ``make mutant-proofs`` then passed in the same clone with
the same empty HOME and bare PATH:

.. code-block:: text

   mutant_proof: equal at the ports of grant_events up to depth 16, 206 s
   mutant_proof: induction over 8 steps holds, so the sides are equal without bound, 65 s
   mutant_proof: equal at the ports of fetch_responses up to depth 12, 14 s
   mutant_proof: induction over 1 steps holds, so the sides are equal without bound, 1 s

Hand-off
--------

In a second clean clone of 34c9e85, ``make final THREADS=8`` gave the same
final DEF (96b21fd1...), and then ``make handoff`` passed (hand-off check 0
failed), ``make handoff-fails`` and ``make handoff-diff-fails`` failed as
they must, and ``make handoff-diff`` against the views of release 1.2 (built
in the release 1.2 run's clone) reported::

   handoff-diff: pins 0 added, 0 removed, 0 moved; outline 0 changed; obstructions 0 shapes changed;
   arcs moved ss 1630, ff 1628; arcs added/removed ss 0/0, ff 0/0; capacitance ss 536, ff 536;
   sdc lines func -1660 +1660, shift -1660 +1660

The SDC lines differ only in the register named by ``-reference_pin``.

Bench at three widths
---------------------

``tests/run_stripes.sh`` on the merged RTL: 47 of 47 runs at 128, 256 and
512 bits, and at 256 bits with the later directed run, 47 of 48
(``one_group_both_channels`` fails, a listed miss). The ``random`` run with
seeds 6001 to 6040 at 256 bits and 6001 to 6020 at 128 and 512 passed, run
from the built benches directly. ``tests/regression.sh`` itself refused to
start at 256 bits, because it first runs every run of a freshly built bench
and stops on the listed miss.

Not run
-------

The project's gate-level runs from extra start states (``make gate-level``),
``make model``, the ingress searches of ``make mutant-proofs-ingress``, and a
dry run of CI on the release commit.
