Releases
========

A release of Calypso-MCRS is a commit of this repository and the views that
``make handoff`` builds from it. Nothing built is committed, so chip
integration rebuilds the views from the commit, which gives the same layout at
the same thread count (8). Each release passed the whole sign-off with the
release bars in a clone of its commit, and its run record gives the
figures.

=======  ==========  ============================  ==========================
release  commit      run record                    what it brought
=======  ==========  ============================  ==========================
1.5      42c4838     "Release 1.5 run"             the fault that 1.4 listed
                                                   as its exception mended,
                                                   freed cells back to the
                                                   free list as chains
1.4      8db0b25     "Release 1.4 run"             the two faults that 1.3
                                                   listed as exceptions
                                                   mended, one link chase a
                                                   channel, a release choice
                                                   that lets one that can go
                                                   pass one that waits
1.3      7967ba7     "Release 1.3 run"             five RTL faults of 1.2
                                                   mended and the one-group
                                                   limit, a link read loop
                                                   of 2 cycles, a margin
                                                   floor for part-filled
                                                   cells
1.2      394273f     "Release 1.2 run"             spare cells and a metal
                                                   revision for fixes in
                                                   metal, seven RTL faults
                                                   mended, the don't-use
                                                   list in every session
1.1      e9e25cf     "Release 1.1 run"             the grant executor's
                                                   first-envelope faults
                                                   mended, wider gap between
                                                   the macro rows
1.0      962cbaa     "Release 1.0 run"             first hand-off
=======  ==========  ============================  ==========================

Contents of a release
---------------------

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
how the chip should use it. ``make handoff-diff HANDOFF_OLD=<folder>``
compares the views with those of an earlier release.

Release 1.5
-----------

Release 1.5 is commit 42c4838, with the RTL, constraints and flow of commit
d0249f0, built from the RTL in full. It mends the fault of release 1.4 that
the interface of 1.4 listed as its exception, both channels reading small
frames whose cells keep their link entries in one link macro, and the same
fault with the entries in two macros, which 1.4 did not list. A channel's
freed cells that the caches can't take now go back to the free list as
chains, already linked through their entries, with one write for a chain.
One input is left on which the fetch falls behind, both channels reading one
link macro while ingress takes cells at a high rate, which the interface
states as its one exception. In a clone of its commit the sign-off command
with the release bars printed SIGNOFF PASS, and every own check passed (run
record "Release 1.5 run").

What changed
~~~~~~~~~~~~

- RTL, with runs of ``make test`` that fail on the RTL of release 1.4 (run
  record "Mends of the RTL for release 1.5"). The cell fetch flags a release
  that follows the one before it on its port as the next cell of the same
  range. The link manager puts a release that no cache can take into its
  channel's chain without an access to the macros, and puts a chain onto
  the free list with one write of its last cell's entry, at 32 cells, when
  the channel's next release does not follow, after a release of the channel
  went to a cache, or when the list is empty. The spill of each freed cell
  is gone.
- Specification. "Calypso-MCRS interface", section "Envelopes", states that
  the fetch keeps up with both channels reading at once, with one new
  exception, and the plan's "Fetch rate" counts the macro load with chains
  and with ingress.
- Bench. Three directed runs joined ``make test``
  (``both_channels_two_macros``, ``chains_list_empty`` and
  ``both_channels_one_macro_ingress``, the last a listed miss);
  ``both_channels_one_macro``, the listed miss of 1.4, passes, with the
  leads and grant time that the interface gave it. The link-entry check
  keeps its own copy of both chains and of the free list.
- Models. The buffer ownership model has the chains, a cache and a
  last-in first-out free list, and found no error ("Protocol models").

What the chip must change
~~~~~~~~~~~~~~~~~~~~~~~~~

Nothing at the pins. The integration notes, section "Release 1.5", give the
comparison of the views with those of release 1.4. The workload run's
figures are those of 1.4.

Known limitations
~~~~~~~~~~~~~~~~~

