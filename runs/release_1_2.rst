Release 1.2 run
===============

Release 1.2 is commit 394273f. Its code is that of commit f64aae3, and the
commit adds the figures of the sign-off run that recorded them. Its layout is
that of commit f73e211: no later commit changed a flow input, and the final
DEF is the same file (SHA-256 3da8e4e1...) in every build of it. The runs
below were made in the clone of f73e211 that the candidate run had used
("Release 1.2 candidate run"), with the lock beside it, an empty HOME and a
bare PATH, brought to each commit by ``git pull``. Its build folder was kept,
so ``make final`` found every stage's inputs unchanged and rebuilt nothing.

What came before
----------------

The CI run of the landing of commit ab9e386 failed in ``ci-function``: the
sign-off command's mutants check caught 25 of the 30 drawn mutants of the
mended RTL (bar 85%). Against the release 1.1 draw, three new survivors came
with the mends, and a run of ``signoff run --only mutants`` on the same commit
gave the same list (19 minutes):

========  ===================================================  ====================
mutant    change                                               answer
========  ===================================================  ====================
12        the executor's ``next_step_seen`` stuck at 0, so a   ``grants`` run: a
          grant that reached both leads before it became the    grant that reaches
          grant behind the head is taken as crossing them        its leads two grants
          there and gets the margin waiver                       behind the head
28        channel 0's test that channel 1 holds the queue's    ``envelopes`` run: a
          first cell inverted, so a graced first envelope is    first envelope in a
          cut where channel 1 holds none of its cell             cell of its own
31        macro 0's enable of the link manager stuck at 1      proved equal (the
                                                               change of mutant 30
                                                               in the 1.1 draw)
========  ===================================================  ====================

The new cases check a first envelope's payload length against the rule of
"Calypso-MCRS interface" (sections "Execution" and "Envelopes"). Built without the project's
defines at 256 bits and at -O0, mutant 12 fails ``grants`` (``payload length
of the first envelope of a grant that reached its leads two grants behind the
head is 0x190, expected 0x138``) and mutant 28 fails ``envelopes``
(``payload length of channel 0's first envelope, in a cell of its own is
0x98, expected 0x118``). The real RTL passes all twelve runs at 128, 256 and
512 bits. The two runs grow by 787 and 829 cycles.

Record
------

``signoff run signoff/calypso.toml --record -j 10`` on commit f64aae3 took 66
minutes and ended with ``SIGNOFF PASS calypso: 28 passed``. Its
``runs/signoff.csv`` is commit 394273f.

Sign-off
--------

``make signoff THREADS=8 SIGNOFF_ARGS="--release -j 10"`` on commit 394273f
took 72 minutes. The command's lines, a selection in the order they ended:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 981 s
   PASS  bench        15 of 15 items passed, 1541 s
   PASS  coverage     3 of 3 items passed, 1706 s
   PASS  slack        36 of 36 items passed, 2124 s
   PASS  routing      6 of 6 items passed, 2680 s
   PASS  power        3 of 3 items passed, 2787 s
   PASS  rtl          7 of 7 items passed, 2991 s
   PASS  gatesim      24 of 24 items passed, 3116 s
   PASS  ir           2 of 2 items passed, 3138 s
   PASS  drc          3 of 3 items passed, 3218 s
   PASS  mutants      2 of 2 items passed, 3381 s
   PASS  clocks       10 of 10 items passed, 3555 s
   PASS  sdc          20 of 20 items passed, 3556 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS calypso: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

=======  ===========  ===========  ==========  ==========
mode     setup SS     setup FF     hold SS     hold FF
=======  ===========  ===========  ==========  ==========
func     +8.2 ps      +150.4 ps    +40.4 ps    +17.5 ps
shift    +3,094.9 ps  +3,297.3 ps  +40.4 ps    +17.5 ps
=======  ===========  ===========  ==========  ==========

