Calypso-MCRS plan
=================

Calypso-MCRS is the upstream path of the 50G-EPON ONU. Frames from the MAC
clients are written into a shared buffer of 1024 cells of 64 bytes, queued in
16 queues, and sent inside the grants of the OLT on two 25G PCS channels as
envelopes of 8-byte quanta. The block also carries the downstream receive bus
of the ONU from its west edge to its east edge in exactly three cycles. It is
one flat level in ASAP7 at 709 ps (1.4104 GHz), with 40 SRAM macros, and it is
built with stripes of 256 bits (``STRIPE_BITS``).

What is seen at the ports and in the registers is specified in "Calypso-MCRS
interface", and this document does not repeat it. This plan describes how the
block is built, and derives its sizes, margins, floorplan and clocking.

Figures are derived unless they are marked as measured, and a measured figure
names the run record that gave it. Every SRAM timing figure rests on the
macros' typical-only Liberty views and is an estimate.

Design
------

Data flow
~~~~~~~~~

Ingress takes words through its port registers into a skid buffer, applies the
frame rules and fills one of two 512-bit cell buffers. A full cell is handed to
the cell buffer together with a free cell of a bank group whose holding
register is free, which the link manager supplies. The cell passes a register
station on the write bus into that group's holding register, and the write
sequencer then asks the arbiter for the cell's ``512/STRIPE_BITS`` write
accesses. When the last access has passed its macro, the buffer reports the
cell as written. Once the last cell of a frame is written, ingress publishes
the frame to the envelope scheduler, and its bytes count in ``QUEUE_BYTES``.

A channel's grant executor compares its head grant with the MPCP time. At the
fetch lead it asks the envelope scheduler for a byte range of the grant's
queue. The scheduler answers with the start cell, offset, length and sequence
number. The channel's cell fetch walks the link entries of the range and
requests the stripes that hold its bytes in its own phase, but leaves a slot
to a write that the arbiter flags as waiting. Each stripe lands in the
channel's staging register 5 cycles after its request. The byte aligner
shifts the range's bytes into 8-byte quanta, and the envelope formatter sends
sync words, the header and the quanta on the PCS ready slots. A cell is freed
once every reservation that covers it has landed its read.

Units
~~~~~

==================  =====================================  =======================  ========================
unit                job                                    state                    files
==================  =====================================  =======================  ========================
ingress             port registers, skid buffer, frame     skid buffer of 8         ``ingress.sv``
                    rules, cell limit at the first word,   words, two 512-bit cell
                    whole cells to the buffer, publishing  buffers
link manager        free cells (fresh-cell counter, then   4 x 256x32 macros,       ``link_manager.sv``,
                    the free list, through a small cache   tail and count           ``sram_256x32.sv``
                    a group), queue tails, link entries    registers
envelope scheduler  stored bytes, read position and        per-queue registers,     ``env_scheduler.sv``
                    sequence number of each queue,         4 unsent envelopes a
                    reservations in 4 cycles, sequence     channel
                    window
cell buffer         write station, write sequencing,       bank-busy stages         ``cell_buffer.sv``,
                    arbiter, side read buses                                        ``write_sequencer.sv``,
                                                                                    ``buf_arbiter.sv``,
                                                                                    ``read_bus.sv``
bank group (x4)     8 macros with command, holding and     8 x 256x64 macros,       ``bank_group.sv``,
                    capture registers, one clock gate      526 + S flops            ``sram_256x64.sv``
channel (x2)        grant port and table, executor, cell   2 x 64x28 macros,        ``channel.sv``,
                    fetch, staging with its own clock      quantum buffer of        ``grant_table.sv``,
                    gate, byte aligner, envelope           16 quanta, scan list     ``grant_exec.sv``,
                    formatter with CRC-8, PCS output       of 16 link entries       ``cell_fetch.sv``,
                                                                                    ``staging.sv``,
                                                                                    ``byte_aligner.sv``,
                                                                                    ``env_formatter.sv``,
                                                                                    ``crc8.sv``,
                                                                                    ``pcs_out.sv``,
                                                                                    ``sram_64x28.sv``
register file       register port, configuration,          registers of the map,    ``reg_file.sv``,
                    counters and events, metal revision    4 tie pairs              ``metal_revision.sv``
report generator    queue counts on the report stream      round-robin pointer      ``report_gen.sv``
pass-through        160 bits, 3 stages, no reset or        480 flops                ``passthrough.sv``
                    enable
reset tree          registers ``rst_n``, one final flop    2 + 8 flops              ``reset_tree.sv``
                    a unit
top                 instances, local time register,                                 ``calypso.sv``,
                    configuration copies, clock gate                                ``calypso_pkg.sv``,
                    wrapper                                                         ``clock_gate.sv``
==================  =====================================  =======================  ========================

Synthesis at 256 bits gives 75,557 cells, 19,817 of them registers, and
11,524.7 um2 of standard cells (measured, "Placement at 256 bits"). After
repair, the clock tree and routing the block has 86,198 cells (measured,
"Routed layout at 256 bits and sign-off timing").

The requirements plan stripes of 512 bits, and the block is built at 256
bits, which misses the planned width. The width of 256 bits was chosen
because it comes nearest the estimate of 78,000 cells. At 512 bits synthesis
gives 92,104 cells and at 128 bits 71,037 (measured, "Stripe width and the
first timing closure in synthesis"). Both are below the roughly 110,000 cells
that one sign-off run can take at this level, so the requirements' allowance
to go below the planned width does not cover the choice. Only 256 bits is laid
out and signed off. The read buses, the bus plan and the slack from the
farthest bank are therefore measured at half the planned width, and the
bench alone runs at 128 and 512 bits.

Buffer organisation
-------------------

A cell is 512 bits. It lies in group ``c[1:0]`` of its cell index, so
consecutive cells go to different groups. Within the group, ``c' = c[9:2]``
selects bank ``c' mod B`` and rows ``(c' / B) * A + k`` for access k, where
``M = STRIPE_BITS/64`` macros form a bank, ``B = 512/STRIPE_BITS`` banks share
a group and a cell takes ``A = 512/STRIPE_BITS`` accesses. Access k carries
bytes ``k*STRIPE_BITS/8`` up to the next access.

=================  ======  ======  ======
``STRIPE_BITS``    512     256     128
=================  ======  ======  ======
macros a bank      8       4       2
banks a group      1       2       4
accesses a cell    1       2       4
rows a cell        1       2       4
cells a bank       256     128     64
rows used a macro  256     256     256
=================  ======  ======  ======

The arbiter gives at most one access to a group in a cycle, and one write in
a cycle. Channel 0 may request only in even cycles and channel 1 only in odd
ones, so a channel reads up to 4 stripes in 8 cycles. A write is granted in
any cycle in which its group is not the group of that cycle's read. While
only one channel reads the oldest write's group, the write goes in the other
channel's slot, so it waits at most one cycle and no read gives way to it.

The oldest write waits longer only while both channels read its group. The
reads of the two cycles after a wait begins are already decided when the
arbiter sees it, so the arbiter flags the group in the third or the fourth
cycle of the wait, whichever puts the read three cycles later on the channel
whose turn it is to give way. That channel's cell fetch leaves the slot
empty, the write goes in, and the turn passes to the other channel. The slot
stays empty even if the write has gone in before it, in a cycle that read
another group. A wait
that begins in cycle 0 with channel 0 to give way, for example, is flagged in
cycle 3, and the write goes in in cycle 6. The oldest write therefore waits
at most 6 cycles. If both channels read one group in every slot and a write of
that group is always waiting, a write goes in every 7 cycles, and each
channel gives up one slot in 14 cycles and keeps 6 of its 7 slots. The phase
alone keeps at most 3 stripes of a channel in flight.

=====================================  ==========  ==========  ==========
``STRIPE_BITS``                        512         256         128
=====================================  ==========  ==========  ==========
read peak a channel (S/2 x 1.4104)     361 Gb/s    181 Gb/s    90.3 Gb/s
write peak (S x 1.4104)                722 Gb/s    361 Gb/s    181 Gb/s
channel need (25.79 Gb/s) in cycles    3.6%        7.1%        14.3%
ingress at 50 Gb/s in cycles           6.9%        13.8%       27.7%
ingress at 90.2 Gb/s in cycles         12.5%       25%         50%
=====================================  ==========  ==========  ==========

At 256 bits both channels together read in 14.3% of cycles and block a write
only in the cycles that read the write's own group. Ingress at its full 90.2
Gb/s (one word a cycle) then needs 25% of cycles, so about 39% of cycles carry
an access. At 128 bits that share is 79%, and a channel's read peak of 90.3
Gb/s is 3.5 times its need, so the bandwidth holds at the narrowest stripe as
well. Because a frame starts at a cell boundary and every access of
a cell is written, a cell that a frame fills only in part costs its whole
write time, which a run of frames of one or two words makes visible as a drop
of ``ing_ready``.

Fixed latencies and timing budgets
----------------------------------

Common figures
~~~~~~~~~~~~~~

The budgets below use the following figures at SS (0.63 V, 100 C). All are
derived from the Liberty views and the platform's layer RC, and none is
measured yet.

==========================================  ==========  ====================================
item                                        value       basis
==========================================  ==========  ====================================
period less setup uncertainty               684 ps      709 - 25
clock OCV on the uncommon part of the tree  10 ps       5% either way on about 100 ps
scan flop clock to Q, late                  95 ps       about 90 ps (SDFHx1, LVT, 6 fF) + 5%
scan flop setup                             30 ps       SDFHx1, LVT, at 20 to 40 ps slew
macro clock to output, late (estimate)      240 ps      218 ps in the 256x64 Liberty + 10%
macro input setup (estimate)                55 ps       50 ps in the Liberty + 10%
repeated wire on M4, late                   0.76 ps/um  BUFx4 every 129 um, 726 ps/mm
                                                        + 5% (see "Repeater spacing")
