Bus plan measured on the routed layout
======================================

``make check-busplan`` compares the routed layout with both tables of the
plan's bus plan: every station's registers in their named rows and x window,
and for every bus its width, the share of its east-west and north-south wire
on the planned layers, and its longest routed wire from a driver or station to
its farthest load against the limit derived from the wire's delay per mm.

Before, on the layout of 54a9902, the check that then stood allowed the
pass-through stations 20 rows and still found four flops outside them. Against
the plan's tables the same layout has 25 rows out of tolerance: the three
pass-through stations had 32, 18 and 60 flops outside their 8 rows, and every
bus had only 57 to 89% of its wire on its planned layers (the pass-through 49%
of its east-west wire on M6).

The stations are now put on legal sites between the tap columns, found by
query, and stay fixed through legalization, and the bus nets carry layer
ranges that the router and the repair's buffers keep (commit 08e7d8e). The
layout of commit 2159ef5 passes every row. The worst row by margin is the
write bus, whose longest wire is 165.2 um against the 220 um limit.

Output of ``make check-busplan`` on that layout, in part::

    bus              width  nets  EW       NS       on plan      EW      NS    spacing     limit   longest  result
    write bus          512  5665  M4 M6    M5 M7        90%   99.4%   99.1%        129       220     165.2  PASS
    group read bus     256  4091  M4 M6    M5 M7        90%   98.7%   99.2%        129       220     163.5  PASS
    west side bus      256   434  M4 M6    M5 M7        90%   99.4%   99.6%        129       220     154.4  PASS
    east side bus      256   700  M4 M6    M5 M7        90%   99.2%   99.3%        129       220     163.7  PASS
    merge to staging   256   266  M4 M6    M5 M7        90%   99.3%   99.3%        129       220      82.3  PASS
    command buses       13   310  M4 M6    M5 M7        90%   98.8%   99.3%        129       220     139.7  PASS
    pass-through       160  1468  M6       M5 M7        90%   98.6%   99.3%        175       304     144.4  PASS

    station                    cells  planned rows      measured rows      planned x um           measured x um           planned centre    measured  result
    pass-through west            160  ROW_524-ROW_531   ROW_524-ROW_531    82.0-123.4             85.5-121.7              102.7 +- 10.8     103.7     PASS
    pass-through middle          160  ROW_524-ROW_531   ROW_524-ROW_531    161.0-202.5            164.1-200.7             181.8 +- 10.8     183.0     PASS
    pass-through east            160  ROW_524-ROW_531   ROW_524-ROW_531    240.1-281.5            243.5-280.7             260.8 +- 10.8     261.8     PASS
    write station                512  ROW_533-ROW_548   ROW_533-ROW_548    150.7-212.9            153.7-212.8             181.8 +- 10.8     183.0     PASS
    group 0 command               13  ROW_204-ROW_514   ROW_386-ROW_435    24.4-32.4, 65.9-73.9   67.0-71.8               -                 -         PASS
    group 0 capture              257  ROW_204-ROW_514   ROW_204-ROW_431    24.4-32.4, 65.9-73.9   25.6-71.8               -                 -         PASS
    group 0 holding              512  ROW_204-ROW_514   ROW_271-ROW_502    24.4-32.4, 65.9-73.9   25.6-71.8               -                 -         PASS
    arbiter command               52  ROW_184-ROW_191   ROW_184-ROW_191    172.3-191.3            176.6-190.0             181.8 +- 35.9     183.3     PASS
    channel 0 staging            256  ROW_164-ROW_179   ROW_164-ROW_179    150.5-185.0            153.7-183.4             167.8 +- 35.9     168.7     PASS
    channel 1 staging            256  ROW_164-ROW_179   ROW_164-ROW_179    178.5-213.0            182.1-211.8             195.8 +- 35.9     197.1     PASS

    bus plan: PASS, 19 stations and 7 buses within the plan's tolerances
