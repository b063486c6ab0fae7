First full sign-off run
=======================

Commit fa148d8 with the bench of the work tree that followed it (ten runs),
``signoff run signoff/calypso.toml`` on the routed layout of abde6d3. The run
took 35 minutes and ended in ``SIGNOFF FAIL``: 21 checks passed, 7 failed or
could not run, and the bench was open on its pending row.

.. code-block:: text

   FAIL  structure    5 of 6 items passed
           fail unread_input: 16 unread inputs not listed under [[allow]] what = "unread_input": reg_wdata[16], ...
   PASS  equiv        6 of 6 items passed
   ERROR coverage     1 of 2 items passed
           error run: run test=registers of tb does not pass: BENCH FAIL 3 errors
   OPEN  bench        11 of 12 items passed
   ERROR mutants      0 of 1 items passed
           error run: with no mutant on, run test=workload of tb does not pass on the RTL as Yosys reads it:
           BENCH FAIL 886 errors, after: ERROR cycle 1343: queue 1: rebuilt frame of 1035 bytes (first word
           a2f0310600000004) is not frame 4 of 1035 bytes
   ERROR power        0 of 1 items passed
           error run: the workload test=workload fails on the final netlist: BENCH FAIL 145 errors
   ERROR ir           0 of 1 items passed
   PASS  drc          3 of 3 items passed
   FAIL  gatesim      0 of 18 items passed
           fail synth/test=workload: fails from seed1, seed2, seed3, ones: BENCH FAIL 145 errors
   PASS  lvs          7 of 7 items passed
   PASS  slack        36 of 36 items passed
   ERROR record       0 of 1 items passed

By class, the misses were:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - class
     - cause and fix
   * - netlist function (gatesim, mutants, power, ir)
     - Ingress chose the next bank group with a 2-bit index cast from a
       signed sum. Verilator read it as unsigned, so the bench passed on the
       RTL, but synthesis and four-state simulation follow the standard and
       select no bit for groups 2 and 3. The netlist could hand a frame a cell
       from an empty cache, and every gate-level run, the mutants' clean run
       and the power workload failed. Fixed at 42832bb; the four-state
       simulation of the bench found it.
   * - bench (bench, coverage)
     - The registers run judged a frame that met a ``QUEUE_LIMIT`` write by
       the new limit before the specification requires it. Fixed in the bench
       at 5c67bd8.
   * - structure
     - The upper half of ``reg_wdata`` is never read, because every register
       holds at most 16 bits. Listed under ``[[allow]]`` with that reason.
   * - record
     - ``runs/signoff.csv`` had no row: the next whole run is made with
       ``--record``.

The timing group passed again in both modes at both corners (setup +25.0 ps,
hold +2.6 ps), as did placement, macros, grid, routing, DRC (the deck's 92,370
markers lie in the 14 rules that stock blocks break too), LVS (metal traced to
the cells' pins, the kit having no LVS deck) and equivalence of the
synthesized netlist. Equivalence passed because synthesis read the faulty
index the same way as the equivalence check, which is why it did not show the
fault. Power and IR drop could not be measured, since their workload failed
on the netlist.
