Release 1.0 run
===============

Release 1.0 is commit 962cbaa. It was cloned into an empty folder, with empty
build folders, and ``make signoff SIGNOFF_ARGS=--release`` was run there at 8
threads, and then ``make handoff`` and ``make handoff-fails``. The layout was
rebuilt from the RTL, and its final DEF is the same file, byte for byte, as
that of every commit since 2159ef5 (SHA-256 52c2030a...).

Flow
----

The flow's own report of each stage, from synthesis to the filled GDS, took
about 12 minutes::

    stage  setup slow     hold slow   setup fast   hold fast    area um2  overflow  markers
    place  17.8 / 0.0     21.5 / 0.0  129.2 / 0.0  -1.1 / -2.1  37913     -         -
    cts    12.7 / 0.0     25.1 / 0.0  134.2 / 0.0  20.0 / 0.0   38525     -         -
    grt    -16.4 / -36.9  42.0 / 0.0  147.3 / 0.0  19.7 / 0.0   38663     158       -
    route  -              -           -            -            -         -         0
    final  11.2 / 0.0     35.6 / 0.0  145.3 / 0.0  18.6 / 0.0   38687     -         -

Sign-off
--------

The sign-off command with the release bars took 52 minutes::

    signoff run signoff/calypso.toml --release
    PASS  slack        36 of 36 items passed, 1412 s
    PASS  clocks       10 of 10 items passed, 3091 s
    PASS  electrical   13 of 13 items passed, 1398 s
    PASS  mutants      2 of 2 items passed, 2898 s
    PASS  ir           2 of 2 items passed, 2850 s
    PASS  drc          3 of 3 items passed, 2669 s
    PASS  routing      6 of 6 items passed, 2698 s
    SIGNOFF PASS calypso: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

========================  ==================  ==================  ==================  ==================
mode                      setup SS            setup FF            hold SS             hold FF
========================  ==================  ==================  ==================  ==================
``func``                  +21.4 ps            +161.6 ps           +40.7 ps            +16.4 ps
``shift``                 +3,135.5 ps         +3,308.5 ps         +40.7 ps            +16.4 ps
========================  ==================  ==================  ==================  ==================

Total negative slack is 0 in every mode and corner. The worst setup path at SS
runs inside channel 0's grant executor, the worst hold path at FF from a group
3 command register into its macro's address pin, which is an estimate because
the SRAM views are typical only.

=====================================  ===========================================
item                                   result
=====================================  ===========================================
port registers from the mean arrival   11.7 ps at SS (limit 35.5 ps), 0 of 812 over
clock-pin slew at TT                   31.3 ps (limit 60 ps)
static IR drop                         VDD 2.17% (15.2 mV), VSS 2.73% (19.1 mV),
                                       limit 3%, at 199 mW
routing                                0 opens, 0 shorts, 0 rule violations
coverage                               98.8% of lines, 98.6% of branches
mutants                                27 of 30 caught, 19 of 20 in control logic
gate-level runs                        20 of 20 pass, from three random starts
                                       and from all ones
goals                                  51.539, 25.74 and 25.74 Gb/s, die
                                       60,069 um2 (limit 60,070)
=====================================  ===========================================

The command's notes say what it did not judge, and they are repeated here. The SRAM
views are typical only, so their paths, the power and the IR drop are
estimates. ASAP7 has no LVS deck, so the GDS's metal and vias were traced to
the cells' pins and no device was extracted. The DRC deck ran on 126 of 629
windows, and 130,103 markers in the 14 rules that stock blocks break are not
judged. The equivalence of the RTL with the netlist rests on 20,000 random
cycles for 305 of 62,861 compare points (the formatters' header registers).
The mutant survivors are 2, 7 and 30 of the draw over all modules and 102 of
the draw over control logic, and two further mutants (16 and 25) were set
aside by rule and redrawn.

Own checks
----------

``make signoff`` then ran the project's own checks, each with its case that
must fail, and ended with ``signoff: 21 passed, 0 failed``.

======================  ============================================================
check                   result
======================  ============================================================
floorplan               PASS, and fails on its broken case
slack (flow's report)   setup +11.2 ps SS, +145.3 ps FF; hold +35.6 ps SS, +18.6 ps FF
equivalence             final netlist equal to the RTL with ``scan_en`` at 0
                        (EQUIVALENT, exit 0); the swapped-register case fails
scan shift              12 chains of 1,651 and 1,652 flops, every one of 19,817 flops
                        shifted through in simulation of the routed netlist
four-state reset        no control output unknown in 1,100 cycles after reset
fixed latencies         stripe read from group 0, every hop at least +67.0 ps setup
                        (SS) and +24.1 ps hold (FF); any group +15.1 ps and +19.5 ps;
                        pass-through at least +36.5 ps and +27.7 ps
bus plan                19 stations and 7 buses within tolerance; worst row the write
                        bus, longest wire between repeaters 165.2 um against 220 um
SLVT share              7.82% of 95,132 logic cells (limit 28%)
clock slew              52.6 ps at SS and 39.0 ps at FF, worst at
                        ``clkbuf_6_14__f_clk/A``, 0 of 1,254 tree cells and 19,857
                        clock pins over 60 ps, both modes
mutant proofs           7 and 30 equal without bound; 1 found different; 2 and 102
                        different at their units' ports
======================  ============================================================

Hand-off
--------

``make handoff`` built and checked every view::

    PASS files: 11 views and the final DEF
    PASS lef: outline 363.528 x 165.240 um equals the final DEF's die
    PASS lef: 831 ports with their direction, a layer in M1 to M7 and a shape on the outline
    PASS lef: supply pins on M8 and M9 (VDD 29 on M8, VDD 66 on M9, VSS 30 on M8, VSS 67 on M9)
    PASS liberty: ss and ff are corners of their own (clock tree 295.63 and 183.31 ps, 0.63 and 0.77 V)
    PASS pins: 831 rows, every port once, in order along its edge, on its LEF layer and shape
    PASS budgets: 47 ports, each within what the layout was closed to

``make handoff-fails`` saw the check refuse a LEF with one pin left out and a
wider outline. With an ideal clock edge at the pins and no driver, the timing
models' worst hold from an input is -3.7 ps at SS (``scan_in`` into a scan
input) and -1.5 ps at FF (``ing_data``), which the neighbor's driver covers.

What this run did not do
------------------------

The overflow of 158 tracks at global route is the flow's own figure, which no
check of this run judges; detailed routing cleared it. CI was run on the same
commit separately, from another clean clone with an empty home folder, and
ended with ``ci: 15 passed, 0 failed`` after 47 minutes, while other runs
shared the machine. Its sign-off step gave the same bench figures and the
same mutant survivors as the release run.
