First envelope sized from the previous burst
============================================

The ``random`` run failed at 256 bits with seeds 7 and 28, which the bench
does not run by default. Seeds 1 to 60 were run at 128, 256 and 512 bits on the
RTL and bench of commit 14e6246, built by Verilator with the RTL's assertions
on and run with ``+period_ns=0.709``. Seeds 7, 28 and 53 fail at every width
from one cause in the design. Seed 52 fails at 128 bits only, from a gap in
the specification. The bench's checks are right in both cases.

.. code-block:: text

   ERROR cycle 67921: pcs0 envelope ends inside a frame with 484 words of the burst left, more than ENV_MARGIN 16
   ERROR cycle 29789: pcs0 envelope ends inside a frame with 303 words of the burst left, more than ENV_MARGIN 16
   ERROR cycle 12559: pcs0 envelope 1 of the burst (376 words, 2048 bytes) needs 257 words, 121 are left; 243 idles before it, the burst began 34 cycles after the last one
   ERROR cycle 3167: pcs0 envelope 1 of the burst (192 words, 1504 bytes) needs 189 words, 188 are left; 1 idles before it, the burst began 30 cycles after the last one

Cause
-----

The grant executor registers ``head_room`` (length less ``SYNC_WORDS``) from
``head_length`` in every cycle, so it follows a new head grant one cycle late.
A head loaded from the slot behind it can be ready at once, with its age
already 2 and its start already within ``FETCH_LEAD``. ``fetch_begin`` then
fires in the first cycle after the load and copies the room of the burst that
just ended. The comment over the room registers, that a slot is read no
earlier than the second cycle after its load, holds for the slot behind the
head but not for the head.

This needs back-to-back grants in which the earlier burst never runs out of
room. Its queue runs dry, so it keeps asking for another envelope, and the
first envelope of the next grant cannot be reserved during that burst. It is
reserved in the cycle after the head changes, with the stale room.

Seed 7, channel 0, traced with probes in a copy of the RTL (not kept):

=======  =============================================================
cycle    event
=======  =============================================================
67391    grant 124 (169 words, queue 15) ends its burst, and grant 126
         (653 words, queue 2) becomes the head, ready and within its
         fetch and laser leads; ``head_room`` still holds 164
67392    ``fetch_begin`` loads the room with 164 instead of 648
67393    the scheduler accepts the request, ``QUEUE_BYTES[2]`` is 2,238
67396    it commits 1,304 bytes (163 quanta, sequence 27) and leaves
         934, so queue 2 is locked until channel 0's scan ends
67440    the burst begins with a room of 0, so no later envelope is asked
67459    the header goes out after the 5 sync words
67921    the envelope ends inside a frame, and the last 484 words of the
         burst are idles
=======  =============================================================

Grant 124 had taken all 328 bytes of queue 15 with its first envelope, so
its room stayed open to the end of its burst. The rest of the split frame
left on channel 1 in envelope 28 of queue 2, a continuation.

Seed 28 is the same case. Grant 29 (348 words, 15 sync words) got the 30
words of grant 27 and sent 232 bytes of queue 0, which held 3,429, with 303
words of the burst left. In seed 53 the stale room is larger than the true
one. Grant 26 (376 words) got the 574 words of grant 23 (586 words). Queue 9
was empty at the fetch lead. After 233 idles the channel reserved 2,048 bytes
against a room of 319 words, where the true room was 109. The envelope did
not fit, the burst ended inside it, and 195 more errors followed.

What the specification requires
-------------------------------

"Calypso-MCRS interface", section "Envelopes", sizes every envelope as
``B = min(QUEUE_BYTES[q], 8 * (W - 1), 65528)``, and a first envelope reserved
before its burst has ``W = length - SYNC_WORDS``. In seed 7 that is 648 words,
so B would have been all 2,238 bytes of queue 2. The same section says that an
envelope that ends inside a frame ends at most M words before the end of its
burst, and that ``OVERRUNn`` does not move in operation within the
specification. All three seeds break the sizing rule. Seeds 7 and 28 show it
as an envelope that ends too early inside a frame, and seed 53 as an
overrun.

Fix
---

