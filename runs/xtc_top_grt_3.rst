xtc_top global route trials on the clock-tree database of xtc_top_cts_6
========================================================================

Three trials of ``do-5_1_grt`` from the same ``4_cts.odb`` (flow of
131a13a, RTL of 305086b), each in its own results folder, on 6 to 8
threads.

Trial 1: signals on M8
----------------------

With M8 added to the signal layers (at 30% of its capacity between the
1.6 um power straps, and the extraction rules' resistance), the route had
no overflow after its first pass:

.. code-block:: text

   M6             3823140        968408           25.33%             0 /  0 /  0
   M8             3700051        396826           10.72%             0 /  0 /  0
   Total         24294969       2677417           11.02%             0 /  0 /  0
   Took 78 seconds: global_route ...

The requirements give the top M1 to M7 and keep M8 and M9 for power
(Floorplan, layers), and the specification's limit sets the top's
routing layer to M7, so the trial was stopped during its repair and the
setting withdrawn. Its repair had reached -105.1 ps on the state skid's
read selects.

Cause of the shortfall
----------------------

The router's resource table gives M6 3,823,140 tracks against 6,499,691
on M7, though both have a 64 nm pitch and M6's straps (0.288 um every
2.7 um) block about 17% of it. Over the tiles, where M2 to M5 are blocked
by the macro, the router counts M6 at about half its tracks, as it does
in every gcell that only a fat via can reach: the congestion reports give
those gcells a horizontal capacity of 4, where the strap geometry leaves
7 or 8. Wires that cross a tile on M6 run straight and need no via there,
so the detailed router has the tracks that the global router does not
count.

Trial 2: 10% off M2 to M5
--------------------------

The 67 overflow units on M4 in ``xtc_top_grt_2`` were one track over a
capacity of 21 to 30 in each gcell. With 10% in place of 15% off the lower
layers, the gcells short after 5, 10, 15 and 20 rounds were 8,115, 253, 23
and 58, the same course as the earlier run. It was stopped at round 21.

Trial 3: keep the route after 15 rounds
---------------------------------------

``-allow_congestion`` after 15 rounds ended with 50 overflow units in 23
gcells, each one wire over (32 on M6 over the tiles, 17 on M4, 1 on M7):

.. code-block:: text

   M4             2395743        416043           17.37%             1 /  0 / 17
   M6             3823140        928001           24.27%             1 /  0 / 32
   Total         20939928       3483016           16.63%             3 /  0 / 50
   Took 1633 seconds: global_route ... -allow_congestion

The flow's repair that follows reroutes every changed net with the
congestion rounds: its slew repair took four minutes for each 1,000 nets,
with 19,000 to go and 698 buffers added, and was stopped. Run again with
the repair skipped (``SKIP_INCREMENTAL_REPAIR``), the same route (the same
50 units) then stopped in the flow's power recovery, whose incremental
route does not take ``-allow_congestion``:

.. code-block:: text

   global_route -end_incremental -congestion_report_file .../congestion_post_recover_power.rpt
   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

Decision
--------

The committed flow keeps M2 to M7 and takes 10% off M2 to M5. Its global
route is a step of its own (``flow/xtc_top/grt.tcl``, run by ``make
top-grt``): one route of ten rounds, kept with what overflow is left, its
guides and database written for the detailed route, which must then end
without a violation. Ten rounds rather than 15, since rounds 11 to 15 took
18 of the 31 minutes and took the shortfall from 253 gcells to 23; whether
the detailed router takes up the 253 is judged by its violation count. The slew and timing repair against routed
parasitics is left to an ECO on the routed database, which this pass does
not yet run.
