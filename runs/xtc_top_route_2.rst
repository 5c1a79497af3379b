xtc_top detailed route of the repaired global route
===================================================

``make top-route NUM_CORES=12`` at aed2f96 on the database of
``xtc_top_grt_5`` (130 overflow units kept, repaired on the global
route's parasitics), started at 23:56. The router's own counts
(``logs/5_2_route.tmp.log``):

=========  ==========
Iteration  Violations
=========  ==========
0          52,554
1          12,544
2          9,295
3          973
4          331
5          134
6          98
7          67
8          45
9          44
10         44
11         16
12         16
13         15
14         15
15         15
16         15
17         24
18         13
19         13
20         9
21         9
=========  ==========

The first iteration took 41 minutes and the second about 50, as in
``xtc_top_route_1``; from the fourth on, each took 5 to 12 minutes. The
report after iteration 5 lists 134 markers: 65 metal spacing, 35 LEF
(pin-access) rules, 26 shorts, 6 rechecks and 2 cut shorts, most of them
on M3 along x = 55.4 um, where the west strip meets tile column 0 and the
VSS rail runs beside the lane wires.

The route went further and faster than ``xtc_top_route_1`` (3,429 after
three iterations) despite twice as many violations after the first
iteration, so the kept overflow of the global route does not stop the
detailed router.

The run was stopped at 02:46, after iteration 21 with 9 violations, since
the session's time for landing had come; it wrote no database. From
iteration 11 the count moved only between 24 and 9, each iteration taking
a few minutes, so the last markers may need an ECO on the routed database
(destroying the nets at the markers and routing them again) rather than
more iterations. The next run of this stage starts again from the global
route.
