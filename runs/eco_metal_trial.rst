Metal-only ECO trial
====================

The metal-only ECO stage (``make eco-metal``) and its sign-off configuration
(``signoff/calypso_eco.toml``) were tried on a copy of the release 1.2 candidate layout
with spare cells (612 spares in 15 clusters, 48 of them ``SDFHx1``). The
change was made in a scratch clone of the branch and is not part of the
design. Both patches and the RTL change are kept in ``tests/cases/``.

Change
------

``METAL_REV`` reads 1, and its bit 3 reads a new register that holds
``ctrl[0]`` and ``ctrl[1]`` (ingress and channel 0 enabled) a cycle later, in
place of the tie of that bit. The RTL change (``eco_trial_rtl.diff``) gives
``metal_revision`` a ``VALUE`` parameter that selects the tie-high cell of a
set bit, sets it to 1 in ``reg_file``, adds the register in ``calypso`` and
passes it to ``reg_file`` as ``eco_flag``. The register is named
``spare_south_0_SDFHx1_ASAP7_75t_L_01`` after the spare flop that the patch
takes, because sign-off pairs registers by name.

The patch (``eco_trial.patch``) took these spares, all of cluster
``south_0``:

================  =======================================  ====================
label             spare                                    distance to reference
================  =======================================  ====================
``both`` (NOR2)   ``spare_south_0_NOR2x1_ASAP7_75t_L_03``  35.77 um
``flag`` (flop)   ``spare_south_0_SDFHx1_ASAP7_75t_L_01``  37.21 um
``flag_out``      ``spare_south_0_INVx1_ASAP7_75t_L_03``   55.35 um
================  =======================================  ====================

The NOR2 takes the ``QN`` nets of ``registers.ctrl[0]`` and ``ctrl[1]``, so it
gives their AND. The inverter is a new load on the flop's ``QN`` net, which
also feeds the scan chain (``spare_south_0_SDFHx1_ASAP7_75t_L_01_scan_out``),
and it takes the place of ``registers.revision_ties.tie[3].low/L`` on net
``_028950_``. Net ``_028789_`` moved from ``tie[0].low/L`` to ``tie[0].high/H``.

Commands
--------

In a clone of commit 2bc47f7 with the sign-off configuration of 4261865,
``build/flow`` holding the copy of the 1.2 results, DEF and GDS, and the RTL
change applied::

    make synth THREADS=4
    make eco-metal THREADS=4 ECO_PATCH=tests/cases/eco_trial.patch
    signoff run signoff/calypso_eco.toml --only frozen,equiv,rtl,slack,routing,structure -j 4 \
      --out build/signoff/eco_trial

The trial ran from a copy of the patch that differs from
``tests/cases/eco_trial.patch`` only in its comment lines. The moved-cell case
then ran in the same clone, brought to 194b957::

    make eco-metal THREADS=4 ECO_PATCH=tests/cases/eco_moved_cell.patch
    make eco-metal THREADS=4 ECO_PATCH=tests/cases/eco_moved_cell.patch ECO_METAL_FORCE=1
    signoff run signoff/calypso_eco.toml --only frozen -j 4 --out build/signoff/eco_moved

Results
-------

The stage reported::

    eco-metal: nets_touched 8: _006042_ _006043_ _028789_ _028950_ eco_flag_next
      spare_south_0_SDFHx1_ASAP7_75t_L_01_scan_out spare_south_0_low_1 spare_south_0_low_3
    eco-metal: cells_added 0, cells_removed 0, cells_moved 0, cells_resized 0
    eco-metal: nets_rerouted 27, router markers 0
    route: 0 router markers, 0 wiring faults, 0 antenna violations, 0 unrouted nets
    layout: 0 placement failures, 0 unconnected supplies

Sign-off's frozen check gave ``cells_added`` 0, ``cells_moved`` 0,
``cells_resized`` 0, ``cells_removed`` 2 and ``nets_rerouted`` 31, with all 13
items at 0 changes. The two removed cells are ``tie[0].low`` and
``tie[3].low``, which stand where they stood (``base_layers`` 0 changes) but
have no connection left, so its netlist of the new layout writes them with
none. The stage counts 27 rerouted nets by wire length, segments and extent,
and sign-off counts 31. Besides the 8 touched nets the router moved
neighbouring wires.

Worst slack before and after, each sign-off mode at each corner in a session
of its own, on parasitics extracted as sign-off extracts them
(``build/eco_metal/timing.txt``), in ps:

