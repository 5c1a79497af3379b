xtc_top placement with the placed tile's views
==============================================

The top was synthesized with the tile as a macro, floorplanned with the 4 x 4
array, the SRAM columns in the west strip and the pins on their edges, and
placed. The tile's abstract and Liberty views came from the tile's placed
database, one corner a session, from the tile's SDC without
``set_driving_cell``.

Figures
-------

======================  =============================================
Item                    Value
======================  =============================================
Die                     420.8 x 645.8 um, north-south 1.53 times east-west
Synthesized cells       35,543 with the 22 macros, 33,771 logic cells
Setup at SS, placed     WNS +23.1 ps, TNS 0
Hold before the tree    -16.3 ps (not repaired at this stage)
======================  =============================================

Earlier pin plans left the reset paths short:

======================================================  ==========  =======
Path                                                    Depth       Slack
======================================================  ==========  =======
``core_rst_n`` to ``u_compensated_skid/m_valid``        7           -42.6 ps
``core_rst_n`` to ``u_issue/s_st_tready``               8           -71.9 ps
======================================================  ==========  =======

``core_rst_n`` enters the port registers' logic unregistered. The final pin
plan puts ``core_clk`` and ``core_rst_n`` in the middle of the south edge and
the output handshakes next to the reset entry, and both paths then pass.

The run used the RTL of the working tree at the time, which held
uncommitted edits of the top's units that were committed shortly after.

Views from the tile's clock-tree database
-----------------------------------------

Views from the placed tile report a clock latency of about 2.5 ns, because
the tile's clock nets have no buffers yet. The tree builder of the top then
inserted about 2 ns of delay buffers. With views from the tile's clock-tree
database (run ``xtc_top_place_2``) the placed setup slack reads -94.6 ps, TNS
-678.1 ps, all on scan ports of the row-3 tiles: ``scan_in`` to the tile is 4
cells deep and the tile's ``scan_out`` to the port 5 to 6, and the tiles'
own clock latency of 247 to 500 ps counts against these paths while the top's
clock is still ideal. Balancing the top's tree to the tiles' registers is the
next work, and these paths must be judged after it.
