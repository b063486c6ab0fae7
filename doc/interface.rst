Calypso-MCRS interface
======================

Calypso-MCRS is the upstream path of a 50G-EPON ONU. It takes frames from the
MAC clients on a 64-bit stream, stores them in a shared buffer of 1024 cells of
64 bytes, and sends them inside the grants of the OLT on two 25G PCS channels as
envelopes of 8-byte quanta. It also carries the downstream receive bus of the
ONU from its west edge to its east edge in exactly three cycles.

This document states what is seen at the ports and in the registers. It is the
reference for the testbench and the reference model. The floorplan, the
pipelines and the derivation of the sizes are in the plan.

Conventions
-----------

Every port is synchronous to the rising edge of ``clk``. A cycle is one period of
``clk`` (709 ps). "Cycle t" below is the cycle in which a value is at the pins.
Every input is registered at the boundary and every output comes from a register,
so no input reaches an output in the same cycle.

Byte order is little endian everywhere: byte 0 of a 64-bit word is bits [7:0]
and is the first byte on the wire. Times called *ticks* are values of the MPCP
local time on ``mpcp_time``. The block does not know how long a tick is.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - core clock, 1.41 GHz
   * - ``rst_n``
     - in
     - 1
     - reset, active low, synchronous
   * - ``scan_en``
     - in
     - 1
     - scan shift enable; 0 in functional operation
   * - ``scan_in``
     - in
     - 12
     - scan chain inputs
   * - ``scan_out``
     - out
     - 12
     - scan chain outputs (0 in the RTL; the chains are stitched in layout)
   * - ``ds_in_lane0``, ``ds_in_lane1``
     - in
     - 72 each
     - downstream receive lanes from the PCS/FEC block
   * - ``ds_in_valid``
     - in
     - 2
     - one valid bit for each lane
   * - ``ds_in_align``
     - in
     - 14
     - alignment bits of the downstream bus
   * - ``ds_out_lane0``, ``ds_out_lane1``, ``ds_out_valid``, ``ds_out_align``
     - out
     - 72, 72, 2, 14
     - the same 160 bits, 3 cycles later
   * - ``ing_valid``
     - in
     - 1
     - ingress word present
   * - ``ing_ready``
     - out
     - 1
     - ingress credit (ready latency 2)
   * - ``ing_data``
     - in
     - 64
     - ingress data, byte 0 in [7:0]
   * - ``ing_queue``
     - in
     - 4
     - queue of the frame, read on the first word of a frame
   * - ``ing_sof``, ``ing_eof``
     - in
     - 1, 1
     - first and last word of a frame
   * - ``ing_bytes``
     - in
     - 3
     - valid bytes in the last word (bytes 0 to n-1), 0 meaning 8; read only with ``ing_eof``
   * - ``gnt0_valid``, ``gnt1_valid``
     - in
     - 1
     - grant present for channel 0 or 1
   * - ``gnt0_ready``, ``gnt1_ready``
     - out
     - 1
     - grant credit (ready latency 2)
   * - ``gnt0_start``, ``gnt1_start``
     - in
     - 32
     - start time of the grant in ticks
   * - ``gnt0_length``, ``gnt1_length``
     - in
     - 16
     - length of the grant in PCS words (envelope quanta)
   * - ``gnt0_llid``, ``gnt1_llid``
     - in
     - 8
     - LLID index of the grant; it selects the queue of the same number
   * - ``mpcp_time``
     - in
     - 32
     - MPCP local time in ticks
   * - ``reg_req``
     - in
     - 1
     - register access request, a one-cycle pulse
   * - ``reg_write``
     - in
     - 1
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 12
     - register address (a word address)
   * - ``reg_wdata``
     - in
     - 32
     - write data
   * - ``reg_ack``
     - out
     - 1
     - one-cycle acknowledge
   * - ``reg_rdata``
     - out
     - 32
     - read data, valid with ``reg_ack``
   * - ``rpt_valid``
     - out
     - 1
     - report word present
   * - ``rpt_ready``
     - in
     - 1
     - report credit (ready latency 2)
   * - ``rpt_data``
     - out
     - 32
     - report word
   * - ``pcs0_data``, ``pcs1_data``
     - out
     - 64
     - PCS word, byte 0 in [7:0]
   * - ``pcs0_ctrl``, ``pcs1_ctrl``
     - out
     - 8
     - word type and frame-end marker
   * - ``pcs0_ready``, ``pcs1_ready``
     - in
     - 1
     - the PCS takes a word 2 cycles later
   * - ``pcs0_laser_en``, ``pcs1_laser_en``
     - out
     - 1
     - laser enable of the channel

