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
     - 1,197,633
     - 14 s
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

Each rule is one message or one step of a unit:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - rule
     - what it does
   * - frame arrives
     - ingress takes a frame of 1 to 3 quanta, or drops it at the limit
   * - cell allocated
     - the link manager hands out the next fresh cell, or else the head of the
       free list, and writes the old tail's link entry from the tail registers
   * - cell written
     - the cell's data is in the macros; after the last cell of a frame the
       frame is published in ``QUEUE_BYTES``
   * - range reserved
     - the scheduler gives a channel the next 1 or 2 quanta, their cells and
       frame ends (from the link entries, or the tail registers for the tail)
       and the next sequence number
   * - read lands
     - a quantum lands in the channel; the reservation that covers a cell's
       last quantum frees the cell, or defers the free while the other channel
       still has a read of it to land
   * - deferred free
     - the deferred free goes ahead once the other channel's read has landed

A read may land at any time after the reservation, and the two channels run at
any relative speed. The OLT is modelled as a receiver that puts envelopes in
sequence order and checks that each one starts where the one before it ended.

The model checks the following, at every step or in every state:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - property
     - check
   * - ownership
     - no read or link-entry read of a cell that is not held, no read of an
       unwritten cell, no link entry written into a cell that is not held, no
       free of a cell that is not held, the free list holds exactly the free
       cells in order, and the fresh counter, free list and queue count add up
       to the buffer
   * - data
     - each quantum that lands is the one written at that position of the
       stream, with the right frame-end marker
   * - order
     - in sequence-number order the envelopes give the queue's byte stream,
       and no sequence number is used twice inside the window
   * - deadlock
     - every state has a step that changes it (a dropped frame changes
       nothing), and from every state the buffer can drain to no held cell
       (a liveness property)

The covers show that a free waits for the other channel, that both channels
hold reads of one cell, and that cells are taken from a free list of two or
more.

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

Decisions
~~~~~~~~~

The ownership rule leaves open how the scheduler finds the cell of its next
read position. The following was chosen, and the model checks it:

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

Counterexamples
~~~~~~~~~~~~~~~

The protocol as first stated failed in two ways, and one rule had to be added.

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
