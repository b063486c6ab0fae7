Design review
=============

The review is an independent reading of the plan against the requirements.
Concrete cases were worked through the plan step by step (areas and pin counts
against the floorplan, budgets across the boundary and the corners, the clock
and power plans and the design's own hazards), its budgets were recomputed,
and only faults that a case could show were reported. Each row gives the
failing case, how much it matters, what changed in the plan or the
specification, and the test or run that covers it.
A run named in the last column is a run of the top-level testbench unless it
says otherwise.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 12 28 22

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - Two reads in one cycle on one side bus or bank make the loser wait, so
       its stripe lands after 6 cycles at 512 bits, 7 at 256 and 9 at 128,
       where the laser lead and sync accounting assume 5.
     - blocks a target
     - Every access is one stripe in one cycle. Channel 0 requests only in
       even cycles and channel 1 only in odd ones, so reads never wait. A
       write takes a group that the cycle's read does not use.
     - assertions in the buffer on every read (lands exactly 5 cycles after
       its request); runs ``envelopes`` and ``workload`` with both channels on
       one queue; the read-pipeline model
   * - 2
     - Frames padded to whole quanta cap ingress at 48.9 Gb/s for 129-byte
       frames and 46.6 Gb/s for 65-byte frames, while the channel figures
       still read 25 Gb/s.
     - blocks a target
     - Frames are packed at byte granularity and only an envelope's last
       quantum is padded. The plan derives the overhead budget for the
       workload, whose window starts at steady occupancy.
     - run ``workload`` and its three goals
   * - 3
     - A report stream with a registered ready either replaces a word that
       was not taken or repeats one when ready drops for a cycle.
     - major
     - Every boundary stream uses a ready latency of 2.
     - run ``random``, which counts every word exactly once
   * - 4
     - A queue whose LLID gets no grant fills all 1024 cells and then stalls
       ingress for every other queue.
     - major
     - Per-queue cell limit in a register, checked at a frame's first word;
       a frame over it is dropped and counted.
     - run ``queues``
   * - 5
     - A held register request runs an access twice, or makes every later
       acknowledge one access late.
     - major
     - ``reg_req`` is a one-cycle pulse with one access outstanding and a
       one-cycle ``reg_ack`` three cycles later.
     - run ``registers``, with back-to-back accesses and a write-1-to-clear
       checked once
   * - 6
     - A free list in SRAM from an all-ones or random start hands out cells
       twice or overwrites cells that queues still hold.
     - major
     - Cells come from a fresh-cell counter before the free list is used,
       so no SRAM is read before it is written.
     - gate-level runs of sign-off from random and all-ones starts; run
       ``reset`` with an ingress word in the first cycle allowed after reset
   * - 7
     - A grant that arrives out of start order waits behind a later one, and
       late or expired grants fire with a short laser lead.
     - major
     - Grants are checked at the port for range, order and lateness, and at
       the head for expiry, discarded and counted.
     - run ``grants``, with the MPCP time wrapping past 0xFFFF_FFFF
   * - 8
     - At 128 bits a read and a write to another bank of one group are
       granted together and the group's single command register loses one.
     - blocks a target below 512 bits
     - One access per group per cycle at every stripe width.
     - the bench built at 128, 256 and 512 bits in the project's own test
       target
   * - 9
     - With ready registered from the count, a grant table at 63 entries
       takes three more grants and one overwrites the next grant to run.
     - major
     - Ready latency 2, with the table's room counted for the two grants in
       flight.
     - run ``grants`` (full table)
   * - 10
     - With ``scan_en`` held at 1 the timer passes no edge through the ASAP7
       clock gate, so the flow gives the gated registers no shift hold
       repair.
     - major
     - The flow's SDC leaves ``scan_en`` free. Only the sign-off modes hold
       it, and each clock gate's flops stay together in a chain.
     - sign-off slack in ``shift`` at FF, no violation on the routed
       layout; the flow's own timing with ``scan_en`` free (second review
       row 1)
   * - 11
     - An 8 um pin channel has about 218 vertical tracks for 266 to 275
       wires while its rows are half full.
     - major
     - The vertical group buses run on M5 and M7 over the pair's own macro
       columns.
     - ``make check-busplan`` on the routed layout: capture, command and
       holding registers all in their pin channels; the group read buses
       run 26% on M5 and 17% on M7 over the macro rows, and global routing
       overflows nowhere in the pin channels
   * - 12
     - A 25 um north band has about 682 east-west tracks for the 512-bit
       write bus, the 160-bit pass-through and its own wiring.
     - major
     - The pass-through runs on M6 over the upper macro row, with its stages
       in the bottom rows of the north band.
     - ``make check-busplan``: the pass-through keeps 53% of its wire over
       the macro rows on M6, its stations at 28.0%, 50.0% and 71.9% of the
       width, four of 480 flops just outside the station rows (listed as
       open)
   * - 13
     - The bands add up to 164 um, more than the core height that 62% gives
       for the first area estimate.
     - minor
     - Band heights are derived from the outline, with stated floors for the
       band stack and the macro row.
     - the floorplan script, run from the synthesized area
   * - 14
     - The command bus had only vertical layers, though its east-west leg is
       21 to 145 um long.
     - minor
     - East-west on M4 and M6 in the south band, then up the pin channel on
       M5 and M7.
     - ``make check-busplan``: the command bus runs 35% M4 and 18% M6 in the
       south band and 28% M5 and 20% M7 over the macro rows

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 12 28 22

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - With ``scan_en`` held at 1 in the shift sign-off mode, the gated
       registers get no clock in the timer, so a hold miss between two of
       their scan flops is reported by neither mode.
     - major
     - The flow's own timing leaves ``scan_en`` free and reports the hold
       slack of every scan input on the final layout with extracted wires at
       both corners.
     - ``make final``: worst scan-input hold +36.6 ps (SS) and +16.3 ps
       (FF)
   * - 2
     - After a gap of more than 2^31 ticks without grants, the order check
       against a previous end that never expires refuses every valid grant.
     - major
     - The previous end has a valid bit, cleared by reset and once the MPCP
       time passes it.
     - run ``grants`` (gap of more than 2^31 ticks)
   * - 3
     - No split order was defined, so the OLT could not rebuild a frame
       split across the two channels.
     - major
     - Each envelope header carries a per-queue sequence number, and the
       receiver orders payloads by it.
     - run ``envelopes``, whose scoreboard rebuilds frames only from PCS words
   * - 4
     - Limits that add up to more than 1024 cells let ungranted queues take
       every cell, so ingress stalls for a queue that is below its limit.
     - major
     - A raise of a limit that takes the demand over 1024 is refused and
       flagged, where each queue counts with the larger of its limit and its
       cells, and a frame in progress with the cells it may still take; the
       reset limits add up to 1024.
     - run ``queues`` (all other queues full and ungranted); the refused sum
       in run ``registers``; a limit lowered below its queue's cells in run
       ``limit_lowered`` of the test target
   * - 5
     - It was not defined whether the grant length covers sync words,
       headers and FEC parity, so a burst could outlast its grant.
     - major
     - The length counts every word that the PCS takes in the burst; the
       parity is the PCS's and lies outside the ready slots.
     - every run checks each burst's exact length; run ``random``
       holds the PCS ready low for long gaps
   * - 6
     - The ingress figure could count frames that are taken at the port and
       then dropped.
     - major
     - The figure counts only frames taken into the buffer, and is checked
       against the data delivered at the PCS over the same window.
     - run ``workload``

