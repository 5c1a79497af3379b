xtc_top ECO, fourteenth run: the marker ECO on the closing ECO's routed top
===========================================================================

``make -o .../eco/results/6_final.gds -o .../eco2/results/6_final.gds
-o .../eco3/results/6_final.gds top-eco4 NUM_CORES=12`` with the files of
909bb0d, on ``xtc_top_eco_13``'s routed top (936 router markers). The stage
makes no repair (``ECO_REPAIR=0``). It takes the wires off every net that
``xtc_top_eco_13``'s marker report names, the kept net of each pair as well
as the routed one, lifts and widens their guides as the closing ECO does,
and routes them among the other wires. It ran from 03:53 to 04:49.

.. code-block:: text

   eco.tcl: no repair (ECO_REPAIR = 0)
   eco.tcl: ECO_REROUTE changed: unrouted 205 nets (205 taken, 205 at markers)
   eco.tcl: 205 nets without wires have guides
   eco_guides.tcl: 71 guide runs of 36 nets lifted off the tiles to M6 and M7, widened by 4 gcells
   eco_guides.tcl: 822 other guide runs of the routed nets widened by 4 gcells

Route
-----

The first attempt ran to its end with no DRT-1231 stop. Each of the first
two passes took 20 minutes, and then the count fell within seconds:

.. code-block:: text

   Number of violations: 4618, 566, 347, 38, 2, 2, ... 2
   [INFO DRT-0198] Complete detail routing.
   eco_open.tcl: no signal net open in .../eco4/results/6_1_fill.odb

The two markers left are one M4 wire end of ``net25348``, 7 nm outside
``g_tile[5]``'s west edge, where the abstract blocks M4 over the tile:

.. code-block:: text

   violation type: Metal Spacing
     srcs: inst:g_tile\[5\].u_tile net:net25348
     bbox = (233.7050, 461.6160) - (233.7120, 461.6400) on Layer M4
   violation type: Lef58SpacingEndOfLine
     (the same place)

That is the kind of marker that ``xtc_top_eco_9`` left 15 of
(``signoff/pending``, ``routing:rules`` on M4).

So a route among kept wires converges when the kept nets that the new ones
meet are routed again with them: ``xtc_top_eco_13``'s later passes had
stood at 936 because they leave the kept net of such a pair alone.

The flow's final report (one session with both corners, its own
extraction):

=========================  =============  ==============  ==========
flow's final report        xtc_top_eco_9  xtc_top_eco_13  this run
=========================  =============  ==============  ==========
setup, worst (ps)              -72.4          -33.7          -30.5
setup, total (ps)             -805.8         -160.4         -134.8
hold, worst (ps)               -12.3           -1.0           -0.9
slew pins over the limit           9              0              6
router markers                    15            936              2
=========================  =============  ==============  ==========

``make top-final`` now builds this stage, and sign-off reads it
(``xtc_top_signoff_6``).