==============  ============  ===========  ===========  ==========
mode, corner    setup before  setup after  hold before  hold after
==============  ============  ===========  ===========  ==========
func SS         +30.6         +30.6        +32.9        +32.9
func FF         +151.0        +151.0       +17.5        +17.5
shift SS        +3,071.6      +3,071.6     +32.9        +32.9
shift FF        +3,283.5      +3,283.5     +17.5        +17.5
==============  ============  ===========  ===========  ==========

No failing end, slew or capacitance before or after. The new paths are far
from the worst. Timed the same way, the path through the NOR2 into the flop
has +457.7 ps of setup at SS and +51.6 ps of hold at FF, and the path through
the inverter into ``registers.main_q[3]`` has +351.7 ps and +71.9 ps. The
clock report of the new layout gives a mean insertion delay of 302.7 ps (SS)
and 186.1 ps (FF) over 19,873 registers, and 0 clock pins over 60 ps of slew.

Sign-off on the new layout:

=========  ==========  ======  ================================================
check      items       time    note
=========  ==========  ======  ================================================
structure  7 of 7      92 s    16 listed unread inputs
frozen     13 of 13    509 s
equiv      6 of 6      626 s   compared with ``scan_en`` = 0
slack      36 of 36    1040 s  func SS setup +26.8 ps, FF hold +17.6 ps
routing    6 of 6      1293 s
rtl        7 of 7      2056 s  311 of 62,912 points rest on 20,000 random cycles
=========  ==========  ======  ================================================

::

    SIGNOFF PARTIAL calypso_eco (not signed off): 6 passed; not run: lock, design, bench, ...

Moved cell
----------

``eco_moved_cell.patch`` is the trial patch with ``move _116732_ 3``, the AO32
of the read selection that ``METAL_REV[3]`` feeds. The stage refused it::

    eco-metal: cells_added 0, cells_removed 0, cells_moved 1, cells_resized 0
    eco-metal: nets_rerouted 31, router markers 3
    eco-metal: error: _116732_ moved from 65124 45900 MY to 65286 45900 MY

With ``ECO_METAL_FORCE=1`` it wrote the layout, the route check failed on it
(``route: 3 router markers``, ``layout: 1 placement failures``), and
sign-off's frozen check failed::

    FAIL  frozen       11 of 13 items passed, 232 s
            fail base_layers: 2 changes: _116732_ (AO32x1_ASAP7_75t_R gone from 65.124 45.9 MY),
              _116732_ (AO32x1_ASAP7_75t_R new at 65.286 45.9 MY)
            fail placement: 1 changes: _116732_ (was 65.124 45.9 MY, is 65.286 45.9 MY)
    SIGNOFF FAIL calypso_eco (not signed off): 0 passed; failed: frozen; ...

Wall times
----------

On 4 threads, on a machine shared with other runs: synthesis 37 s;
``make eco-metal`` 7 min 34 s, of which the stage took 56 s (detailed routing
49 s), the final database and GDS 42 s, the two extractions 3 min 43 s, the
eight timing sessions 1 min 28 s and the clock report 40 s; sign-off 34 min
35 s. The refused moved-cell run took 1 min 31 s, the forced one 2 min 16 s
and its frozen check 3 min 58 s.

What failed on the way
----------------------

The first runs used a layout of the same RTL built in a scratch folder, to
which five spare-like cells had been added by hand, since release 1.1 has no
spares and 1.2 was not yet built.

- With ``layers`` set to M2 to M7 and V1 to V6, the first sign-off run failed
  ``frozen`` on exactly those layers (``fail layer/M2: 7 changes``): the key
  names the layers that are compared, not those that may change. With M1 in
  the list, the second run failed on the M1 enclosures of the new V1 vias. The
  configuration therefore compares V0, V7, M8, V8, M9, V9 and Pad.
- In the first run the new register had no partner in the layout
  (``1 registers of the synthesised netlist have no partner``), and ``equiv``
  and ``rtl`` failed on ``registers.main_q[3]``, which reads it. The second
  run, with the spare renamed after the register failed ``frozen`` in
  ``placement`` and ``clock_tree`` (the spare removed, the register added).
  The RTL therefore names the register after the spare.
- The tie cells of 1.2 are named ``spare_<cluster>_tie_<k>``, which the
  stage's first pattern ``spare_*_tie`` did not match. The stage now finds
  them by their tie-low master.
- The first trial sign-off was ended by the machine's out-of-memory killer
  (its Python at 9.8 GB, while other runs held the rest) after ``structure``
  had passed, and was run again whole.

Not checked
-----------

The bench, gate-level simulation, the scan-shift simulation through the
chain that the spare flop is in, the project's own equivalence job, antennas
as sign-off judges them, clocks, electrical limits, power, IR drop, DRC and
LVS were not run on the new layout. The GDS was written but not compared
with the release. The ``lock`` check was not run on ``signoff/calypso_eco.toml``.
