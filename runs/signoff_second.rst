Second full sign-off run
========================

Commit c610010 (RTL of 42832bb, bench of 5c67bd8), ``make final`` with 8
threads, then ``signoff run signoff/calypso.toml --record`` on its routed
layout, 28 minutes. It ended in ``SIGNOFF FAIL`` with 25 checks passed and
three failed: bench, mutants and ir.

.. code-block:: text

   FAIL  bench        13 of 14 items passed
           fail pending/run/test=registers: nothing fails under the pending row calypso:bench:run/test=registers: remove the row
   ERROR mutants      0 of 1 items passed
           error run: with no mutant on, run test=workload of tb does not pass on the RTL as Yosys reads it:
           BENCH FAIL 886 errors, after: ERROR cycle 1343: queue 1: rebuilt frame of 1035 bytes (first word
           a2f0310600000004) is not frame 4 of 1035 bytes
   PASS  coverage     3 of 3 items passed
   PASS  gatesim      20 of 20 items passed
   PASS  power        3 of 3 items passed
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 5.3161 % (at most 3), 37.2 mV at channels[0].upstream.grants.table_high.macro (138.535, 5.28)
           fail drop/VSS: 5.3833 % (at most 3), 37.7 mV at channels[0].upstream.grants.table_high.macro (138.535, 4.896)
   figures: synth_cells=74883 die_area_um2=60069 core_area_um2=57804 cell_area_um2=13968 power_mw=196.84
            setup_slack_ns=0.017543 hold_slack_ns=0.012134

Every run of the bench passed, both on the RTL and on the synthesized and
routed netlists from three random starts and from all ones (gatesim 20 of
20), so the two faults of the first run are gone. The bench item failed only
because the pending row for the registers run no longer had a miss to
cover; the row is removed.

.. list-table::
   :header-rows: 1

   * - figure
     - func
     - shift
   * - setup, SS (ps)
     - +17.5
     - +3,198.5
   * - hold, SS (ps)
     - +21.2
     - +21.2
   * - setup, FF (ps)
     - +157.3
     - +3,338.3
   * - hold, FF (ps)
     - +12.1
     - +12.1

TNS is 0 in both modes at both corners. The clock skew is 23.3 ps and the port
registers lie within 12.7 ps of the mean. The router's checker found no
marker, and the DRC deck's 96,202 markers lie in the rules that stock blocks
break too. Power is 196.8 mW: 145.8 mW in the macros, 86.6 mW internal,
17.0 mW switching and 5.3 mW leakage over the whole block.

Mutants
-------

With no mutant on, the bench fails on the design as sign-off's reader builds
it, with frames whose length is right and whose bytes are wrong. The same
bench passes on the RTL in Verilator, also with unknown values made random
(``--x-assign unique``, which the mutant build uses) and with the clock gate
model from Liberty that it uses, and on both netlists. The difference lies in
how the reader elaborates some part of the RTL. No mutant could be judged.
The cause was found afterwards and fixed at 808ac20 ("Third full sign-off
run").

IR drop
-------

The analysis feeds each rail at the chip's bumps, 50 um apart, with every M9
strap of the rail under a 16 um pad joined to it. The worst drop lies at the
grant-table macros on the south edge: 37 mV there, against 22 mV at the
cells beside them and 9 mV on average. Two causes add up. The 64x28 and
256x32 macros reach the grid only through the core grid's 0.12 um M5 straps,
which take about 15 mV, and the top mesh spreads each bump's 6 mA through
1.6 um straps at a 10.8 um pitch. The analysis also counts each macro at its
Liberty power plus the 2.5 or 1 mW that the specification assumes, 145.8 mW
in all where the specification's figures give 88 mW.
