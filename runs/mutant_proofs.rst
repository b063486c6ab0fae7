Proofs of the surviving mutants
===============================

After the scheduler's queue match was caught by the ``envelopes`` run, four of
the sign-off command's 30 drawn mutants still survived the bench: 2, 7, 30 and
102. A mutant that the bench cannot catch is either equal to the design at
the ports, or the bench misses a behaviour. So each mutant was compared with
the original RTL at the ports of the unit that it changes, by a formal check
and not by argument.

Method
------

``scripts/mutant_proof.py`` applies the mutant's patch (``tests/cases/mutants/``)
to a copy of the RTL, renames the changed unit, and builds a miter of the two
units with their inputs shared. Both sides start from the same free state, and
the reset is held for the specification's shortest reset (8 cycles). Yosys
writes the miter as SMT-LIB and yosys-smtbmc checks it on z3 in two steps: a
bounded check from reset that every output is equal in every cycle, and then
temporal induction over a few steps with the outputs and the shared state as
the invariant. When both pass, the two units are equal at their ports for
every input sequence, without a bound. Registers that the mutant changes are
left out of the shared state (``--differ``), and where needed a further
invariant says when they may differ.

The check is seen to find a difference where there is one: ``make
mutant-proofs-fails`` runs it on mutant 1 (ingress loses its runt event), which
the bench also catches, and it ends with a trace.

Results
-------

The figures are from ``make mutant-proofs``, ``mutant-proofs-fails`` and
``mutant-proofs-open`` at commit 2af90c4, one core each.

========  ==============================================  ===================  ===========================
mutant    change                                          compared at          result
========  ==============================================  ===================  ===========================
7         channel 0's grant table loads its accepted      grant table, the     equal without bound
          event during reset too                          register file that   (depth 16, induction over
                                                          counts it, reset     8 steps, 60 s)
                                                          tree
30        the link manager enables macro 0 in every       link manager with    equal without bound
          cycle                                           its macro models     (depth 12, induction over
                                                                               4 steps, 82 s)
2         the link manager reads the macro for client 1   link manager         different: ``read_grant``
          also when the tail registers serve it                                differs in cycle 11
102       ingress moves its group pointer in every cycle  ingress              different: the group of a
                                                                               stripe differs in cycle 8
1         ingress loses its runt event (the failing       ingress              different, as expected
          case)
========  ==============================================  ===================  ===========================

Mutant 7's flag can differ only while the reset tree holds the table in
reset, which the proof states as an invariant, and the register file that
counts the flag is held in reset in the same cycles. The proof is made at a small top
(``tests/cases/mutants/grant_events.sv``) that holds the table, the register
file and the reset tree as the block connects them.

Mutant 30 only reads macro 0 in cycles where nobody asked, and the read data
reaches the link manager's outputs only with ``read_valid``. The link
responses are therefore compared only where their valid is high. A third
proof, ``fetch-responses-proof``, shows that this is all that the channels
see: a copy of the cell fetch that takes its link response in every cycle is
equal at its ports to the real one, which takes it only with its valid.

Mutant 102 at the block's ports
-------------------------------

The formal check showed that mutant 102 sends a stripe to another group, so
a stream was sought in which that choice reaches the ports. A short probe
at the ports (not kept) drove frames of one length back to back at one word a
cycle, with both channels sending back-to-back grants of 2048 words at 2 ready
slots in 7 cycles. "Calypso-MCRS interface", section "Ingress", requires
``ing_ready`` to stay high in that case, because it gives one word a cycle for
frames of 64 bytes and more. The original RTL kept it high at every width and
length tried (65 to 2047 bytes). The mutant let it fall for a few
cycles at 128 and 256 bits, once the fresh cells were used up and cells came
from the free list, for example:

==========  ======  =================================  ===========================
width       frame   queue                              mutant: cycles with
                                                       ``ing_ready`` low
==========  ======  =================================  ===========================
128         72      0 and 1 in blocks of 2048 cycles   45 to 83 in 30,000 cycles
256         72      0 and 1 in blocks of 2048 cycles   4 to 8 in 30,000 cycles
256         72      0 or 1 at random                   0
512         65 to   0 and 1 in blocks of 4096 cycles   0
            2047
==========  ======  =================================  ===========================

The ``workload`` run now opens with that stream: 12 blocks of 2048 cycles
of 72-byte frames at one word a cycle, into queue 0 and queue 1 in turn,
while both channels send. Each frame takes two cells, so the stream uses
the 1024 fresh cells and then runs from the free list. The bench's check of
``ing_ready`` against ``CTRL.ING_EN`` in every cycle stays as it was.

With that opening the original RTL passes all ten runs at 128, 256 and 512
bits, and the ten runs take 20.0 s at 256 bits. A bench built at 256 bits on
a copy of the RTL with mutant 102 fails the ``workload`` run with 11 errors,
the first ``ing_ready is 0 with ING_EN 1`` in cycle 10679. The mutant's bench
was not built at 128 bits, where the probe showed the larger fall. At
512 bits the mutant never lowered ``ing_ready`` in the probe, so the run
cannot catch it there.

Mutant 2 at the block's ports
-----------------------------

Mutant 2 makes channel 0's position scan also read the link macro of a tail
cell that the tail registers serve. The read data is never used, because the
response still comes from the tail registers. Two things change. The macro
is taken for that cycle, so a walk or the other scan that wants a cell of the
same group waits one cycle, and the read turn moves, so later ties between
the two walks and between the two scans go the other way.

