Mends of the RTL for release 1.3
================================

Five faults of the RTL of commit 6597493 (release 1.2) broke "Calypso-MCRS
interface" with legal input, and a sixth case came from a limit that the
interface had listed: frames of 17 and 18 bytes whose cells all lie in one
bank group at 128 bits. Each got a run of the project's own bench that fails
on 6597493, a mend, and the mended rule in the interface. The runs were built
as ``tests/run_stripes.sh`` builds them, with C++ optimization off, and the
failing lines are those of the 6597493 RTL with the new bench, at 256 bits
unless the row says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 22 30 30 18

   * - fault
     - run and first failing line on 6597493
     - cause and mend
     - commits
   * - a burst behind a burst of 3 words begins a slot late
     - ``chain_after_3_words``: "burst 5 of the chain (122 words, start passed
       in cycle 4200) does not begin in cycle 4305, the first take after the
       last word of the burst before (cycle 4304)", at every width
     - the executor read the grant behind from the table only once the slot
       behind the head was empty, so after a back-to-back start the next grant
       was ready 6 cycles later, and a 3-word burst ended first. A third grant
       register now reads ahead and moves behind the head in the handover
       cycle, and the back-to-back start no longer waits for that grant's
       first reservation
     - 1193048, d095935
   * - a grant behind a burst of 2 words expires
     - ``chain_after_2_words``: "pcs0_laser_en is low in cycle 4007", then
       "GNT0_EXPIRED is 0x1, expected 0x0", at every width
     - the same cause: the 2-word burst ended before the refill, cleared the
       laser and discarded the grant behind as expired. The read-ahead
       register gives the end-of-burst decision the grant behind in time
     - 1193048, d095935
   * - at 512 bits the first envelope of a back-to-back burst is cut
     - ``chain_cut_512`` at 512 bits: "SYNC_WORDS 0: burst 1 of the chain (103
       words) has its first header in word 3, not 1, for 816 bytes, more than
       the 688 that the margin allows", then ``OVERRUN0`` 1; it passes at 128
       and 256
     - the waiver judged the words left in the burst ahead alone, but at 512
       bits the header's two stripes fit the quantum buffer only as the
       envelope ahead drains; the waiver of the grant behind the head now
       needs 4 sync words at that width
     - b576b54
   * - idles inside envelopes of frames of 8 to 10 bytes
     - ``small_cells_8_10``: "pcs0 word c0/0000000000000000 inside an envelope
       is not a payload quantum" (``UNDERRUN0`` 0x3c, ``OVERRUN0`` 1), at every
       width; ``small_cells_fast`` fails as before
     - the link walk read a cell every 3 cycles against the PCS's 3.43 cells
       in 8 cycles; the link manager now reads the next entry from its
       response register into a free macro cycle, 2 cycles a cell
     - 839b2ae, c0abc75, 8d51c51
   * - idles inside envelopes of one bank group at 128 bits
     - ``one_group_cells`` at 128 bits: "pcs0 word c0/0000000000000000 inside
       an envelope is not a payload quantum" (17 bytes: ``UNDERRUN0`` 29,
       ``OVERRUN0`` 1; 18 bytes: 1 and 1); it passes at 256 and 512
     - a channel never read one group in 4 slots in a row, 3 stripes in 8
       cycles; it now leaves a slot only when the arbiter flags that the
       oldest write of that group waits, and that write still waits at most 6
       cycles
     - 394b228, 66dc0a3, f441c6d
   * - later envelopes cut at 512 bits over part-filled cells
     - ``margin_floor_512 +seed=1`` at 512 bits: "pcs1 envelope 1 of the burst
       (196 words, 1248 bytes) needs 157 words, 154 are left; 38 idles before
       it", then ``OVERRUN1`` 1; it passes at 128 and 256
     - the margin floor counted full cells; it now counts a header whose 64
       bytes lie in up to 10 part-filled cells, 58 cycles, so F is 27 words at
       every width, and the first header's bound is 63 cycles after step 3
     - e4536a5, 091effe
   * - a held first cell freed only after older held cells
     - ``held_cell_order``: "QUEUE_CELLS[6] is 267 where queue 6 holds 266",
       then "ING_DROP_LIMIT ... is 0x1, expected 0x0", at every width
     - held cells left a list in their order; any held cell whose wait has
       ended is now released
     - cd262c4

The bench and the reference model follow the new floor and bound (601b548,
b0d2cd2, 146e9e1, 93ffa08): ``envelope_margin()`` and the model's floor take 27
words, the first header's bound is 63 cycles, the late-header check judges
the smaller of the two leads, runs whose leads fell under the new least
value keep the same gap above it, and the ``random`` run draws
``ENV_MARGIN`` from 16 to 36. ``tests/cases/envelopes.hex`` is written again
by the model. The bench also parses bursts without sync words by the begin
rule (d27046a). ``behind_lead_crossing`` (2bd412a) checks the 512-bit waiver
rule: it fails 4 of 4 rounds with 2 and 3 sync words on a copy of the RTL
with that rule tied off, and passes at every width on the mended RTL.

A first version of the 3-word chain's count of judged bursts expected every
burst to be judged. On the mended RTL the first burst begins at its own
start, and the start of the grant behind it passes one cycle before its last
word, which the begin rule does not cover, so the count is one less
(d085a56).

Runs on the mended RTL
----------------------

``tests/run_stripes.sh`` on the merged RTL (commit d085a56 for 256 bits,
34c9e85 for 128 and 512, the same RTL and bench):

.. code-block:: text

   STRIPE_BITS 128   47 of 47 runs PASS
   STRIPE_BITS 256   47 of 47 runs PASS
   STRIPE_BITS 512   47 of 47 runs PASS

``small_cells_fast``, the listed miss of release 1.2, passes at every width.
The workload at 256 bits prints 52.123, 25.740 and 25.740 Gb/s (52.203,
25.740 and 25.740 on 6597493).

A case written later for two surviving mutants, ``one_group_both_channels``
(9fe42a1), has both channels read 8-byte frames of one bank group while
writes of that group wait. It fails on the mended RTL at 256 bits ("pcs1 word
c0/0000000000000000 inside an envelope is not a payload quantum") and is a
listed miss. It was not run at 128 and 512.

Each mend was also run on its own branch before the merge: random seeds 4001
to 4016 (held cells), 5001 to 5100 at 128 bits and 5001 to 5040 at 256 and
512 (slot yield), and 1001 to 1030 at 256 (link loop) all passed. No random
regression ran on the merged RTL.

Not run: ``make model``. The Murphi models were not changed, and the model of
the read pipeline contains neither the slot yield nor the follow-on link
reads ("Protocol models").
