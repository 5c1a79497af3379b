xtc_top ECO, thirteenth run: the closing ECO with its guides lifted off the tiles
=================================================================================

``make -o .../eco/results/6_final.gds -o .../eco2/results/6_final.gds
top-eco3 NUM_CORES=12`` with the files of 6485ae4: the closing ECO of
``xtc_top_eco_12`` on ``xtc_top_eco_9``'s routed top, with the routed nets'
guides lifted off the tiles' blocked layers and widened
(``ECO_LIFT_SPREAD=4``, ``flow/xtc_top/eco_guides.tcl``) and four route
attempts allowed. The repair was ``xtc_top_eco_12``'s, line for line.

Diagnosis
---------

A session on ``xtc_top_eco_12``'s ECO database (``5_5_eco.odb``) read the
guides of the nets that the detailed route takes. ``result_record[3705]``
runs from ``tile_port_buffer_647969`` at (139.8, 411.3) um, west of
``g_tile[3]``, to ``u_collect/place22579`` at (230.9, 411.3) um, east of
it; the tile spans x = 147.3 to 223.7 um and y = 332.6 to 483.3 um. Its
guide:

.. code-block:: text

   guide M3 139650 399570 140220 411540
   guide M2 139650 399570 231420 400140
   guide M3 230850 399570 231420 411540

That is 76 um of M2 straight over the tile, which the tile's abstract
blocks from M1 to M5; over a tile only M6 and M7 are free. Of the 128 nets
without wires, 26 had a guide run on M1 to M5 that reached over a tile by
more than two gcells, and they were the nets with the most shorts
(``result_record[3705]`` 208, ``result_record[3843]`` 166, ``net47977``
146, ``u_collect/net22198`` 109, ...).

The incremental global route (``-end_incremental``) gave those guides. In
the same session, moving the new cells' drivers by one site and routing
the dirty nets again rerouted 23 nets with the same result at 0 and at 50
congestion rounds:

.. code-block:: text

   [INFO GRT-0009] rerouting 23 nets.
   M4             2054725           410            0.02%             1 /  0 / 133

The kept wires enter the global router as obstructions, and the rounds did
not move these runs off the tiles.

Fix
---

``eco_guides.tcl`` moves each such run to M6 (horizontal) or M7
(vertical), widens it by four gcells on each side, and puts a stack of via
guides from its old layer to the new one wherever the rest of the net's
guide touches it. It widens the other runs of the routed nets by as much,
and fails the stage if a run is left over a tile on M1 to M5. On the ECO
database:

.. code-block:: text

   eco.tcl: 128 nets without wires have guides
   eco_guides.tcl: 29 guide runs of 26 nets lifted off the tiles to M6 and M7, widened by 4 gcells
   eco_guides.tcl: 378 other guide runs of the routed nets widened by 4 gcells

Route
-----

Attempts 1 and 2 stopped on DRT-1231 at the same two scan-enable pins as
in ``xtc_top_eco_11`` and ``xtc_top_eco_12`` (7 and 15 minutes). The
third ran all 23 passes:

===============================  ==============  =============
after pass                       xtc_top_eco_12  this run
===============================  ==============  =============
first                               4,822           2,649
second                              1,694           1,065
fourth                              1,581             938
23rd                                1,573             936
===============================  ==============  =============

.. code-block:: text

   Viol/Layer          M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      7      0      8      0      1      0     14      0
   EOL                  1      0     14      0      4      0      0      0      0      0      2
   Metal Spacing        1      0     22      0      7      0      4      0      0      0      4
   Short              118      3     63      0     50      0     62      0    369      5     45
   eolKeepOut          39      0     51      0      6      0      6      0     18      0     12

``result_record[3705]``'s markers fell from 208 to 42. The 369 M6 shorts
now each lie between a net that the ECO routed and a kept one, along the
same track: ``result_record[3785]`` (without wires in the ECO database) against the kept ``result_record[3810]`` 40 times at
y = 482 um, ``net47975`` against ``net24379`` 38 times, and so on. From
the fifth pass on each pass took about a second and the count stood
still: the router's later passes did not take up the kept net of such a
pair. ``eco_open.tcl`` found no signal net open.

The flow's final report on this database (one session with both corners,
its own extraction):

=========================  =============  ==============  ==========
flow's final report        xtc_top_eco_9  xtc_top_eco_12  this run
=========================  =============  ==============  ==========
setup, worst (ps)              -72.4          -39.7          -33.7
setup, total (ps)             -805.8         -336.9         -160.4
hold, worst (ps)               -12.3           -0.5           -1.0
slew pins over the limit           9              1              0
router markers                    15          1,573            936
=========================  =============  ==============  ==========

Not judged by sign-off, since the markers stand.

Next
----

``make top-eco4`` routes again, with no repair, every net at this route's
markers, the kept one of each pair too, so that both are the router's own.