Port timing
~~~~~~~~~~~

Each interface has its own budget of outside delay, counted from the mean clock
arrival at the block's registers, with at least 0 ps for hold. The drivers are
BUFx2 and the loads 5 fF, because both neighbors abut. In scan shift every port
has 1.5 ns.

.. include:: port_budgets.inc

Streams with a ready latency of 2
---------------------------------

The streams ``ing_``, ``gnt0_``, ``gnt1_`` and ``rpt_`` use one rule. A ready
that is high in cycle t gives the sender exactly one credit, for cycle t+2 and
for no other cycle. The sender may raise valid in cycle t+2 or leave the credit
unused. A valid without such a credit is a protocol error: the receiver
discards the word and counts it (``ING_CREDIT_ERR``, ``GNT0_CREDIT_ERR``,
``GNT1_CREDIT_ERR``). Ready may be high in every cycle, and the receiver always
has room for every credit that it has given.

The block is the sender on ``rpt_``: it raises ``rpt_valid`` in cycle t+2 only
when ``rpt_ready`` was high in cycle t.

The PCS channels use the same timing without a valid. When ``pcsN_ready`` is
high in cycle t, the PCS takes the word on ``pcsN_data`` and ``pcsN_ctrl`` in
cycle t+2. The block always presents a word in such a cycle: an envelope
header, a payload quantum, a sync word or an idle. Words in other cycles are
not taken and their value is free. The ready of a PCS channel is high in at
most 3 of any 7 consecutive cycles. It may stay low for any time, for example
while the PCS inserts its FEC parity.

Ingress
-------

A frame is a run of words from one with ``ing_sof`` to one with ``ing_eof``,
both set on a one-word frame. All words of the frame but the last carry 8
bytes. The last carries ``ing_bytes`` bytes in its low lanes. Frames are 8 to
2048 bytes long and do not interleave. ``ing_queue`` is read on the first word
only.

Each frame is taken whole or dropped whole, and the decision is made at its
first word. The frame is dropped when its queue holds more cells than its
limit allows for one more frame of the maximum length:

    ``QUEUE_CELLS[q] + 32 > QUEUE_LIMIT[q]``

A dropped frame is counted once in ``ING_DROP_LIMIT``. A frame is
also dropped, and counted in ``ING_RUNT``, when it is one word with fewer than 8
bytes. The limit is checked first, so a runt for a queue over its limit counts
in ``ING_DROP_LIMIT`` only. Words of a taken frame past its 2048th byte are discarded and counted
once a frame in ``ING_TRUNC``; the stored frame then ends with its 2048th byte.
A word with ``ing_sof`` inside a frame is taken as a data word of that frame
(the flag is ignored), and a word without ``ing_sof`` outside a frame is
discarded; each such word is counted in ``ING_FRAMING``.

A taken frame is counted in ``ING_FRAMES`` and stored from the start of a new
cell, 64 bytes a cell, so it uses ``ceil(length / 64)`` cells. Each cell of a
frame counts in ``QUEUE_CELLS[q]`` from its own first word until it is freed. Its
bytes count in ``QUEUE_BYTES[q]`` once its last word is stored, and from then on
the frame can be sent. A cell counts in ``QUEUE_CELLS[q]`` at most N cycles
after its first word is at the pins, and a frame's bytes in ``QUEUE_BYTES[q]``
at most M cycles after its last word:

=================  =====  =====
``STRIPE_BITS``    N      M
=================  =====  =====
128                204    274
256                132    178
512                123    166
=================  =====  =====

With no earlier cell waiting for the buffer and the scheduler idle, a cell
counts 4 cycles after its first word, and a frame's bytes 10 + 1024 /
``STRIPE_BITS`` cycles after its last word.

