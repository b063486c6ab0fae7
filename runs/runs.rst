Runs
====

One row a run that decided something. Slack is at the slow corner (SS, 0.63 V,
100 C) unless a row says otherwise; placement runs use ideal clocks. Areas are
standard cells only; the 40 macros add 24,227 um2 to every run.

.. list-table::
   :header-rows: 1
   :widths: 16 10 10 12 9 9 9 9 7 9

   * - run
     - commit
     - width
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cell area (um2)
   * - `stripe width <stripe_width.rst>`_, first RTL
     - before 73adecb
     - 512
     - synthesis
     - -112 (estimate)
     - 
     - 
     - 
     - 
     - 14,620
   * - same
     - before 73adecb
     - 256
     - synthesis
     - -85 (estimate)
     - 
     - 
     - 
     - 
     - 12,703
   * - same
     - before 73adecb
     - 128
     - synthesis
     - -79 (estimate)
     - 
     - 
     - 
     - 
     - 11,684
   * - `stripe width <stripe_width.rst>`_, closed RTL
     - 6c238eb
     - 512
     - synthesis
     - 0 (estimate)
     - 
     - 
     - 
     - 
     - 12,911
   * - same
     - 6c238eb
     - 256
     - synthesis
     - -18 (estimate, output ports)
     - 
     - 
     - 
     - 
     - 10,989
   * - same
     - 6c238eb
     - 128
     - synthesis
     - -16 (estimate, output ports)
     - 
     - 
     - 
     - 
     - 10,112
   * - `first placement <place_first.rst>`_
     - working copy before 6c238eb
     - 512
     - placement
     - +21.6
     - 0
     - -2.7
     - 
     - 
     - 13,389 (LEF sizes)
   * - `placement at 256 bits <place_256.rst>`_
     - 9dae5c6
     - 256
     - placement
     - +20.1
     - 0
     - +17.0 (FF: -0.9)
     - 0.099 (placer)
     - 
     - 11,525 at synthesis; 13,946 placed
   * - `routed layout <route_256.rst>`_
     - abde6d3
     - 256
     - GDS, sign-off timing
     - +25.0 (sign-off)
     - 0
     - +2.6 (sign-off, FF)
     - 23 tracks (global route)
     - 0
     - 13,873 (38,100 with the macros)
   * - `testbench at 256 bits <bench_256.rst>`_
     - ababfa1
     - 256
     - RTL simulation
     - 
     - 
     - 
     - 
     - 
     - 8 of 9 runs pass
   * - `first full sign-off <signoff_first.rst>`_
     - fa148d8
     - 256
     - whole sign-off
     - +25.0 (sign-off)
     - 0
     - +2.6 (sign-off, FF)
     - 23 tracks (global route)
     - 0
     - 13,527 (sign-off)
   * - `bus stations held <stations.rst>`_
     - c610010
     - 256
     - GDS
     - +14.3
     - 0
     - +10.0 (FF)
     - 223 tracks (global route)
     - 0
     - 38,542 with the macros
   * - `second full sign-off <signoff_second.rst>`_
     - c610010
     - 256
     - whole sign-off
     - +17.5 (sign-off)
     - 0
     - +12.1 (sign-off, FF)
     - 223 tracks (global route)
     - 0
     - 13,968 (sign-off)
   * - `third full sign-off <signoff_third.rst>`_
     - 54a9902
     - 256
     - whole sign-off
     - +26.9 (sign-off)
     - 0
     - +1.1 (sign-off, FF)
     - 255 tracks (global route)
     - 0
     - 13,991 (sign-off)
   * - `global-route overflow <global_route_overflow.rst>`_, link pairs moved
     - 9abcb36
     - 256
     - global route
     - 
     - 
     - 
     - 102 tracks
     - 
     - 
   * - `first ECO <eco_first.rst>`_
     - 296771c
     - 256
     - ECO on the routed layout
     - +21.2 (SS, sign-off's extraction)
     - 0
     - +4.5 before, +17.0 after (FF)
     - 
     - 0
     - 
   * - `fourth full sign-off <signoff_fourth.rst>`_, `bus plan <bus_plan.rst>`_
     - 2159ef5
     - 256
     - whole sign-off, SIGNOFF PASS
     - +21.4 (sign-off)
     - 0
     - +16.4 (sign-off, FF)
     - 158 tracks (global route)
     - 0
     - 14,105 (sign-off)
   * - `global-route overflow <global_route_overflow.rst>`_, second round, best layout (macro rows 8.64 um apart)
     - e5209db and a branch
     - 256
     - final report (flow's own timing)
     - +23.7
     - 0
     - +18.0 (FF)
     - 77 tracks (global route)
     - 0
     - 
   * - `release 1.0 <release_1_0.rst>`_, from a clean clone
     - 962cbaa
     - 256
     - whole sign-off with the release bars, SIGNOFF PASS, own checks, hand-off
     - +21.4 (sign-off)
     - 0
     - +16.4 (sign-off, FF)
     - 158 tracks (global route)
     - 0
     - 14,105 (sign-off)
   * - `first envelope sized from the previous burst <first_envelope_room.rst>`_, ``random`` seeds 1 to 60
     - 14e6246
     - 128, 256, 512
     - RTL simulation
     - 
     - 
     - 
     - 
     - 
     - 56, 57 and 57 of 60 seeds pass
   * - `global-route overflow <global_route_overflow.rst>`_, third round, adopted layout (gap kept free of cells, tree cells at most 60 um apart)
     - 631638a
     - 256
     - final report (flow's own timing)
     - +12.1
     - 0
     - +18.0 (FF)
     - 72 tracks (global route)
     - 0
     - 
   * - `fifth full sign-off <signoff_fifth.rst>`_
     - d581864
     - 256
     - whole sign-off, SIGNOFF PASS, own checks
     - +18.9 (sign-off)
     - 0
     - +17.1 (sign-off, FF)
     - 72 tracks (global route)
     - 0
     - 13,958 (sign-off)
   * - `sixth full sign-off <signoff_sixth.rst>`_, from a clean clone, with the grant executor's fix
     - 2d15df9
     - 256
     - whole sign-off, SIGNOFF PASS, own checks, hand-off
     - +18.8 (sign-off)
     - 0
     - +17.3 (sign-off, FF)
     - 96 tracks (global route)
     - 0
     - 14,048 (sign-off)
   * - `first envelope sized from the previous burst <first_envelope_room.rst>`_, late first envelopes take the margin, ``random`` seeds 1 to 60
     - b32f101
     - 128, 256, 512
     - RTL simulation
     - 
     - 
     - 
     - 
     - 
     - 60, 60 and 60 of 60 seeds pass
   * - `global-route overflow <global_route_overflow.rst>`_, fourth round, channel output logic fenced under its station
     - not landed
     - 256
     - global placement
     - 
     - 
     - 
     - 408,271 tracks (first route); stopped
     - 
     - 
   * - layout of the late-first-envelope fix, 8 threads
     - 9b44e0b
     - 256
     - final report (flow's own timing)
     - +19.5
     - 0
     - +16.6 (FF)
     - 97 tracks (global route)
     - 0
     - 
   * - `seventh full sign-off <signoff_seventh.rst>`_, from a clean clone, with late first envelopes given the margin
     - e323e03
     - 256
     - whole sign-off, SIGNOFF PASS, own checks, hand-off
     - +25.6 (sign-off)
     - 0
     - +17.8 (sign-off, FF)
     - 97 tracks (global route)
     - 0
     - 14,182 (sign-off)
   * - `release 1.1 ECO <eco_1_1.rst>`_, head bench with the RTL of release 1.0, ``random`` seeds 7, 28, 53 and 52
     - 962cbaa RTL, bench of fe82767
     - 128, 256, 512
     - RTL simulation
     - 
     - 
     - 
     - 
     - 
     - 4 of 4 seeds fail at 128 bits, 3 of 4 at 256 and 512 (52 passes there)
   * - release 1.0 views rebuilt from a clean clone of 962cbaa, ``make final`` and ``make handoff``, 8 threads
     - 962cbaa
     - 256
     - hand-off views
     - +11.2
     - 0
     - +18.6 (FF)
     - 158 tracks (global route)
     - 0
     - final DEF and every view but the GDS byte for byte those of the release 1.0 run; the GDS differs only in its date records
   * - `west pins at their 1.0 places <eco_1_1.rst>`_, flow from the netlist of e323e03, then sign-off slack, routing and clocks
     - e0987fd
     - 256
     - final, hand-off, part of sign-off
     - +8.3 (sign-off)
     - 0
     - +17.4 (sign-off, FF)
     - 42 tracks (global route)
     - 0
     - no pin moved against release 1.0
   * - sign-off record of the release code (``signoff run --record``), in the clone of d683e7e
     - d683e7e
     - 256
     - whole sign-off, SIGNOFF PASS, figures written to ``signoff.csv``
     - +8.3 (sign-off)
     - 0
     - +17.4 (sign-off, FF)
     - 42 tracks (global route)
     - 0
     - 14,257 (sign-off)
   * - `release 1.1 <release_1_1.rst>`_, from a clean clone with the release bars, own checks, hand-off and comparison with 1.0
     - e9e25cf
     - 256
     - whole sign-off with the release bars, SIGNOFF PASS, own checks, hand-off and its comparison
     - +8.3 (sign-off)
     - 0
     - +17.4 (sign-off, FF)
     - 42 tracks (global route)
     - 0
     - 14,257 (sign-off)
   * - `spare cells <spares_1_2.rst>`_ packed at each cluster's centre
     - 26bc25e
     - 256
     - final layout, flow's reports
     - +7.1 (flow)
     - 0
     - +15.3 (flow, FF)
     - 95 tracks (global route)
     - 0
     - 
   * - same netlist without spares, scratch
     - 26bc25e less the spare script
     - 256
     - global route
     - +10.3 (global route)
     - 0
     - +19.6 (global route, FF)
     - 142 tracks (global route)
     - 
     - 
   * - `spare cells <spares_1_2.rst>`_ in the least dense bin near each centre, adopted
     - 6533e2a
     - 256
     - final layout, flow's reports
     - +24.7 (flow)
     - 0
     - +17.9 (flow, FF)
     - 132 tracks (global route)
     - 0
     - 
   * - sign-off with ``--record`` of the layout with spares and ``METAL_REV``
     - 3706c2b
     - 256
     - whole sign-off, SIGNOFF PASS, 28 checks
     - +26.8 (sign-off)
     - 0
     - +17.6 (sign-off, FF)
     - 132 tracks (global route)
     - 0
     - 14,160 (sign-off)
   * - `random regression <regression_1_2.rst>`_ over seeds 1001 to 4000
     - 2253c79 (RTL), benches 8204ee7 to 1ae5d90
     - 128, 256, 512
     - bench
     - 
     - 
     - 
     - 
     - 
     - five seeds trip the link-entry check, open
   * - `metal-only ECO trial <eco_metal_trial.rst>`_ on a copy of the release 1.2 candidate layout, revision 1 and a new register in spare cells, in a scratch clone
     - 2bc47f7, 194b957
     - 256
     - ``make eco-metal``, sign-off frozen, equiv, rtl, slack, routing and structure passed; the moved-cell patch failed frozen
     - +26.8 (sign-off)
     - 0
     - +17.6 (sign-off, FF)
     - 
     - 0
     - no cell added, moved or resized; 31 nets rerouted (sign-off)
   * - `gate-level runs of the release 1.2 candidate layout <gate_level_1_2.rst>`_, start seeds 11 to 22
     - 6533e2a
     - 256
     - simulation of the final netlist
     - 
     - 
     - 
     - 
     - 
     - 144 of 144 runs pass
   * - `cells not to be used <dont_use_flow.rst>`_, the list in every session that resizes, on the RTL of 6e238b4
     - 9aa6970
     - 256
     - final
     - +13.3 (flow)
     - 0
     - +17.9 (flow, FF)
     - 105
     - 0
     - 14,920; no cell of a barred master (21,083 before)
   * - `mends of the base layers for release 1.2 <mends_1_2.rst>`_, the bench's new runs on 6e238b4 and on the mended RTL, random seeds 1001 to 1400
     - 6e238b4, 90003f3, 939c8e8
     - 128, 256, 512
     - bench
     - 
     - 
     - 
     - 
     - 
     - every new run fails on 6e238b4 and passes on the mended RTL but the listed miss ``small_cells_fast``; 1,200 of 1,200 seeds pass
   * - `release 1.2 candidate run <release_1_2_candidate.rst>`_, clean clone, every own check, ``signoff run --record`` up to its timing checks
     - f73e211
     - 256
     - final, sign-off timing
     - +8.2 (sign-off)
     - 0
     - +17.5 (sign-off, FF)
     - 163
     - 0
     - 15,976 (flow, cells and macros 40,203)
   * - `release 1.2 run <release_1_2.rst>`_, the two mutant cases, ``signoff run --record``, then ``make signoff`` with the release bars, hand-off and its comparison with 1.1
     - f64aae3, 394273f
     - 256
     - sign-off, SIGNOFF PASS
     - +8.2 (sign-off)
     - 0
     - +17.5 (sign-off, FF)
     - 163
     - 0
     - 15,621 (sign-off); 27 of 30 and 18 of 20 mutants
   * - `mends of the RTL for release 1.3 <mends_1_3.rst>`_, the bench's new runs on 6597493 and on the mended RTL
     - 6597493, d085a56
     - 128, 256, 512
     - bench
     - 
     - 
     - 
     - 
     - 
     - every new run fails on 6597493 and passes on the mended RTL, 47 of 47 at each width; ``one_group_both_channels`` fails (listed miss)
   * - `release 1.3 run <release_1_3.rst>`_, ``signoff run --record`` on 34c9e85, then ``make signoff`` with the release bars on 456caf2, the mutant proofs on 7967ba7, hand-off and its comparison with 1.2
     - 34c9e85, 456caf2, 7967ba7
     - 256
     - sign-off, SIGNOFF PASS
     - +12.4 (sign-off)
     - 0
     - +16.8 (sign-off, FF)
     - 140
     - 0
     - 15,809 (sign-off); 26 of 30 and 17 of 20 mutants

   * - `mends of the RTL for release 1.4 <mends_1_4.rst>`_, the bench's new runs on febbe2a and on the mended RTL
     - febbe2a, cd93f1b
     - 128, 256, 512
     - bench
     - 
     - 
     - 
     - 
     - 
     - every new run fails on febbe2a and passes on the mended RTL, 50 of 50 at each width; ``both_channels_macro_pairs`` from the design review fails (listed miss)
   * - `release 1.4 candidate run <release_1_4_candidate.rst>`_, ``signoff run --record`` on d13bb9c and the own checks
     - d13bb9c
     - 256
     - sign-off, SIGNOFF FAIL (mutants)
     - +4.0 (sign-off)
     - 0
     - +16.7 (sign-off, FF)
     - 96
     - 0
     - 16,202 (sign-off); 25 of 30 and 18 of 20 mutants; clock slew 60.3 ps over the 60 ps limit
   * - same, with the ECO's clock-slew rule and 12 ps of setup margin
     - 1a77b1f
     - 256
     - final, flow timing and sign-off timing group
     - +5.3 (flow), +9.5 (sign-off)
     - 0
     - +17.2 (flow, FF)
     - 96
     - 0
     - clock slew 58.5 ps
   * - mends of the RTL for release 1.4, the release choice (`run record <mends_1_4.rst>`_, section "The release choice")
     - 43b66b9, c221829
     - 128, 256, 512
     - bench, synthesis
     - -18 (estimate)
     - 
     - 
     - 
     - 
     - ``both_channels_macro_pairs`` fails on the candidate and passes; 51 of 52 at each width, ``both_channels_one_macro`` fails (listed miss); a first version estimated -133 ps
   * - `release 1.4 run <release_1_4.rst>`_, ``signoff run --record`` on 36c3bbd, then ``make signoff`` with the release bars on fa58c8c, gate-level runs, hand-off and its comparison with 1.3
     - 36c3bbd, fa58c8c, 8db0b25
     - 256
     - sign-off, SIGNOFF PASS
     - +22.9 (sign-off)
     - 0
     - +17.0 (sign-off, FF)
     - 101
     - 0
     - 16,310 (sign-off); 26 of 30 and 20 of 20 mutants; clock slew 58.8 ps
   * - `mends of the RTL for release 1.5 <mends_1_5.rst>`_, chains of freed cells, the bench's new runs on fc83cb2 and on the mended RTL
     - 64afbfe, 6072e3f
     - 128, 256, 512
     - bench, synthesis
     - -70 (estimate)
     - 
     - 
     - 
     - 
     - ``both_channels_two_macros`` and ``both_channels_one_macro`` fail on fc83cb2 and pass; 54 of 55 at each width, ``both_channels_one_macro_ingress`` fails (listed miss)
   * - `release 1.5 run <release_1_5.rst>`_, ``signoff run --record`` on 2d959a0, then ``make signoff`` with the release bars on 42c4838, gate-level runs, hand-off and its comparison with 1.4
     - d0249f0, 2d959a0, 42c4838
     - 256
     - sign-off, SIGNOFF PASS
     - +19.9 (sign-off)
     - 0
     - +17.9 (sign-off, FF)
     - 122
     - 0
     - 16,558 (sign-off); 26 of 30 and 20 of 20 mutants