- The stripe width is 256 bits, which misses the planned 512 ("Calypso-MCRS
  plan", section "Design"). Only 256 bits is laid out.
- Both channels reading 8-byte frames whose cells lie in one bank group
  while that group's writes always wait keep 3.43 stripes in 8 cycles,
  exactly what the PCS takes at 3 in 7, so no cycle is in reserve. The bench
  runs such a group with writes waiting for about one cell in 34 cycles.
- Both channels reading 8-byte frames at 3 ready cycles in 7 whose cells
  keep their link entries in one of the four link macros fall behind the PCS
  while ingress takes cells at one in 8 cycles, because each cell that
  ingress takes writes the entry of its queue's previous tail in that macro
  ("Design review", section "Release 1.5 review", row 1).
  ``both_channels_one_macro_ingress`` is a listed miss of ``make test``.
- With both ranges' entries in one macro and no ingress, a release that
  opens a chain waits for a free cycle of that macro for the old chain's
  flush. ``both_channels_one_macro`` passes with up to 7 releases of one
  channel waiting.
- A grant that reaches the grant pins 10 to 8 cycles before the last word of
  the burst before begins 1 or 2 ready slots late, and a frame that waits at
  the input while its queue's limit is raised can be judged by the old limit
  ("Design review", section "Release 1.2 review").
- Global routing ends with 122 tracks of overflow, which detailed routing
  clears with no marker.
- The SRAMs are the platform's abstract macros with typical-only timing views.
  Every path that touches them, the power figure and the IR drop are
  estimates, and the macros' power is the specification's figure.
- ASAP7 has no LVS deck. Sign-off traced the GDS's metal and vias to the
  cells' pins and extracted no device. The DRC deck's rule classes that stock
  blocks break are not judged.
- Power comes from a bench run without cell delays, so glitch power is left
  out.
- The bus repeaters are placed by the flow's timing repair, not by a script
  at the planned spacing. The bus-plan check holds every bus's longest wire
  between repeaters to the limit that the plan derives from its delay per mm.
- The release run caught 26 of the 30 drawn mutants and 20 of 20 in control
  logic. Survivors: 2 (the link manager's tail bypass, caught by the
  link-entry check of ``make test``), 8 (the arbiter flags a group when no
  write waits), 9 (proved equal at its unit's ports) and 32 (channel 1's
  walk following on with its records full, a state that no run reaches).
- The buffer ownership model of "Protocol models" has the chains, but the
  Murphi models were not changed or run for the scan list, the timing of
  free-list traffic or the placement of link entries, nor for the follow-on
  reads and slot yield of 1.3.
- The trial patches of the metal-only ECO stage in ``tests/cases/`` were run
  on the candidate layout of commit 3706c2b before release 1.2, not on this
  layout. They stay outside the build and CI.

Release 1.4
-----------

Release 1.4 is commit 8db0b25, with the RTL, constraints and flow of commit
36c3bbd, built from the RTL in full. It mends the two faults of release 1.3
that the interface of 1.3 listed as exceptions: the first envelope of the
grant behind the head now takes no margin only when the fetch holds no range
at step 3, and the fetch keeps up when both channels read ranges of small
frames, also in one bank group and with their link entries in two of the
four link macros. One placement is left on which it falls behind, with both
ranges' link entries in one macro, which the interface states as its one
exception. In a clone of its commit the sign-off command with the release
bars printed SIGNOFF PASS, and every own check passed (run record "Release
1.4 run"). The candidate of commit d13bb9c, which the design review of
release 1.4 read, was not released (run record "Release 1.4 candidate
run").

What changed
~~~~~~~~~~~~

- RTL, each mend with a run of ``make test`` that fails on the RTL of
  release 1.3 (run record "Mends of the RTL for release 1.4"). The cell
  fetch's scan hands every link entry that it reads to the walk through a
  list of 16 entries, so each channel reads a range's links once, and the
  scan runs alone when the other channel may wait for the end of its range.
  The link manager writes and reads the free list only in macro cycles that
  no link read takes, lets the two channels' scans take turns, places cell
  c's entry in macro ``c[1:0] ^ c[3:2]``, and near a range's end takes the
  next read through the arbitration in the cycle of the response. A release
  that the cache can take, or whose macro has no registered access, goes
  ahead of one that waits, and the turn between the channels' releases
  passes every cycle. The grant executor waives the margin for the grant
  behind the head only when the cell fetch holds no range, and it tells the
  other channel the queues of its next two grants.
- Flow. The ECO stage gives a clock-tree buffer whose input slew passes 58 ps
  the next smaller size and repairs setup with 12 ps in hand.
- Specification. "Calypso-MCRS interface", section "Envelopes", states when
  the grant behind the head takes the margin, that F covers 12 lost link
  cycles, and that the fetch keeps up with both channels reading at once,
  without the two exceptions of 1.3 and with one new exception.
- Bench. Four directed runs joined ``make test`` (``behind_fetch_busy``,
  ``both_channels_small``, ``both_channels_macro_pairs`` and
  ``both_channels_one_macro``, the last a listed miss);
  ``one_group_both_channels``, the listed miss of 1.3, passes.
  ``held_cell_order`` expects the margin where the range ahead is still
  fetched, the link-entry check follows the new placement, and the sign-off
  runs ``queues`` and ``envelopes`` gained phases for three mutants that
  survived the candidate's draw.

What the chip must change
~~~~~~~~~~~~~~~~~~~~~~~~~

Nothing at the pins. The integration notes, section "Release 1.4", give the
comparison of the views with those of release 1.3. The first envelope of a
burst behind another can now be sized with the margin where 1.3 waived it,
so such a burst can leave up to 28 words unused at its end. In the bench's
workload run, where every burst follows another, each channel's figure fell
from 25.74 to 25.40 Gb/s and the ingress figure from 52.12 to 51.26 Gb/s.
Bursts that follow a gap are as before.

Known limitations
~~~~~~~~~~~~~~~~~

- The stripe width is 256 bits, which misses the planned 512 ("Calypso-MCRS
  plan", section "Design"). Only 256 bits is laid out.
- Both channels reading 8-byte frames whose cells lie in one bank group
  while that group's writes always wait keep 3.43 stripes in 8 cycles,
  exactly what the PCS takes at 3 in 7, so no cycle is in reserve. The bench
  runs such a group with writes waiting for about one cell in 34 cycles.
- Both channels reading 8-byte frames at 3 ready cycles in 7, with no cell
  handed out, fall behind the PCS when the cells of both ranges keep their
  link entries in one of the four link macros, because that macro can't take
  all their link reads and free-list writes ("Design review", section
  "Release 1.4 review", row 8). ``both_channels_one_macro`` is a listed miss
  of ``make test``.
- A grant that reaches the grant pins 10 to 8 cycles before the last word of
  the burst before begins 1 or 2 ready slots late, and a frame that waits at
  the input while its queue's limit is raised can be judged by the old limit
  ("Design review", section "Release 1.2 review").
- Global routing ends with 101 tracks of overflow, spread thinly, which
  detailed routing clears with no marker.
- The SRAMs are the platform's abstract macros with typical-only timing views.
  Every path that touches them, the power figure and the IR drop are
  estimates, and the macros' power is the specification's figure.
- ASAP7 has no LVS deck. Sign-off traced the GDS's metal and vias to the
  cells' pins and extracted no device. The DRC deck's rule classes that stock
  blocks break are not judged.
- Power comes from a bench run without cell delays, so glitch power is left
  out.
- The bus repeaters are placed by the flow's timing repair, not by a script
  at the planned spacing. The bus-plan check holds every bus's longest wire
  between repeaters to the limit that the plan derives from its delay per mm.
- The release run caught 26 of the 30 drawn mutants and 20 of 20 in control
  logic. Survivors: 2 (the link manager's tail bypass, caught by the
  link-entry check of ``make test``), 8 (the arbiter flags a group when no
  write waits), 9 (proved equal at its unit's ports) and 31 (channel 1's
  walk following on with its records full, a state that no run reaches).
- The Murphi models of "Protocol models" were not changed or run
  for the scan list, the free-list timing and release choice or the new
  placement of link entries, nor for the follow-on reads and slot yield of
  1.3.
- The trial patches of the metal-only ECO stage in ``tests/cases/`` were run
  on the candidate layout of commit 3706c2b before release 1.2, not on this
  layout. They stay outside the build and CI.

Release 1.3
-----------

Release 1.3 is commit 7967ba7, built from the RTL in full. It mends five faults
of release 1.2 that broke the interface with legal input, and a limit that
1.2 listed: bursts behind bursts of 2 and 3 words now start back to back and
their grants never expire while the laser stays on, the margin waiver at 512
bits holds only where the fetch is covered, the link walk reads a cell every
2 cycles, the margin floor counts headers whose bytes lie in part-filled
cells, a channel leaves a read slot to a write only when that write waits,
and a first cell held for the other channel is freed whatever other cells
wait. In a clone of commit 456caf2, which has the same design, bench and
record, ``make signoff SIGNOFF_ARGS=--release`` printed SIGNOFF PASS and 24
of the 25 own checks passed. The proofs of the surviving mutants failed
because a proof harness lacked a port that the mends added, and passed in
the same clone on 7967ba7, which adds it. ``make handoff`` and ``make
handoff-diff`` against 1.2 followed (run record "Release 1.3 run").

What changed
~~~~~~~~~~~~

- RTL, each mend with a run of ``make test`` that fails on the RTL of
  release 1.2 (run record "Mends of the RTL for release 1.3"). The grant
  executor reads the grant behind the head ahead from the table into a third
  register. The link manager follows a walk or scan response to the next
  entry from its response register in a free macro cycle. The buffer
  arbiter flags a group whose oldest write has waited 2 or 3 cycles, and
  only then does a channel leave its slot on that group. The margin floor F
  is 27 words at every width and the first header's bound 63 cycles after
  step 3. At 512 bits the grant behind the head needs 4 sync words for the
  waiver. The cell fetch releases any held first cell whose wait has ended.
- Specification. "Calypso-MCRS interface" states each mended rule once: the
  begin and the laser behind bursts of any length (section "Execution",
  steps 1, 3, 4 and 5), the least lead for the 63-cycle bound, the waiver's
  29 words and the 512-bit rule, F = 27 and the fetch rate (section
  "Envelopes"), and the freeing of held cells (section "Buffer and cells").
- Registers. ``ENV_MARGIN`` still resets to 16, and values below 27 now act
  as 27 at every width, against 15 at 128 and 256 bits and 12 at 512 before. With the
  reset value, every later envelope leaves up to 11 more words of its burst
  unused.
- Bench. Nine directed runs joined ``make test``, one of them a listed miss
  (below). The bench and the reference model take the new floor and bound,
  the bench parses bursts without sync words by the begin rule, and
  ``make test-cases`` no longer compares the ECO trial patches with the
  model's case files. The proof of mutant 30 is dropped, since the 2-cycle
  loop makes that mutant visible at the link manager's ports.

What the chip must change
~~~~~~~~~~~~~~~~~~~~~~~~~

Nothing at the pins. The integration notes, section "Release 1.3", give the
comparison of the views with those of release 1.2: no pin added, removed or
moved, the same outline and obstructions, and new timing models, so the
chip must be timed again. Firmware that sets ``FETCH_LEAD`` or
``LASER_LEAD`` near the least value must be checked against the new bound.

Known limitations
~~~~~~~~~~~~~~~~~

- The stripe width is 256 bits, which misses the planned 512 ("Calypso-MCRS
  plan", section "Design"). Only 256 bits is laid out.
- Both channels reading 8-byte frames whose cells lie in one bank group,
  while writes of that group wait, fall short of the PCS at 3 ready cycles
  in 7. The directed run ``one_group_both_channels`` fails at 256 bits.
- The first envelope of the grant behind the head, waived by the words left
  in a burst filled by one envelope, is fetched only once the range ahead
  has been read, and with no sync words, part-filled cells and the other
  channel reading it can come a slot late and overrun its burst ("Design
  review", section "Release 1.3 review"). The margin floor covers up to 4
  link cycles lost to ingress and free-list traffic for a header in 10 cells.
- A grant that reaches the grant pins 10 to 8 cycles before the last word of
  the burst before begins 1 or 2 ready slots late, and a frame that waits at
  the input while its queue's limit is raised can be judged by the old limit
  ("Design review", section "Release 1.2 review").
- Global routing ends with 140 tracks of overflow, spread thinly, which
  detailed routing clears with no marker.
- The SRAMs are the platform's abstract macros with typical-only timing views.
  Every path that touches them, the power figure and the IR drop are
  estimates, and the macros' power is the specification's figure.
- ASAP7 has no LVS deck. Sign-off traced the GDS's metal and vias to the
  cells' pins and extracted no device. The DRC deck's rule classes that stock
  blocks break are not judged.
- Power comes from a bench run without cell delays, so glitch power is left
  out.
- The bus repeaters are placed by the flow's timing repair, not by a script
  at the planned spacing. The bus-plan check holds every bus's longest wire
  between repeaters to the limit that the plan derives from its delay per mm.
- Four drawn mutants survive the sign-off command's bench. Mutant 2 (the
  link manager's tail bypass) is caught by the project's link-entry check in
  ``make test``. Mutant 7 (the arbiter flags a group when no write waits)
  shows at the ports only when both channels read one group while its
  writes wait, where the mended RTL itself falls short (above). Mutant 8 is
  the change of mutant 7 of the earlier draws and is proved equal at its
  unit's ports. Mutant 9 (channel 1's walk may follow on with its 4 records
  full) changes nothing that a reachable state shows: an entry never
  returns while the records are full, which the fetch asserts.
- The trial patches of the metal-only ECO stage in ``tests/cases/`` were run
  on the candidate layout of commit 3706c2b before release 1.2, not on this
  layout. They stay outside the build and CI.

Release 1.2
-----------

Release 1.2 is commit 394273f, a base-layer release built from the RTL in
full. It prepares the block for a fix in metal alone (spare cells, a metal
revision register, a metal-only ECO stage), mends seven faults of the RTL that
broke the interface with legal input and a read of an unwritten link entry,
and makes the flow's list of cells not to be used hold in every session. Its
layout is that of commit f73e211 (final DEF sha256 3da8e4e1...), which no
later commit changed. In a clone of the commit, ``make signoff
SIGNOFF_ARGS=--release`` printed SIGNOFF PASS and every own check passed,
and ``make handoff`` and ``make handoff-diff`` against 1.1 followed (run
record "Release 1.2 run").

What changed
~~~~~~~~~~~~

- Register map. ``METAL_REV`` (0x00A, read-only) gives the metal revision in
  bits [3:0]. It reads 0 in this release. Each bit comes from a tie-low cell
  with a tie-high cell beside it, so a fix in metal can set its own number.
  ``ID`` is unchanged.
- Spare cells. 612 spare cells in 15 clusters stand in the layout, held in
  place, with their inputs tied low and their outputs open: a fix cluster at
  each grant executor and at the envelope scheduler, and 12 smaller clusters
  spread over the south band, the north band and the macro row gap. The 48
  spare flops are scan flops in the chains ("Calypso-MCRS plan", section
  "Spare cells").
- Metal-only ECO. ``make eco-metal ECO_PATCH=FILE`` applies a patch of spare
  cells, connections and revision bits to the final database, routes only
  the touched nets again and checks that no cell was added, moved or
  resized. ``signoff/calypso_eco.toml`` signs such a change off with the
  frozen check. The trial patches in ``tests/cases/`` (``eco_trial.patch``,
  ``eco_moved_cell.patch`` and ``eco_trial_rtl.diff``) were run on the layout
  of commit 3706c2b, the candidate before the mends below (run record
  "Metal-only ECO trial"). They stay outside the build and CI, and were not
  run on the release layout.
- RTL mends, each with a run of ``make test`` that fails on the RTL of
  commit 6e238b4 (run record "Mends of the base layers for release 1.2"):
  a grant's first reservation waits for its laser, so a grant that expires
  holds no bytes; the margin waiver of the grant behind a short burst holds
  only where the words left cover its fetch; a back-to-back burst starts in
  the first slot after the last word; the cell fetch follows a rule on bank
  groups in place of a window of 2 stripes and walks its link entries in 3
  cycles a cell; a reservation waits for the other channel only when that
  channel holds its first cell; a raise of ``QUEUE_LIMIT`` is judged by the
  cells that the queues hold; a channel's scan reads no link entry past its
  range.
- Specification. "Calypso-MCRS interface" states the mended rules and the
  rules that a reader had to guess: the least fetch lead, the exact begin and
  laser cycles of a burst, the paths of the margin waiver, the fetch rate,
  the limit demand, the counting delays of ``QUEUE_CELLS`` and
  ``QUEUE_BYTES``, and others.
- Flow. The list of cells not to be used (``*xp*``, ``*x1p*`` and
  ``DFFHQx4``) now holds in the floorplan and detailed-placement sessions
  too, and the timing ECO buffers hold ends with RVT ``BUFx2``. The release
  1.1 netlist held 21,077 cells of those masters; this one holds none
  (``make check-dont-use``, run record "Cells not to be used, in every
  session that resizes").
- Bench and checks. 11 directed runs joined ``make test``, which now builds
  the bench without C++ optimization. The ``grants`` and ``envelopes`` runs
  check the margin of a grant that reaches its leads two grants behind the
  head and of a first envelope in a cell that the other channel's range does
  not hold, which catch two mutants of the mended RTL. ``check-floorplan`` judges the
  starting utilization with the netlist of RTL freeze. ``make gate-level``
  runs the bench on the routed netlist from random start states.

What the chip must change
~~~~~~~~~~~~~~~~~~~~~~~~~

Nothing at the pins. The integration notes, section "Release 1.2", list
what software, scan and clock see, and the comparison of the views with
those of release 1.1: no pin added, removed or moved, the same outline and
obstructions, and new timing models, so the chip must be timed again.

Known limitations
~~~~~~~~~~~~~~~~~

- The stripe width is 256 bits, which misses the planned 512 ("Calypso-MCRS
  plan", section "Design"). Only 256 bits is laid out.
- Frames of 8 to 10 bytes in a run, with the PCS ready in 3 of 7 cycles,
  outrun the link walk, so envelopes over them get idles and can run past
  their burst; at 128 bits also frames of 17 and 18 bytes whose cells lie in
  one bank group ("Calypso-MCRS interface", section "Envelopes"). The
  ``small_cells_fast`` run of ``make test`` fails on it at every width.
- A grant that reaches the grant pins 10 to 8 cycles before the last word of
  the burst before begins 1 or 2 ready slots late, and a frame that waits at
  the input while its queue's limit is raised can be judged by the old limit
  ("Design review", section "Release 1.2 review").
- Global routing ends with 163 tracks of overflow, spread thinly, which
  detailed routing clears with no marker.
- The spares' distance rule is derived, not measured on a routed fix, and no
  fix has used the spares in the release layout.
- The SRAMs are the platform's abstract macros with typical-only timing views.
  Every path that touches them, the power figure and the IR drop are
  estimates, and the macros' power is the specification's figure.
- ASAP7 has no LVS deck. Sign-off traced the GDS's metal and vias to the
  cells' pins and extracted no device. The DRC deck's rule classes that stock
  blocks break are not judged.
- Power comes from a bench run without cell delays, so glitch power is left
  out.
- The bus repeaters are placed by the flow's timing repair, not by a script
  at the planned spacing. The bus-plan check holds every bus's longest wire
  between repeaters to the limit that the plan derives from its delay per mm.
- Mutant 2 survives the sign-off command's bench. The project's link-entry
  check catches it in ``make test``. Survivors 7 and 31 are proved equal at
  their units' ports (31 is the change of mutant 30 in the draw of 1.1). The searches that show mutants 1 and 102 changing what
  ingress shows at its ports no longer end within 15 minutes
  (``make mutant-proofs-ingress``, outside sign-off and CI).

Release 1.1
-----------

Release 1.1 is commit e9e25cf. It is a functional ECO of release 1.0: it
mends the first-envelope faults that the ``random`` run found after 1.0, and
the layout is built again from the mended RTL with the floorplan and clock
tree changes made since. The run record "Release 1.1: first-envelope ECO"
gives the fault, the change and the figures of both releases side by side.
In a clean clone of the commit, ``make signoff SIGNOFF_ARGS=--release``
printed SIGNOFF PASS and every own check passed, and ``make handoff`` and
``make handoff-diff`` against 1.0 followed ("Release 1.1 run").

What changed
~~~~~~~~~~~~

- RTL. A head grant that is loaded already inside its fetch lead now gets
  its own burst's room for its first envelope (commit 2d15df9), and a first
  envelope reserved late takes the margin (commit b32f101). Both changes are
  in ``rtl/grant_exec.sv``. "Calypso-MCRS interface", section "Envelopes",
  states the rule for a late first envelope and exempts an envelope cut at
  65528 bytes from the end-of-burst bound.
- Floorplan. The two macro rows stand 8.64 um apart instead of 2.16 um, and
  the gap outside the pin channels is kept free of cells, so that M2 and M4
  carry wires across the macro band. The south band gives up the height.
  This cut the overflow at global route from 158 tracks to between 42 and
  97, as the netlist and the pins changed ("Global-route overflow").
- Clock tree. Tree cells stand at most 60 um apart, so that no trunk wire is
  long enough to pass the 60 ps clock-path slew limit.
- Pins. The west pins of the grants, the local time, the register port and
  ``rst_n`` keep the places that 1.0 gave them, although the lower macro row
  moved down, because the west neighbor abuts them. No pin of the block
  moved.
- Bench. The ``envelopes`` run now sends an envelope cut at 65528 bytes from
  a queue that holds the whole buffer, and runs traffic with ``ENV_MARGIN`` 0
  and 8, under the floor F, where an envelope cut at the margin must leave at
  least M words of the burst, counting the burst's idles before its header.
  The ``workload`` run opens with a stream of 72-byte frames, which catches
  mutant 102. The ``random`` runs with seeds 7 and 52 joined the bench, which
  fails when it can't read a case file. ``make test`` binds a check into the
  link manager that no link macro read is issued for an entry not written
  since its cell was handed out, which catches mutant 2.
- Hand-off. ``make handoff-diff`` compares two hand-offs.

What the chip must change
~~~~~~~~~~~~~~~~~~~~~~~~~

Nothing at the pins. ``make handoff-diff`` of the 1.1 views against those of
1.0 finds no pin added, removed or moved and the same outline, obstructions
and supply straps, so the chip keeps its floorplan, its abutment with both
neighbors and its routing to the block. The timing models, the netlist, the
SPEF files and the GDS are new, so the chip must be timed again with them.
The constraints differ only in the register named as the reference of the
port budgets, and every budget is the same. The integration notes, section
"Release 1.1", give the comparison's figures.

Known limitations
~~~~~~~~~~~~~~~~~

- Global routing ends with 42 tracks of overflow, spread thinly, which
  detailed routing clears with no marker (run record "Global-route
  overflow").
- The SRAMs are the platform's abstract macros with typical-only timing views.
  Every path that touches them, the power figure and the IR drop are
  estimates, and the macros' power is the specification's figure.
- Sign-off's equivalence of the RTL with the netlist rests on 20,000 random
  cycles for 305 of 62,885 compare points, the envelope header registers of
  both formatters. The project's own check proves the final netlist equal to
  the RTL with ``scan_en`` at 0.
- ASAP7 has no LVS deck. Sign-off traced the GDS's metal and vias to the
  cells' pins and extracted no device. The DRC deck ran on 126 of the die's
  629 windows, and the 14 rule classes that stock blocks break are not
  judged.
- Power comes from a bench run without cell delays, so glitch power is left
  out.
- The bus repeaters are placed by the flow's timing repair, not by a script
  at the planned spacing. The bus-plan check holds every bus's longest wire
  between repeaters to the limit that the plan derives from its delay per mm.
- Mutant 2 survives the sign-off command's bench. The project's link-entry
  check catches it in ``make test``, but the command's runs may not reach
  inside the design. Mutants 7 and 30 are proved equal at their units' ports.

Release 1.0
-----------

Release 1.0 is commit 962cbaa, the first hand-off of the block to chip
integration. Its sign-off run from a clean checkout printed SIGNOFF PASS with
the release bars ("Release 1.0 run").

Known faults
~~~~~~~~~~~~

After the release, the ``random`` run found a fault in the grant executor with
seeds 7, 28 and 53, which the release's bench does not run. When a head grant
is loaded already within its fetch lead, behind a burst whose queue ran dry,
its first envelope is sized with the room of the burst before it. The
envelope then stops short of the burst's end with idles after it, or does not
fit and overruns the burst. Seed 52 at 128 bits showed a second case, a first
envelope reserved a few cycles before its burst without the margin, whose
fetch outlasted the sync words and overran the burst by one word. Release 1.1
mends both (run records "First envelope sized from the previous burst" and
"Release 1.1: first-envelope ECO").

Known limitations
~~~~~~~~~~~~~~~~~

- Global routing ends with 158 tracks over the capacity that it keeps in
  reserve, mostly on M6 over the macro rows of the two middle groups.
  Detailed routing clears it with no marker and sign-off passes.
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
  asks for a macro read also when the tail registers serve a scan) was never
  seen at the block's ports in the release's runs, and mutant 102 (ingress
  moves its group pointer in every cycle) lets ``ing_ready`` fall under a
  stream of 72-byte frames at 128 and 256 bits, which the release's bench
  does not send. Mutants 7 and 30 are proved equal at their units' ports
  ("Proofs of the surviving mutants").

RTL freeze and later changes
----------------------------

The RTL was frozen at commit 808ac20. Synthesis gave 75,315 cells, 19,817 of
them registers, with 11,518.7 um2 of standard cells (LEF sizes) and
24,227.3 um2 of macros. The outline was derived at 62% and 2.2:1 from the
netlist of 42832bb, one change earlier, and is fixed in ``flow/outline.mk``:
a die of 363.528 x 165.240 um (60,069 um2) and a core of 359.208 x 160.920 um.
From then on an RTL change needs a reason from a report, a review or a
failing test. These followed.

- Commit bf3f240, before release 1.0. The ``envelopes`` run failed at 128
  bits, because a later envelope's header waited for a whole cell, four
  stripes and a second read round trip, and found one word less than it
  needed. The header now waits for two stripes of quanta, and the envelope
  margin in force has a floor derived from the fetch at each width.
- Commit 2d15df9, after release 1.0. A head grant loaded already inside its
  fetch lead had its first envelope sized with the room of the burst before
  it (``random`` seeds 7, 28 and 53). The executor now loads the head's room
  with the grant.
- Commit b32f101, after release 1.0. A first envelope reserved late, a few
  cycles before its burst, went without the margin and overran the burst by
  one word (``random`` seed 52 at 128 bits). Such an envelope now takes the
  margin unless its reservation is accepted before the burst and within 5
  cycles of the fetch lead.
- Commit 2253c79, before release 1.2. The ``METAL_REV`` register, so that a
  fix in metal alone can be told from the layout it was made from.
- Commit f73e211, release 1.2. Seven faults that broke the interface with
  legal input, and a scan's read of an unwritten link entry, each shown by a
  failing run of ``make test`` (section "Release 1.2", "What changed").
- Commit 34c9e85, release 1.3. Five faults of release 1.2 that broke the
  interface with legal input, and the one-group limit that it listed, each
  shown by a failing run of ``make test`` (section "Release 1.3", "What
  changed").
- Commit 36c3bbd, release 1.4. The two faults of release 1.3 that its
  interface listed as exceptions, and the choice between the channels'
  releases that the design review of the 1.4 candidate found, each shown by
  a failing run of ``make test`` (section "Release 1.4", "What changed").
- Commit 64afbfe, release 1.5. The fault of release 1.4 that its interface
  listed as its exception, and the same fault with the link entries in two
  macros, each shown by a failing run of ``make test`` (section "Release
  1.5", "What changed").

=========  ==================================  ========  =========
commit     RTL                                 cells     registers
=========  ==================================  ========  =========
808ac20    frozen                              75,315    19,817
bf3f240    header waits for two stripes        74,877    19,817
2d15df9    head room loaded with the grant     74,682    19,817
b32f101    late first envelope takes margin    76,293    19,825
2253c79    ``METAL_REV`` register              75,677    19,825
f73e211    release 1.2 mends                   81,777    20,642
34c9e85    release 1.3 mends                   83,334    20,740
36c3bbd    release 1.4 mends                   87,120    21,409
64afbfe    chains of freed cells               86,815    21,504
=========  ==================================  ========  =========

The cell counts are the synthesis script's own, with macros. The sign-off
command counts without macros, for example 76,253 for b32f101.

Sign-off runs
-------------

=============================  ========  ==============  =====================================
run record                     commit    verdict         what it settled
=============================  ========  ==============  =====================================
First full sign-off run        fa148d8   FAIL            first run of every check
Second full sign-off run       c610010   FAIL            bench, mutants and IR drop open
Third full sign-off run        54a9902   FAIL            every check passed, three stale
                                                         pending rows
Fourth full sign-off run       2159ef5   PASS            per-interface budgets, ECO stage
Release 1.0 run                962cbaa   PASS, release   release 1.0
Fifth full sign-off run        d581864   PASS            macro rows 8.64 um apart, tree cells
                                                         60 um apart
Sixth full sign-off run        2d15df9   PASS            first first-envelope fix
Seventh full sign-off run      e323e03   PASS            second first-envelope fix
Release 1.1 run                e9e25cf   PASS, release   release 1.1
Release 1.2 candidate run      f73e211   no verdict      the mended RTL laid out, own
                                                         checks, record not ended
Release 1.2 run                394273f   PASS, release   release 1.2
Release 1.3 run                456caf2   PASS, release   release 1.3 (7967ba7)
Release 1.4 candidate run      d13bb9c   FAIL            the 1.4 mends laid out, mutants and
                                                         clock slew left open
Release 1.4 run                fa58c8c   PASS, release   release 1.4 (8db0b25)
Release 1.5 run                42c4838   PASS, release   release 1.5 (42c4838)
=============================  ========  ==============  =====================================