Closure review
--------------

The closure work changed the plan in the places below. Each change was read
against the requirements in the same way.

.. list-table::
   :header-rows: 1
   :widths: 4 34 12 28 22

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - Every port was constrained at 390 ps, the register port's figure, so
       the hand-off constraints gave the neighbors no interface's own budget.
     - major
     - Each interface is constrained at its own budget, from one table that
       the interface and the plan include.
     - sign-off's sdc and slack checks; ``make handoff``
   * - 2
     - The tree aimed at 60 ps at register pins, and once extracted 229
       register pins and 15 trunk inputs read 61 to 94 ps at SS.
     - major
     - The constraints limit clock-path slew to 60 ps at the slow corner and
       the tree aims at 55 ps.
     - ``make check-clock-slew`` at both corners in both modes
   * - 3
     - The link-manager macros stood under the mouth of group 1's west pin
       channel, where its wires met the south band's east-west traffic.
     - minor
     - The two link pairs stand centred between the channel mouths of
       groups 0 and 1.
     - global-route overflow, recorded in the run table
   * - 4
     - Held through legalization, pass-through flops overlapped tap cells,
       and four were moved out of their station rows.
     - minor
     - Station flops are put on legal sites between the tap columns, found
       by query, and stay fixed.
     - ``make check-busplan``
   * - 5
     - At 128 bits a later envelope's header waited for a whole cell, so an
       envelope found one word less than it needed.
     - blocks a target below 512 bits
     - The header waits for two stripes of quanta, and the margin in force
       has a floor derived from the fetch at each width.
     - ``envelopes`` run with ``ENV_MARGIN`` 0 and 8, in the bench at 128,
       256 and 512 bits in ``make test``
   * - 6
     - The flow's own extraction read the port nets up to 2.5 fF heavier than
       sign-off's, so it saw 7 ps more hold at FF than sign-off did.
     - major
     - A scripted ECO extracts as sign-off does and repairs hold with 10 ps
       in hand on the routed database.
     - ``make eco`` (``build/flow/eco_timing.txt``) and sign-off's hold
   * - 7
     - With the macro rows 2.16 um apart, every wire between a group's two
       pin channels crossed the macros on M6, the only east-west layer there,
       and global routing ended with 158 tracks of overflow.
     - minor
     - The rows stand 8.64 um apart, the gap taken from the south band, which
       keeps its 45 um floor. Outside the pin channels the gap is kept free
       of cells, so that its M2 and M4 tracks carry wires.
     - global-route overflow, recorded in the run table; ``make
       check-busplan`` with the south stations' rows moved with the band
   * - 8
     - With the rows apart, the tree drove one trunk of 183 um from a
       single BUFx12f, whose input read 62.3 ps at SS once extracted.
     - major
     - Tree cells stand at most 60 um apart.
     - ``make check-clock-slew`` at both corners in both modes
   * - 9
     - A first envelope reserved after step 3 but before its burst took no
       margin. At 128 bits with 3 sync words its fetch outlasted them, and the
       envelope needed 189 words where 188 were left.
     - major
     - A first envelope takes no margin only when it is accepted before its
       burst and within 5 cycles of step 3, which the fetch lead covers.
     - ``random`` run with seed 52 in the bench at 128, 256 and 512 bits
   * - 10
     - With the rows 8.64 um apart, the west pins of the grants, the local
       time, the register port and ``rst_n`` followed the lower row down, and
       227 of them moved by up to 6.48 um from where release 1.0 put them, so
       a west neighbor built to 1.0 no longer abuts its pins.
     - major
     - These pins keep the places of release 1.0, whatever the band heights.
     - ``make handoff-diff`` against the views of release 1.0: no pin
       added, removed or moved