``ing_ready`` is high in every cycle outside reset while ``CTRL.ING_EN`` is 1,
but for two causes. A frame takes a new cell, and the buffer writes at most
one stripe a cycle, so a run of frames of one or two words can make
``ing_ready`` drop for some cycles. ``ing_ready`` can also drop while a cell
write waits for the channels' reads, at most 6 cycles for each of the
``512 / STRIPE_BITS`` stripes of a cell, so one word a cycle (90.2 Gb/s) is the
average rate for frames of 64 bytes and more. Clearing
``ING_EN`` only lowers ``ing_ready``. A frame in progress is not cut, and goes
on once ``ING_EN`` is set again. Because a queue takes a frame only one frame
below its limit, and a limit is raised only while the demand fits the 1024
cells of the buffer (see ``QUEUE_LIMIT``), the block never runs out of cells
and never stalls ingress for that reason.

Grants
------

A grant gives channel N a burst of ``length`` PCS words that starts at tick
``start``. The LLID index selects the queue of that number, and the envelope
headers of the burst carry ``LLID[index]`` as it was when each envelope was
reserved. Grants of one channel are executed
in the order in which they arrive, which is also the order of their start
times, because out-of-order grants are discarded.

Time comparisons are wrap-safe: "a is before b" means that the 32-bit
difference ``b - a``, read as a signed number, is positive. A grant's end is

    ``end = start + ceil(length * GRANT_SCALE / 65536)``

in ticks (the time that ``length`` words take on the line).

Checks at the port
~~~~~~~~~~~~~~~~~~

A grant that passes its credit check is checked against ``mpcp_time`` as it was
at the pins in the same cycle. The first failing check in this list discards
it and increments its counter:

.. list-table::
   :header-rows: 1
   :widths: 18 50 32

   * - check
     - the grant is discarded when
     - counter
   * - range
     - ``llid`` > 15, or ``length`` < ``SYNC_WORDS`` + 2
     - ``GNTn_RANGE_ERR``
   * - order
     - the channel's previous end is valid and ``start`` is before it
     - ``GNTn_ORDER_ERR``
   * - late
     - ``start - mpcp_time``, as a signed number, is less than the larger of
       ``LASER_LEAD`` and ``FETCH_LEAD``
     - ``GNTn_LATE_ERR``

An accepted grant is counted in ``GNTn_ACCEPTED`` and stored in the channel's
grant table, and its end becomes the channel's previous end, marked valid.
The previous end is marked invalid by reset and in the first cycle in which
``mpcp_time`` is no longer before it, so a long gap without grants never makes
the order check refuse valid grants.

The table holds 64 grants. ``gntN_ready`` is high only while the table has room
for the grant that the credit can bring as well as for those already in flight.
It is low while the channel is disabled (``CTRL.CH0_EN``, ``CTRL.CH1_EN``).
Clearing ``CHn_EN`` only lowers ``gntN_ready``, and grants already stored run
as usual.

Execution
~~~~~~~~~

The channel takes the oldest grant of its table as its head grant and treats it
as follows, each step in the first cycle in which its condition holds:

1. If ``start`` is no longer after ``mpcp_time`` before the laser was raised,
   the grant is discarded and counted in ``GNTn_EXPIRED``, and the next grant
   becomes the head. A grant whose laser lead and start are reached in the
   same cycle while no burst keeps the laser on for it, as when ``mpcp_time``
   jumps past both, is discarded as expired.
   A grant whose start passes while it waits behind a burst runs right after
   that burst when the laser stays on for it (step 5), and is discarded as
   expired otherwise. This holds behind a burst of any length, down to
   ``SYNC_WORDS`` + 2 words. A discarded grant has reserved nothing, so the bytes of
   its queue go out in later grants.
2. When ``start - mpcp_time`` is at most ``LASER_LEAD``, ``pcsN_laser_en`` rises.
3. When ``start - mpcp_time`` is at most ``FETCH_LEAD`` and the laser is on, the
   channel reserves its first envelope and starts fetching its cells, so this
   step comes at the smaller of the two leads. For the grant behind the head
   this step may already come while the head's burst runs, once that burst
   reserves no more envelopes and the grant has reached its laser lead. If
   that reservation cannot begin before the burst ahead ends, because a
   reservation of that burst is still in flight, this step comes once the
   grant is the head, after its burst has begun, and its first envelope
   takes the margin.
