Release 1.4 candidate run
=========================

The candidate for release 1.4 is the RTL, constraints and flow of commit
d13bb9c, the merge of the mends ("Mends of the RTL for release 1.4"). Later
commits change documents, the bench and one comment of the link manager, and
no other flow input. The final DEF is the same file (SHA-256 ca545269...) in
the RTL branch's worktree and in a clean clone of d13bb9c, both at 8
threads. All runs below were made in that clone with the lock beside it, an
empty HOME and a bare PATH.

Layout
------

``make final THREADS=8`` from synthesis, 15 minutes:

.. code-block:: text

   stage  setup slow   hold slow   setup fast   hold fast     area um2  overflow  markers
   place  17.1 / 0.0   14.0 / 0.0  155.9 / 0.0  -2.5 / -14.5  40004     -         -
   cts    9.7 / 0.0    26.5 / 0.0  131.2 / 0.0  19.6 / 0.0    40593     -         -
   grt    -5.2 / -5.2  45.2 / 0.0  146.3 / 0.0  19.4 / 0.0    40751     96        -
   route  -            -           -            -             -         -         0
   final  0.3 / 0.0    42.9 / 0.0  144.6 / 0.0  17.2 / 0.0    40785     -         -

Synthesis gives 86,796 cells without macros, 21,409 of them registers (83,294
and 20,740 for release 1.3). The scan list of 16 entries and the bookkeeping
of a scan that runs alone add about 670 registers in the two channels. The first
synthesis of the mends estimated the clock missed by 86 ps on a path from
the scans' turn through the follow-on order into the arbitration; after the
follow-on reads were resolved for both orders at once (7aa3d74) the estimate
missed it by 18 ps at a PCS output port, and the flow met it. Global routing
ends with 96 tracks of overflow against 140 for release 1.3.

Sign-off
--------

``signoff run signoff/calypso.toml --record -j 12``, 64 minutes:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 3563 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 2 set aside)
   SIGNOFF FAIL calypso (not signed off): 27 passed; failed: mutants; not applicable: frozen,
   antenna, rebuilt, levels, faults, record

Every other check passed, with these figures:

===========================  =======================  =======================
figure                       release 1.3              1.4 candidate
===========================  =======================  =======================
setup, func, SS / FF         +12.4 / +154.8 ps        +4.0 / +145.9 ps
hold, func, SS / FF          +35.3 / +16.8 ps         +41.5 / +16.7 ps
setup, shift, SS / FF        +3,118.8 / +3,291.9 ps   +3,100.1 / +3,291.4 ps
port skew                    11.2 ps                  9.9 ps
power, IR drop               205.7 mW, 2.76%          207.1 mW, 2.76%
placed cells, utilization    103,556, 69.9%           107,221, 70.6%
lines, branches covered      99.2%, 98.7%             99.2%, 98.7%
mutants, all / control       26 of 30, 17 of 20       25 of 30, 18 of 20
workload, ingress / channel  52.12 / 25.74 Gb/s       51.26 / 25.40 Gb/s
DRC, judged / stock markers  0 / 133,366              0 / 130,351
===========================  =======================  =======================

The surviving mutants of the draw over all modules:

- 2, ``rtl/link_manager.sv:386``, ``bypass[1]`` stuck at 0 in the
  arbitration request of channel 0's scan (the link manager's tail bypass):
  the project's link-entry check in ``make test`` catches it, the sign-off
  bench does not, as in 1.3;
- 8, ``rtl/buf_arbiter.sv:208``, ``|wait_now`` inverted in ``yield_now``: a
  group is flagged when no write waits (mutant 7 of 1.3);
- 9, ``rtl/grant_table.sv:215``, the reset of the accepted-grant event stuck
  at 0 (mutant 8 of 1.3, proved equal at its unit's ports by ``make
  mutant-proofs``);
- 27, the slot index with which channel 1's cell fetch stores the queue of a
  held first cell, bit 0 stuck at 0: a cell held in slot 1 or 3 would count
  its wait down on another queue's completions. No sign-off run holds two
  first cells for channel 1 at once;
- 31, ``rtl/cell_fetch.sv:342``, bit 2 of the record count in channel 1's
  ``walk_ahead`` stuck at 0, so a walk without a scan could follow on with
  its 4 records full (mutant 9 of 1.3, a state that no run reaches and that
  the fetch asserts against).

Of the control draw, 104 (bit 9 of channel 1's count of the words left in
the head's burst, which the waiver of the grant behind reads) and 105
(channel 1's laser kept for a chained burst) survived.

Own checks
----------

The steps of ``make signoff`` after the sign-off command, each run alone in
the same clone: 23 passed and one failed, ``check-clock-slew``.

.. code-block:: text

   clock slew slow func: 698 tree cells and 21497 clock pins, worst 60.3 ps at clkbuf_leaf_322_clk/A, 2 over 60 ps, 0 unread
   clock slew fast func: 698 tree cells and 21497 clock pins, worst 43.2 ps at clkbuf_3_2__f__023699_/A, 0 over 60 ps, 0 unread

Both pins over the limit (60.1 and 60.3 ps) are inputs of ``BUFx12f`` leaf
buffers that one ``BUFx12f`` drives with seven others, 23 to 27 um from it.
The others passed: 12 scan chains of 1,788 and 1,789 flops, all 21,457 shifted;
SLVT 9.94% of 107,221 logic cells; the farthest stripe read (group 0,
188.2 um) at least +70.5 ps setup at SS and +21.6 ps hold at FF on every hop,
the pass-through +24.7 ps and +26.5 ps; the bus plan's longest wire between
repeaters 175.7 um on the write bus against 220 um; the final netlist equal to
the RTL; the spare cells, the cells not to be used and the proofs of the
surviving mutants. ``make gate-level`` on the candidate's final netlist (seeds
11 to 16): 72 of 72 runs passed.

The fix is a rule of the ECO stage (commit 1a77b1f): a clock-tree buffer
whose input slew passes 58 ps takes the next smaller buffer, which lowers the
load on the net that drives it. Five buffers were resized, and the worst
clock slew became 58.5 ps at SS. The flow's final setup then read -0.1 ps at
SS, with setup repaired to 0 and to 6 ps in hand alike; with 12 ps in hand it
read +5.3 ps, hold +17.2 ps at FF (final DEF sha256 aea295bd...). The worst
path runs from the link manager's release turn to a link macro's address,
the free-list write that now goes to the pins in the cycle of its decision.
The sign-off command's timing group (``signoff run --only timing``) on that
layout in the RTL branch's worktree passed all 8 of its checks, with setup
+9.5 ps and hold +16.7 ps at the worst corner:

.. code-block:: text

   figures: period_ns=0.709 setup_slack_ns=0.009456 hold_slack_ns=0.01674 timed_endpoints=91786
   SIGNOFF PARTIAL calypso (not signed off): 8 passed; not run: lock, design, bench, ...

CI dry run
----------

``.ci/run`` in a clean clone of commit 04454ab (the head's flow and bench,
with the ECO's clock-slew rule and the new phases of ``queues`` and
``envelopes``), with an empty HOME and a bare PATH: ``ci-layout: 16 passed, 0
failed`` and ``ci-function: passed``, 44 minutes. Its flow built the same
final DEF as the worktree (sha256 aea295bd...). The mutants check caught 26 of
30 (86.7%, survivors 2, 8, 9 and 31) and 20 of 20 in control logic.

Not run
-------

The sign-off command's run with the release bars, ``make handoff`` and its
comparison with release 1.3 were not run, because the mutants check fails.
The layout with the ECO's clock-slew rule has had no whole sign-off run.