repeated wire on M6, late                   0.60 ps/um  BUFx4 every 175 um, 576 ps/mm
                                                        + 5%
two-input gate, late                        26 ps       AND2 or OR2, LVT
==========================================  ==========  ====================================

The wire figures come from the layer RC and the BUFx4 table, derived under
"Bus plan". A bus that uses M4 and M6 is counted at the M4 figure, which is
pessimistic where it runs on M6. Repeaters cannot stand over a macro, so a vertical run over a macro row (42
um) is left unrepeated. Its delay is about 5 ps on M5 and can be neglected.

Stripe read, 5 cycles
~~~~~~~~~~~~~~~~~~~~~

A read is never made to wait, so its latency is exactly 5 cycles from every
group at every stripe width. Cycles are counted from the cycle in which the channel's
request is at the arbiter (cycle 0). The stripe is on ``land_data`` in cycle 4
and in the staging register from cycle 5.

=====  ============================  ===========================================
cycle  place                         what
=====  ============================  ===========================================
0      arbiter, south centre         grant, side bus and bank-busy update,
                                     command registered at the end of the cycle
1      wire to the group             command registered in the group's pin
                                     channel
2      group                         macro inputs set up, macro clocked at the
                                     end of the cycle
3      group                         macro data registered in the capture
                                     register in the pin channel
4      read bus                      AND at the group, OR merge, registered in
                                     the staging register at the centre
=====  ============================  ===========================================

The farthest groups are 0 and 3. Their outer pin channels are 153 um from the
centre of the core in the built outline, and ``land_data`` must reach the
staging registers of both channels, which sit on either side of the centre.
So the farthest hop of cycle 4 is about 160 um east-west and 50 um
north-south, down over the lower macro row and into the south band.

=====  =====================================  ======  ==============================  =======
cycle  path                                   length  delays (ps)                     slack
=====  =====================================  ======  ==============================  =======
0      request flop, phase select, group      20 um   95 + 250 (10 levels) + 13 + 30  286 ps
       compare, oldest write, command mux
1      arbiter command register to the        205 um  95 + 156 + 30                   393 ps
       group's command register
2      command register to 8 macros (buffer   90 um   95 + 57 + 40 + 60 + 55          367 ps
       tree, stripe select, hold buffers)
3      macro output, bank select (2 to 1 at   10 um   240 + 45 + 6 + 30               353 ps
       256 bits), capture register
4      capture register, AND, two OR levels,  210 um  95 + 26 + 52 + 160 + 30 + 30    281 ps
       fan-out to both staging registers
=====  =====================================  ======  ==============================  =======