Release 1.2 review
------------------

Release 1.2 mended seven faults of the RTL and changed the plan in the cell
fetch (a rule on bank groups in place of the window of 2 stripes), the grant
executor (the first reservation after the laser, the margin waiver behind a
short burst, the early start of back-to-back bursts), the envelope
scheduler (the wait for a shared first cell) and the register file (the
limit demand). These changes were read against the requirements in the same
way. The write's wait of 6 cycles, one access per group per cycle, the read
latency of 5 cycles, the ingress rate, the fetch-rate table, the header
timing at 128 and 256 bits, the margin waiver's thresholds, the laser
condition of step 3, the holders of a shared cell and the limit demand were
worked through without a fault.

.. list-table::
   :header-rows: 1
   :widths: 4 34 12 28 22

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - A grant that reaches the grant pins 10 to 8 cycles before the last
       word L of the burst before, with its start already passed (16 sync
       words, leads of 2 ticks of one cycle, PCS ready on 3 adjacent
       cycles of 7), begins 1 or 2 ready slots after the first slot after L,
       although the laser stays on.
     - major
     - None in the RTL of this release. The interface states the begin for a
       grant that reaches the pins after cycle L - 11, and the plan limits
       its claim of no lost slot to earlier grants.
     - a directed run of the review at 256 bits, not in the bench
   * - 2
     - A frame whose first word waits at the input while its queue's limit is
       raised is still judged by the old limit (12 of 12 trials dropped at
       256 bits).
     - minor
     - None in the RTL. The safe side of the limit invariant. The interface
       says that such a frame can be judged by the old limit.
     - a directed run of the review at 256 bits, not in the bench
   * - 3
     - At 512 bits a start inside a cell with three cycles lost on the first
       two link reads puts a later envelope's header in cycle 28, and the PCS
       can take 13 words by then, one more than the floor F of 12.
     - minor
     - None. 512 bits is not laid out. The plan states the case.
     - derived only
   * - 4
     - The plan counted 33 cycles for word 15 of the PCS (it is 35) and kept
       30 cycles for a header that the new fetch has ready in 26.
     - minor
     - Both figures corrected in the plan.
     - reading