4. When ``mpcp_time`` is no longer before ``start``, the burst begins. Its
   first word is the word for the first ``pcsN_ready`` at or after cycle s + 3,
   where s is the first cycle in which ``mpcp_time`` at the pins is no longer
   before ``start``, or the first word that the PCS takes after the last word
   L of the burst before, whichever comes later. A burst whose start passed in
   cycle L - 4 or earlier and whose grant was at the grant pins in cycle L - 11
   or earlier thus begins in the first slot after L, so back-to-back bursts
   lose no ready slot. This holds behind a burst of any length, also one of 2
   or 3 words, and whether or not the grant's first envelope was reserved
   before its burst began. For a grant that reached the grant pins later, the
   second of these words is the word for the first ``pcsN_ready`` at or after
   cycle L (grant in cycle L - 10), or at or after cycle L + 1 (grant in cycle
   L - 9 or L - 8). Its first ``SYNC_WORDS`` words taken by the PCS are sync
   words. The burst then carries envelopes, and idles where no envelope is
   ready, until the PCS has taken exactly ``length`` words since the burst
   began.
5. ``pcsN_laser_en`` falls in cycle L + 2, where L is the cycle in which the
   PCS took the last word of the burst, unless the next grant was at the grant
   pins in cycle L - 8 or earlier and its laser-lead tick was at the pins in
   cycle L - 2 or earlier. This holds however short the burst is. The burst
   is counted in ``BURSTSn``.

Step 3 must come early enough for the first envelope's header to be ready at
the ready slot after the last sync word. The header is ready at most 63
cycles of ``clk`` after step 3, and sync word k of the burst (from 0) is
taken at least ``7 * floor(k / 3) + k mod 3`` cycles after the burst begins.
With a tick of T cycles, the smaller of ``LASER_LEAD`` and ``FETCH_LEAD``
must therefore be at least

    ``ceil((63 - 7 * floor(SYNC_WORDS / 3) - SYNC_WORDS mod 3) / T)``

ticks and at least 1. For example it is 28 ticks with T = 2 and 3 sync
words, and with ticks of 16 ns (T = 22.6) it is 3 ticks for 4 sync words and
2 ticks for 16. With a shorter
lead the header of a burst's first envelope can come after idles, and the
burst can end inside that envelope. The reset value of 32 is enough for any
tick of 2 cycles or more.

So ``length`` counts every word taken in the burst: sync words, envelope
headers, payload quanta and idles. It does not count the FEC parity, which the
PCS inserts in cycles where it holds its ready low; the OLT allows for that time
when it places the next grant. A burst never takes more or fewer than
``length`` words.

Outside a burst the channel presents idle words.

Envelopes
~~~~~~~~~

An envelope is a header word followed by ``ceil(B / 8)`` payload quanta, where
B is its payload length in bytes. Its payload is the next B bytes of its
queue's byte stream. The byte stream of a queue is its taken frames one after
another, packed at byte granularity, so a frame starts in the byte after the
end of the one before it. Where an envelope ends at the end of a frame with no
frame behind it, its last quantum is padded with zero bytes. The next envelope
of that queue starts with the next frame.

When a channel reserves an envelope it takes

    ``B = min(QUEUE_BYTES[q], 8 * (W - 1), 65528)``

where W is the number of words of the burst not yet used or reserved, less
the margin M. The bound of 65528 bytes (8191 quanta) keeps B within the
header's 16-bit length field.

The first envelope of a burst is normally reserved at step 3, before the
burst, with ``W = length - SYNC_WORDS`` and no margin. It takes no margin only
when its reservation is accepted before the burst begins and within 5 cycles
of the cycle in which step 3 is reached, when it starts in no cell that holds
bytes of a reservation of the other channel whose reads have not all landed,
and when step 3 came in one of these ways:

- for the head grant, in the cycle in which ``start - mpcp_time`` fell to the
  smaller of the two leads (not where ``mpcp_time`` jumped past that value);
- for the grant behind the head, in the cycle in which it reached both leads
  during the burst before;
- for the grant behind the head, during the burst before while that burst
  still had at least 29 words to take, counted with the grant's own
  ``SYNC_WORDS``.

The grant behind the head takes no margin in either of the last two ways
only when the channel has read every envelope of the burst before from the
buffer by step 3, because the channel fetches one range after the other.
While it has not, its first envelope takes the margin. So the block can take
the margin in these two ways, and a verifier cannot tell from the ports
which one applies. At ``STRIPE_BITS`` 512 it also takes the margin there
while ``SYNC_WORDS`` is below 4, because the header's quanta from inside a
cell need two stripes, which the quantum buffer takes only as the envelope
ahead drains.

