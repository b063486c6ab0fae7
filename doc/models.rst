Protocol models
===============

Two Murphi models check the buffer protocol before the link manager, the
envelope scheduler and the arbiter are written in RTL. The first follows cells
and reservations as messages between the units. The second follows the arbiter
and the stripe pipeline cycle by cycle. Both are in ``models/`` and run with
``make model``, which is not part of CI. It needs the Debian package ``rumur``
and builds in ``build/models/``. The generated C is compiled with
``-O2 -mcx16``. Fields that carry no information in a state, such as an idle
reservation slot or the data of a free cell, are undefined so that they do not
multiply the state count. Reading an undefined field is an error in the
checker, so this also checks that no unit looks at stale state.

.. list-table:: Measured runs (4 threads)
   :header-rows: 1
   :widths: 24 16 16 44

   * - model
     - states
     - time
     - result
   * - ``buffer_ownership.m``
     - 8,544,975
     - 175 s
     - no error, liveness proved, all covers hit
   * - ``read_pipeline.m``
     - 4,469,732
     - 165 s
     - no error, all covers hit

Buffer ownership
----------------

The model has one queue shared by both channels, 3 cells of 2 quanta, frames
of 1 to 3 quanta (1 or 2 cells) and reservations of 1 or 2 quanta. That is the
smallest size at which a frame spans two cells and both channels hold reads of
one cell. The queue limit is 3 cells, and a frame is taken only while it fits
in full (``QUEUE_CELLS + 2 <= 3``), as at ingress. A quantum carries its
position in the queue's byte stream modulo 8 and its frame-end marker.
Sequence numbers are kept modulo 4.

Free cells are kept in three places, as in the link manager: a cache, a chain
for each channel and the free list. The model has one cache of one cell, where
the block has a cache of 4 cells for each bank group. The free list is last in,
first out. Its head is a register, and every other cell on it is found through
the link entry of the cell before it. A freed cell can go to the cache while
the cache is empty. Otherwise it joins its channel's chain or opens a new one.

A free follows when its cell is the next cell of the reservation after the cell
that the channel freed just before, so the earlier cell's entry already points
at it. A free that follows joins the chain and writes no link entry. Any other
free flushes the channel's chain, if there is one, and opens a new chain with
its cell. A flush puts the whole chain onto the free list with one write. The
entry of the chain's last cell gets the list head, and the chain's first cell
becomes the head. The entries inside the chain are the ones that ingress wrote
for the queue, and the free list follows them. A chain stops growing after a
free of its channel goes to the cache, after a read of the channel is deferred
and after a deferred free of the channel goes ahead. The channel's next free
then flushes it.

For example, a frame of 3 quanta is stored in cells 1 and 2. Channel 1
reserves the first quantum of cell 1, and channel 0 the last quantum of cell 1
and the only quantum of cell 2. Channel 1's read lands first. When channel 0's
reads land and neither cell goes to the cache, cell 1 opens a chain and cell 2
joins it. The flush writes cell 2's entry only, and the free list is then
cell 1, cell 2 and the old head, with cell 1's entry still pointing at cell 2
as ingress wrote it.

Each rule is one message or one step of a unit:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - rule
     - what it does
   * - frame arrives
     - ingress takes a frame of 1 to 3 quanta, or drops it at the limit
   * - cell allocated
     - the link manager hands out the next fresh cell, or else the cell in the
       cache, or else the head of the free list, and writes the old tail's link
       entry from the tail registers. Ingress waits while the only free cells
       are in chains.
   * - cell written
     - the cell's data is in the macros; after the last cell of a frame the
       frame is published in ``QUEUE_BYTES``
   * - range reserved
     - the scheduler gives a channel the next 1 or 2 quanta, their cells and
       frame ends (from the link entries, or the tail registers for the tail)
       and the next sequence number
   * - read lands
     - a quantum lands in the channel; the reservation that covers a cell's
       last quantum frees the cell into the cache or a chain, or defers the
       free while the other channel still has a read of it to land
   * - deferred free
     - the deferred free goes ahead once the other channel's read has landed,
       into the cache or a new chain
   * - chain flushed
     - a channel's chain goes onto the free list, in any state in which the
       chain exists