=====================================  ===========================================
item                                   result
=====================================  ===========================================
port registers from the mean arrival   12.4 ps at SS (limit 35.5 ps), 0 of 812 over
clock-pin slew at TT                   31.2 ps (limit 60 ps), 20,690 pins
static IR drop                         VDD 2.18% (15.2 mV), VSS 2.76% (19.3 mV),
                                       limit 3%, at 205.6 mW, worst at channel
                                       0's grant table
routing                                0 opens, 0 shorts, 0 rule violations
DRC deck                               0 judged violations; 129,851 markers in
                                       the 15 rules that stock blocks break
coverage                               99.2% of lines, 98.9% of branches
mutants                                27 of 30 caught, 18 of 20 in control
                                       logic; survivors 2, 7, 31 and 103, 104
gate-level runs                        24 of 24 pass, from three random starts
                                       and from all ones
equivalence, RTL to netlist            315 of 65,368 compare points rest on
                                       20,000 random cycles (the formatters'
                                       header registers), 0 differences
goals                                  52.203, 25.74 and 25.74 Gb/s, die
                                       60,069 um2 (limit 60,070)
record                                 every figure equal to ``runs/signoff.csv``
=====================================  ===========================================

Every figure of the release run equals the record run's but the bench's own
simulation time. The command's notes say what it did not judge: the SRAM
views are typical only, so their paths, the power and the IR drop are
estimates; ASAP7 has no LVS deck, so the GDS's metal and vias were traced to
the cells' pins; the DRC deck ran on 126 of 629 windows.

Own checks
----------

``make signoff`` then ran the project's checks, each with its case that must
fail, and ended with ``signoff: 25 passed, 0 failed``. Their figures equal
those of the candidate run on the same layout: flow slack +5.7 / +130.4 ps
setup and +42.7 / +15.9 ps hold, 12 chains of 1,724 and 1,725 of the 20,690
flops shifted, no control output unknown in 1,100 cycles after reset, the
farthest stripe read every hop +48.2 ps setup and +23.5 ps hold, the write
bus 178.5 um between repeaters of 220, SLVT on 8.83% of 103,288 logic cells,
clock slew 55.7 ps at SS and 40.6 ps at FF, 612 spares at 0.100 mW, no cell
of a barred master, mutants 7 and 30 (31 of this draw) equal at their units'
ports.

Hand-off
--------

``make handoff`` passed every item (11 views; the LEF outline equals the die;
831 ports; supply pins on M8 and M9; the two Liberty corners with clock trees
of 339.89 and 205.6 ps). ``make handoff-fails`` and ``make
handoff-diff-fails`` failed as they must. Against the views of release 1.1,
rebuilt from commit e9e25cf::

    handoff-diff: pins 0 added, 0 removed, 0 moved; outline 0 changed; obstructions 0 shapes changed;
      arcs moved ss 1630, ff 1630; arcs added/removed ss 0/0, ff 0/0; capacitance ss 562, ff 562;
      sdc lines func -1660 +1660, shift -1660 +1660
    handoff-diff: floorplan unchanged, timing changed, re-time the chip

Bench at three widths
---------------------

``tests/run_stripes.sh`` (what ``make test`` runs) on commit f64aae3: 38 of 39
runs pass at each of 128, 256 and 512 bits, and ``small_cells_fast`` fails as
the listed miss (``pcs0 word c0/0000000000000000 inside an envelope is not a
payload quantum``).

CI
--

A dry run of CI on commit b340a6c, in a fresh clone with the lock beside it
and an empty HOME, passed in 32 minutes: ``ci-layout: 16 passed, 0 failed``,
with the same final DEF, and ``ci-function: passed`` (bench 15 of 15,
coverage, mutants 2 of 2).

Not run
-------

The ``random`` seeds 1001 to 1400 and the project's gate-level runs from
start states of their own ran on the bench of commit 90003f3, before the two
new cases, and were not repeated. The ingress searches of ``make
mutant-proofs-ingress`` were not run to their end.