The slack is 684 - 10 less the delays, and all of it is derived. The bank
select of cycle 3 is counted with the delay of the 4-to-1 select of 128 bits,
which covers the 2-to-1 select of 256. Every hop has at least 281 ps, about
40% of the period, in reserve, which covers the estimate of the SRAM views and the detours
of a routed bus. In the routed layout the placer put the group registers
outside their pin channels, so the built hops differ from these lengths.
Sign-off timing of that layout gives at least +25.0 ps of setup slack and +2.6
ps of hold slack on every path, over both modes and corners (measured, "Routed
layout at 256 bits and sign-off timing"). ``make latency`` reports every hop
of the stripe read from each group, with extracted wires at SS and FF. On the
layout of release 1.1 ("Release 1.1 run"), every hop of the read from the
farthest group (group 0, 188.2 um from the staging registers) has at least
+49.3 ps of setup slack at SS and +23.5 ps of hold slack at FF. Over all four
groups the worst hops are the side bus of group 3 (+40.1 ps setup) and the
request to the arbiter's grant register of group 3 (+21.1 ps hold).

The arbiter grants and updates its bank-busy stages in one cycle (cycle 0).
It keeps the group and bank of each read for four cycles and of each write
for two, and asserts that no command register, bank or side bus is used twice
in a cycle. A write uses the same command timing, and its holding register
drives the macro data in cycle 2, so it must not be reloaded before the macro
edge at the end of that cycle.

Pass-through, 3 cycles
~~~~~~~~~~~~~~~~~~~~~~

The pass-through has exactly three register stages and no stall, enable or
reset, so its latency is 3 cycles and constant, also through reset. The
stages stand as three stations in the bottom rows of the north band, at 28%,
50% and 72% of the core width. Each station is 8 rows by 20 columns of flops
(about 35 um wide), with its bits in the order of the pins. The pins stand on
the west and east edges at the height of the upper macro row, in the same
order on both edges.

In the built outline (core from x = 2.16 to 360.77 um, die 362.93 um wide)
the stations are centred at x = 102.6, 181.5 and 260.4 um. A bit keeps its
place in every station, so the middle hops are about 78.9 um. The end hops run
102.6 um to the station's centre, up to 16 um more inside the station, and up
to 44 um north-south from the pin.

The port budgets are the interfaces' own, as the constraints set them:

.. include:: port_budgets.inc

The pass-through's end hops have 250 ps of outside delay each. Its hops have
these derived budgets, with 684 ps left of the period after the setup
uncertainty:

=====================  ============  ==========================================
hop                    length        budget (ps)
=====================  ============  ==========================================
west pin to stage 1    up to 163 um  684 - 250 outside - 30 skew - 30 setup
                                     = 374, for input buffer 30 and wire 103
stage 1 to stage 2     78.9 um       684 - 10, for 95 + 50 + 30
stage 2 to stage 3     78.9 um       as above
stage 3 to east pin    up to 163 um  684 - 250 outside - 30 skew = 404, for
                                     95 + 103 + output buffer 30
=====================  ============  ==========================================

The port budgets count from the mean clock arrival, so a port register that
arrives up to 30 ps early or late takes that from its hop. The end hops are
the tight ones. On the layout of release 1.1 every pass-through hop has at
least +48.0 ps of setup slack at SS (the east station to the east port) and
+24.7 ps of hold slack at FF (the west port to the first station), measured
by ``make latency`` ("Release 1.1 run").

Leads and sync time
-------------------

The grant executor keeps its head grant and the grant behind it in registers,
each with a two-stage compare of its start against ``mpcp_time``, and a third
grant read ahead from the table in a register without a compare. The local
time is registered at the west edge, so a tick at the pins is seen by the
compares 3 cycles later. Laser on, the first reservation and the burst start
all come from the same compares, so these 3 cycles do not count between them.

The grant port gives at most one credit every five cycles. The end of an
accepted grant takes five pipeline stages, built in byte pieces, and the
order check of the next grant must see it, so this spacing keeps the check
exact without forwarding. A full table of 64 grants then takes at least 320
cycles (0.23 us) to load, far less than one grant of the workload run.

Laser lead
~~~~~~~~~~

``pcsN_laser_en`` rises one cycle after the compare shows ``start -
mpcp_time`` at most ``LASER_LEAD``, that is 4 cycles after that tick is at the
pins. The burst start comes from the same compare, so the laser is on for
``LASER_LEAD`` ticks plus at least 2 cycles before the first word. When the
start of the grant behind passes while a burst runs, the executor hands that
burst to the formatter early, one cycle after the grant's compare is ready,
and the formatter switches to it on the last word. The grant has normally
reserved its first envelope by then. If the reservation ahead of it was
still in flight, it reserves once it heads, with the margin. Back-to-back
bursts therefore lose no ready slot, also when the PCS takes words in
adjacent cycles, when the grant behind reached the grant pins at least 11
cycles before the last word.
A grant that comes later reaches the executor's compares after the switch,
and its burst begins one or two ready slots later. The cycles at the pins are stated in
"Calypso-MCRS interface", section "Execution".

The burst ahead can be as short as 2 words, so the grant behind it must not
wait for the table. We count from the cycle in which the burst ahead becomes
the head (cycle 0), which is the cycle after the formatter took the last
word before it. In cycle 0 the third grant moves into the slot behind the
head. Its compare is ready in cycle 3, its first reservation begins then
unless the one ahead of it is still in flight, and the early start follows
in cycle 4 in any case. The PCS gives at most 3 ready slots in any 7 cycles,
and the word before cycle 0 is one of them, so a 2-word burst that is
followed by a ready slot in the next cycle takes its last word in cycle 5 at
the earliest, and a 3-word burst in cycle 6. The earliest end of a 2-word
burst is in cycle 2, when the laser decision already sees the compare of the
grant behind it, so that grant keeps the laser and is never discarded as
expired. The third slot is free again in cycle 1 and a table read takes 3
cycles, so the grant after that one is behind the head by cycle 4. The burst
behind cannot take its last word before cycle 7, which leaves that grant the
same cycles.

Fetch lead
~~~~~~~~~~

From the cycle in which the fetch lead is reached to the first quantum in
the formatter's quantum buffer, the following register stages are counted in the
RTL. The count is derived and not measured yet.

=================================================  ======  =========
step                                               cycles  total
=================================================  ======  =========
reservation request raised                         1       1
scheduler select, read, compare, commit            4       5
reservation result into the fetch                  1       6
walk started, first link entry read (3 cycles)     4       10
cell record stored, stripe issued in its phase     1 to 2  12
stripe read                                        5       17
byte aligner shift and push                        2       19
quantum buffer, header ready at the next take      2       21
=================================================  ======  =========

So the first quantum is staged about 21 cycles after the reservation, or 25
when the scheduler is busy with the other channel's reservation. The header
waits for ``HEADER_QUANTA`` quanta, which "Envelope margin" below counts to 26
cycles after the acceptance when the walk gets its link macro at once and the
cells are full, and to 58 cycles when the header's bytes lie in part-filled
cells. The margin floor and the least fetch lead allow 58 cycles. A first
envelope goes without the margin only when it is accepted within 5 cycles of
step 3, so its header is ready at most 63 cycles after step 3.
The header is due at the ready slot after the last sync word. The PCS gives at
most 3 ready slots in 7 cycles, so slot k of the burst comes at least ``7 *
floor(k / 3) + k mod 3`` cycles after the burst starts, and the header (slot
``SYNC_WORDS``) at least 36 cycles after for 16 sync words and 8 cycles after
for 4. With a tick of T cycles the fetch lead must therefore be at least

    ``FETCH_LEAD >= max(1, ceil((63 - 7 * floor(SYNC_WORDS / 3) - SYNC_WORDS mod 3) / T))``

The first reservation also waits for the
laser, because a grant whose start passes before its laser rises is
discarded and must not take reserved bytes with it. Step 3 therefore comes at
the smaller of ``LASER_LEAD`` and ``FETCH_LEAD``, and the bound holds for that
smaller lead. "Calypso-MCRS interface", section "Execution", states this
bound.

============================  ==========  ===========  ============
case                          T (cycles)  sync words   least lead
============================  ==========  ===========  ============
workload run (1 tick = 7)     7           4            8 ticks
random run, shortest tick     2           2            31 ticks
tick of 16 ns                 22.6        16           2 ticks
tick of 16 ns                 22.6        4            3 ticks
============================  ==========  ===========  ============

The reset value of 32 ticks covers these. It does not cover one case.
When both channels take from one queue, a reservation that leaves bytes
behind locks the queue until its scan has found where the range ends. Once
one of the other channel's next two grants is for that queue, the scan runs
at 2 to 3 cycles a cell (see "Fetch rate" below), so a range of 256 cells can
hold the other channel's reservation for about 510 to 770 cycles. That channel
then sends idles, which count in the grant's length. For back-to-back bursts the executor reserves the next
grant's first envelope during the current burst, once that burst has no room
for another envelope and the grant has reached both leads, so the fetch lead
matters only for a burst that follows a gap.

Sync time
~~~~~~~~~

A burst begins with ``SYNC_WORDS`` sync words on ready slots. At the sustained
rate of 2 ready slots in 7 cycles that is 3.5 cycles a word: 56 cycles (39.7
ns) for the reset value of 16 words, and 14 cycles (9.9 ns) for the 4 words of
the workload run. Through the range check the grant must be at least
``SYNC_WORDS + 2`` words long.

Envelope margin
~~~~~~~~~~~~~~~

An envelope reserved after its burst has begun is sized for the words left
less the margin, and the margin must cover every idle that the channel sends
until that envelope's header goes out. The room that the reservation sees
counts the words taken up to 2 cycles before it is accepted, so the margin
covers the words taken from the cycle before the acceptance to the header.

The header waits until ``min(ceil(B / 8), HEADER_QUANTA)`` quanta of its
envelope are in the quantum buffer. A channel issues its stripes at c, c+2,
c+4 and so on, and a stripe's quanta are counted 9 cycles after its issue.
``HEADER_QUANTA`` is what two stripes bring, at most a cell:

=========================  ======  ======  ======
``STRIPE_BITS``            128     256     512
=========================  ======  ======  ======
``HEADER_QUANTA``          4       8       8
stripes, start on a        2       2       1
stripe boundary
stripes, any start         3       3       2
=========================  ======  ======  ======

Counted from the cycle in which the scheduler accepts the request (cycle 0),
the worst case is the following.

=================================================  ========  ========
step                                               128, 256  512
=================================================  ========  ========
reservation result into the fetch                  4         4
walk started, link read granted (one cycle more    7         7
when the queue changed or its scan has the macro)
first cell record counted                          11        11
first stripe issued in the channel's phase         13        13
last stripe of the header issued                   17        17
its quanta counted, header ready                   26        26
=================================================  ========  ========

A start inside a cell can put the last of these stripes in the next cell,
whose record comes 3 cycles after the first, which is still in time for c+4.
In the 27 cycles from cycle -1 to cycle 25 the PCS can take at most 3 x 3 + 3
= 12 words.

This count assumes full cells. Every frame starts a new cell and a frame's
last cell can hold a single byte, so the first 64 bytes of an envelope can lie
in as many as 10 cells: the last byte of a full cell, the one-byte tail of the
same frame, seven frames of 8 bytes and 6 bytes of the next. At 256 and 512
bits each of these cells holds one stripe of the range, and at 128 bits the
header's 32 bytes lie in fewer cells, so the link reads set the pace. We count
each cell after the first with a loop of 3 cycles, which is the loop through
the arbitration, taken when a follow-on read finds its macro busy and where
the range ends within 64 bytes of the start of the cell before (see "Fetch
rate" below). The walk takes each entry from the scan's list in the cycle
after the scan has it, or reads it itself with the same loop.

=================================================  ========
step, 10 cells                                     cycle
=================================================  ========
first cell record counted                          11
second record, a loop of 3 cycles                  14
records 3 to 10, a loop of 3 cycles each           38
last stripe of the header issued                   41
its quanta counted, header ready                   50
=================================================  ========

The floor F is kept at the figure of a header ready in cycle 58. In the 59
cycles from cycle -1 to cycle 57 the PCS can take at most 8 x 3 + 3 = 27
words, which is the floor at every width (``HEADER_CYCLES`` 58 in the RTL).
The channel uses the larger of ``ENV_MARGIN`` and the floor, so with the reset
value of 16 the margin in force is 27 words. The PCS takes no more than 27
words up to cycle 61 (63 cycles, 9 x 3), so the floor covers a header ready
in cycle 62, which leaves 12 cycles in reserve over the count above for 10
cells. They cover link reads of these cells that lose their macro to ingress
tail writes, to reads granted through the arbitration or to the other
channel's follow-on reads. Free-list traffic takes no link read's macro
cycle. A thirteenth lost cycle puts the header in cycle 63, where the PCS can
take 28 words.

A first envelope goes without the margin only while the fetch lead still
covers it and its fetch starts at once. The fetch lead above counts from step 3 to a reservation accepted
in cycle 1, or in cycle 5 when the scheduler is busy with the other channel,
so the executor waives the margin only for an acceptance within 5 cycles of
step 3 and before the burst begins. The header is then ready at most 63
cycles after step 3. For the head, the waiver also needs step
3 to come in the cycle in which the time difference falls to the smaller
lead, with the difference equal to that lead, so a jump of ``mpcp_time`` into
the lead waives nothing.

For the grant behind the head, step 3 comes once the head's burst has
closed its room and the grant has reached both leads. The channel fetches one
range after the other, so a range accepted while the head's last range is
still being read waits until that range has landed, and the count below would
begin too early. The executor therefore waives the margin for the grant behind
only when the cell fetch holds no range at step 3. Its fetch is then covered
when step 3 is the cycle in which it crosses its lead, or when enough words of
the head's burst are left. Its header is then word W + ``SYNC_WORDS`` of the
PCS, counted from the cycle before step 3, where W is the words left. At 3
words in 7 cycles the PCS needs at least 65 cycles for word 29, which covers
the fetch's 63 cycles plus one for the registered compare and one for the
take itself. We know two lower bounds of
W in the executor: the room, which lacks the reserved words and may lack the
idle of the cycle before, and a count down from the burst's length at 3 words
in 7 cycles. The executor waives the margin when either bound plus
``SYNC_WORDS`` reaches 30 words, one more than the PCS needs. Behind a grant of 3 words with one sync word, for
example, both bounds stay below this, and the first envelope of a 532-word
grant behind it takes the margin. Behind a burst of 66 words filled by one
envelope the room is 0, but the count starts at 66, so the margin is waived.

At 512 bits these bounds do not cover the end of the head's burst. A stripe
there pushes up to 8 quanta, and a first envelope that starts inside a cell
needs two stripes for its header, of up to 7 and 8 quanta. The quantum buffer
holds 16, so while the envelope ahead fills the buffer to the last word of its
burst, the second stripe is issued only once the envelope ahead has one
quantum left. However early the fetch began, the header is then ready up to
11 cycles after the take of the quantum before that last one: the issue waits
up to 2 cycles for the credit and the channel's phase, and the quanta are
counted 9 cycles later. The header is the word ``SYNC_WORDS`` + 2 after that
take. With 3 sync words the PCS can reach it in 7 + 2 = 9 cycles, and with 4
in no less than 14. At 512 bits the executor therefore waives the margin for
the grant behind the head, in both of the ways above, only when
``SYNC_WORDS`` is at least 4. For example, with 3 sync words and the PCS ready
in 3 adjacent cycles of 7, the header of a chained grant's first envelope can
come one slot after the last sync word, so that envelope must be sized with
the margin. At 128 and 256 bits a stripe pushes at most 4 quanta, so the last
stripe of the header goes out while the envelope ahead still has 5 quanta to
send, and the header is at least 14 cycles after that take.

Any other first envelope takes the margin, like those reserved during the
burst.

The scheduler makes one exception to the waiver. A first envelope that the
executor gives without the margin (``rsv_grace``) takes it all the same when
it must wait for the other channel's reads of its first cell, because its
header can then come after the last sync word even within those 5 cycles.
The scheduler takes M words off the room before it computes B. It refuses
such a request while the room is M + 1 words or less, as for any B of 0,
and judges this from the room of the cycle before, so that the compare stays
off the acknowledge. The room does not move while the waiver lasts, so the
copy is exact.

Fetch rate
~~~~~~~~~~

Once an envelope's header is out, its quanta must follow on every ready slot,
so the fetch has to bring the range's bytes at least as fast as the PCS takes
them. Every frame starts a new cell, and every cell costs one link entry and
one stripe for each access that holds bytes of the range. A run of short
frames is therefore the hard case. With frames of 8 bytes each quantum is a
cell of its own, and at 3 ready cycles in 7 the PCS takes 3.43 cells in 8
cycles, on each channel and on both at once.

Each channel follows the links of a range once. The scan reads the entry of
every cell of its range and pushes it into a list of 16 entries, and the walk
takes the entries of a scanned range from that list, one a cycle while a
record slot is free. The scan waits while the list is full, so it stays at
most 16 cells ahead of the walk. Because the walk only takes entries that the
scan has read, the scan reads each entry of its range before the walk's landed
reads free the cell. The walk reads the links itself for a range without a
scan, which is one that takes every stored byte of its queue, so no other
reservation waits for its end, and for the rest of a range whose scan has
stopped filling the list (below).

A link read asks for the next entry in the cycle in which the entry before
arrives. When the range goes on past that cell even if the cell is full, the
cell fetch flags this one cycle ahead, and the link manager reads the next
entry in the cycle in which the entry arrives, by driving the row from its
response register through a short mux to the macro pins. The next entry then
arrives 2 cycles after the one before, so one chase reads a cell every 2
cycles. Within 64 bytes of the end of the range the cell's byte count decides
whether the range goes on, and the request goes through the arbitration, so
the entry comes 3 cycles after the one before.

Such a follow-on read takes only a macro cycle without a registered access,
or one that already reads the same row, and never reads the queue's tail,
which the tail registers serve. The registered accesses are the ingress tail
writes, which are never delayed, and reads granted through the arbitration.
Free-list writes and reads go to the macro pins in the cycle in which they are
decided, after the follow-on reads, so they never take a link read's macro
cycle. Among the follow-on reads the scans go first, and the channel that
goes first alternates every cycle. Two chases that both follow on every 2
cycles meet only in cycles of one parity, so the same channel wins all their
meetings until one of them falls out of step. Cell c's entry is row ``c[9:2]`` of macro
``c[1:0] ^ c[3:2]``. The cells of one bank group share ``c[1:0]``, so with
the macro taken from ``c[1:0]`` alone a range in one group would put every link
read and free-list write of both channels on one macro, which takes one access
a cycle.

A reservation that leaves bytes behind locks its queue until its scan has
found the end of the range, and the scan now keeps pace with the walk. When
one of the other channel's next two grants is for the queue being scanned, that
channel may have to wait for the end. The scan then stops filling the list
once the list is full and runs on alone at a cell every 2 to 3 cycles, and the
walk reads the links itself after the entries that the list holds. Such a
channel has two chases until the scan is done.

=========================================  ===================
bound on one channel                       in 8 cycles
=========================================  ===================
link chase, 2 cycles a cell                4 cells
request phase                              4 stripes
range in one group, writes always waiting  3.43 stripes
PCS at 2 in 7, frames of 8 bytes           2.29 cells
PCS at 3 in 7, frames of 8 bytes           3.43 cells
=========================================  ===================

With the PCS taking r words a cycle and cells of b bytes on average, one
chase keeps up when b is at least 16 r. At 3 ready cycles in 7 that is 6.9
bytes a cell, so every frame length is covered while the follow-on reads get
their macro cycles. Frames of 8 bytes leave 17% to spare, which is one lost
macro cycle in every 3 cells, and a mix of 8 to 10 bytes (9 bytes a cell on
average) leaves 31%. A channel's follow-on read can lose its macro only to an
ingress tail write, to a read granted through the arbitration, to the other
channel's chase when both read the same macro in a cycle in which the other
goes first, or to its own scan while that runs alone. A read of the queue's
tail is served by the tail registers in the same cycle and loses nothing.
A read that loses to the registered access asks through the arbitration at
once and costs one cycle, and one that loses to the other chase asks in the
next cycle and costs two.

Every cell that a range frees goes back through the link manager. A
free-cell cache takes it where it has room. Otherwise the cell joins a chain
of its channel. The cell fetch flags each released cell that follows the one
it released just before as the next cell of the same range, so the earlier
cell's link entry already points at it, and the chain grows without an
access to the macros. A chain goes onto the free list with one write, of its
last cell's entry with the old list head, when it holds 32 cells, when the
channel's next release does not follow it, after a release of the channel
went to a cache, or when the list is empty. The flush writes in a macro cycle
that no link read takes, and the fill waits while a chain is to be flushed,
because both move the list head. A release that does not follow opens the
channel's new chain in the cycle in which the old one is flushed.

With no cell handed out, both channels at 3 in 7 on 8-byte frames free 6/7
of a cell a cycle. One write in 32 cells, and one for each range, is then
about 0.03 writes a cycle, against 0.86 when each freed cell was written. So
even with the entries of both ranges in one macro, that macro sees about 0.86
link reads and 0.03 writes a cycle, and the releases keep up
(``both_channels_one_macro``, ``both_channels_two_macros``,
``both_channels_macro_pairs``). The link manager takes one release a cycle.
A cache push or a chain extension never waits for a macro, so a release
waits only for the other channel's release of the same cycle, where the turn
passes each cycle, or for the flush that opens its channel's next chain. The
follow-on reads are decided too late in the cycle to weigh in the choice, so
a release whose flush loses its macro to a follow-on read lets the other
channel's release try in the next cycle.

With both ranges in one macro, a release that opens a chain still waits for
a cycle of that macro for the old chain's flush. In
``both_channels_one_macro`` up to 7 releases of one channel waited, and the
release count held that channel's stripe issue for 3 cycles (a probe of the
release list, run record "Mends of the RTL for release 1.5").

Ingress takes macro cycles as well. Each cell that it takes writes the entry
of its queue's previous tail, as a registered access that a follow-on read
yields to, and each release that a cache takes while its channel holds a
chain closes the chain, which costs a flush. Once the cells that the
channels free are taken again, their queues' tails keep their entries in the
macro that the channels read, so with both ranges in one macro and ingress
taking r cells a cycle, that macro needs about 0.86 + r accesses a cycle for
the link reads and tail writes alone, and up to r flushes more. At r = 1/8
(72-byte frames at 51 Gb/s, or 512-byte frames at one word a cycle) the
fetch falls behind (``both_channels_one_macro_ingress``), and at r = 1/16 it
kept up. That is the exception that "Calypso-MCRS interface", section
"Envelopes", states. With the entries of a range spread over the four macros,
as they are unless the fill order gathers them, each macro sees about a
quarter of this on average.

The stripes keep up at 3 in 7 for every frame length while no other channel
reads the range's group. When both channels read one group and its writes
always wait, a channel keeps 3.43 stripes in 8 cycles. That covers the 3.23
that frames of 17 bytes need at 128 bits (two stripes a cell). Frames of 8
bytes need exactly 3.43, so there the channel keeps up only while it issues a
stripe in every slot that it keeps. Its chase brings 4 cells in 8 cycles and
the quantum buffer's credit does not bind, so that holds, but with no cycle in
reserve.

Throughput budget
-----------------

The PCS of each channel takes a 64-bit word on 2 of 7 cycles, so a channel
has 2/7 x 1.4104 GHz x 64 = 25.79 Gb/s of word slots and both together 51.58
Gb/s. 50 Gb/s of frame data takes 96.93% of that, which leaves 3.07% of the
slots for sync words, headers, padding, idles and gaps.

The workload run sets the following, and the budget below is derived for it.
The figures that the run printed for release 1.5 are in the run record
"Release 1.5 run".

====================  ========================================================
setting               value in the workload run
====================  ========================================================
PCS ready             a fixed pattern of 2 in 7 cycles on each channel
grants                2048 words, back to back, channel 0 on LLID indices 0
                      and 1, channel 1 on 2 and 3
tick and scale        1 tick every 7 cycles, ``GRANT_SCALE`` 32768 (half a
                      tick a word), so a grant lasts 1024 ticks, 7168 cycles
sync words, margin    ``SYNC_WORDS`` 4, ``ENV_MARGIN`` 16
frames                64 to 2048 bytes on queues 0 to 3: 10% at 64, 10% at
                      2048, 10% a multiple of 64, 10% from 64 to 128 and 60%
                      uniform, a mean of 960 bytes
offered load          0 to 120 idle cycles after each frame, so about 60 Gb/s
                      (120 words and 60 idle cycles for 960 bytes)
queue limits          250 cells for queues 0 to 3, 2 for the others
window                12 grants a channel (86,016 cycles, 61 us), from the
                      end of each channel's third burst
====================  ========================================================

Ingress is offered more than the channels can send, so each queue fills to
its limit and drops frames at the first word. At steady occupancy a queue
stays near its limit, between about 218 and 250 cells once frames are dropped,
that is about 13.6 to 15.6 KB of frame data.

Each burst then carries, in order:

1. 4 sync words.
2. A first envelope, reserved during the previous burst. The last range of
   that burst is still being fetched at step 3, so the envelope takes the
   margin M = 27 (see "Envelope margin" above), ``B = min(QUEUE_BYTES, 8 *
   (2043 - 27))``. Where it takes every stored byte of its queue it ends at
   the end of a frame, and its last quantum carries up to 7 bytes of padding.
   Otherwise it ends at a quantum boundary, M words before the end.
3. Later envelopes, reserved when the one before has been fetched, each
   bounded by the words left less M. These end at a quantum boundary and
   carry no padding unless the queue runs empty.
4. At most M + 1 = 28 idles at the end, where the words left are too few
   for another envelope.

The next burst starts on the next slot. 2048 words at 2 of 7 take exactly the
7168 cycles of the grant, and the formatter begins a back-to-back burst on the
ready slot after the last word, so there is no gap between grants.

==================================  ==================  ===========
overhead of one burst               words               share
==================================  ==================  ===========
sync words                          4                   0.20%
headers                             1 to 3              0.15%
idles at the end                    up to 28            1.37%
padding                             up to 21 bytes      0.13%
gaps between grants                 0                   0
total                               up to 37.6          1.84%
==================================  ==================  ===========

Frame data then takes at least 98.16% of the slots, which is 25.32 Gb/s a
channel and 50.63 Gb/s for both. That is above the 50 Gb/s goal, with 1.23%
of the slots in reserve. The channel figure counts headers and quanta but not
sync words and idles, so it is at least (2048 - 4 - 28) / 2048 x 25.79 =
25.39 Gb/s against its goal of 25.

Reset
-----

``rst_n`` is registered at the west edge, registered again, and then fanned
out through one final flop for each unit (8 in all), which synthesis must
keep. Say ``rst_n`` is low at the pins from cycle a. The logic is in reset from
cycle a+3, and the ready outputs are low from a+4, as "Calypso-MCRS
interface", section "Reset", states. All resets are synchronous, because no
ASAP7 scan flop has an asynchronous reset. There is one clock and one reset,
and the pass-through is not reset.

The minimum length of 8 cycles is the sum of what the reset must cover:

=========================================  ======  ==================================
item                                       cycles  why
=========================================  ======  ==================================
reset tree                                 3       pin, spread and local stages
                                                   before any unit sees reset
register port access                       3       a request taken just before the
                                                   reset reaches the register file
                                                   must leave its 3-cycle pipeline
words in flight                            2       a credit given in the last cycle
                                                   before ready falls brings its
                                                   word 2 cycles later
total                                      8
=========================================  ======  ==================================

Within these cycles the configuration copies near the units, which have no
reset, take the register file's reset values (within 2 cycles). The group
clock gates are open during reset, so every group's valid flags are cleared,
and the macro enables are held low, so no macro is written from an old
command. Reset empties the buffer by setting the fresh-cell counter to 0, so
no SRAM needs clearing, and it empties the grant tables, the quantum buffers,
the scheduler's reservations, the bank-busy stages, the queue tails, the
free-cell caches, the free list and the chains of freed cells.

Floorplan
---------

.. image:: images/calypso_floorplan.png
   :width: 480
   :alt: floorplan of the block, macros in grey, registers coloured by unit:
         cell buffer groups blue, write station and ingress green,
         pass-through orange, channel 0 red, channel 1 purple, link manager
         and scheduler teal, arbiter, register file and report yellow

The picture shows the final layout of release 1.5
without wires: the 40 macros in grey, the registers of each unit in colour
(cell buffer groups and their stations in the pin channels blue, the write
station and ingress green, the three pass-through stations orange, channel 0
red, channel 1 purple, link manager and scheduler teal, arbiter, register
file and report yellow) and the spare cell clusters and metal revision ties
in black, drawn larger than they are. The logic between registers carries no
unit name after synthesis and is not drawn. ``make image-floorplan`` draws
it, and ``make image`` draws the routed layout below.

.. image:: images/calypso_routed.png
   :width: 480
   :alt: routed layout of the same block with its wires

Outline
~~~~~~~

The outline script sizes the core so that macros and standard cells fill 62%
of it at 2.2:1, with a margin of 2.16 um on every side, and snaps the core to
the row and site grid. The macros take 24,227 um2 by their LEF sizes: 32 x
702.2 um2 (256x64, 16.72 x 42 um), 4 x 351.1 um2 (256x32, 8.36 x 42 um) and 4
x 87.8 um2 (64x28, 14.63 x 6 um).

====================  ======================  ===================================
item                  value                   source
====================  ======================  ===================================
standard cells        11,524.7 um2            measured, "Placement at 256 bits"
macros                24,227.3 um2            LEF sizes
core                  358.614 x 160.650 um    outline script, same run
die                   362.934 x 164.970 um    outline script, same run
utilization           62.06%                  outline script, same run
====================  ======================  ===================================

The outline is fixed at RTL freeze, which is not declared yet. Two floors hold
it from below. The 16-column macro row with its 8 pin channels is 331.5 um
wide (16 x 16.72 + 8 x 8), and the macro script needs at least 1 um in each of
the 5 gaps, so the core must be at least 336.5 um wide. With the outline
script's margins such a core is 150.6 um high and holds about 7,200 um2 of
standard cells at 62%. The planned band stack (north band of about 25
um, two macro rows 2.16 um apart, south band of about 50 um) needs a core
height of about 161 um, and that core (360 um wide) holds about 11,700 um2 of
standard cells. The built design clears the first floor but falls just short
of the second, so the north band comes out at 20.5 um instead of about 25,
while the south band gets 47.5 um (see below). The south band must always clear the 42 um link-manager macros.
No band and no pin channel may grow at the expense of another, because the
macro row leaves only 27.1 um of the width.

Bands
~~~~~

The band heights are derived from the outline. The two macro rows stand
8.64 um apart. The south band takes 70% of the height that the two macro rows
and 2.16 um between them would leave, less the other 6.48 um of the gap, and
is at least 45 um high. The lower row starts on a 2.16 um grid (a common
multiple of the row height and the M4 pitch), so that the macros' M4 pins sit
on tracks.

==========  ==============  =======================================================
band        height (built)  contents
==========  ==============  =======================================================
north       20.5 um         ingress port registers and cell buffers, write bus and
                            its station, pass-through stations in its bottom rows,
                            report stream
macro rows  2 x 42 um       groups 0 to 3 from west to east, each 4 columns by 2
                            rows of 256x64 macros in two facing pairs, the rows
                            8.64 um apart
south       47.5 um         arbiter, staging and channels at the centre, grant
                            tables at the centre plus and minus 10% of the width,
                            link manager and its macros at a quarter of the width,
                            register file at the west end
==========  ==============  =======================================================

In the built outline the groups start at x = 7.6, 95.9, 184.2 and 272.5 um,
each 82.9 um wide, with 5.4 um between them and at the ends. The lower macro
row starts at y = 49.68 um and the upper one at 100.32 um.

Pin channels
~~~~~~~~~~~~

The macros have all their pins on one vertical edge (M4) and block M1 to M4.
They stand in facing pairs, mirrored (MY) and upright (R0), around a pin
channel of 8 um, which holds the holding and capture bits of the pair's four
macros and the hold buffers that the macro inputs need (the macro hold time
is 50 ps). The group's command register and clock gate serve both of its
channels. A group is two pairs, and the row has 8 pin channels. Macros abut
east-west on their edges without pins. The two rows stand 8.64 um apart.
Over the macros M6 is the only east-west signal layer, because the macros
block M1 to M4, and with the rows 2.16 um apart every wire that crossed a
group's macros had to use it. The gap gives the macro band about 320
east-west tracks on M2 and M4, which global routing uses for the wires
between a group's two pin channels. Outside the pin channels the gap is kept
free of cells by soft placement blockages, because cells placed there took
those tracks for their own pins. (The rows must stand at least 2.16 um apart
in any case, because a lower macro's clock pin lies 0.3 um below its top edge
and its wire broke the spacing to an abutting macro above.) The vertical group buses run on
M5 and M7 over the pair's own two macro columns (33 um, about 800 usable
tracks for about 275 wires at each cross-section), because the channel itself
has only about 218 usable vertical tracks and its rows are half full.

