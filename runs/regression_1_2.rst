Random regression before the base layers
========================================

The ``random`` run of the bench was repeated over seeds that no earlier run
had used, at ``STRIPE_BITS`` 128, 256 and 512, before the base layers are
released. Every seed ran on the bench binaries of ``tests/run_stripes.sh``
(Verilator 5.046, RTL assertions and the link-entry check on) with
``+period_ns=0.709``, two seeds at a time at each width, so six in all. The
command at each width was

.. code-block:: text

   BENCH_BUILD=<build>/tests BENCH_JOBS=2 tests/regression.sh <width> <first seed> <last seed>

The RTL is that of commit 2253c79 throughout, the RTL of the layout with
spare cells. Bench faults found on the way were fixed, so the seeds ran on
four benches. The last, commit 1ae5d90, is the bench of the head.

.. list-table::
   :header-rows: 1
   :widths: 30 16 18 12 12 12

   * - bench
     - seeds
     - wall time
     - 128 bits
     - 256 bits
     - 512 bits
   * - 8204ee7
     - 1001 to 1200
     - 9 min
     - 5 of 200 fail
     - 6 of 200 fail
     - 5 of 200 fail
   * - 058bf97
     - 1001 to 4000
     - 70 min 38 s
     - 7 of 3000 fail
     - 9 of 3000 fail
     - 7 of 3000 fail
   * - 1ae5d90
     - 1001 to 2000
     - 25 min, 25 min, 12.5 min
     - 0 of 1000 fail
     - 0 of 1000 fail
     - 0 of 1000 fail
   * - 1ae5d90
     - the 16 seeds that failed
     - one run each
     - 3 of 16 fail
     - 3 of 16 fail
     - 4 of 16 fail

Every failure was run a second time and failed again at the same cycle with
the same first line. On the bench of the head five seeds still fail, all from
one fault in the design, which is open. All 16 seeds are listed in
``tests/run_stripes.sh``, which runs them at every width in ``make test``.
The bench list of ``design.json`` is not changed, because it already holds
the twelve runs that sign-off takes at most.

Faults of the bench
-------------------

A frame cut at 2048 bytes (seed 1070 at every width). The eof word of frame
241 came without a credit in cycle 59960, so the frame ran on into the words
of the frames behind it. Its 2048th byte came in cycle 60203, the block had
sent the whole frame by cycle 62898, and the frame's last word came in cycle
65423. "Calypso-MCRS interface", section "Ingress", ends the stored frame
with its 2048th byte and lets it be sent once that word is stored, but the
scoreboard matched a rebuilt frame only after the frame's last word.

.. code-block:: text

   ERROR cycle 62898: queue 13: rebuilt frame of 2048 bytes (first word 5826f5e1000000f1) is not frame 241 of 2048 bytes that is still arriving

A drain that never ends (seeds 1090, 1092, 1107 and 1166 at every width). A
word without a credit waits until ``ing_ready`` is low. The last frame of the
run had such a word, and the drain that follows keeps ``ING_EN`` set, so the
word waited until the watchdog. At the watchdog ``ing_ready`` had been high
for the last 8 cycles, ``CTRL`` was 0xF and the one word left was of that
kind.

.. code-block:: text

   ERROR cycle 400001: watchdog: the run did not end within 400000 cycles

Commit 058bf97 stores the frame at its 2048th byte and drops such words when
a drain closes ingress. All five seeds pass with it at every width.

Commit 058bf97 is the last of the bench faults proper. The next failures
came from the specification.

Fetch lead below what the fetch needs
-------------------------------------

A first envelope is reserved without the margin, as "Calypso-MCRS
interface", section "Envelopes", allows within 5 cycles of step 3. With a
short ``FETCH_LEAD`` its header was not ready at the first ready slot after
the sync words, so one or two idles went out and the burst ended inside the
envelope (seeds 1005 and 3313 at 256 bits, and 2145, 2818, 2836 and 3814 at
some widths). The executor's signals for channel 0 of seed 1005
(``FETCH_LEAD`` 10, 2 cycles a tick, 3 sync words):

=======  ==============================================================
cycle    event
=======  ==============================================================
71881    ``fetch_begin``, the lead is crossed (step 3)
71886    the scheduler answers 808 bytes, the room is 102 words
71901    the burst begins
71903    the first of the 3 sync words, the last in cycle 71906
71910    idle, 29 cycles after step 3
71911    idle, 30 cycles after step 3
71913    the header, 32 cycles after step 3
72273    the burst ends inside the envelope, ``OVERRUN0`` counts 1
=======  ==============================================================

Seeds 1005 and 3313 begin their failures with these lines.

.. code-block:: text

   ERROR cycle 71913: pcs0 envelope 1 of the burst (105 words, 808 bytes) needs 102 words, 100 are left; 2 idles before it, the burst began 31 cycles after the last one
   ERROR cycle 46510: pcs0 envelope 1 of the burst (64 words, 480 bytes) needs 61 words, 60 are left; 1 idles before it, the burst began 29 cycles after the last one

In every case the header was ready 30 to 32 cycles after step 3. The plan's
bound in "Fetch lead" counted 25 cycles to the first quantum, but the header
waits for ``HEADER_QUANTA`` quanta, which "Envelope margin" puts up to 30
cycles after the acceptance, and the acceptance may come up to 5 cycles after
step 3. The bench drew the lead from 10 to 60 ticks whatever the tick, and
the interface stated no least lead. Commit 3706c2b states it in the
interface, section "Execution" (35 cycles, 31 at 512 bits, less the time of
the sync words), and corrects the plan's bound. Commit 1ae5d90 raises the
drawn lead to that bound where it is lower, after drawing it, so every seed
keeps its random stream. All six seeds then pass at every width, and in seeds
1001 to 2000 only seed 1005 had its lead raised (10 to 14 ticks at 128 and 256
bits, 10 to 12 at 512). With the raise taken out, seed 1005 fails again at
256 bits with the line above.

Fault of the design
-------------------

A read of an unwritten link entry (seed 2031 at 256 and 512 bits, 2346 and
3966 at every width, 2465 at 128 and 2676 at 512). A cell scan asks for the
next entry before it knows whether its range ends in the present cell. When
it reaches the queue's tail, the entry comes from the tail registers with a
next-cell field of 0, and the scan then reads cell 0's entry from the link
macro before the response is dropped. Traced at one width each, all five
seeds show the scan reading its tail by bypass and cell 0x000 three cycles
later. Cell 0's entry had not been
written since it was handed out, which breaks rule 1 of "Calypso-MCRS plan",
section "Ownership and freeing".

.. code-block:: text

   [486000] %Error: link_entry_check.svh:58: Assertion failed in tb.dut.links.link_entry_check.unnamedblk2: link macro read of cell 0x000 for channel 0 scan, but its entry is not written since the cell was handed out

Built without the link-entry check, as the sign-off command builds the bench,
all five seeds pass at every width, so the read is not seen at the ports. A
trace of seed 2031 at 256 bits shows why: the scan uses a response only while
it is active, and it has ended in the cycle of the request, so cell 0's data
is dropped. The read costs macro 0 one cycle and moves the read arbiter's
turn, which changes only the timing of later link reads. The fault is open:
the scan must not ask for the next entry after a response from the tail
registers, and the change must go into the RTL before the base layers of
release 1.2 go out.

Not checked
-----------

Seeds 2001 to 4000 did not run again on the bench of the head, apart from
the failing ones. No seed ran on a netlist or in the four-state simulator.
The sign-off command's bench runs the twelve runs of ``design.json`` and none
of these seeds.
