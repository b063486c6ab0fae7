Release 1.4 run
===============

Release 1.4 is commit 8db0b25. Its RTL, constraints and flow are those of
commit 36c3bbd: the mends of the candidate ("Mends of the RTL for release
1.4") with the link manager's release choice (43b66b9) and the ECO stage's
clock-slew rule (1a77b1f). Commit 22f5816 adds the figures of the sign-off
run that recorded them. The commits between add a directed run of ``make
test`` and a run record, fa58c8c moves the patch of mutant 2's proof to the
line where the release choice put it, and 8db0b25 adds a simulation model of
a clock gate for the project's gate-level runs. None of them changes a flow
input, and later commits change documents only. The final DEF has SHA-256
fed70668... .

All runs below were made in a clone of 36c3bbd with the lock beside it, an
empty HOME and a bare PATH, brought to fa58c8c by ``git pull`` for the run
with the release bars. Its build folder was kept, so ``make signoff`` found
every stage's inputs unchanged and rebuilt nothing.

Layout
------

``make final THREADS=8`` from synthesis, 9 minutes:

.. code-block:: text

   stage  setup slow  hold slow   setup fast   hold fast     area um2  overflow  markers
   place  17.3 / 0.0  18.5 / 0.0  157.3 / 0.0  -3.1 / -14.6  40053     -         -
   cts    6.7 / 0.0   30.9 / 0.0  130.5 / 0.0  19.9 / 0.0    40721     -         -
   grt    13.9 / 0.0  40.7 / 0.0  145.2 / 0.0  19.8 / 0.0    40874     101       -
   route  -           -           -            -             -         -         0
   final  13.6 / 0.0  41.4 / 0.0  138.8 / 0.0  18.1 / 0.0    40893     -         -

Synthesis gives 87,120 cells with macros, 21,409 of them registers (86,836
for the candidate). The ECO stage gave 2 clock-tree buffers a smaller size
for the slew at their inputs, added 253 cells and resized, moved or removed
20, which took hold at the fast corner from +9.9 to +18.1 ps on the flow's
own extraction. The worst path of the
final report runs inside channel 0's cell fetch, from its entry list to the
walk's byte count; the release turn no longer leads it.

Record
------

``signoff run signoff/calypso.toml --record -j 12`` on 36c3bbd, 50 minutes:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 334 s
   PASS  slack        36 of 36 items passed, 1255 s
   PASS  bench        15 of 15 items passed, 1827 s
   PASS  coverage     3 of 3 items passed, 1925 s
   PASS  drc          3 of 3 items passed, 2499 s
   PASS  mutants      2 of 2 items passed, 2711 s
   PASS  gatesim      24 of 24 items passed, 2963 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS calypso: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures went into ``runs/signoff.csv`` as commit 22f5816.

Mutants
-------

The draw of this RTL has 30 mutants in all and 20 in control logic. 26 and
20 are caught (bars 85% and 70%). Mutant 10 was proved equivalent, and 16
and 25 (an address bit at a RAM's pin) were set aside by the sign-off
command's rule and drawn again; in control logic 107 was proved equivalent.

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
31        channel 1's walk may follow on with its 4 cell      needs an entry that returns
          records full                                        with the records full, which
                                                              no reachable state gives
========  ==================================================  ==============================

Mutants 27, 104 and 105 of the candidate's draw, which the new phases of the
sign-off runs ``queues`` and ``envelopes`` aim at, are not in this draw,
since the link manager's change moved the draw.

Sign-off
--------

``make signoff THREADS=8 SIGNOFF_ARGS="--release -j 12"`` on fa58c8c, 50
minutes for the sign-off command. ``make final`` rebuilt nothing.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 625 s
   PASS  bench        15 of 15 items passed, 1878 s
   PASS  gatesim      24 of 24 items passed, 2631 s
   PASS  mutants      2 of 2 items passed, 2794 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS calypso: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

=======  ===========  ===========  ==========  ==========
mode     setup SS     setup FF     hold SS     hold FF
=======  ===========  ===========  ==========  ==========
func     +22.9 ps     +153.0 ps    +41.3 ps    +17.0 ps
shift    +3,096.1 ps  +3,288.9 ps  +41.3 ps    +17.0 ps
=======  ===========  ===========  ==========  ==========

=====================================  ==========================================
figure                                 release 1.4 (release 1.3)
=====================================  ==========================================
synthesized cells, registers           87,080 and 21,409 without macros
                                       (83,294 and 20,740)
placed cells, cell area                108,579, 16,310 um2 (103,556, 15,809 um2)
port-register skew                     14.4 ps, limit 35.5 (11.2)
static IR drop                         2.75% (19.2 mV), the worse rail, at
                                       207.4 mW (2.76% at 205.7 mW)
coverage                               99.2% of lines, 98.7% of branches
                                       (99.2%, 98.7%)
mutants                                26 of 30, 20 of 20 in control logic
                                       (26 of 30, 17 of 20)
DRC deck                               0 judged violations; 126,559 markers in
                                       the rule classes that stock blocks break
workload at 256 bits                   51.263, 25.40, 25.40 Gb/s
                                       (52.123, 25.74, 25.74)
=====================================  ==========================================

Every figure of the release run equals the record run's but the run times.

Own checks
----------

=========================  ===================================================
check                      result
=========================  ===================================================
``check-floorplan``        0 failed; starting utilization 61.96% at RTL
                           freeze, every register a scan flop (21,457)
``check-slack``            flow's final report: setup +13.6 ps SS, +138.8 ps
                           FF; hold +41.4 ps SS, +18.1 ps FF
``equivalence``            final netlist equivalent to the RTL
``check-scan``             12 of 12 chains, 21,457 flops shifted, lengths
                           1,788 to 1,789
``check-reset-x``          no control output unknown in 1,100 cycles
``latency``                farthest group 0 (188.2 um): every hop +59.3 ps
                           setup SS, +23.0 ps hold FF; any group +32.5 /
                           +20.1 ps; pass-through +43.3 / +25.6 ps
``check-busplan``          19 stations and 7 buses within tolerance, write
                           bus 170.7 um between repeaters of 220
``vt-share``               SLVT 9.97% of 108,579 logic cells
``check-clock-slew``       worst 58.8 ps SS, 45.2 ps FF, 1,026 tree cells,
                           21,497 clock pins, both modes
``check-spares``           612 spares and 87 ties, 0.107 mW at SS
``check-dont-use``         none of 108,619 cells of a barred master
``mutant-proofs``          mutant 9 (the grant table's reset of its accepted
                           event) equal at the unit's ports without bound;
                           the fetch takes link responses only with their
                           valid; mutant 2 differs at the link manager's
                           ports, as ``mutant-proofs-open`` expects
=========================  ===================================================

The own checks ended with ``signoff: 25 passed, 0 failed``, and every
seen-to-fail case failed as it must. The clock slew is now within the limit
that the candidate missed (60.3 ps). The tree has 1,026 cells against the
candidate's 698, from the same tree builder settings on the new netlist;
why it grew was not looked into.

Gate level
----------

``make gate-level`` on the final netlist (sha256 44bd1cbd...), seeds 11 to
16, two jobs: 72 of 72 runs passed. The netlist holds one
``ICGx6p67DC_ASAP7_75t_L`` clock gate, which the project's models lacked, so
the first attempt stopped at "gate models: FAIL, 1 faults in the models of
256 cells". The model was added (8db0b25) and the runs repeated.

Hand-off
--------

In the same clone after the run with the release bars, ``make handoff``
passed (hand-off check 0 failed), ``make handoff-fails`` and ``make
handoff-diff-fails`` failed as they must, and ``make handoff-diff`` against
the views of release 1.3 (built in the release 1.3 run's clone) reported::

   handoff-diff: pins 0 added, 0 removed, 0 moved; outline 0 changed; obstructions 0 shapes changed;
   arcs moved ss 1630, ff 1629; arcs added/removed ss 0/0, ff 0/0; capacitance ss 497, ff 497;
   sdc lines func -1660 +1660, shift -1660 +1660
   handoff-diff: floorplan unchanged, timing changed, re-time the chip

The SDC lines differ only in the register named by ``-reference_pin``.

Bench at three widths
---------------------

``make test``'s list on the merged bench (commit c221829), each width built
as ``tests/run_stripes.sh`` builds it: 51 of 52 runs at each of 128, 256 and
512 bits; ``both_channels_one_macro`` fails at each width, a listed miss
("pcs0 sends an idle inside an envelope of 448 bytes, with 17 of its quanta
due", cycle 8054). The ``random`` run with seeds 6001 to 6040 at 256 bits
and 6001 to 6020 at 128 and 512 passed on the RTL of 43b66b9, run from the
built benches directly.

CI dry run
----------

``.ci/run`` in a clean clone of commit b82413c (the release's documents on
8db0b25), with an empty HOME and a bare PATH: ``ci-layout: 16 passed, 0
failed`` and ``ci-function: passed``, 30 minutes. Its flow built the same
final DEF (sha256 fed70668...). The mutants check caught 26 of 30 (86.7%,
survivors 2, 8, 9 and 31) and 20 of 20 in control logic.

Not run
-------

``make model``, the ingress searches of ``make mutant-proofs-ingress``, and
the Murphi models for the release choice.
