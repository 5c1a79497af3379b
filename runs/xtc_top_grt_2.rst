xtc_top global route of the balanced clock-tree database
========================================================

``make top-grt`` on 8 threads, on the database of ``xtc_top_cts_5``
(flow of 5cbd48c, RTL of 305086b), with M6 and M7 at full capacity, M2 to
M5 at 85% and clock nets on M4 to M7.

Gcells short, from the congestion reports that the router writes every
five rounds (``reports/congestion-N.rpt``):

======  ==========================  ===========================
Rounds  ``xtc_top_grt_1`` (86159e2)  This run
======  ==========================  ===========================
5       5,791                       8,817
10      762                         322
15      184                         39
20      31                          58
25      37                          71
30      19 (final)                  11 (final)
======  ==========================  ===========================

Every shortfall is horizontal, and from round 20 on they lie over tile
row 3 between x = 220 and 300 um (y = 460 to 540 um), where most of the
nets named are the tiles' ``result_record`` and ``result_residual`` buses
on their way east to the row merges; 46 of the 58 gcells at round 20 hold
five wires on four tracks. Over the tiles M6 is the only horizontal layer,
and its straps every 5.4 um take part of it.

The rounds slowed from about 1 minute to 4 to 8 minutes each while other
runs shared the machine.

The route ended after its 30 rounds (1 h 57 min) with:

.. code-block:: text

   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

Not done: its repair against global-route parasitics,
detailed routing. The next build starts from the committed pins
(``xtc_top_place_3``), so this database is not carried on. For the next
pass: widen the M6 strap pitch over the tile array, or keep the row merges
of each row in its column channels so that one merged bus, not several,
crosses each tile of row 3.
