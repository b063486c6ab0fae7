Fourth full sign-off run
========================

Commit 2159ef5: the RTL of bf3f240 (the envelope header rule), each interface
at its own port budget, the clock-path slew limit of 60 ps, the link-manager
pairs between the channel mouths, narrower M6 straps, bus stations on legal
sites with layer ranges on the bus nets, and the ECO stage. ``make final``
with 8 threads, then ``signoff run signoff/calypso.toml --record``, 43
minutes. ``signoff/pending`` was empty. The run printed ``SIGNOFF PASS``.

.. code-block:: text

   PASS  placement    4 of 4 items passed
   PASS  equiv        6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  bench        13 of 13 items passed
   PASS  coverage     3 of 3 items passed
   PASS  power        3 of 3 items passed
   PASS  drc          3 of 3 items passed
           note: 130103 markers lie in 14 rules that stock blocks break too, and are not judged
   PASS  gatesim      20 of 20 items passed
   PASS  routing      6 of 6 items passed
   PASS  mutants      2 of 2 items passed
   PASS  ir           2 of 2 items passed
   PASS  clocks       10 of 10 items passed
   PASS  sdc          20 of 20 items passed
   PASS  goals        4 of 4 items passed
   figures: bench_ingress_gbps=51.539 bench_ch0_gbps=25.74 bench_ch1_gbps=25.74 synth_cells=74837
            die_area_um2=60069 cell_area_um2=14105 power_mw=199.04 setup_slack_ns=0.021404
            hold_slack_ns=0.016388
   SIGNOFF PASS calypso: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Slack from the sign-off reports, worst of each mode and corner:

=======  ===========  ===========  ==========  ==========
mode     setup SS     setup FF     hold SS     hold FF
=======  ===========  ===========  ==========  ==========
func     +21.4 ps     +161.6 ps    +40.7 ps    +16.4 ps
shift    +3,135.5 ps  +3,308.5 ps  +40.7 ps    +16.4 ps
=======  ===========  ===========  ==========  ==========

TNS is 0 in every mode at every corner. The ECO predicted +17.0 ps of hold
at FF on the same extraction, 0.6 ps from sign-off's figure, where the flow
without the ECO's view had been 7 ps optimistic ("First timing ECO").

Other figures: static IR drop 2.73% (19.1 mV) at 199.0 mW, port registers
within 11.7 ps of the mean arrival, clock-pin slew 31.3 ps at the typical
corner, mutants 26 of 30 over all modules and 19 of 20 in control logic,
coverage 98.8% of lines and 98.6% of branches.

Own checks on the same layout, each run by its make target (and its fail case
seen to fail): floorplan, extracted slack, equivalence of the final netlist
with the RTL, scan shift (12 of 12 chains, 19,817 flops), four-state reset
(no control output unknown in 1,100 cycles), fixed latencies (every hop of the
farthest stripe read at least +67.0 ps of setup at SS and +24.1 ps of hold at
FF, the pass-through at least +36.5 and +27.7 ps), bus plan, SLVT share
(7.82% of 95,132 logic cells), clock slew (worst 52.6 ps at SS over every pin
of the tree, both modes) and the hand-off views.

Not run here: ``make signoff`` as one command from a clean checkout, and
``--release``. The five surviving mutants are listed in the README. Mutant 28
is caught by a bench change made after this run (commit 1c11399), which this
run's mutant count does not include.