A read may land at any time after the reservation, and the two channels run at
any relative speed. While the cache is empty a free can go either to the cache
or to a chain, because in the block the room in a cache depends on the cell's
bank group and on the fill from the free list. The OLT is modelled as a
receiver that puts envelopes in sequence order and checks that each one starts
where the one before it ended.

The model checks the following, at every step or in every state:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - property
     - check
   * - ownership
     - no read or link-entry read of a cell that is not held, no read of an
       unwritten cell, no free of a cell that is not held, and no link entry
       written into a cell that is not held, except the flush's write into the
       last cell of its chain
   * - free cells
     - the fresh counter, free list, cache, chains and queue count add up to
       the buffer, and every free cell is in exactly one of the free list, the
       cache and the chains. The free list follows its entries from the head,
       and every entry that an allocation follows points at the free cell that
       is next in the list.
   * - chains
     - the cells of a chain are linked in order by the entries that ingress
       wrote, a cell joins a chain only where the chain's last entry points at
       it, and ingress waits for a cell only while a chain holds one
   * - data
     - each quantum that lands is the one written at that position of the
       stream, with the right frame-end marker
   * - order
     - in sequence-number order the envelopes give the queue's byte stream,
       and no sequence number is used twice inside the window
   * - deadlock
     - every state has a step that changes it (a dropped frame changes
       nothing), and from every state the buffer can drain to no held cell
       and every chain can reach the free list (two liveness properties)

The covers show that a free waits for the other channel, that both channels
hold reads of one cell, and that cells are taken from a free list of two or
more. For the chains they show a chain of two cells, the flush of a chain that
ends in a queue's former tail, a free to the cache that closes a chain, and
ingress waiting for a flush. Before the chains were added the model had
1,197,633 states and ran in 13 s.

The model leaves out the byte level. A quantum that holds the end of one frame
and the start of the next covers two cells, which is the same to the protocol
as a reservation that covers the end of one cell and the start of the next,
and the model has that case. It also leaves out the cycle timing of the link
manager. An allocation and a free of the same queue are atomic here, so the RTL
must forward a link entry that is written and read in one cycle (a free-list
pop and push with one entry, and a free of the tail in the cycle in which the
next cell is allocated). A second queue and its sharing of the free list are
left out, because two queues with limits that add up to 3 cells allow no frame
of 2 cells.

The free path is cut down as well. There is no fill of the cache from the free
list, since an allocation takes the cache or the list head directly. A chain
holds at most 2 cells here, because a reservation covers at most 2 cells, so
the chain limit of 32 cells is never reached. A flush can happen in any state,
which covers every reason the block has for one (the limit, a free that does
not follow, a free to a cache and an empty list) and every macro cycle that it
waits for. In the block the old tail's entry is written one cycle after the
allocation, and the tail can be freed in that cycle. The write then goes into
a free cell. That is harmless in a cache, because the cell's entry is written
again before anything reads it, and in a chain because the link manager
flushes only in a cycle in which the macro has no registered access, so the
flush overwrites the stale entry. The model writes the entry in the allocation
step and does not check that order.

Decisions
~~~~~~~~~

The ownership rule leaves open how the scheduler finds the cell of its next
read position, and the free path leaves open when a free may join a chain. The
following was chosen, and the model checks it:

1. The scheduler walks the link entries of a range when it reserves it, and
   hands the channel the cells together with their frame ends.
2. A channel holds one reservation until every read of it has landed. A
   deferred free is kept for each cell and does not hold up the next
   reservation.
3. Only the first cell of a reservation can be shared with the other channel,
   and only when the reservation starts inside that cell. The other channel's
   reservation is then the one just before, and it ends in that cell. The
   model asserts this, so the RTL can defer the free with one comparison
   against the other channel's last cell instead of searching its range.