Every other first envelope takes the margin like every other envelope,
because its fetch can outlast the sync words. That happens when its queue was
empty at step 3 or held by the other channel's reservation (see below), or
when the grant became the head only after ``start - mpcp_time`` had fallen to
the smaller lead. The margin covers the idles that a channel may send while
such a late envelope is fetched, and it is

    ``M = max(ENV_MARGIN, F)``, with F = 27 at every ``STRIPE_BITS``.

F is the most words that the PCS can take, at 3 in 7 cycles, from the cycle
before a later envelope is reserved until its header is ready, whatever the
lengths of the frames among the first 64 bytes of the envelope, with up to 12
cycles that the link reads of those cells lose to ingress writes and to the
other channel's link reads ("Calypso-MCRS plan", section "Envelope margin"). ``ENV_MARGIN`` reads back as written, and a value below F acts as F. So an envelope of fewer
than 65528 bytes that ends inside a frame ends at most M words before the end
of its burst. When B is 0
the channel reserves nothing and tries again in each later cycle, while W is at
least 2. After an envelope is reserved the channel reserves the next one when
the first has been fetched. A frame can therefore be split between two
envelopes at a quantum boundary, on the same channel or on the other.

The header is sent only after the envelope's first ``min(ceil(B / 8), H)``
payload quanta are staged, with H = 4 at ``STRIPE_BITS`` 128 and 8 at 256 and
512, and its payload quanta then follow with no word between them. If a
quantum is not staged in time, the channel sends an idle and counts
``UNDERRUNn``. If an envelope does not fit in the words left in its burst, the
words beyond the burst are not sent and ``OVERRUNn`` is counted.

The fetch keeps up with the PCS for every frame length and every ready
pattern that "Streams" allows, whichever bank groups the cells of a range lie
in and with both channels reading at once, so neither counter moves in
operation within this specification, with one exception. The link entry of
each cell lies in one of four link macros, each of which takes one access a
cycle, and which cells a frame gets is not visible at the ports. When both
channels read ranges of 8-byte frames at 3 ready cycles in 7 whose cells all
keep their entries in one macro, their link reads take about 0.86 of that
macro's cycles. Ingress that takes cells while they read writes one link
entry for each cell that it takes, in the macro of its queue's previous
tail, and once the cells that the channels free are taken again these
writes fall on the same macro. With the other link traffic they can then
need more than one access a cycle, the fetch falls behind, idles can come
inside both envelopes, and ``UNDERRUNn`` and ``OVERRUNn`` count. In the
testbench at 256 bits that happened with cells taken at one in 8 cycles
(frames of 72 bytes at 51 Gb/s, or of 512 bytes at one word a cycle), and
not at one in 16 cycles (72 bytes at 25 Gb/s). After a
reset, 96 frames of 8 bytes into queue 7, sent on channel 0, then 58 rounds
of seven frames (8 bytes into queue 0, 256 into queue 2, 8 into queue 5, 256
into queue 2, 8 into queue 0, 256 into queue 2, 8 into queue 5), with queues
0 and 5 then read on both channels at once while frames of 72 bytes arrive
for them at one word a cycle, give such a case.

Reservations of one queue are made one at a time. When both channels reserve
from one queue in the same cycle, channel 0 takes the first range. If channel 0
leaves bytes behind, channel 1 is accepted only once the end of channel 0's
range has been found in the queue's cells, more than 5 cycles after step 3, so
channel 1's envelope takes the margin even when it is the first of its burst.
Each queue
numbers its envelopes with an 8-bit sequence number, 0 after reset, that the
header carries. The OLT rebuilds the byte stream of an LLID by putting the
payloads of its envelopes from both channels in sequence-number order, and cuts
it into frames at the frame-end markers.

PCS words
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - word
     - ``pcsN_ctrl``
     - ``pcsN_data``
   * - payload quantum
     - ``8'b00_00_0000`` or ``8'b00_00_1lll``
     - 8 payload bytes, byte 0 first; ``ctrl[3]`` = 1 when a frame ends in this
       quantum, and ``ctrl[2:0]`` (lll) is the lane of its last byte
   * - envelope header
     - ``8'h40``
     - see below
   * - sync word
     - ``8'h80``
     - ``64'h5555_5555_5555_5555``
   * - idle
     - ``8'hC0``
     - 0

Because frames are at least 8 bytes long, at most one frame ends in a quantum.
Pad bytes are 0 and are never marked.

