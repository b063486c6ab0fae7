Gate-level runs of the release 1.2 candidate layout
====================================================

The bench (``tb/``, top ``tb``) was built by Verilator 5.046 on the routed
netlist of the release 1.2 candidate layout at 256 bits, in place of the RTL, and each
of its twelve runs was started from twelve random start states that sign-off
does not use. All 144 runs passed.

Netlist and models
------------------

The netlist is the flow's ``6_final.v`` of the layout in
``/var/cache/calypso/build``, copied before the runs:

- SHA-256 ``04335019ec3405d4c86b973d11656dd3776e6988df338d59eb7b3af15db6a379``
- 94,984 instances of 345 cells, among them 19,873 scan flip-flops (19,825 of
  the design and 48 spares) and 40 SRAM macros
- the input signatures of every stage of that build, from synthesis to the
  final stage, match the sources of commit 6533e2a

``tests/gate_level.sh`` first checks that every cell of the netlist has
exactly one model and that the scan ports are held. The models came from:

===============================================  =====  =========
source                                           cells  instances
===============================================  =====  =========
kit's AO, INVBUF, OA and SIMPLE files, in place  328    75,065
``rtl/models``, scan flip-flops                  11     19,873
``rtl/models``, clock gates                      3      6
``rtl/models``, SRAMs                            3      40
===============================================  =====  =========

224 of the 345 cells are LVT or SLVT, each simulated through its RVT model of
the same function. The tie cells come from the kit's SIMPLE file.

The kit's sequential file is not used. Its flip-flops store through UDP
tables, and in Verilator a chain of three ``SDFHx1`` cells took a new input
through all three stages at one clock edge. The project's models of
``SDFHx1`` to ``SDFHx4`` and ``ICGx3`` to ``ICGx5`` take their place. A first
form of the flip-flop model kept its state in the output port (``output
reg``), and Verilator left that at 0 for every start seed, so the model keeps
its state in an internal register. In the final build 19,775 flip-flop states
are set by the random start.

The bench holds ``scan_en`` at 0 and drives ``scan_in`` with random bits every
cycle, as it does on the RTL, so every run also shows that ``scan_in`` has no
effect in the functional mode.

Command
-------

The build and the runs were made by one command, with at most four cores::

    GATE_BUILD=/var/cache/calypso/wt-build/gatesim/build \
    GATE_SEEDS="11 12 13 14 15 16 17 18 19 20 21 22" THREADS=4 GATE_JOBS=4 \
    tests/gate_level.sh /var/cache/calypso/wt-build/gatesim/routed_1_2.v

``make gate-level`` runs the same script on the flow's own netlist. The bench
is built with ``--binary --timing --assert --x-initial unique --x-assign
unique`` and ``CALYPSO_STRIPE_BITS=256``. Each run is started with
``+verilator+rand+reset+2 +verilator+seed+N`` for its start seed ``N``, so the
``reset`` run's own start seed (5) is dropped. The runs and the bench's own
traffic seeds are those of ``design.json``.

Results
-------

==========  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ===========
run         11    12    13    14    15    16    17    18    19    20    21    22    seconds
==========  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ===========
workload    pass  pass  pass  pass  pass  pass  pass  pass  pass  pass  pass  pass  19.2-27.0
registers   pass  pass  pass  pass  pass  pass  pass  pass  pass  pass  pass  pass  10.7-14.0
ingress     pass  pass  pass  pass  pass  pass  pass  pass  pass  pass  pass  pass  11.7-18.1
grants      pass  pass  pass  pass  pass  pass  pass  pass  pass  pass  pass  pass  20.0-26.3
envelopes   pass  pass  pass  pass  pass  pass  pass  pass  pass  pass  pass  pass  28.8-39.6
queues      pass  pass  pass  pass  pass  pass  pass  pass  pass  pass  pass  pass  27.4-40.8
reset       pass  pass  pass  pass  pass  pass  pass  pass  pass  pass  pass  pass  4.6-6.0
random_1    pass  pass  pass  pass  pass  pass  pass  pass  pass  pass  pass  pass  18.0-25.9
random_2    pass  pass  pass  pass  pass  pass  pass  pass  pass  pass  pass  pass  10.8-17.5
random_3    pass  pass  pass  pass  pass  pass  pass  pass  pass  pass  pass  pass  13.9-19.9
random_7    pass  pass  pass  pass  pass  pass  pass  pass  pass  pass  pass  pass  12.8-20.1
random_52   pass  pass  pass  pass  pass  pass  pass  pass  pass  pass  pass  pass  13.5-18.3
==========  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ===========

The script ended with::

    gate-level: 12 runs from 12 start states in 666 s with 4 jobs
    gate-level: 144 passed, 0 failed

Every ``workload`` run printed ``FIGURE ingress_gbps 52.203``, ``FIGURE
ch0_gbps 25.740`` and ``FIGURE ch1_gbps 25.740``, the figures of the release
1.1 sign-off. Apart from the simulator's closing lines, the output of each
run was the same from every start seed.

Wall times on the shared machine:

==================================  =================
step                                wall time
==================================  =================
bench build (``-j 4``)              1,929 s
144 runs, 4 at a time               666 s (2,628 s summed over the runs)
whole command                       43 min 16 s
==================================  =================

No run failed.

Seen to fail
------------

A copy of the netlist in which the output buffer of ``reg_rdata[5]``
(``output872``, ``HB1xp67_ASAP7_75t_L``) was made an ``INVx1_ASAP7_75t_L``
failed all twelve runs from seed 11, each with the same first error::

    registers      11 FAIL     85.2 s  ERROR cycle 5: reg_rdata is 0x00000020 outside an acknowledge
    gate-level: 0 passed, 12 failed

The model check stopped on a model set without ``SDFHx3_ASAP7_75t_R``
(``SDFHx3_ASAP7_75t_R: no model``) and on one with a second file that defines
``SDFHx2_ASAP7_75t_R`` (``2 models``). The port check stopped on a copy of the
netlist without its ``scan_en`` port (``the netlist has no port "input
scan_en;"``). The copies were not kept.

Not covered
-----------

- Timing. The runs are zero-delay, without SDF, so they say nothing about
  setup, hold or glitches on the clock gates.
- Unknown values. Verilator has two states, so X propagation from the start
  state is not seen. The four-state reset check covers the RTL only.
- The kit's own flip-flop and clock-gate models, which Verilator does not
  simulate correctly.
- 98 flip-flops have no start state of their own in the compiled model.
  Verilator merged 51 design flip-flops with a twin fed from the same input
  (such as the ``env_margin`` bits of the two channels and six of the eight
  local stages of the reset tree), so each starts equal to its twin, and it
  removed 47 of the 48 spare flip-flops, which have no load.
- The scan mode. ``scan_en`` stays at 0; ``make check-scan`` shifts the chains.
- Stripe widths other than 256 bits, and the synthesized netlist.

Release layout
--------------

The netlist of the release 1.2 layout (``6_final.v``, sha256 75a84bf0...,
the same file in the clean clone of the release run) needed a model of
``ICGx8DC``, to which timing repair now sizes one clock gate (commit
f640bd5). ``make gate-level GATE_SEEDS="11 12" GATE_JOBS=2 THREADS=2`` then
built the bench on it in 86 minutes, with the machine shared with the
sign-off run, and ran the twelve runs from start seeds 11 and 12:

.. code-block:: text

   gate-level: 12 runs from 2 start states in 224 s with 2 jobs
   gate-level: 24 passed, 0 failed

Start seeds 13 to 22 were not run on this netlist.