The ten bench runs at 256 bits and the ``random`` run with seeds 4 to
40 were run on two copies of the RTL, one with the mutant and one without. Both
copies printed the link manager's grants beside the grants that the other
version would have given from the same state, and every PCS word taken (a
probe, not kept). Each tail read by channel 0's scan is a macro request in
the mutant. The mutant reaches the block's ports in one of these runs:

=====================  ============  ==================  ==================  ==================
runs                   tail reads    another client      read turn moved     PCS words
                       by the scan   held back a cycle   by the extra read   differ
=====================  ============  ==================  ==================  ==================
the ten bench runs     27            1 (``grants``)      25                  none
``random``, seeds      58            1 (seed 27)         not counted         seed 33
4 to 40
=====================  ============  ==================  ==================  ==================

In the ``grants`` run the extra read held back channel 1's walk read of cell
0x35E at 71.6 us, and the PCS words of that run stayed the same.

Seed 33 is repeated without the probe by the bench itself. The bench was built on a
copy of the RTL with the patch applied, and the PCS trace was compared with the
original's:

.. code-block:: text

   bench +test=random +seed=33 +trace=0 +period_ns=0.709

=======  ===========  ===================================  ===================================
cycle    word of the  original                             mutant
         burst
=======  ===========  ===================================  ===================================
19113    669          idle                                 header ``000f00180900f0a3``
19114    670          header ``000f00180900f0a3``          quantum 1
19115    671          quantum 1                            quantum 2
19120    672          quantum 2                            quantum 3
19121    673          quantum 3                            idle
=======  ===========  ===================================  ===================================

The header is that of a 24-byte envelope of queue 15 on channel 1. The
mutant sends it one ready slot earlier, and the idle that the original sends
before it comes after it instead. Both runs end with ``BENCH PASS``, and the
other 64,111 words of the trace are the same.

So mutant 2 is not equal to the design at the block's ports, and no proof of
equality can be made there, nor at the ports of any part of the block that
holds the link manager, such as the link manager with the cell fetch units
that see ``read_grant``. Nor was a check found that tells it
apart and that the interface or the plan supports. "Calypso-MCRS interface",
section "Envelopes", fixes no cycle for a reservation or a header, and
section "Grants", step 4 of "Execution", fills a burst with idles where no
envelope is ready. The plan's count of a later envelope's fetch ("Calypso-MCRS
plan", section "Envelope margin") already lets a link read lose its macro to
the channel's own scan, to ingress or to the other channel, and an ordinary scan read
of a cell in the same group holds a walk back in the same way as the extra
read. A bound that failed only for the mutant would have to forbid that one
read, which a user of the block cannot see or ask for. In seed 33 the mutant
is also one slot faster than the design, not slower. Mutant 2 therefore
stays a survivor at the block's ports, without a test there and without a
proof.

The probe was not built at 128 and 512 bits, so the figures above hold for
256 bits only. The ``random`` run fails with seeds 7 and 28 on the original
RTL as well as on the mutant, with ``pcs0 envelope ends inside a frame with
484 words of the burst left, more than ENV_MARGIN 16`` in cycle 67921 (seed 7)
and 303 words in cycle 29789 (seed 28). These failures were not looked into.

Link-entry check
~~~~~~~~~~~~~~~~

Inside the block the plan does forbid the extra read. In "Protocol models",
section "Buffer ownership", an allocation writes the old tail's link entry
from the tail registers, and a reservation takes the frame end of the tail
from the tail registers. Rule 1 of "Calypso-MCRS plan", section "Ownership
and freeing", says that no SRAM is read before it is written. So until its
queue's next cell is allocated, a tail's entry holds nothing of the cell's
own, and for a cell from the fresh-cell counter it has never been written.

The bench's RTL builds (``tests/run_stripes.sh``) now bind a check of this
internal interface into the link manager (``tb/link_entry_check.svh``). It
keeps one bit for each of the 1024 cells, set by a write at a macro port
(cell ``{address, m}`` for macro m) and cleared when the cell is handed out
(``alloc_valid`` with ``free_cell[alloc_group]``) or freed (``release_valid``
and ``release_ready``). Every read at a macro port must find its bit set. A
free is applied one cycle late, so that a read issued in the cycle of the
free is judged as it stood then. A walk reads entries that the next
allocation wrote, and a free-list fill reads the entry that the spill wrote
when the cell was freed, so neither can fire it. The check does not look at
the tail registers or the bypass.

The twelve runs at 256 bits, built on a copy of the RTL with a mutant
applied:

==========  ============  =============================================================
RTL         runs failed   first failing line of the ``ingress`` run
==========  ============  =============================================================
original    0 of 12       (also 0 of 12 at 128 and 512 bits)
mutant 2    10 of 12      ``[19689000] %Error: link_entry_check.svh:58: ... link macro
                          read of cell 0x129 for channel 0 scan, but its entry is not
                          written since the cell was handed out``
mutant 30   12 of 12      ``[11000] ... link macro read of cell 0x000 for no client,
                          but its entry is not written since the cell was handed out``
==========  ============  =============================================================

With mutant 2 only ``workload`` and ``random`` with seed 2 pass, and every
failing line names channel 0's scan. Mutant 30 fails every run at 11 ns,
just after the first reset, because macro 0 then reads row 0 for nobody
before any entry is written. That also breaks rule 1, although the proof above shows
that no output of the link manager changes.

The sign-off command's builds leave the check out. Its design check counts
the bind as reaching inside the design (``bench/inside`` failed when the bench
always included it), its mutant runs simulate one flattened netlist of the
whole block, and its gate-level builds use the same defines as its RTL
builds. Mutant 2 therefore still counts as a survivor in the sign-off
command's mutants check. On commit 47aa520 that check caught 27 of 30 drawn
mutants and 20 of 20 in control logic, with 2, 7 and 30 surviving as before.
