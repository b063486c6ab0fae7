Cells not to be used, in every session that resizes
====================================================

The Makefile gives the flow ``*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*`` as the cells
not to be used, but ``set_dont_use`` holds only in the session that sets it.
The stock scripts set it for global placement, placement repair, the clock tree
and global routing. The floorplan stage's own setup repair and the setup repair
that ``flow/post_place.tcl`` runs in the detailed-placement session did not, and
the timing ECO inserted ``HB1xp67`` at the hold ends that repair left. Counted
in each stage's database of commit 6e238b4 (standard cells, fill and tap cells
left out):

===========================  ===========================
stage                        cells of barred masters
===========================  ===========================
floorplan                    882
global placement, resized    431
detailed placement           23,059 (976 of them HB1xp67)
clock tree                   21,632
global route, final          21,083
===========================  ===========================

Most of them were RVT ``INVxp33`` (9,505), ``OAI22xp33`` (3,733), ``INVxp67``
and ``NOR2xp33``, chosen by setup repair in the detailed-placement session.

Fix (commit 9aa6970): a ``PRE_FLOORPLAN_TCL`` hook and ``flow/post_place.tcl``
set the list before their repair, and the ECO's end buffers are RVT ``BUFx2``.
``make check-dont-use`` (commit c013763) counts the barred masters in
``6_final.v``.

Both layouts below are of the RTL of 6e238b4, built with ``make final
THREADS=8`` and ``THREADS=6``. Slack is the flow's own final report.

=======================  =================  =================
                         list in 4 sessions  list in every one
=======================  =================  =================
setup SS / FF (ps)       +24.7 / +157.1     +13.3 / +143.7
hold SS / FF (ps)        +38.8 / +17.9      +37.6 / +17.9
cells and macros (um2)   38,743             39,147
global-route overflow    132                105
router markers           0                  0
``check-dont-use``       FAIL, 21,083 of    PASS, 0 of 94,969
                         94,984 cells
=======================  =================  =================

The first layout is byte for byte the one of the release 1.2 candidate (final
DEF sha256 0488a5b3). The check's seen-to-fail case swaps one ``INVx1`` for
``INVxp67`` in a copy of the netlist, and the check then reports "FAIL
dont-use: 1 of 94969 cells".
