Mends of the RTL for release 1.5
================================

The RTL of release 1.4 (commit 8db0b25, the RTL of 36c3bbd) broke
"Calypso-MCRS interface" with legal input: with both channels reading ranges
of small frames at 3 ready cycles in 7 and no cell handed out, idles came
inside envelopes, and ``UNDERRUNn`` and ``OVERRUNn`` counted. One part of it
was the exception that the interface of 1.4 listed (both ranges' link
entries in one macro), the other had the entries in two macros. Each got a
run of the project's own bench that fails on fc83cb2, whose RTL is that of
release 1.4, and one mend covers both. The runs were built as
``tests/run_stripes.sh`` builds them, with C++ optimization off.

Cause
-----

With the caches full, every freed cell cost a free-list write in the link
macro of its entry, in a cycle that no link read took. Both chases follow on
every 2 cycles, the release turn passed every cycle, and the chosen release
lost its macro to a follow-on read in step with the chases. The releases
backed up, and the cell fetch issues no stripe while its reads in flight and
waiting releases are more than 6. A probe of the cell fetch (a count of the
cycles in which only that term held a ready stripe, and of the most releases
waiting, added to a scratch copy built without the link-entry check) shows
it on fc83cb2 and on the mend, with the bench of this release at 256 bits:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - run
     - fc83cb2, channel 0 / 1: cycles held, most waiting
     - mend, channel 0 / 1
   * - ``both_channels_two_macros``
     - 80 / 78 cycles, 7 / 7
     - 0 / 0, 1 / 2
   * - ``both_channels_one_macro``
     - 44 / 27 cycles, 7 / 6
     - 3 / 0 cycles, 7 / 4
   * - ``both_channels_macro_pairs``
     - 10 / 5 cycles, 7 / 7
     - 0 / 0, 1 / 1
   * - ``both_channels_small``
     - 0 / 0, 4 / 4
     - 0 / 0, 1 / 1
   * - ``chains_list_empty``
     - 38 / 8 cycles, 6 / 6
     - 0 / 0, 1 / 2
   * - ``workload``, ``small_cells_8_10``, ``random`` seed 1
     - 0 / 0, at most 1
     - 0 / 0, at most 1

Mend
----

A channel frees the cells of a range in their order, and each cell's entry
already points at the next one. The cell fetch now flags a release that
follows the one before it on its port as the next cell of the same range
(``release_follows``; a held first cell, a deferred release or a new range
clears it). The link manager puts a release that a cache can take into the
cache as before. Any other release extends its channel's chain without an
access to the macros, or opens a chain. A chain goes onto the free list with
one write of its last cell's entry, when it holds 32 cells, when the
channel's next release does not follow, after a release of the channel went
to a cache, or when the list is empty, in a cycle that neither a registered
access nor a follow-on read takes. The fill waits while a chain is to be
flushed, because both move the list head (commit 64afbfe).

The bench's link-entry check was changed apart from the RTL: it keeps its
own copy of both chains and of the free list and judges every release,
flush and fill read against them (c94dcba). It failed, in runs of the bench,
on fault copies of the RTL: a release that extends a chain without
following, a flush to the wrong cell or with the wrong head, a chain
extended and flushed in one cycle, and a fill read of a cell other than the
head. ``chains_list_empty`` (e0daabe) has both channels free small frames
from a full buffer while ingress takes the cells back, and fails unless the
check saw a flush onto an emptied list, chains of 32 cells and releases to a
cache while a chain was open (at 256 bits 0, 1 and 1 such flushes, 15, 17 and
14 chains of 32 and 55, 31 and 64 cache releases in its three rounds). The
buffer ownership model has the chains too and found no error in 8,544,975
states ("Protocol models").

Runs
----

The runs of ``make test`` were built from this release's bench, with the
link-entry check, on the mended RTL at 128, 256 and 512 bits: 54 of 55 pass
at each width, and ``both_channels_one_macro_ingress`` fails (listed miss).
For fc83cb2 the same bench was built without the check, which needs the
link manager's new signals.

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - run
     - fc83cb2 (first failing line)
     - mend
   * - ``both_channels_two_macros`` (case A, entries in two macros, two
       settings of six rounds)
     - 256: "pcs1 sends an idle inside an envelope of 624 bytes, with 45 of
       its quanta due" (setting 1, round 3, cycle 16946), ``UNDERRUN1`` 3;
       128: setting 2, round 4, cycle 58798, ``UNDERRUN1`` 2; 512: setting
       2, round 4, cycle 49941, ``UNDERRUN0`` 2
     - passes at 128, 256 and 512
   * - ``both_channels_one_macro`` (case B, entries in one macro)
     - "pcs0 sends an idle inside an envelope of 448 bytes, with 17 of its
       quanta due" (cycle 7746), ``UNDERRUN0`` 11, ``UNDERRUN1`` 9, at
       every width
     - passes at 128, 256 and 512
   * - ``both_channels_one_macro_ingress`` (design review of release 1.5,
       row 1)
     - "pcs1 sends an idle inside an envelope of 928 bytes, with 78 of its
       quanta due" (cycle 9551), at every width
     - fails at every width (listed miss): "pcs0 sends an idle inside an
       envelope of 928 bytes, with 51 of its quanta due" (cycle 9614),
       ``UNDERRUN0`` 18, ``UNDERRUN1`` 10

``random`` seeds 6001 to 6040 at 256 bits and 6001 to 6020 at 128 and 512
pass on the mended RTL with the check (80 of 80). With mutant 2's patch
(``tests/cases/mutants/mutant_2.diff``, the tail bypass of channel 0's scan)
on a copy, the check fails 8 runs of the list at 256 bits, for example
``envelopes``: "link macro read of cell 0x04a for channel 0 scan, but its
entry is not written since the cell was handed out".

The failure of ``both_channels_two_macros`` at 256 bits on fc83cb2 rests on
one cycle of the bench's set-up: it comes only when the head grant's start
tick is odd, and a version of the run that read the lasers one cycle later
passed there. Its second setting fails at 128 and 512 bits in every variant
that was tried.

Synthesis gives 86,815 cells with macros, 21,504 of them registers (87,120
and 21,409 for release 1.4): the spill logic is gone, and the chains add 95
registers. The synthesis estimate misses the clock by 70 ps, on a path of the
register file's queue-limit check that synthesis mapped to a ripple adder
this time; layout met it (run record "Release 1.5 run").

The throughput of the workload run is unchanged: 51.26 Gb/s at ingress and
25.40 Gb/s on each channel at 256 bits, 51.27 and 25.40 at 128, 51.26 and
25.40 at 512.

What is left
------------

The design review of release 1.5 found that ingress can still make the
fetch fall behind with both ranges in one macro, because each cell that
ingress takes writes the entry of its queue's previous tail in that macro
as a registered access, which the follow-on reads yield to
(``both_channels_one_macro_ingress``). At 256 bits it fails with 72-byte
frames at one word a cycle and at 51 Gb/s, with 8-byte frames at 47 Gb/s
and with 512-byte frames at one word a cycle, and passes with 72-byte frames
at 25 and 10 Gb/s (throwaway variants of the run). The interface states it
as its one exception, and it is not mended in this release.