4. A free follows when the cell fetch flags it (``release_follows``).
   The cell is not the first cell of its reservation, and the channel's free
   before it came with its read. A deferred read or a deferred free of the
   channel in between clears the flag. The link manager adds a free that
   follows to the chain only while the chain is open, and a free to the cache
   closes it.
5. Allocation takes the fresh counter first, then the cache, then the list
   head.
6. A flush onto an empty list writes an entry that is never read, and the
   model leaves its next cell undefined. The model also leaves the last entry
   of a chain that can no longer grow undefined until the flush writes it.

Counterexamples
~~~~~~~~~~~~~~~

The protocol as first stated failed in two ways, and one rule had to be added.
With the chains the model found no new counterexample at this size.

**The tail cell is freed and then linked.** A frame of 2 quanta is stored in
cell 0 and published. Channel 1 reserves both quanta, both land, and cell 0 is
freed. It was the queue's tail, so it is now both the tail and the only cell of
the free list. The next frame gets cell 1, and the link manager writes cell 0's
link entry to point at cell 1, which corrupts the free list. The change is that
freeing the tail empties the queue's list. The tail registers become invalid,
the next allocation writes no link entry, and that cell becomes the
scheduler's read position.

**The read position stays on a freed cell.** A frame of 2 quanta is in cell 0
and a frame of 1 quantum in cell 1. Channel 0 reserves quantum 0 of cell 0, and
channel 1 reserves quantum 1, which ends the cell. The scheduler's read
position is now the end of cell 0. Both reads land and channel 1 frees cell 0.
Channel 0 then reserves the next quantum, and the scheduler reads cell 0's link
entry to find cell 1, but cell 0 is free. The change is that the reservation
that ends a cell takes the next cell from its link entry at once, while the
reservation still holds the cell. If the cell is the tail, the position waits,
and the link manager sets it to the next cell that it allocates for the queue.

**Sequence numbers wrap past an envelope that was not sent.** Channel 1 holds
sequence number 0 while its reads wait. Channel 0 reserves 1, 2 and 3 and then
gets 0 again, and the receiver can no longer order the two envelopes numbered
0. The model found this because it lets one channel wait for any time. In the
block this is real too, since a PCS ready may stay low for any time. A channel
could then hold one envelope while the other sends 256 envelopes of the same
queue. The change is that a channel does not reserve from a queue while the
other channel holds an envelope of that queue that is half the sequence space
(128 numbers) or more behind and not yet sent. The model uses 2 of 4.

.. list-table:: Bench cases from these counterexamples
   :header-rows: 1
   :widths: 30 70

   * - counterexample
     - bench case
   * - tail freed and linked
     - A queue drains until every cell it held is freed, and its next frame
       arrives a few cycles later. Then the buffer is filled to every queue's
       limit and read back, and ``FREE_CELLS`` must return to 1024 with no
       frame lost or corrupted.
   * - read position on a freed cell
     - Frames of 64 and 128 bytes, so that envelopes end exactly at a cell
       boundary, both inside a frame and at its end. The next envelope of the
       queue comes on the other channel after the first one's cells are
       freed.
   * - sequence window
     - The PCS ready of channel 1 stays low in the middle of an envelope while
       channel 0 sends more than 128 short envelopes of the same queue. The
       scoreboard rebuilds the stream in sequence order and must find it
       whole.

Chain rules
~~~~~~~~~~~

Each rule that closes a chain was taken out of the model in turn, and each
time the model failed the check that a chain grows only by the cell that its
last entry points at. The traces are short:

**A free to the cache leaves the chain open** (3,590 states). A frame of 2
quanta is in cell 0, and channel 0 reserves both quanta. A frame of 1 quantum
gets cell 1, so cell 0's entry points at cell 1. Cell 0 is freed and opens
channel 0's chain. A frame of 1 quantum gets cell 2. Channel 0 reserves cells
1 and 2, one quantum each. Cell 1 goes to the cache, and cell 2 follows it.
Had it joined the chain, the flush would have put cell 1 on the free list
while it was in the cache, so that it could be handed out twice, and cell 2
would have been lost.