Release 1.3 review
------------------

Release 1.3 changed the plan in the link manager (a link read loop of 2
cycles through follow-on reads from the response register), the buffer
arbiter and cell fetch (a read slot left to a group only when its oldest
write waits), the margin floor and the first header's bound (counted for
part-filled cells at every width), the grant executor (a third grant register
read ahead from the table) and the release of held first cells. These
changes were read against the requirements in the same way. The oldest
write's wait of 6 cycles, the stripes a channel keeps when both read one
group, the fetch-rate table, the follow-on read against a registered write,
spill or fill at the same macro, a walk and the scan of its range, the
header count for 10 cells, the least leads and the waiver's 29 words, the
back-to-back start behind a burst of 2 words and the held cells were worked
through without a fault. Walks of 8-byte frames on both channels at 3 ready
cycles in 7, with ingress of 8-byte frames at the same time, kept both
counters at 0. Row 3 of the release 1.2 review is closed by the new floor.

.. list-table::
   :header-rows: 1
   :widths: 4 34 12 28 22

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - The grant behind the head takes no margin by the count of the words
       left in a burst filled by one envelope, with ``SYNC_WORDS`` 0. Its
       envelope of 792 bytes over 8-byte frames is accepted about 200 cycles
       before its burst, but the cell fetch loads a range only once the last
       stripe of the range ahead has landed, and the head's stripes wait for
       the quantum buffer's credit, so the walk starts 15 words before the
       end of the head's burst. With channel 1's link reads beside it, the
       header is ready one cycle after its slot, one idle is sent and
       ``OVERRUN0`` counts (256 bits, PCS ready on 3 adjacent cycles of 7).
     - major
     - None in the RTL of this release, because the review ran while the
       release was signed off. The waiver should count from the cycle in
       which the fetch loads the range, or be refused while the range ahead
       is still fetched. The interface states the case.
     - a directed run of the review at 256 bits, not in the bench
   * - 2
     - The plan claimed 19 cycles in reserve for a header in 10 cells, but
       from the third cell on the range ends within 64 bytes of the cell's
       start, so the walk takes its loop of 4 cycles even with the macro
       free. Five link reads that lose a cycle to ingress or the free list
       put the header in cycle 63, where the PCS can take 28 words, one more
       than the floor.
     - minor
     - The plan drops the reserve and the interface states that the floor
       covers 4 lost link cycles.
     - derived only

Release 1.4 review
------------------