The envelope header:

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - bits
     - field
   * - [63:48]
     - LLID (``LLID[q]``)
   * - [47:32]
     - payload length B in bytes, 1 to 65528
   * - [31:24]
     - sequence number of the envelope in its queue
   * - [23:17]
     - 0
   * - [16]
     - continuation: the first payload byte is not the first byte of a frame
   * - [15:12]
     - queue index q
   * - [11:8]
     - 0
   * - [7:0]
     - CRC-8 of bits [63:8]

The CRC-8 has the polynomial x^8 + x^2 + x + 1 (0x07), an initial value of 0,
no reflection and no final inversion, and takes bit 63 first. For example, the
header bits [63:8] = ``56'h0001_0040_0000_00`` (LLID 1, 64 bytes, sequence 0,
queue 0) give a CRC of ``8'hB2``.

Buffer and cells
----------------

A cell is freed, and leaves ``QUEUE_CELLS``, once every envelope that holds any
of its bytes has read it. A cell can hold bytes of envelopes on both channels.
A cell that only one channel's envelopes hold is freed once that channel has
read it, whatever the other channel has in flight. A cell that the other
channel's envelopes also hold is freed once the last of them has read it,
whatever other cells wait in the same way.
Which free cell a frame gets is not visible at the ports, and neither is the
order in which the two channels read the buffer.

Report stream
-------------

While ``CTRL.RPT_EN`` is 1, the report generator sends one word for each queue
in the order 0, 1, ..., 15, 0, ..., as fast as credits allow and with at least
``RPT_INTERVAL`` cycles from the start of one word to the start of the next
(0 and 1 both allow a word in every cycle). Clearing ``RPT_EN`` pauses the
order, which goes on from the next queue when it is set again. Each word holds
the queue's counts as they were when the word was formed, at most 3 cycles
before it is presented.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - bits
     - field
   * - [31:28]
     - queue q
   * - [27:17]
     - ``QUEUE_CELLS[q]``, 0 to 1024
   * - [16:0]
     - ``QUEUE_BYTES[q]``, 0 to 65536

Register port
-------------

