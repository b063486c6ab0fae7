Third full sign-off run
=======================

Commit 54a9902 (RTL frozen at 808ac20), ``make final`` with 8 threads, then
``signoff run signoff/calypso.toml --record``, 32 minutes. Every check of the
command passed. The run still printed ``SIGNOFF FAIL``, because three rows of
``signoff/pending`` (mutants and both rails of the IR drop) no longer had a
miss to cover; they are removed.

.. code-block:: text

   PASS  bench        13 of 13 items passed
   PASS  coverage     3 of 3 items passed
   PASS  gatesim      20 of 20 items passed
   FAIL  mutants      2 of 3 items passed
           fail pending/*: nothing fails under the pending row calypso:mutants: remove the row
   FAIL  ir           2 of 4 items passed
           fail pending/drop/VDD: nothing fails under the pending row calypso:ir:drop/VDD: remove the row
   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed
   figures: synth_cells=75275 die_area_um2=60069 core_area_um2=57804 cell_area_um2=13991 power_mw=196.7
            setup_slack_ns=0.026926 hold_slack_ns=0.001067

Mutants
-------

With no mutant on, the second run's bench had failed on the design as the
mutant run builds it. A side-by-side simulation of the RTL and that design
under the bench showed the PCS payload words at 0, and a probe of one buffer
macro showed the second stripe of every cell written as 0. Yosys writes
ingress's ``buffer_data[fill_select][64*slot +: 64] <= ...`` as a
part-select with a negative start, ``data[$signed(-64*slot) +: 512]``, and
Verilator 5.046 places the word at bit 0 for every negative start, where
Icarus places it at ``64*slot``. Commit 808ac20 writes each slot as a constant
slice. The mutants then ran: 26 of 30 drawn over all modules and 19 of 20 in
control logic were caught (bars 26 and 14). Five survive:

.. code-block:: text

   2,all,survived,rtl/link_manager.sv:355: links.bypass[1] stuck at 0 in '!bypass[i]'
   7,all,survived,rtl/grant_table.sv:215: the grant table's reset stuck at 0, in the logic of ev_accepted
   28,all,survived,rtl/env_scheduler.sv:334: scheduler.scan_queue[7] stuck at 0 in 'scan_queue[n] == 4'(q)'
   30,all,survived,rtl/link_manager.sv:409: the macro enable stuck at 1
   102,control,survived,rtl/ingress.sv:383: ingress_unit.hand_off stuck at 1, in the logic of group_turn

They have no test that catches them yet.

IR drop
-------

The grid change of 54a9902 (M8 and M9 at half the pitch, M5 straps of their
own over the link-manager macros and the grant tables, and M6 straps over the
grant tables) took the drop from 5.32% and 5.38% to 2.75% (19.2 mV), with the
same bump feed points and 196.7 mW.

.. list-table::
   :header-rows: 1

   * - figure
     - second run (c610010)
     - third run (54a9902)
   * - setup, SS
     - +17.5 ps
     - +26.9 ps
   * - hold, FF
     - +12.1 ps
     - +1.1 ps
   * - hold, SS
     - +21.2 ps
     - +15.4 ps
   * - static IR drop
     - 5.38%
     - 2.75%
   * - power
     - 196.8 mW
     - 196.7 mW
   * - mutants caught, all / control
     - not run
     - 26 of 30 / 19 of 20
   * - clock skew, port skew
     - 23.3 ps, 12.7 ps
     - 25.8 ps, 10.2 ps
   * - DRC deck markers in stock rules
     - 96,202
     - 124,440

The hold slack at the fast corner fell to 1.1 ps, where the flow's own
extracted timing of the same layout reads 8.3 ps; the cause of the gap is not
found yet. The own checks on this layout: equivalence of the routed netlist
proved, 12 chains shift, no control output unknown after reset, every
fixed-latency hop met, SLVT on 8.17% of the cells, each also failing on its
broken input; the bus-plan check fails on four pass-through flops outside the
station rows.
