Mends of the RTL for release 1.4
================================

Two faults of the RTL of commit febbe2a (release 1.3) broke "Calypso-MCRS
interface" with legal input. Both were the exceptions that the interface of
1.3 listed under "Envelopes": the first envelope of the grant behind the head
whose fetch waited for the range ahead, and the fetch falling behind the PCS
when both channels read ranges of small frames. Each got a run of the
project's own bench that fails on febbe2a, a mend, and the mended rule in the
interface, with the two exceptions removed. The runs were built as
``tests/run_stripes.sh`` builds them, with C++ optimization off.

.. list-table::
   :header-rows: 1
   :widths: 22 30 30 18

   * - fault
     - run and first failing line on febbe2a
     - cause and mend
     - commits
   * - the first envelope of the grant behind the head, sized without the
       margin, gets its header late and is cut
     - ``behind_fetch_busy`` at 256 bits: "pcs0 first envelope of a burst of
       101 words has 792 bytes, more than the margin allows (M = 27), and its
       header comes 1 words after the last sync word", then "burst ends
       inside an envelope of 792 bytes" and ``OVERRUN0`` 1; with no sync
       words it fails in its second round. It passes at 128 and 512 bits on
       febbe2a
     - the executor waived the margin by the words left at step 3, but the
       cell fetch loads a range only once the range ahead has landed, so the
       fetch of the header's 10 cells began about 15 words before the end of
       the burst ahead. The waiver of the grant behind, in both of its ways,
       now needs a fetch that holds no range at step 3
     - 808e0f6
   * - idles inside envelopes when both channels read ranges of frames of
       8 to 10 bytes
     - ``both_channels_small``: "pcs0 sends an idle inside an envelope of
       2728 bytes, with 205 of its quanta due" in round 2 at 256 and 512
       bits, and on pcs1 at 128 (cycle 12695), ``UNDERRUN`` and ``OVERRUN``
       counting on both channels at 128
     - each channel's walk and scan both read every link entry, four chases
       over four macros, and a read that lost its macro to a registered
       free-list write or another follow-on read cost a loop of 3 to 5
       cycles, so the walk took about 2.7 cycles a cell against the 2.33 that
       the PCS needs. The scan now hands its entries to the walk through a
       list of 16 entries, one chase a channel; free-list writes and reads go
       to the pins only in macro cycles that no link read takes; the scans of
       the two channels take turns; within 64 bytes of a range's end the next
       read goes through the arbitration in the cycle of the response
     - bff3da9, 808e0f6, dc6d0aa, 7aa3d74
   * - idles inside envelopes when both channels read 8-byte frames of one
       bank group while its writes wait
     - ``one_group_both_channels``: "pcs1 word c0/0000000000000000 inside an
       envelope is not a payload quantum" (cycle 3140), at every width
     - the cells of one group share ``c[1:0]``, which chose the link macro,
       so both channels' link reads and the free-list writes of the cells
       they freed met at one macro, about 1.7 accesses a cycle; the releases
       backed up and held the issue stage. Cell c's entry now lies in macro
       ``c[1:0] ^ c[3:2]``
     - 7d62b60

The bench needed three changes of its own, each in a commit of its own. The
link-entry check counts a spill's
free-list write in the cycle of its release as made after the free, and maps
macro ports to cells by the new placement; ``held_cell_order`` expects the
margin on channel 0's first envelope of queue 4, whose range ahead is still
fetched at step 3 (ae7f1b1, 6fafddc, fc92f95). The PCS monitor now names an
idle inside an envelope as such (973e5e6).

Faults that the mends themselves brought, found by ``make test`` before they
were merged:

- With free-list writes going to the pins in the cycle of their decision, a
  released cell that was still its queue's tail got its free-list link
  written before the ingress wrote its queue link over it, and the free list
  handed out cell 0x3fb twice (``random`` seed 52 at 512 bits, the arbiter's
  ``read_access_in_range`` assertion). A spill now waits while the ingress
  write of the next cycle goes to the same macro (7d62b60).
- A scan that waited for room in its list held its queue locked until the
  walk came near the range's end, so ``shared_queue_wait`` found channel 0's
  short grants of the shared queue without an envelope. When one of the
  other channel's next two grants is for the queue being scanned, the scan
  now stops filling the list and runs on alone (808e0f6).