**A deferred read leaves the chain open** (3,833 states). A frame of 2 quanta
is in cell 0, and channel 0 reads it in two reservations. Cell 0 is still the
tail when it is freed, so its entry is unwritten, and it opens channel 0's
chain. Frames of 2 quanta and 1 quantum get cells 1 and 2. Channel 1 reserves
quantum 0 of cell 1, and channel 0 reserves quantum 1 of cell 1 and cell 2.
Channel 0's read of cell 1 lands first, so its free waits for channel 1. Then
cell 2 lands. It is not the first cell of its reservation, but the cell freed
before it on channel 0 is cell 0, and joining would put cell 0's unwritten
entry into the free list.

**A deferred free opens a chain that can grow** (12,805 states). A frame of 2
quanta is in cell 0. Channel 0 reserves quantum 0 and channel 1 quantum 1. A
frame of 3 quanta gets cells 1 and 2. Channel 1's read lands first, so its free
of cell 0 waits, and then channel 0's read lands. Channel 0 reserves quantum 0
of cell 1, and channel 1 reserves quantum 1 of cell 1 and cell 2. Channel 1's
read of cell 1 lands and its free waits for channel 0. The deferred free of
cell 0 goes ahead and opens channel 1's chain, and channel 1's read of cell 2
lands. Joining would put cell 2 behind cell 0, whose entry points at cell 1,
which is still held.

The cell fetch avoids the second and third case with its flag, and the link
manager avoids the first by closing the chain. A wider rule also passed, in
which a free that is not the first of its reservation joins whenever the
chain's last cell is the cell before it in the reservation, even after a
deferred read or a deferred free (8,703,215 states, 178 s). So the fetch's
flag is stricter than it needs to be, but it keeps the link manager from
comparing cell numbers.

.. list-table:: Bench cases for the chain rules (not yet in the bench)
   :header-rows: 1
   :widths: 30 70

   * - case
     - bench case
   * - free to a cache
     - Both channels read ranges of two or more cells while the caches are
       nearly full, so that the first cell of a range goes to a cache and the
       cells after it go to a chain. The free list must hand out every cell
       once, and ``FREE_CELLS`` must return to 1024.
   * - deferred read and deferred free
     - Ranges start inside a cell whose earlier quanta the other channel has
       reserved, with that channel's PCS ready held low for a while, and go on
       into further cells, so that the free of the shared cell waits while the
       cells after it are freed. The same checks apply.

Read pipeline
-------------

The model has 2 bank groups with 2 banks each, which is the arrangement at
``STRIPE_BITS`` = 128, with both groups on one side bus, both channels and one
writer. A cell is 2 write accesses here instead of 4. One rule is one clock
cycle, and in it the model chooses the request of the channel whose phase it
is (none, or a group and a bank), a cell load into a free holding register
(group, bank and one data bit), and a PCS drain of one stripe on each channel.

A read granted in cycle 0 holds its group's command register in cycle 1, its
bank in cycle 2, the group's capture register in cycle 3 and the side bus in
cycle 4. Its stripe is then in the staging register from cycle 5. A write holds
the command register in cycle 1 and the bank in cycle 2, and takes its data
from the holding register in cycle 2. The arbiter's calendar is derived from
the accesses in flight. Before a grant it shows which resource in which later
cycle an access already holds. A read is always granted, and it is an error if
the calendar shows any of its resources busy. The write is granted when its
group is not the group of this cycle's read, round robin between the two
holding registers. A channel requests only when its staged stripes and its
reads in flight are fewer than 2, and the PCS drains at most one stripe every
4 cycles a channel (at 128 bits a stripe is 2 words, and the ready is high at
most 3 of 7 cycles).

The model checks the following:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - property
     - check
   * - latency
     - no read ever finds a resource busy, so it is never delayed and lands in
       cycle 4, and every read in flight keeps its channel's phase
   * - resources
     - no command register, bank, capture register or side bus is used twice
       in one cycle, and no grant lands on a calendar entry that is busy
   * - data
     - bank 0 of group 0 is followed: a read returns the data of the last
       write granted before it, and a write takes the data of its own cell
       from the holding register
   * - starvation
     - a pending write access waits at most 8 cycles