An access is a one-cycle pulse on ``reg_req`` in cycle t with ``reg_write``,
``reg_addr`` and (for a write) ``reg_wdata``. The block answers with ``reg_ack``
high in cycle t+3 alone, and for a read with ``reg_rdata`` in that cycle.
``reg_rdata`` is 0 in every other cycle and after a write. One access may be
outstanding: a ``reg_req`` in cycles t+1 to t+3 is ignored and sets
``EVENTS.REG_PROTOCOL``. A write takes effect at the end of cycle t+1, and a
read returns the register as it was in cycle t+1. Addresses that the map does
not name read 0 and ignore writes, and so do writes to read-only registers.
Both are acknowledged.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 22 8 14 44

   * - address
     - name
     - access
     - reset
     - meaning
   * - 0x000
     - ``ID``
     - RO
     - ``0xCA15_0000 + STRIPE_BITS``
     - block identity and stripe width
   * - 0x001
     - ``CTRL``
     - RW
     - 0xF
     - bit 0 ``ING_EN``, bit 1 ``CH0_EN``, bit 2 ``CH1_EN``, bit 3 ``RPT_EN``
   * - 0x002
     - ``LASER_LEAD``
     - RW
     - 64
     - [15:0] ticks from laser on to the start of the burst, at least 1
   * - 0x003
     - ``FETCH_LEAD``
     - RW
     - 32
     - [15:0] ticks from the first reservation to the start of the burst;
       see "Execution" for its least value
   * - 0x004
     - ``SYNC_WORDS``
     - RW
     - 16
     - [15:0] sync words at the start of each burst
   * - 0x005
     - ``GRANT_SCALE``
     - RW
     - 10159
     - [15:0] ticks a PCS word, in units of 1/65536 tick
   * - 0x006
     - ``RPT_INTERVAL``
     - RW
     - 0
     - [15:0] least cycles from one report word to the next
   * - 0x007
     - ``ENV_MARGIN``
     - RW
     - 16
     - [15:0] words kept free when a later envelope of a burst is reserved;
       at least 27 act
   * - 0x008
     - ``FREE_CELLS``
     - RO
     - 1024
     - [10:0] cells that hold no frame
   * - 0x009
     - ``LIMIT_SUM``
     - RO
     - 1024
     - [10:0] sum of the 16 queue limits
   * - 0x00A
     - ``METAL_REV``
     - RO
     - 0
     - [3:0] metal revision of the layout; see below
   * - 0x010 + q
     - ``QUEUE_LIMIT[q]``
     - RW
     - 64
     - [10:0] cell limit of queue q; see below
   * - 0x020 + q
     - ``LLID[q]``
     - RW
     - q
     - [15:0] LLID carried in the envelope headers of queue q
   * - 0x030 + q
     - ``QUEUE_CELLS[q]``
     - RO
     - 0
     - [10:0] cells that queue q holds
   * - 0x040 + q
     - ``QUEUE_BYTES[q]``
     - RO
     - 0
     - [16:0] bytes of queue q that are stored and not yet reserved
   * - 0x050
     - ``ING_FRAMES``
     - counter
     - 0
     - frames taken
   * - 0x051
     - ``ING_DROP_LIMIT``
     - counter
     - 0
     - frames dropped at their first word
   * - 0x052
     - ``ING_RUNT``
     - counter
     - 0
     - one-word frames of under 8 bytes
   * - 0x053
     - ``ING_TRUNC``
     - counter
     - 0
     - frames cut at 2048 bytes
   * - 0x054
     - ``ING_FRAMING``
     - counter
     - 0
     - words with a misplaced ``ing_sof``, or outside a frame
   * - 0x055
     - ``ING_CREDIT_ERR``
     - counter
     - 0
     - ingress words without a credit
   * - 0x060 + 16n
     - ``GNTn_ACCEPTED``
     - counter
     - 0
     - grants of channel n stored
   * - 0x061 + 16n
     - ``GNTn_RANGE_ERR``
     - counter
     - 0
     - grants discarded by the range check
   * - 0x062 + 16n
     - ``GNTn_ORDER_ERR``
     - counter
     - 0
     - grants discarded by the order check
   * - 0x063 + 16n
     - ``GNTn_LATE_ERR``
     - counter
     - 0
     - grants discarded by the late check
   * - 0x064 + 16n
     - ``GNTn_EXPIRED``
     - counter
     - 0
     - head grants discarded because their start had passed
   * - 0x065 + 16n
     - ``GNTn_CREDIT_ERR``
     - counter
     - 0
     - grant words without a credit
   * - 0x066 + 16n
     - ``BURSTSn``
     - counter
     - 0
     - bursts completed
   * - 0x067 + 16n
     - ``UNDERRUNn``
     - counter
     - 0
     - idles sent inside an envelope
   * - 0x068 + 16n
     - ``OVERRUNn``
     - counter
     - 0
     - envelopes cut at the end of a burst
   * - 0x069 + 16n
     - ``ENVELOPESn``
     - counter
     - 0
     - envelope headers sent
   * - 0x080
     - ``EVENTS``
     - W1C
     - 0
     - sticky events, cleared by writing 1: bit 0 ``LIMIT_REFUSED``, bit 1
       ``REG_PROTOCOL``, bit 2 ``ING_DROP``, bit 3 ``GNT0_DISCARD``, bit 4
       ``GNT1_DISCARD``, bit 5 ``CREDIT``

A write keeps only the bits of the register's field. The other bits read 0, and
the sum that judges a ``QUEUE_LIMIT`` write uses the field's value.

Counters are 16 bits wide, read as [15:0], and stop at 0xFFFF. A write to a
counter clears it, whatever the data. When a clearing write and an event meet
in one cycle, the counter reads 1 afterwards. An event sets its ``EVENTS`` bit
in the same cycle as the counter moves: ``ING_DROP`` with ``ING_DROP_LIMIT``,
``GNTn_DISCARD`` with any of the range, order, late and expired counters of
channel n, and ``CREDIT`` with any credit error. When a write of 1 and an event
meet on one ``EVENTS`` bit, the bit stays set.

