Proofs of the surviving mutants
===============================

After the scheduler's queue match was caught by the ``envelopes`` run, four of
the sign-off command's 30 drawn mutants still survived the bench: 2, 7, 30 and
102. A mutant that the bench cannot catch is either equal to the design at
the ports, or the bench misses a behaviour. So we compared each mutant with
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
we looked for a stream in which that choice reaches the ports. A short probe
at the ports (not kept) drove frames of one length back to back at one word a
cycle, with both channels sending back-to-back grants of 2048 words at 2 ready
slots in 7 cycles. "Calypso-MCRS interface", section "Ingress", requires
``ing_ready`` to stay high in that case, because it gives one word a cycle for
frames of 64 bytes and more. The original RTL kept it high at every width and
length that we tried (65 to 2047 bytes). The mutant let it fall for a few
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
the first ``ing_ready is 0 with ING_EN 1`` in cycle 10679. We did not build
the mutant's bench at 128 bits, where the probe showed the larger fall. At
512 bits the mutant never lowered ``ing_ready`` in the probe, so the run
cannot catch it there.

Open
----

Mutant 2 makes channel 0's position scan also read the link macro of a tail
cell that the tail registers serve, which can hold another client's link
read back by one cycle and moves the read turn. "Calypso-MCRS interface",
section "Envelopes", fixes no cycle for a reservation or a header (the next
envelope is reserved once the first has been fetched, and sized by the words
left then), and section "Grants", step 4 of "Execution", fills a burst with
idles where no envelope is ready, so such a delay changes only what that
freedom allows. We ran all ten bench runs at 256 bits on a copy with the
mutant that printed each extra read, and compared every PCS word taken with
the original's: the extra read came in 27 cycles, with another client
waiting for a macro in at most one of them, every PCS word was the same, and
every run passed.
