xtc_top ECO, fifteenth run: slew and marker ECO on the marker ECO's routed top
==============================================================================

``make -o ... top-eco5 NUM_CORES=8`` with the files of 386b0ba, on
``xtc_top_eco_14``'s routed top, from 05:47 to 07:08, beside flat timing and
a CI run. The stage repairs slew and capacitance only
(``ECO_REPAIR=design``) on the extracted wires, and puts a routing
blockage outside ``g_tile[5]``'s west edge at the marker ECO's one marker
place (``ECO_MARKER_BLOCKAGES``), for ``xtc_top_signoff_6``'s 6 slew pins at
SS and its M4 wire end of ``net25348``.

.. code-block:: text

   [INFO RSZ-0034] Found 2 slew violations.
   [INFO RSZ-0038] Inserted 2 buffers in 2 nets.
   eco.tcl: slew and capacitance repaired only (ECO_REPAIR = design)
   eco.tcl: 2 routing blockages at markers beside the tiles
   eco.tcl: ECO_REROUTE changed: unrouted 1 nets (5 taken, 1 at markers)
   eco_guides.tcl: 7 guide runs of 2 nets lifted off the tiles to M6 and M7, widened by 4 gcells

Route
-----

One attempt, no DRT-1231 stop. The first pass took 28 minutes for five
nets, since it still visits the whole die:

.. code-block:: text

   Number of violations: 168, 12, 5, 4, 4, 4, 4, 4, 4, 4, 6, 6, 6, 6, 6
   eco_open.tcl: no signal net open in .../eco5/results/6_1_fill.odb

Of the 6 markers, 4 lie against the routing blockage itself, which
``eco_route.tcl`` takes out after the route. The other 2 are the same kind
as before at the same edge, on another net: an M4 wire end of
``net25486`` (``issue_record[224]`` from ``wire25488`` to ``g_tile[5]``
and ``g_tile[7]``), 7 nm outside ``g_tile[5]``'s west edge at y = 461.95
um, 0.3 um above the old place (Metal Spacing and Lef58SpacingEndOfLine).
A session on the database found ``net25348`` unchanged in its pins; its
marker is gone. ``net25486`` and ``net25488`` (``issue_record[225]``) kept
their wires into the ECO, but the blockage, 0.1 um outwards and 0.2 um
above and below the marker, overlapped them beside their tile pins; the
router's shorts against it are the 4 obstruction markers, and it routed
``net25486`` again to a wire end just outside the edge. So a blockage at
the marker moves the wire end to the next pin, since the wire ends at the
tiles' M4 pins, where the abstract's blockage over the tile stands beside
each pin. A blockage that covers only the marker's own track, or a
change in the tile's abstract or the pins' access, is left for a later
run.

The flow's final report on this database (one session with both corners,
its own extraction):

=========================  ==============  ==========
flow's final report        xtc_top_eco_14  this run
=========================  ==============  ==========
setup, worst (ps)              -30.5          -30.5
setup, total (ps)             -134.8         -134.8
hold, worst (ps)                -0.9           -0.9
slew pins over the limit           6              0
=========================  ==============  ==========

``signoff run signoff/xtc_top.toml --only electrical,slack -D
top_final=build/xtc_top/eco5/results --out build/signoff/xtc_top_eco5 -j
10`` then judged it, from 07:09 to 07:13:

.. code-block:: text

   FAIL  electrical   13 of 14 items passed, 230 s
           fail pending/slew/*: nothing fails under the pending row xtc_top:electrical:slew/*: remove the row
   OPEN  slack        33 of 36 items passed, 232 s
           fail setup/func/SS: -0.024954 ns (at least 0), core_rst_n to u_state_skid/port_blocked$_DFF_P_/D; 4 of 35135 endpoints miss, by 0.05543 ns in all
           fail hold/func/FF: -0.003817 ns (at least 0), scan_in[32] to u_status/frames[23]$_SDFF_PN0_/SI; 1 of 35135 endpoints miss, by 0.003817 ns in all
           fail hold/shift/FF: -0.003817 ns (at least 0), scan_in[32] to u_status/frames[23]$_SDFF_PN0_/SI; 1 of 35135 endpoints miss, by 0.003817 ns in all

So no slew pin is left at any corner, and setup and hold stand as on
``xtc_top_eco_14``. The electrical check fails only because the pending
row of the slew pins, written for the final database, names a miss that
this one does not have. The stage is not part of ``top-final``: its M4
marker moved rather than went, and no whole sign-off run has judged it.