A write to ``QUEUE_LIMIT[q]`` that lowers the limit or keeps it is always
accepted. A write that raises it is refused when the demand of the 16 queues,
counted with the new value for queue q, would exceed 1024. The demand is the
sum over the queues of the larger of ``QUEUE_LIMIT`` and ``QUEUE_CELLS``, plus F
for a frame that may be in progress. F is the largest, over the queues that
hold at least one cell, of ``min(31, max(0, QUEUE_CELLS + 31 - QUEUE_LIMIT))``,
and all counts are those of cycle t+1. A refused write keeps the old value and
sets ``EVENTS.LIMIT_REFUSED``. An accepted raise is in force from the end of
cycle t+4, later than other writes. The reset values add up to exactly 1024.
A limit under 32 makes its queue drop every frame. A limit that is lowered
below the queue's cell count only drops later frames, and the queue then only
shrinks until it is again one frame below its limit. The queues therefore
never hold more than the 1024 cells. For example, with limits of 512 for
queues 0 and 1 and 512 cells in queue 0, a write of 32 to ``QUEUE_LIMIT[0]``
is accepted, and a later write of 992 to ``QUEUE_LIMIT[1]`` is refused while
queue 0 holds more than one cell.

``METAL_REV`` tells layouts apart that share their base layers. It reads 0
in every layout that is built from the RTL. A later fix that changes only
metal layers sets the bits of its own number, so software can tell it from
the layout it was made from. ``ID`` does not change with it.

Other registers can be written at any time. A new value reaches the logic
that uses it at most 4 cycles after the acknowledge, also for a grant or burst
in progress. A frame, grant or burst that meets the change within those cycles
may see either value.

Reset
-----

``rst_n`` must be low for at least 8 consecutive cycles. Say it is low at the
pins from cycle a to cycle r-1 and high from cycle r. The logic behind every
port is in reset from cycle a+3 to cycle r+2, and leaves it in cycle r+3. Reset
sets every register and counter to its reset value, empties the buffer, the
queues and both grant tables, makes the previous end of each channel invalid,
and ends any burst: the laser enables are low from cycle a+4.

While the logic behind a port is in reset, that port accepts nothing:

- the ready outputs (``ing_ready``, ``gnt0_ready``, ``gnt1_ready``) are low from
  cycle a+4 to cycle r+3, and rise in cycle r+4 when the port is enabled;
- every credit given before reset is cancelled, and a word at the ingress or
  grant pins from cycle a+2 to cycle r+3 is discarded and not counted;
- a ``reg_req`` at the pins in cycle a is served, one from cycle a+1 to cycle
  r+1 is ignored and gets no acknowledge, and one in cycle r+2 or later is
  served;
- ``rpt_valid`` and ``reg_ack`` are low from cycle a+4 to cycle r+3;
- the PCS outputs present idle words from cycle a+4.

The pass-through is not reset. It carries the downstream bus through reset with
its latency of 3 cycles.

Pass-through
------------

``ds_out_lane0``, ``ds_out_lane1``, ``ds_out_valid`` and ``ds_out_align`` in
cycle t+3 equal ``ds_in_lane0``, ``ds_in_lane1``, ``ds_in_valid`` and
``ds_in_align`` in cycle t, in every cycle, with no stall or enable. The block
does not read these bits.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - a counter write and an event on that counter in one cycle
     - the counter reads 1
   * - a write of 1 to an ``EVENTS`` bit and its event in one cycle
     - the bit stays set
   * - a register read and an event in one cycle
     - the read returns the value before the event
   * - both channels reserve from one queue in one cycle
     - channel 0 gets the first range and the lower sequence number
   * - two grants of one channel with equal start times
     - the second fails the order check unless the first has length 0 ticks
       after scaling
   * - a grant with a credit while the table is near full
     - it is stored, because ready counted it; a grant without a credit is
       discarded and counted
   * - a frame's first word while its queue is at ``QUEUE_LIMIT - 32`` cells
     - taken (the check is strictly greater than)
   * - a ``QUEUE_LIMIT`` write while a frame of that queue arrives
     - the frame is judged by the old or the new limit. A lowered limit
       judges every frame that ingress starts to store from 4 cycles after the
       acknowledge on, also one whose first word waited at the input. A frame
       whose first word waited at the input while a limit was raised can
       still be judged by the old limit
   * - a grant whose start lies exactly ``max(LASER_LEAD, FETCH_LEAD)`` ticks ahead
     - accepted
   * - ``mpcp_time`` wrapping from 0xFFFF_FFFF to 0
     - all comparisons are wrap-safe, so nothing changes
   * - both channels reading the same cell of the buffer in adjacent cycles
     - both get the stripe 5 cycles after their request; the order is free
   * - a reset in the middle of a frame, a grant or a burst
     - the partial frame is lost, the burst ends, and no word is sent twice
       after reset
