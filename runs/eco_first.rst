First timing ECO
================

On the layout of 54a9902, sign-off read +1.1 ps of hold at the fast corner
where the flow's own extracted timing read +8.3 ps, on the same path
(``ing_data[49]`` into ``ingress_unit.in_data[49]``) with the same clock
arrivals. Each session took the routed database and changed one thing:

==================================================================  =============
session                                                             FF hold (ps)
==================================================================  =============
flow's way: both corners, flow constraints, flow's own extraction   8.32
the same with sign-off's SPEF read for each corner                  3.64
both corners, functional constraints, sign-off's SPEF               3.66
FF alone, functional constraints, sign-off's SPEF                   1.64
FF alone, flow constraints, sign-off's SPEF                         1.64
FF alone, functional constraints, flow's own extraction             6.52
==================================================================  =============

Extraction accounts for 4.7 to 4.9 ps. On the port net the flow's own
extraction gave 8.27 fF against sign-off's 5.76 fF, a wire delay of 9.45 ps
against 7.13 ps, and 40.3 ps of slew at the input buffer against 30.2 ps. The
register that the port budgets count from accounts for 2.0 ps: with both
corners loaded the timer picks one that arrives 2.0 ps later at FF than the one
it picks with FF alone. About 0.6 ps is left between the two timers. The mode,
the case analysis of ``scan_en`` and the SRAM derates make no difference.
Sign-off's three SPEF files are the same file, since ASAP7 has one set of
rules.

OpenROAD's extraction with the platform's via resistances and rule set 0
gives a SPEF equal to sign-off's apart from its header, so the ECO stage
(``make eco``, commit 296771c) extracts that way and repairs hold with 10 ps
in hand, which leaves room for the 2.6 ps that the two other causes take.

Figures of the head's layout, commit 2159ef5, each sign-off mode at each
corner in a session of its own on the extracted parasitics
(``build/flow/eco_timing.txt``):

==============  =============  =============  =============  =============
mode, corner    setup before   setup after    hold before    hold after
==============  =============  =============  =============  =============
func SS         +21.2 ps       +21.2 ps       +25.8 ps       +41.2 ps
func FF         +146.0 ps      +146.0 ps      +4.5 ps        +17.0 ps
shift SS        +3,103.2 ps    +3,103.2 ps    +25.8 ps       +41.2 ps
shift FF        +3,287.6 ps    +3,287.6 ps    +4.5 ps        +17.0 ps
==============  =============  =============  =============  =============

The ECO added 305 cells and resized, moved or removed 58, and routed 704 nets
again. The router's check on the ECO database reads 0 markers, 0 wiring
faults, 0 antenna violations and 0 unrouted nets, with no placement failure and
both supplies connected. The shift mode is reported but not repaired, because
the timer passes no clock edge through a clock gate whose test enable is held
at 1; its hold paths are the functional ones here.