The flow places each capture, command and holding register in a legal slot of
the pin channel of the macros that it serves, with four rows free at each end
of the channel, and holds it there through the whole flow (see "Bus plan"). The placer alone had put the
holding registers up to 175 um away and half of group 0's capture register
outside its channel.

Pins
~~~~

=====  ================================================  ================  =========
edge   interfaces, in order                              place             layers
=====  ================================================  ================  =========
west   pass-through in (160)                             upper macro row   M4 and M6
       grants of both channels and ``mpcp_time`` (148)   lower macro row   M4
       register port and ``rst_n`` (80)                  south band        M4
east   pass-through out (160), in the west edge's order  upper macro row   M4 and M6
north  ingress (75) west of the centre, ``clk`` at the   whole edge        M5
       centre, report stream (34) east of it, scan pins
       of chain k in the k-th twelfth of the edge
south  PCS channel 0 and its laser enable west of the    centre 44%        M5
       centre, channel 1 east of it (74 each)
=====  ================================================  ================  =========

The block has 831 port bits. The pin order given to both neighbors is the
order of the pass-through bits from north to south: lane 0, lane 1, the valid
bits and the alignment bits, each from bit 0.

Release 1.0 placed the west pins with the macro rows 2.16 um apart. Since the
rows stand 8.64 um apart, the lower row is 6.48 um lower, but the grants, the
local time, the register port and ``rst_n`` keep their places of release 1.0,
because the west neighbor abuts them. The grants therefore start 7.48 um
above the lower row's base, and the register port reaches 4.48 um up beside
it.

