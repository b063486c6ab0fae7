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

Open
----

Mutants 2 and 102 change what their units show at their ports, so no proof of
equality exists for them at that level. Mutant 2 issues one more macro read,
and the link manager's ``read_grant`` differs from cycle 11 on. Mutant 102
writes a stripe to another group than the original would. Both change only
the order and timing of internal accesses, inside the freedom that the
specification gives, and in every bench run the block's ports showed the same
words. Neither is caught by a bench check and neither is proved equal at the
block's ports, so both stay open. The sign-off command counts both as
survivors within its bar.