- Synthesis estimated the clock missed by 86 ps on a path of 26 levels from
  the scans' turn through the follow-on order into the arbitration. The
  follow-on reads are now resolved for both orders at once and the
  arbitration leaves out every candidate (7aa3d74); the estimate then
  missed it by 18 ps at a PCS output port, as for release 1.3, and the
  layout met it.

Runs of ``make test``'s list on the merged RTL (commit cd93f1b), each width
built as ``tests/run_stripes.sh`` builds it:

=============  ==========  ==========  ==========
width          128         256         512
=============  ==========  ==========  ==========
runs passing   50 of 50    50 of 50    50 of 50
=============  ==========  ==========  ==========

``random`` seeds 6001 to 6040 at 256 bits and 6001 to 6020 at 128 and 512 bits
also passed. The run ``both_channels_macro_pairs``, added after the design
review of release 1.4, fails at every width ("pcs0 sends an idle inside an
envelope of 752 bytes, with 25 of its quanta due", cycle 4596), a listed miss.

Two throwaway probes, not kept in the bench, also passed at 256 and 512
bits: both channels granted the same queue of frames of 8 to 10 bytes at 3
ready cycles in 7, and each channel its own such queue while frames of 8
bytes arrived back to back into eight other queues.

The release choice
------------------

The design review of the candidate found the input of ``both_channels_macro_pairs``: both
channels read all of two queues of 8-byte frames, filled in a rotation of 8
queues from reset, whose cells keep their link entries in two of the four
macros. With the caches full, every release is a free-list write. The link
manager picked the release by a turn that passed only when a release was
taken, so the picked release waited for its macro while the other channel's
could have gone. Up to 5 releases a channel backed up and held the stripe
issue.

A release that the cache can take, or whose macro has no registered access,
now goes first, and the turn passes in every cycle in which both channels
have a release waiting (43b66b9). A first version also weighed the cycle's
follow-on reads in the choice. It passed the same runs, but synthesis then
estimated the macro enable 133 ps past the clock, on a path from the
response registers through the follow-on order and the choice. The version
kept leaves the follow-on reads to the next cycle's turn, and the estimate
misses the clock by 18 ps at a PCS output port, as before.

=======================================================  =============  =======
``both_channels_macro_pairs``                            1.4 candidate  43b66b9
=======================================================  =============  =======
``UNDERRUN0`` / ``UNDERRUN1``, 256 bits, queues 0 and 2  6 / 6          0 / 0
result at 128, 256 and 512 bits                          fail           pass
=======================================================  =============  =======

Throwaway variants of the review's stimulus at 256 bits also passed on
43b66b9: queues 0 and 2, 5 and 7, 1 and 3 in a rotation of 8 queues and 0
and 2 in a rotation of 4, ready patterns in phase, apart and spread, the
second channel's grant 1 or 3 ticks later, frames of 8 to 10 bytes, three
grants a channel, and frames of 8 bytes arriving back to back into four
other queues during the bursts. A variant that passes the turn every cycle
without weighing the registered accesses failed that last one (``UNDERRUN0``
3).

Reasoning about the same loads then gave one placement that no choice of
release covers. When the cells of both ranges keep their entries in one
macro, the link reads and free-list writes of both channels need about 1.7
accesses a cycle from a macro that gives one. The directed run
``both_channels_one_macro`` fills rounds of frames of 1, 4, 1 and 10 cells
into queues 0, 1, 5 and 2 from reset and reads queues 0 and 5 on both
channels. It fails at 128, 256 and 512 bits on 43b66b9 with the same first
line ("pcs0 sends an idle inside an envelope of 448 bytes, with 17 of its
quanta due", cycle 8054) and ``UNDERRUN0`` 11, ``UNDERRUN1`` 9. With only
channel 0 granted, or with frames of 320 and 576 bytes in place of 256 and
640, which move queue 5's cells to macro 3, a throwaway copy of it passes. It
is a listed miss of ``make test``, the interface's one exception and row 8 of the release 1.4 review.

``make test``'s list on 43b66b9, with ``random`` seeds 6001 to 6004 added,
passed 55 of 55 runs at each of 128, 256 and 512 bits.