Release 1.4 changed the plan in the cell fetch (the scan hands every link
entry to the walk through a list of 16 entries, so each channel follows a
range once, and the scan runs alone when the other channel may wait for its
queue), the link manager (free-list writes and reads only in macro cycles that
no link read takes, the scans' turn, the macro ``c[1:0] ^ c[3:2]`` of a cell,
a spill held while the ingress writes the same macro in the next cycle), the
margin floor's count for 10 cells and the waiver of the grant behind the head,
now only with a fetch that holds no range. These changes were read against
the requirements in the same way, and worked through in runs of the bench
and throwaway stimulus at 128, 256 and 512 bits. Both channels scanning
8-byte frames in different groups and in one group, with ingress of short
frames at full rate, the scan that runs alone while the other channel waits
for its queue, the list across two ranges of one channel with a dropped range
still waiting, later envelopes at the floor over mixes of 65-byte and 8-byte
frames, the ordering of a spill and an ingress tail write, spills and fills
against follow-on reads, and the registered empty-fetch flag were worked
through without a fault. Rows 1 and 2 of the release 1.3 review are closed:
the waiver needs a fetch that holds no range, and the count for 10 cells now
leaves a reserve. The link manager's choice of release, changed for row 2,
was read and run in the same way, with both channels on two queues whose
entries share macros 0 and 2 or 1 and 3, ready patterns apart and in phase,
ingress of short frames during the bursts and frames of 8 to 10 bytes. Row 8
came from it.