Bus plan
--------

Seven buses cross the block. The write bus takes a cell from the write station
at the centre of the north band to the holding registers in the pin channels
of all four groups. Each group's read bus takes its capture register down to
the south band, where the west side bus (groups 0 and 1) and the east side bus
(groups 2 and 3) carry the stripe to the centre, and the merge brings it to
the staging registers of both channels. The command buses go from the
arbiter's command register at the south centre to each group's command
register. The pass-through crosses the whole length in three stations. S is
``STRIPE_BITS``, 256 as built. Only one stripe lands in a cycle, so at any
cut of the south band only one side bus of S bits carries data.

Repeater spacing
~~~~~~~~~~~~~~~~

The derivation takes the layer RC from the platform's ``set_layer_rc`` values and the
repeater (BUFx4, LVT) and the station flop (SDFHx1, LVT) from their Liberty
views at SS. ``make repeater-spacing`` does the arithmetic. The repeater has
an intrinsic delay t0 = 31.3 ps, a drive resistance Rd = 1.161 kohm (the slope
of its delay between 11.5 and 46.1 fF) and an input of Cin = 0.526 fF. A
repeated wire of r and c per um with repeaters every s um then costs, per um,

    f(s) = a / s + b + k s, with a = t0 + Rd Cin, b = Rd c + r Cin, k = r c / 2.