Load ``head_room`` from ``next_room`` when the head is loaded, and from
``head_length`` otherwise. ``next_room`` is valid from the second cycle after
the slot behind the head was filled, which is also the earliest load that
hands the head an age of 2, so the first reservation sees the new grant's
room. The fix was first tried in a copy of the RTL, with the figures below,
and then made at commit 2d15df9. The ``random`` run with seed 7 joined the
bench there, so that the fault stays caught. Seed 7 fails on the RTL before
the fix ("pcs0 envelope ends inside a frame with 484 words of the burst left,
more than ENV_MARGIN 16") and passes with it.

A first envelope reserved late
------------------------------

Seed 52 at 128 bits is a different case, and it fails with the fix as well.
Channel 0 runs grant 2 (600 words) and then grant 4 (192 words, 3 sync
words), both of queue 0. Queue 0 is empty at grant 4's fetch lead, so the
channel keeps asking. A frame of 1,879 bytes is stored in cycle 3140, the
scheduler accepts the request in cycle 3141 and commits 1,504 bytes, and the
burst begins in cycle 3147. The reservation came before the burst, so it
took no margin and was sized to fill the burst exactly, as the
specification says. The 3 sync words were taken by cycle 3162, before the
header was ready, so one idle went out and the header followed in cycle
3167. The envelope then needed 189 words where 188 were left, and the burst
ended inside it.

The design follows the sizing rule here, but the rule and the promise that
``UNDERRUNn`` and ``OVERRUNn`` never move cannot both hold. The fetch lead
covers a first envelope reserved when step 3 is reached, and the margin
covers an envelope reserved after the burst has begun, but nothing covers a
first envelope reserved in between. This wording is proposed for "Calypso-MCRS
interface", section "Envelopes":

    W is the number of words of the burst not yet used or reserved, less the
    margin M for every envelope except a first envelope that is reserved in
    the cycle in which step 3 is reached. A first envelope that is reserved
    later, because its queue was empty or locked then, takes the margin too,
    because its fetch can outlast the sync words.

The same section also says that an envelope that ends inside a frame ends at
most M words before the end of its burst. That does not hold for an envelope
cut at 65528 bytes in a longer burst, so the sentence should read "an
envelope of fewer than 65528 bytes that ends inside a frame". The bench
checks the sentence as it stands. The ten runs of the test target pass that
check at every width, so none of them meets the case.

The margin for a late first envelope
------------------------------------

The proposed wording was taken into "Calypso-MCRS interface", section
"Envelopes", in a form that the executor can test in the cycle of the
acceptance. A first envelope takes no margin only when its reservation is
accepted before the burst begins and within 5 cycles of step 3, where step 3
is either the cycle in which ``start - mpcp_time`` falls to ``FETCH_LEAD`` or,
for the grant behind the head, its start during the head's burst. The 5
cycles are the acceptance delay that the fetch lead already counts when the
scheduler is busy with the other channel ("Calypso-MCRS plan", section
"Fetch lead"). Every other envelope takes the margin, so seed 52's envelope,
accepted when its frame arrived long after step 3, is now sized with the
margin.

The executor (commit b32f101) keeps a 3-bit count that starts at 5 when the
head crosses its fetch lead or when the grant behind starts its fetch, falls
by one a cycle, and is cleared by the first response. A head that was loaded
already inside its fetch lead never crosses it, so its first envelope takes
the margin too. The bench now compares an envelope that ends inside a frame
with ``M = max(ENV_MARGIN, F)`` and leaves out one cut at 65528 bytes, as the
section states, and the ``random`` run with seed 52 joined its runs.

Results
-------

=====================================  =====  ==========  ====  ===============
RTL                                    width  seeds       pass  fail
=====================================  =====  ==========  ====  ===============
commit 14e6246                         128    1 to 60     56    7, 28, 52, 53
commit 14e6246                         256    1 to 60     57    7, 28, 53
commit 14e6246                         512    1 to 60     57    7, 28, 53
copy with the proposed fix             128    1 to 60     59    52
copy with the proposed fix             256    1 to 60     60    none
commit b32f101                         128    1 to 60     60    none
commit b32f101                         256    1 to 60     60    none
commit b32f101                         512    1 to 60     60    none
=====================================  =====  ==========  ====  ===============

The rows of commit b32f101 ran with the bench as it stood before its margin
change, which reads the same for these seeds, because the ``random`` run sets
``ENV_MARGIN`` between 16 and 24, above F at every width.

With the fix, the ten runs that the test target starts also pass at 128 and
256 bits, and the ``workload`` run measures what the design does (51.198 and
51.250 Gb/s of ingress, 25.740 Gb/s on each channel). Not checked: the fix at
512 bits, the fix on a netlist, and the proposed wording on the RTL.