.. list-table::
   :header-rows: 1
   :widths: 4 34 12 28 22

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - The bench's link-entry check still placed cell c's entry in macro
       ``c[1:0]``, so on the plan's placement it judged the wrong cells and
       failed 47 of 48 runs at 256 bits with false reports.
     - major
     - The check maps a macro port to cell ``{a, m ^ a[1:0]}`` (commit
       6fafddc, before the release's runs).
     - ``make test``, every run
   * - 2
     - Both channels read all of queues 0 and 2, filled with 8-byte frames
       from reset in a rotation of 8 queues, so their cells keep their
       entries in macros 0 and 2 only. PCS ready in 3 adjacent cycles of 7 on
       both, grants of 150 words with the same start. The caches are full, so
       every release is a free-list write; one is taken a cycle from the
       channels in turn, a third find their macro busy, up to 5 wait a
       channel and hold its stripe issue. Idles come inside both envelopes
       from cycle 5226, ``UNDERRUN0`` and ``UNDERRUN1`` read 6, at every
       width.
     - major
     - A release that the cache can take, or whose macro has no registered
       access, goes ahead of one that waits, and the turn passes every cycle
       while both channels have a release waiting (commit 43b66b9).
     - ``both_channels_macro_pairs``
   * - 3
     - The plan put a header in cycle 59 at 28 words, but the PCS takes no
       more than 27 words up to cycle 61, so the floor covers a header ready
       in cycle 62: 12 cycles in reserve over the count of 50, not 8.
     - minor
     - The plan and the interface give 12 cycles.
     - derived only
   * - 4
     - The scans' turn flips every cycle, but two chases that follow on every
       2 cycles meet only in cycles of one parity, so the same channel wins
       every meeting, against the fairness that the plan and a comment of the
       link manager claimed.
     - minor
     - The plan states the behaviour. The RTL keeps it, since a loss costs
       the losing chase 2 cycles and the count of the floor covers it; the
       turn could flip on a meeting instead.
     - derived only
   * - 5
     - The plan's list of what is open, the README and the test list still
       called ``one_group_both_channels`` a listed miss and the waiver of the
       grant behind open, which the release mends.
     - minor
     - The documents give the measured state.
     - ``make test``
   * - 6
     - The plan said that the walk reads the links only for a range without a
       scan, but it also reads them for the rest of a range whose scan stopped
       filling the list, and it left that scan out of what a follow-on read
       can lose to.
     - minor
     - The plan names both.
     - derived only
   * - 7
     - Whether the grant behind the head takes the margin depends on the
       fetch's progress, which the ports do not show, so a verifier cannot
       predict that envelope's length exactly.
     - minor
     - None: the interface states that the block can take the margin in
       those two ways, which bounds the length between the two sizes, and
       the bench accepts either and checks that a header after idles belongs
       to an envelope sized with the margin.
     - ``behind_fetch_busy``, ``held_cell_order``
   * - 8
     - Both channels read all of two queues of
       8-byte frames whose cells keep their entries in one link macro
       (rounds of frames of 1, 4, 1 and 10 cells into queues 0, 1, 5 and 2
       from reset, queues 0 and 5 read), PCS ready in 3 adjacent cycles of
       7, caches full. The macro would need about 1.7 accesses a cycle for
       the link reads and free-list writes of both channels. Idles come
       inside both envelopes at every width.
     - major
     - Mended in release 1.5. A channel's freed cells that the caches can't
       take go back to the free list as chains, already linked through
       their entries, with one write for a chain (commit 64afbfe).
     - ``both_channels_one_macro``

Release 1.5 review
------------------

Release 1.5 changed the plan in the link manager and the cell fetch: freed
cells that the caches can't take are gathered into a chain per channel and
go onto the free list with one write of the chain's last entry, and the fill
waits while a chain is to be flushed. The change was read against the
requirements, the plan and the interface, and worked through in throwaway
runs of the bench at 256 bits. Both channels on one link macro without
ingress, both scans running alone on one macro, shared first cells and
deferred releases among short ranges under heavy ingress, four resets of 8
cycles in mid-burst with chains open, short ranges that each cost a flush, a
queue's tail freed while ingress writes its entry, the list running empty
with chains open, and the arithmetic of F = 27 and of the 63-cycle bound
were worked through without a fault beyond those below. The buffer
ownership model was extended with the chains and passed ("Protocol
models").

.. list-table::
   :header-rows: 1
   :widths: 4 34 12 28 22

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - From reset, 96 frames of 8 bytes into queue 7, sent on channel 0,
       then 58 rounds of seven frames (8 bytes into queue 0, 256 into queue
       2, 8 into queue 5, 256 into 2, 8 into 0, 256 into 2, 8 into 5), so
       that the cells of queues 0 and 5 keep their entries in macro 0. Both
       channels read queues 0 and 5 at once (grants of 130 words, PCS ready
       in 3 adjacent cycles of 7) while frames of 72 bytes arrive for them
       at one word a cycle. The freed cells are taken again, so each cell
       that ingress takes writes an entry in macro 0, which then needs about
       0.86 + 0.22 accesses a cycle. Idles come inside both envelopes,
       ``UNDERRUN0`` 18 and ``UNDERRUN1`` 10, at every width.
     - major
     - None in this release. The ingress tail writes could wait for a free
       macro cycle within the cycles before the new cell's frame is
       published, and a release could open a second chain while the first
       waits for its flush. The interface states the case as its one
       exception.
     - ``both_channels_one_macro_ingress``, a listed miss of ``make test``
   * - 2
     - The bench's link-entry check cleared a freed cell's written state and
       expected a spill write for it, so the fill reads of a chain's inner
       cells, whose entries still hold the queue's link, failed it.
     - major
     - The check keeps its own copy of both chains and of the free list,
       built from the entry writes at the macro pins, and judges releases,
       flushes and fill reads against them (commit c94dcba, before the
       release's runs).
     - ``make test``, every run
   * - 3
     - The plan gave the margin floor a reserve of 12 lost link cycles in
       "Envelope margin" and of 8 in its list of what is not run.
     - minor
     - One figure, 12 cycles, which cover six losses to the other channel's
       chase (commit cce6744).
     - derived only
   * - 4
     - The plan's "Reset" did not say that reset empties the chains, the
       caches and the free list.
     - minor
     - The plan lists them (commit cce6744).
     - a throwaway run of the review (four resets of 8 cycles in mid-burst),
       not in the bench
