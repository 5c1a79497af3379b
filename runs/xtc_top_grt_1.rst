xtc_top global route of the clock-tree database of 86159e2
=========================================================

Global routing of ``xtc_top_cts_2`` ran twice on 8 threads.

The first run used the platform's layer settings, which derate every layer
by 25%. After ten rounds of congestion repair 10,155 gcells were still
short, almost all horizontal, over the tile columns and in the row channels,
while the design used 15% of the routing resources. Over the tiles only M6
(horizontal) and M7 (vertical) are free, and the derating cut M6 to 71% of
its tracks.

``flow/xtc_top/grt_layers.tcl`` now sets M6 and M7 to their full capacity
and M2 to M5 to 85%, ahead of global routing (the platform's own settings
are read at floorplan and kept in the database). A trial of five rounds on
the same database left 2,564 gcells short, against 10,217.

====================  =========================  =========================
Rounds                First run (gcells short)   Second run (gcells short)
====================  =========================  =========================
5                     10,217                     5,791
10                    10,155                     762
15                                               184
20                                               31
25                                               37
30 (final)                                       19 (15 on M6)
====================  =========================  =========================

The second run ended after its 30 rounds with GRT-0116 and 19 overflows
(15 on M6, 2 on M7, 1 each on M2 and M4), using 17.9% of the resources and
2,260,582 um of wire:

::

   [ERROR GRT-0116] Global routing finished with congestion.

The last shortfalls lie in the row channels under tile rows 1 and 3 near
the two middle columns (y = 162 and 478 um, x = 235 to 307 um), where the
tiles' clock branches and the row registers' buses meet. No detailed
route was started; the database also carries tile views older than the rebuilt tile
(the tile's obstructions lie 36 nm lower now), so the next pass builds the
top again from the current views.
