Release 1.0
===========

Release 1.0 is the first hand-off of Calypso-MCRS to chip integration: the
upstream path of the 50G-EPON ONU as one flat ASAP7 block at 709 ps
(1.41 GHz), with 40 SRAM macros, 256-bit stripes and full scan in 12 chains.
The release is commit 962cbaa. Its whole sign-off run, from a clean checkout,
printed SIGNOFF PASS with the release bars, and the record of that run is
``runs/release_1_0.rst``.

Contents
--------

The release is the repository at that commit, and the views that ``make
handoff`` builds from it. Nothing built is committed, so the views come from a
rebuild, which gives the same layout at the same thread count.

======================================  ==============================================
part                                    where
======================================  ==============================================
specification and plan                  ``doc/plan.rst``, ``doc/interface.rst``
RTL, one module a file                  ``rtl/``, SRAM wrappers and models in
                                        ``rtl/models/``
testbench and reference model           ``tb/``, ``model/``; ``make test`` runs it
                                        at 128, 256 and 512 bits
constraints, by mode                    ``constraints/`` (``func`` and ``shift``)
synthesis, floorplan, grid, placement,  ``flow/``, and ``tools/`` for what names the
clock tree, routing and ECO scripts     tools themselves
sign-off configuration                  ``signoff/``
own checks                              ``scripts/``, ``tests/``
integration notes                       ``doc/integration.rst``
run records                             ``runs/``
======================================  ==============================================

``make handoff`` writes into ``build/handoff/`` the routed and filled GDS, the
LEF abstract, the Liberty models at SS and FF, the final netlist, the SPEF
files of both corners, the SDC of both modes, the pin order for both
neighbors and the port budgets. The integration notes describe each view and
how the chip should use it.

How it was checked
------------------

``make signoff SIGNOFF_ARGS=--release`` ran in a clean clone of the release
commit, with empty build folders. It synthesized the RTL, ran the flow through
the ECO and the filled GDS, ran the sign-off command with the release bars,
and then every own check together with its case that must fail. ``make
handoff`` then built and checked the views in the same clone. The figures of
that run are in the README's table of targets and in ``runs/release_1_0.rst``.

Known limitations
-----------------

- Global routing ends with 158 tracks over the capacity that it keeps in
  reserve, mostly on M6 over the macro rows of the two middle groups.
  Detailed routing clears it with no marker and sign-off passes. The best
  floorplan found so far, with the two macro rows 8.64 um apart, halves the
  overflow but is not in this release (``runs/global_route_overflow.rst``).
- The SRAMs are the platform's abstract macros with typical-only timing views.
  Every path that touches them, the power figure and the IR drop are
  estimates, and the macros' power is the specification's figure.
- Sign-off's equivalence of the RTL with the netlist rests on random
  simulation (20,000 cycles) for 305 of 62,861 compare points, the envelope
  header registers of both formatters. The project's own check proves the
  final netlist equal to the RTL with ``scan_en`` at 0.
- ASAP7 has no LVS deck. Sign-off traced the GDS's metal and vias to the
  cells' pins and extracted no device. The DRC deck ran on 126 of the die's
  629 windows, and the 14 rule classes that stock blocks break are not judged.
- Power comes from a bench run without cell delays, so glitch power is left
  out.
- The bus repeaters are placed by the flow's timing repair, not by a script
  at the planned spacing. The bus-plan check holds every bus's longest wire
  between repeaters to the limit that the plan derives from its delay per mm.
- Two drawn mutants survive the release's bench. Mutant 2 (the link manager
  asks for a macro read also when the tail registers serve a scan) changes
  only the timing of link reads, which the interface leaves free, and was
  never seen at the block's ports. Mutant 102 (ingress moves its group
  pointer in every cycle) lets ``ing_ready`` fall under a stream of 72-byte
  frames at 128 and 256 bits, which the release's bench does not send. After
  the release, the ``workload`` run was given such an opening stream, and it
  catches mutant 102 at 256 bits. Mutants 7 and 30 are proved equal at their
  units' ports (``runs/mutant_proofs.rst``).
- Found after the release: mutant 2 does reach the block's ports, within the
  interface's freedom (one random run sends a header one ready slot earlier).
- After the release, the ``random`` run found a fault in the grant executor
  with seeds 7, 28 and 53, which the release's bench does not run. When a
  head grant is loaded already within its fetch lead, behind a burst whose
  queue ran dry, its first envelope is sized with the room of the burst
  before it. The envelope then stops short of the burst's end with idles
  after it, or does not fit and overruns the burst. The release's RTL has
  this fault (run record "First envelope sized from the previous burst"), and
  the RTL after the release is mended (see the README).