On M6 (r = 11.86 ohm/um, c = 0.1761 fF/um) that gives a = 31.9 ps,
b = 0.211 ps/um and k = 1.04e-3 ps/um2. The best spacing is sqrt(a / k) =
175 um, where the wire costs b + 2 sqrt(a k) = 0.576 ps/um (576 ps/mm).
Because f(s) is flat near its minimum, a wire between two repeaters may be as
long as 304 um before its delay per mm is 10% worse. The same steps give the
other layers.

=====  ===========  ============  ============  ==============  ===================
layer  r (ohm/um)   c (fF/um)     best spacing  delay at best   10% worse beyond
=====  ===========  ============  ============  ==============  ===================
M4     20.31        0.1894        129 um        726 ps/mm       220 um
M5     19.30        0.1716        139 um        669 ps/mm       237 um
M6     11.86        0.1761        175 um        576 ps/mm       304 um
M7     12.53        0.1470        186 um        520 ps/mm       321 um
=====  ===========  ============  ============  ==============  ===================

A hop between two registers has 709 - 25 (uncertainty) - 23.8 (setup) - 62.7
(clock to output) = 597 ps, or 569 ps after the 5% derate. At 726 ps/mm even
M4 reaches 784 um in that time, and the longest register hop of any bus is
about 210 um (cycle 4 of the stripe read), so the budget does not bind the
spacing. The pass-through's end hops have less, 684 - 390 (outside) - 30
(skew) - 62.7 - 30 (port buffer) = 171 ps of wire, which reaches 283 um on M6
against at most 163 um. The spacing is therefore set by delay per mm. Each
bus is planned with the best spacing of its east-west layer and held to the
10% length of the worst layer that it uses east-west. A station flop drives
about 5 kohm, so a repeater stands next to it wherever its hop is longer
than a few um.

Stations
~~~~~~~~

Every station is a block of rows named in the table below, found by the
placement scripts from the rows, sites and tap cells of the floorplan. Each
flop gets a slot of whole sites as wide as the widest scan flop (SDFHx4)
plus one site, so that repair may size it up without overlapping its
neighbour, and the slot lies between tap cells and clear of every fixed cell.
The stations stay held through legalization, so their flops end exactly in
their rows. The x window of a block is its centre plus and minus half its
columns and three spare columns (1.728 um each) for the tap cells. With two
spare columns, channel 1's staging reached 0.1 um past its window once the
macro rows stood 8.64 um apart, because the nearest free slots then fell
further out. The pin
channels hold their registers from four rows above the lower macro row to five
rows below the north band.

.. _bus-stations:

===================  =========================================  ===============  ========================  =============
station              registers                                  rows             x (um)                    centre x (um)
===================  =========================================  ===============  ========================  =============
pass-through west    ``downstream.stage_west``                  ROW_524-ROW_531  80.3-125.1                102.7 +- 10.8
pass-through middle  ``downstream.stage_middle``                ROW_524-ROW_531  159.3-204.2               181.8 +- 10.8
pass-through east    ``downstream.stage_east``                  ROW_524-ROW_531  238.4-283.2               260.8 +- 10.8
write station        ``buffer.station_data``                    ROW_533-ROW_548  149.0-214.6               181.8 +- 10.8
group 0 command      ``buffer.groups[0].group.command_``        ROW_180-ROW_514  24.4-32.4, 65.9-73.9      -
group 0 capture      ``buffer.groups[0].group.capture``         ROW_180-ROW_514  24.4-32.4, 65.9-73.9      -
group 0 holding      ``buffer.groups[0].group.holding``         ROW_180-ROW_514  24.4-32.4, 65.9-73.9      -
group 1 command      ``buffer.groups[1].group.command_``        ROW_180-ROW_514  112.8-120.8, 154.3-162.3  -
group 1 capture      ``buffer.groups[1].group.capture``         ROW_180-ROW_514  112.8-120.8, 154.3-162.3  -
group 1 holding      ``buffer.groups[1].group.holding``         ROW_180-ROW_514  112.8-120.8, 154.3-162.3  -
group 2 command      ``buffer.groups[2].group.command_``        ROW_180-ROW_514  201.2-209.2, 242.7-250.7  -
group 2 capture      ``buffer.groups[2].group.capture``         ROW_180-ROW_514  201.2-209.2, 242.7-250.7  -
group 2 holding      ``buffer.groups[2].group.holding``         ROW_180-ROW_514  201.2-209.2, 242.7-250.7  -
group 3 command      ``buffer.groups[3].group.command_``        ROW_180-ROW_514  289.7-297.7, 331.1-339.1  -
group 3 capture      ``buffer.groups[3].group.capture``         ROW_180-ROW_514  289.7-297.7, 331.1-339.1  -
group 3 holding      ``buffer.groups[3].group.holding``         ROW_180-ROW_514  289.7-297.7, 331.1-339.1  -
arbiter command      ``buffer.arbiter.command_``                ROW_160-ROW_167  170.6-193.0               181.8 +- 35.9
channel 0 staging    ``channels[0].upstream.stage.stage_data``  ROW_140-ROW_155  148.8-186.7               167.8 +- 35.9
channel 1 staging    ``channels[1].upstream.stage.stage_data``  ROW_140-ROW_155  176.8-214.7               195.8 +- 35.9
===================  =========================================  ===============  ========================  =============

A group's registers may stand in either of its two pin channels. The centre
tolerance is 3% of the core width (10.8 um) for the pass-through and the
write station and 10% (35.9 um) for the south centre.

Wires
~~~~~

Each wire row is a set of nets, from the outputs of the bus's start registers
through buffers and logic to the next register, macro or port. The
pass-through also takes the nets from its west pins. The read bus is split by
where each net's driver stands: the nets that load the staging registers are
the merge, the nets driven in the macro rows are the group read buses, and the
others belong to the side bus of their half of the south band. The flow gives
every bus net a layer range before placement (M5 to M7 for the pass-through,
M4 to M7 for the others), which repair passes on to the buffers that it
inserts.

.. _bus-wires:

================  =====  ============  =====  =====  =======  =======  =====
bus               width  nets          EW     NS     on plan  spacing  limit
================  =====  ============  =====  =====  =======  =======  =====
write bus         512    write         M4 M6  M5 M7  90%      129      220
group read bus    256    read group    M4 M6  M5 M7  90%      129      220
west side bus     256    read west     M4 M6  M5 M7  90%      129      220
east side bus     256    read east     M4 M6  M5 M7  90%      129      220
merge to staging  256    read merge    M4 M6  M5 M7  90%      129      220
command buses     13     command       M4 M6  M5 M7  90%      129      220
pass-through      160    pass-through  M6     M5 M7  90%      175      304
================  =====  ============  =====  =====  =======  =======  =====

EW and NS are the planned layers of the east-west and the north-south wire.
The bus must keep at least the "on plan" share of its wire of each direction
on those layers. The rest is the short wire on M2 and M3 that reaches the
cells' pins, which is allowed up to 10% of each direction. Spacing is the best
spacing of the east-west layer, and limit the 10% length of the worst
east-west layer. The check measures the longest wire as the routed length from
a net's driver to its farthest load, so it covers every branch of a net that
fans out. Width is counted from the registers, 13 command bits a group as
built (valid, write, 8 row, 2 bank and 1 access bit).

