Release 1.5 run
===============

Release 1.5 is commit 42c4838. Its RTL, constraints and flow are those of
commit d0249f0, the merge of the chains of freed cells ("Mends of the RTL for
release 1.5"). Later commits add the bench's runs and link-entry check, the
buffer ownership model, documents and run records, and 42c4838 adds the
figures of the sign-off run that recorded them. None of them changes a flow
input. The final DEF has SHA-256 2c64afb2... .

All runs below were made in a clone of d0249f0 with the lock beside it, an
empty HOME and a bare PATH, brought by ``git pull`` to 2d959a0 for the
record and to 42c4838 for the run with the release bars. Its build folder was
kept, so ``make signoff`` found every stage's inputs unchanged and rebuilt
nothing.

Layout
------

``make final THREADS=8`` from synthesis, 11 minutes:

.. code-block:: text

   stage  setup slow   hold slow   setup fast   hold fast     area um2  overflow  markers
   place  6.9 / 0.0    15.4 / 0.0  149.5 / 0.0  -4.5 / -10.6  40238     -         -
   cts    -0.9 / -0.9  23.1 / 0.0  118.3 / 0.0  8.4 / 0.0     40810     -         -
   grt    2.7 / 0.0    41.3 / 0.0  149.5 / 0.0  19.6 / 0.0    41111     122       -
   route  -            -           -            -             -         -         0
   final  17.7 / 0.0   41.4 / 0.0  156.2 / 0.0  18.8 / 0.0    41140     -         -

Synthesis gives 86,815 cells with macros, 21,504 of them registers (87,120
and 21,409 for release 1.4). Its estimate missed the clock by 70 ps on a path
of the register file's queue-limit check, which it built as a ripple adder;
placement met it, with +6.9 ps left at the slow corner against +17.3 ps for
release 1.4. The ECO stage added 358 hold buffers and resized 154 cells,
which took setup at the slow corner from -4.9 to +14.8 ps and hold at the
fast corner from +14.7 to +18.8 ps on the flow's own extraction. The worst
paths of the final report run from the scan inputs, which the flow's
constraints time in ``func``, then from the scheduler's result to channel
1's formatter (+20.3 ps). Global routing ends with 122 tracks of overflow
(101 for release 1.4), which detailed routing clears with no marker.

The same stage table came from a run at 4 threads in the RTL branch's
worktree before the merge, and ``signoff run --only slack,electrical`` on it
passed with setup +19.9 ps and hold +17.9 ps.

Record
------

``signoff run signoff/calypso.toml --record -j 12`` on 2d959a0, 62 minutes.
A first attempt was killed by the system for lack of memory while bench
builds ran beside it; the run below had the machine to itself.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 1110 s
   PASS  bench        15 of 15 items passed, 1478 s
   PASS  slack        36 of 36 items passed, 1512 s
   PASS  coverage     3 of 3 items passed, 2797 s
   PASS  gatesim      24 of 24 items passed, 3141 s
   PASS  drc          3 of 3 items passed, 3159 s
   PASS  mutants      2 of 2 items passed, 3336 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS calypso: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures went into ``runs/signoff.csv`` as commit 42c4838.

Mutants
-------

The draw of this RTL has 30 mutants in all and 20 in control logic. 26 and
20 are caught (bars 85% and 70%). One mutant of each draw was proved
equivalent, and 16 and 25 (a RAM's idle pins) were set aside by the
sign-off command's rule and drawn again.

========  ==================================================  ==============================
mutant    change                                              why it survives
========  ==================================================  ==============================
2         the link manager reads a macro for a cell that      caught by the link-entry check
          its tail registers serve                            of ``make test`` only
8         the arbiter flags a group when no write of it       seen only where both channels
          waits, and not when one does                        read one group while its
                                                              writes wait
9         channel 0's grant table loads its accepted event    proved equal at the unit's
          during reset                                        ports, ``make mutant-proofs``
32        channel 1's walk may follow on with its 4 cell      needs an entry that returns
          records full                                        with the records full, which
                                                              no reachable state gives
========  ==================================================  ==============================

Mutant 32 is mutant 31 of release 1.4, on the line where the cell fetch's
new flag moved it.

Sign-off
--------

``make signoff THREADS=8 SIGNOFF_ARGS="--release -j 12"`` on 42c4838, 69
minutes with the own checks. ``make final`` rebuilt nothing.

.. code-block:: text

   PASS  bench        15 of 15 items passed, 1432 s
   PASS  slack        36 of 36 items passed, 1508 s
   PASS  gatesim      24 of 24 items passed, 3140 s
   PASS  mutants      2 of 2 items passed, 3142 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS calypso: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

=======  ===========  ===========  ==========  ==========
mode     setup SS     setup FF     hold SS     hold FF
=======  ===========  ===========  ==========  ==========
func     +19.9 ps     +156.3 ps    +41.3 ps    +17.9 ps
shift    +3,119.6 ps  +3,299.2 ps  +41.3 ps    +17.9 ps
=======  ===========  ===========  ==========  ==========

=====================================  ==========================================
figure                                 release 1.5 (release 1.4)
=====================================  ==========================================
synthesized cells, registers           86,775 and 21,504 without macros
                                       (87,080 and 21,409)
placed cells, cell area                109,132, 16,558 um2 (108,579, 16,310 um2)
port-register skew                     12.5 ps, limit 35.5 (14.4)
static IR drop                         2.76% (19.3 mV), the worse rail, at
                                       208.3 mW (2.75% at 207.4 mW)
coverage                               99.1% of lines, 98.6% of branches
                                       (99.2%, 98.7%)
mutants                                26 of 30, 20 of 20 in control logic
                                       (26 of 30, 20 of 20)
DRC deck                               0 judged violations; 127,009 markers in
                                       the rule classes that stock blocks break
workload at 256 bits                   51.263, 25.40, 25.40 Gb/s
                                       (51.263, 25.40, 25.40)
=====================================  ==========================================

Every figure of the release run equals the record run's but the run times.

Own checks
----------

``make signoff`` ended with "signoff: 25 passed, 0 failed", and each
seen-to-fail case failed as it must.

=========================  ===================================================
check                      result
=========================  ===================================================
``check-floorplan``        0 failed; starting utilization 61.96% at RTL
                           freeze, every register a scan flop (21,552)
``check-slack``            flow's final report: setup +17.7 ps SS, +156.2 ps
                           FF; hold +41.4 ps SS, +18.8 ps FF
``equivalence``            final netlist equivalent to the RTL
``check-scan``             12 of 12 chains, 21,552 flops shifted, each 1,796
                           long
``check-reset-x``          no control output unknown in 1,100 cycles
``latency``                farthest group 0 (188.2 um): every hop +56.9 ps
                           setup SS, +21.6 ps hold FF; any group +32.1 /
                           +21.6 ps; pass-through +34.0 / +27.7 ps
``check-busplan``          19 stations and 7 buses within tolerance, write
                           bus 168.3 um between repeaters of 220
``vt-share``               SLVT 13.05% of 109,132 logic cells
``check-clock-slew``       55.0 ps SS, 40.9 ps FF, over 1,077 tree cells and
                           21,592 clock pins, both modes
``check-spares``           612 spares and 87 ties, 0.106 mW at SS
``check-dont-use``         no cell of the don't-use list in the layout
``mutant-proofs``          mutant 9 equal at its unit's ports; the fetch takes
                           link responses only with their valid; mutant 2
                           differs at the link manager's ports (depth 20)
=========================  ===================================================

Hand-off
--------

In the same clone, ``make handoff`` passed in 69 s, ``make handoff-fails``
and ``make handoff-diff-fails`` failed as they must, and ``make
handoff-diff`` against the views of release 1.4 (built from 8db0b25 in a
clean clone, final DEF fed70668..., the release 1.4 layout) gave:

.. code-block:: text

   handoff-diff: pins 0 added, 0 removed, 0 moved; outline 0 changed; obstructions 0 shapes changed; arcs moved ss 1624, ff 1608; arcs added/removed ss 0/0, ff 0/0; capacitance ss 469, ff 469; sdc lines func -1660 +1660, shift -1660 +1660
   handoff-diff: floorplan unchanged, timing changed, re-time the chip

Gate-level runs
---------------

``make gate-level GATE_JOBS=2`` on the final netlist in the same clone: the
twelve sign-off runs from the six start states of seeds 11 to 16, 72 of 72
passed (bench built in 34 minutes beside the CI dry run, runs 12 minutes).

CI dry run
----------

``.ci/run`` in a clean clone of d632946 with the lock beside it, an empty HOME
and a bare PATH, beside the gate-level runs: ``ci-layout`` 16 passed, 0
failed, and ``ci-function`` passed (mutants 26 of 30 and 20 of 20), in 41
minutes. Its flow built the same final DEF (2c64afb2...).