Data is followed in one bank and starvation in one group, because the other
bank and group are the same by symmetry. The covers show both channels reading
one bank in adjacent cycles, a write meeting a read of the same bank, and both
holding registers waiting.

The first version of the model had 4 write accesses a cell and followed data
in every bank and the wait of both groups. It ran for 30 minutes and 52
million states without an error and without finishing, so it was cut to the
size above. It leaves out the rows within a bank, groups 2 and 3 and the east
side bus, and reads that a channel presents out of its phase.

Counterexamples
~~~~~~~~~~~~~~~

**The holding register is reloaded before its last write.** The interface
between the buffer and ingress lets ``hold_free`` rise once every write
access of the cell has been granted. Group 0 takes a cell, and its two
accesses are granted in cycles 2 and 3. ``hold_free[0]`` is high in cycle 4,
and ingress loads the next cell into the holding register in that cycle. In
cycle 5 the access granted in cycle 3 reaches its macro and writes the new
cell's data into the old cell's row. The change is that ``hold_free`` rises
only when no write of that group is in flight, which is the cycle of the
``written`` pulse. This costs at most two cycles for each cell.

**The write starves when a channel can keep 3 stripes.** With room for 3
stripes of staging and reads in flight in each channel, and a PCS that drains
fast, channel 0 reads group 0 in every even cycle and channel 1 in every odd
one. The write to group 0 is then never granted. The phase rule alone does not
bound the write's wait. It is bounded because a channel keeps at most 2
stripes staged or in flight, that is, at most 2 reads in 5 cycles. With that
limit the model shows a wait of at most 8 cycles, even when the PCS drains a
stripe in every cycle. With 3 stripes and a drain of one stripe every 4
cycles, the run passed 12 million states in 5 minutes without an error but did
not finish, so that case is not proved.

The RTL now bounds the wait by another rule. When the oldest write of a group
has been held by reads of that group for 2 or 3 cycles, the arbiter flags the
group, and the channel whose turn it is leaves its next slot on that group
empty, so the oldest write waits at most 6 cycles. The model still holds
each channel to 2 stripes and does not check this rule, which rests on the
bench assertions below.

.. list-table:: Bench cases from these counterexamples
   :header-rows: 1
   :widths: 30 70

   * - counterexample
     - bench case
   * - holding register reloaded
     - At ``STRIPE_BITS`` = 128, ingress loads cells for one group back to
       back in the first cycle that ``hold_free`` allows, and a channel reads
       each cell right after its ``written`` pulse. Every stripe must hold its
       own cell's data.
   * - write starvation
     - Both channels read cells of one group back to back while ingress
       writes to that group, with the PCS ready high in every cycle it may be.
       A bench assertion bounds the write's wait at 6 cycles, and another
       holds every channel off a group in the slot that it leaves to a
       waiting write.

What the specification and the RTL must take up
-----------------------------------------------

* Freeing a queue's tail cell empties the queue's list, and the next
  allocation writes no link entry.
* The scheduler takes the next cell when it reserves a range that ends a
  cell, and the link manager moves a read position that waits at the tail.
* A channel does not reserve from a queue while the other channel holds an
  envelope of it 128 or more sequence numbers behind and not yet sent. The
  specification states this window for the receiver.
* ``hold_free`` rises only after the last write of the cell has passed its
  macro.
* Each channel keeps at most 2 stripes staged or in flight, or the
  specification gives a bound on the write's wait by another rule.
* The link manager forwards a link entry that is written and read in the same
  cycle.
* The cell fetch flags a free as following only for a cell that is not the
  first of its range, and clears the flag on a deferred read and a deferred
  release. The link manager closes a channel's chain after a release of that
  channel to a cache.
* The link manager flushes a chain whose last cell is a former tail only after
  ingress has written that cell's entry.