``make check-busplan`` reads both tables from this document and measures the
routed layout against every row. It also reports each bus's share of wire on
every layer and where its east-west wire runs, and fails on any signal above
M7. The routed layout meets every row (measured, "Bus plan against the routed
layout").

The first plan sent the write bus east-west in the north band and then down
the pair's macro columns, and the side buses east-west only in the south
band. The routed buses take M6 over the macro rows for most of their
east-west wire instead (write bus 70%, group read buses 88%), because
their registers stand down the pin channels and M6 over the macros is the
widest free east-west layer. That route is shorter than going round through
the bands and leaves the north band's M4 and M6 to the pass-through stations
and the ingress logic, so the plan now allows it. The pass-through runs all
but 1% of its east-west wire on M6, half of it along the bottom of the north
band where its stations stand and half over the upper macro row (measured on
the layout of commit 631638a). The north band of
20.5 um has about 427 M4 and 320 M6 tracks, less about 40 M6 tracks of power
straps.

Global routing ends with 72 tracks of overflow on that layout, which
detailed routing clears without a marker.

Clocking
--------

The clock tree is rooted at ``clk`` in the middle of the north edge. Port
registers stand on all four edges, and their budgets count from the mean
clock arrival, so the tree is balanced across the whole length. Every
port register is held to 30 ps of the mean arrival, which is also inside 5% of the
period (35 ps). The constraints are read again after the tree is built, so
that the port budgets follow the built tree's mean.

The constraints limit the slew on every clock path to 60 ps, and the tree is
built to meet that at the slow corner, where it is worst. Sign-off holds
clock pins to 60 ps at the typical corner, so this leaves the typical corner
with margin, and it keeps the clock edge sharp enough that the register's
setup and clock-to-output figures stay near their characterized points. The
tree builder aims at 55 ps at register pins, because a 60 ps aim left a few
hundred pins and trunk inputs at 61 to 94 ps once the wires were extracted.
Tree cells stand at most 60 um apart. Without that limit the tree drove a
trunk of 183 um from one BUFx12f once the macro rows stood apart, and its
input read 62.3 ps at the slow corner.

In the routed layout of release 1.1 the tree's mean insertion delay is
279 ps at the slow corner and 172 ps at the fast one, with 800 tree cells.
The port registers lie within 12.0 ps (slow) and 7.9 ps (fast) of the mean,
and the 40 SRAM clock pins within -8.8 to +15.6 ps. The worst slew on any pin
of the tree is 55.6 ps at the slow corner (a tree buffer's input) and 47.2 ps
at a register clock pin (the flow's final report and ``make
check-clock-slew``, both modes, both corners, "Release 1.1 run").

There are 6 clock gates (ICGx1, RVT), all with their test enable on
``scan_en``. Each bank group's gate clocks its macros and its command, holding
and capture registers, and is open while a command, read or capture is in
flight, while a cell is loaded and during reset. It stays open one cycle after
each stage was loaded, so that the stage's valid flag is cleared before the
clock stops. Each channel's gate clocks its staging data register and is open
in the cycle in which a stripe lands.

Every flop is a scan flop. After the floorplan each plain flop is replaced by
its scan twin with its enable on ``scan_en``. After global placement the flops
are stitched into 12 chains by location, along vertical strips 7.5 um wide,
south to north and back, from west to east. The flops behind one clock gate
stay together in one chain, and the chains are equal in length within one
flop. With the 19,825 registers at 256 bits a chain holds 1,652 or 1,653
flops, which shift in about 8.3 us at 200 MHz.

In the sign-off modes ``scan_en`` is held by case analysis, 0 in ``func`` and 1
in ``shift``. The flow's own constraints leave it free, because with the
enable held at 1 the timer passes no edge through the ASAP7 clock gate and the
gated registers would get no shift hold repair. There ``scan_en`` has a
multicycle path of 7 cycles for setup (6 for hold), because it changes only
between shift and capture, at the pace of the 5 ns shift clock. A hold miss
between two gated scan flops in ``shift`` is reported by neither sign-off
mode. The flow's own timing of the routed layout, with ``scan_en`` free,
reports the hold slack of every scan input: +36.6 ps at the slow corner and
+16.3 ps at the fast one (measured, "Third full sign-off run"). Hold does not
depend on the period, so this covers the shift paths behind the clock gates.

Power
-----

The grid has M1 and M2 rails on every row (0.54 um pitch), straps on M5 and
M6 (5.4 um pitch) and M7 (10.8 um), and the main mesh on M8 and M9 (1.6 um
wide, 5.4 um pitch), which carry no signals. The macros' supply pins run
east-west on M4 and meet the M5 straps. The link-manager macros and the grant
tables get M5 straps of their own at 1.08 um, and the 6 um tall grant tables
M6 straps at 2.16 um as well. The core straps take about 6% of the M5, 12% of
the M6 and 15% of the M7 tracks.

The static drop must stay within 3% of each rail (21 mV at 0.7 V) with 2.5
mW in each 256x64 macro and 1 mW in each smaller one. That is 32 x 2.5 + 8 x 1
= 88 mW of macro power in the built core of 0.058 mm2, about 126 mA at 0.7 V
or 1.5 W/mm2 before the standard cells. The largest drop is expected at the
256x64 macros (3.6 mA each), whose current enters through the M5 straps over
their M4 pins. The drop of the ONU's grid above the block adds to the block's drop, so
the integration budget must allow for both.

The analysis is fed at the chip's bumps: each rail's bumps stand 50 um
apart, the other rail's offset by half a pitch, and each 16 um pad joins the
M9 straps of its rail beneath it. With M8 and M9 at 10.8 um and only the core
grid's thin M5 straps over the small macros, the drop was 5.3%, worst at the
grant tables on the south edge (measured, "Second full sign-off run"). With
the grid above it is 2.75% (19.2 mV) at 196.7 mW, of which sign-off counts
145.8 mW in the macros, their Liberty power with the 2.5 or 1 mW above added
(measured, "Third full sign-off run").

Synthesis uses LVT and RVT cells only. The flow's repair may also use SLVT
cells, because with LVT and RVT alone the first placement missed the clock by
175 to 235 ps (measured, "First placement"). The routed layout has 8.17% SLVT
cells of 92,762 logic cells (measured, ``make vt-share``, "Third full sign-off
run"), well within the limit of 28%.

Spare cells
-----------

A logic fix after the base layers are out must be made in metal alone, from
cells that are already placed. The layout carries 612 spare cells and their
87 tie cells in 15 clusters, placed after global placement and held in place
to the end. ``flow/spares.tcl`` places them and prints each cluster.

Mix and count
~~~~~~~~~~~~~

The clusters are sized from the one fix that this block has taken, release
1.1's change of the grant executor. Synthesised alone, the executor grew from
1,193 to 1,268 cells and from 273 to 277 registers. The largest additions were
24 AO32, 20 INV, 16 OA21, 13 AO21, 8 AND2 and 6 NAND2. Made from spares, the
same change needs a 16-bit select of the room (16 AO22), the margin gated by
a flag (16 AND2 and an inverter), a 3-bit count with its clear and its compare
(about 10 gates) and 4 registers. A fix cluster holds that and as much again
in the kinds that a small change most often takes:

==================  ===========  ============
cell (LVT)          fix cluster  spread cluster
==================  ===========  ============
SDFHx1 (scan flop)  8            2
AO22x1              16           4
AND2x2              24           4
NAND2x1             8            4
NOR2x1              8            4
INVx1               8            4
OR2x2               4            2
XOR2x1              4            2
AOI21x1             4
OAI21x1             4
BUFx4               4            2
total               92           28
==================  ===========  ============

There is a fix cluster at the registers of each channel's grant executor and
one at the envelope scheduler's, and a spread cluster at the middle of each
quarter of the width in the south band, in the north band and in the macro
row gap, where the quarter's middle falls between the two pairs of a group.
That is 3 x 92 + 12 x 28 = 612 spares, 48 of them flops.

Distance
~~~~~~~~

A fix reaches its spare over a wire and comes back over another, both driven
by x1 gates. At SS an x1 gate drives about 5.1 kohm (NAND2x1, the slope of its
delay between 23 and 46 fF), so an unrepeated M4 wire of L um costs
5.1 kohm x 0.1894 fF/um x L + 20.31 ohm/um x 0.1894 fF/um x L^2 / 2, that is
0.97 L + 0.0019 L^2 ps. A fix may take half of a register hop's 569 ps (see
"Repeater spacing"), 285 ps, for two gates of 26 ps and the two wires, which
leaves 116 ps a wire, or L = 100 um. A spare may therefore sit up to 100 um of
wire from the logic that it serves. The spread clusters stand 90 um apart, so
any cell of the south band lies within 45 + 24 = 69 um of one, any cell of
the north band within 55 um, and any register of a pin channel within about
62 um of the gap cluster of its group.

Placement
~~~~~~~~~

Each cluster finds its centre by query: the mean place of the unit's
registers after global placement, or the band heights of "Bands". Its cells
take the free sites nearest the centre, on the row grid and in the row's
orientation, and are held there, so that legalization packs the logic around
them. No spare stands in a pin channel, nor within 3 um of a held station or
port register, so the pass-through and read-bus stations keep their windows.
The macro row gap is blocked only softly for the placer (see "Pin
channels"). Its spares take no track until a fix uses them.

Every input of a spare gate and the D input of a spare flop are tied low, at
most 16 to one tie cell near them. Outputs stay open. Gates and tie cells are
marked so that repair never sizes or removes them. The spare flops are scan
flops on the root clock and ``scan_en``, so the tree builder balances them
with the other registers and the scan stitching puts them in the chains by
location. They are marked after the tree is built, because the tree builder
refuses a register that it may not touch. A fix that uses a spare flop
connects its D input and takes its inverted output QN as a new load, and the
flop stays in its chain, so no chain is rewired.

Metal revision
~~~~~~~~~~~~~~

``METAL_REV`` has 4 bits. Each bit is read from a tie-low cell with a
tie-high cell beside it in the same slot, both held next to the gate that
reads the bit. A fix sets its revision number by moving each changed bit's
wire from the tie-low cell to the tie-high cell, a change of a few um of
metal.

Ownership and freeing
---------------------

The buffer's protocol was checked in two Murphi models before the link
manager, the scheduler and the arbiter were written (see "Protocol models").
The following rules are part of the design.

1. A cell is handed out first by the fresh-cell counter (0 to 1023), and only
   then from the free list linked through the link entries, so no SRAM is
   read before it is written.
2. A cell is freed only when every reservation that covers any of its bytes
   has landed its read of the cell. The reservation that covers the cell's
   last byte frees it, and defers the free while the other channel has an
   earlier reservation of the same queue that still has to read the cell.
3. Only the first cell of a reservation can be shared with the other channel,
   and only when the reservation starts inside it. A channel holds one
   reservation until all its reads have landed.
4. Freeing a queue's tail cell empties the queue's list, so the next
   allocation writes no link entry for the freed cell and becomes the read
   position.
5. The reservation that ends a cell takes the next cell from the link entry
   at once, while it still holds the cell. If the cell is the tail, the link
   manager sets the read position to the next cell that it allocates for the
   queue.
6. A channel does not reserve from a queue while the other channel holds an
   unsent envelope of that queue 128 or more sequence numbers behind, so the
   receiver can always order the two channels' envelopes.
7. ``hold_free`` of a group rises only when no write of that group is in
   flight, with the ``written`` pulse, not when the last write is granted.
8. A channel leaves its slot on a group free when the arbiter flags that
   group for a waiting write, and the channels take turns, which bounds the
   wait of the oldest write to 6 cycles.
9. The link manager forwards a link entry that is written and read in the
   same cycle.
10. A freed cell joins its channel's chain only when it is the next cell of
    the same range after the cell that the channel freed just before it. A
    free to a cache, a deferred read and a deferred release stop the chain
    from growing, and a chain whose last cell is a queue's former tail is
    flushed only after ingress has written that cell's entry.

All ten rules are held in the RTL. For rule 2 the envelope scheduler keeps,
for each queue, the channels whose latest reservation holds bytes of the cell
at the read position. A range that ends inside a cell holds it, and the
earlier holders keep it when the range lies within that one cell. A
reservation waits for the other channel's outstanding reservations of the
queue only when the other channel is among the holders, so a cell that only
one channel's envelopes hold is freed as soon as that channel has read it.
For rule 6 the envelope scheduler keeps
up to 4 unsent envelopes of each channel, each with the count of sequence
numbers that its queue has handed out since, and refuses the other channel a
reservation from that queue once the count reaches 128. For rule 8 the
arbiter counts the cycles that the oldest write has waited and flags its group
for one cycle, and the cell fetch then holds a stripe of that group out of its
next slot. The scheduler asserts the window, the cell fetch and the arbiter
that no flagged group is read, and the arbiter that the oldest write waits at
most 6 cycles.

Verification
------------

The bench in ``tb/`` is self-checking, written from "Calypso-MCRS interface",
and runs in Verilator and the simulator. It has eight runs:

============  ===========================================================
run           what it covers
============  ===========================================================
workload      72-byte frames at one word a cycle with ``ing_ready`` held
              high, then sustained load, prints the three throughput figures
registers     the map, back-to-back and refused accesses, counters and
              write-1-to-clear meeting their events, accesses that meet
              traffic
ingress       random frames with every kind of error, words without a
              credit
grants        full tables, expiry, bad grants across the wrap of the MPCP
              time, a gap of more than 2^31 ticks, and a grant that reaches
              both leads with two grants ahead of it, whose first envelope
              must take the margin
envelopes     both channels on the same LLIDs, so that frames split
              between them, an envelope cut at 65528 bytes from a queue
              that holds the whole buffer, ``ENV_MARGIN`` 0 and 8,
              under the floor F, and a first envelope that starts in a
              cell holding none of the other channel's range, which takes
              no margin while that channel still reads the queue, and a
              grant behind a burst of 10 words that reaches both leads
              before that burst begins, whose first envelope must take the
              margin and whose burst follows back to back
queues        an empty and a full buffer, a queue at its limit, a lowered
              limit, ungranted queues while others flow, and first cells of
              queues 4 and 6 that channel 1 holds at once for channel 0's
              ranges, which land in the other order
reset         resets at the minimum length in mid-frame and mid-burst, in
              each cycle of a transfer, accesses in the first cycles after
              reset, long and back-to-back resets
random        mixed random traffic, seeds 1, 2, 3, 7 and 52
============  ===========================================================

The same bench is built at ``STRIPE_BITS`` 128, 256 and 512 in the project's
own test target, and the reference model in ``model/`` writes the case files of
``tests/cases/`` and checks itself. The test target also runs the 16
``random`` seeds that failed once in the regression before the base layers
of release 1.2, because the sign-off command takes twelve runs at most.
Twenty-seven directed runs go there for the same reason. ``behind_short_burst``
and its three variants (``_lead32``, ``_tick3``, ``_shared``) reserve a long
grant's first envelope during a short burst and check that a header that
follows idles belongs to an envelope sized with the margin.
``back_to_back`` chains grants whose starts pass while the burst before
runs, with the PCS ready in adjacent cycles, and checks that each takes the
first slot after the last word. ``small_cells`` and ``small_cells_fast``
send frames that fill few bytes of their cells, at 2 and at 3 ready cycles in
7, and ``small_cells_8_10`` sends 300 frames of 8 to 10 bytes at 3 in 7 into
one envelope of 2360 bytes, which needs the link walk of 2 cycles a cell.
``one_group_cells`` sends frames of 17 and 18 bytes whose cells all lie in one
bank group at 128 bits, where the fetch must keep every slot that no write
needs, and ``one_group_both_channels`` has both channels read 8-byte frames of
one group while writes of that group wait. ``both_channels_small`` has both
channels read ranges of frames of 8 to 10 bytes in four rounds, after the free
list has left its reset order, and checks that no idle comes inside an
envelope and that the counters stay 0. ``chains_list_empty`` does the same in
three rounds that each start with all 1024 cells holding frames, while
ingress offers 8-byte frames to another queue whose limit the bench raises as
the reads free cells. It also checks that the link-entry check (below) saw,
during the bursts, a chain flushed onto a free list that fills had emptied,
chains of 32 cells and releases to a cache while the channel's chain held
cells. ``both_channels_macro_pairs``, ``both_channels_two_macros`` and
``both_channels_one_macro`` have both channels read 8-byte or 8-to-10-byte
frames whose link entries the fill order puts in two macros or in one, and
``both_channels_one_macro_ingress``, a listed miss, adds ingress into the
same queues during the bursts (the exception of "Calypso-MCRS interface",
section "Envelopes"). ``margin_floor_512`` sizes later
envelopes with the floor over frames of 11 to 40 bytes, whose headers come
from part-filled cells.
``chain_after_3_words`` and ``chain_after_2_words`` chain grants behind bursts
of 3 and 2 words and check that each burst begins in the first slot after the
one before and that no grant expires, and ``chain_cut_512`` checks the first
headers of chained bursts at 512 bits with 0 to 3 sync words.
``held_cell_order`` checks that a first cell held for the other channel's range
of queue 6 is freed once that range has landed, while one of queue 4 still
waits. ``expired_reserved`` makes grants expire after
their fetch lead and checks that their queue's bytes go out later.
``behind_lead_crossing`` lets the grant behind the head cross its fetch lead
in the last 12 or 7 words of the burst before, with 2 to 5 sync words, and
checks that its first envelope takes no margin, except at 512 bits with fewer
than 4 sync words, where it must take it. ``behind_fetch_busy`` reserves the
first envelope of the grant behind the head while the range ahead, a frame
of 1985 bytes in full cells, is still fetched and the other channel reads
frames of 8 to 10 bytes, and checks that no quantum is cut and that a header
after idles belongs to an envelope sized with the margin.
``limit_lowered`` lowers a
full queue's limit below its cells and checks that a raise of another queue
which would give those cells away is refused. ``shared_queue_wait`` gives
channel 0 short grants of a queue while channel 1 sends a long envelope of the
same queue, and checks that each of them carries an envelope.
``shared_cell_free`` checks that cells which only channel 0's envelopes cover
are freed once channel 0 has read them, while channel 1's range of that queue
is still in flight.

The fixed latencies are checked on every access. The cell buffer asserts that
a channel's stripe lands exactly 4 cycles after its request (so it is staged
after 5), that a group's capture matches the landing, and that no command
register, bank or side bus is used twice in a cycle. The bench compares every
pass-through output with the input of 3 cycles before, in every cycle. In the
project's own RTL builds (``tests/run_stripes.sh``) a check bound into the link
manager fails any read of a link macro for a cell whose entry has not been
written since the cell was handed out, which holds a queue's tail to its tail
registers and the link macros to rule 1 of "Ownership and freeing". The same
check keeps its own copy of both release chains and of the free list, built
from the entry writes at the macro pins and the link manager's release,
flush and fill signals. It fails a release that extends a chain unless it
follows the channel's previous release and is the cell that the chain's last
entry points at, a flush that writes any entry but its chain's last one or
any link but the list head, a fill read of any cell but the list head, an
entry write inside a chain or on the list, and a client read of a free cell.
The Murphi models of the buffer protocol and the read pipeline run with ``make
model``, outside CI.

Not run, measured or fixed yet:

* In the release 1.5 run the sign-off command's bench caught 26 of the 30
  drawn mutants and 20 of 20 in control logic. Mutant 2 (the link manager's
  tail bypass) changes only the timing of link reads, which the interface
  leaves free, and the link-entry check of the bench's own RTL builds
  catches it, but the sign-off command's builds leave that check out.
  Mutant 8 (the arbiter flags a group when no write waits) shows only where
  both channels read one group while its writes wait. Mutant 9 is proved
  equal at its unit's ports (``make mutant-proofs``). Mutant 32 (channel 1's
  walk may follow on with its 4 records full) needs an entry that returns
  while the records are full, which no reachable state gives and the cell
  fetch asserts against.
* A grant that reaches the grant pins 10 to 8 cycles before the last word of
  the burst before begins 1 or 2 ready slots after the first slot after it
  ("Design review", section "Release 1.2 review").
* When both channels read 8-byte frames whose cells lie in one bank group
  while writes of that group always wait, each channel keeps 3.43 stripes in
  8 cycles, exactly what the PCS takes at 3 in 7 ("Fetch rate"). The bench's
  ``one_group_both_channels`` has the group's writes wait for about one cell
  in 34 cycles, so the case in which they always wait has not been run.
* A link read that loses its macro to the other channel's follow-on read
  asks through the arbitration a cycle later; the margin floor's reserve of
  12 lost cycles covers six such losses among a header's 10 cells, and no
  bound is derived for more.
* The bounded searches of mutants 1 and 102 on ingress run only in ``make
  mutant-proofs-ingress`` and had not ended after 45 minutes.
* Global routing ends with 122 tracks of overflow on the layout of release
  1.5 (101 on that of release 1.4, 140 on that of release 1.3, 42 on that of
  release 1.1), which
  detailed routing clears without a marker. Four rounds of attempts
  and what was found of the cause are in the run record "Global-route
  overflow".
