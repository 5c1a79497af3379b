xtc_top rebuilt from an empty build folder, through global route
================================================================

``make top-grt NUM_CORES=12`` from an empty build folder, with the files of
ba9cfcd (RTL of 678e562; flow and constraints as in ``xtc_top_grt_8``) and
the routed tile's views of ``xtc_tile_signoff_10``, started at 23:45 and
ended at 01:32, 1 h 47 min: synthesis to the placed database 15 minutes,
the clock tree 11, the global route 16 and the repair on its parasitics
61. Nothing else ran beside it but the tile's sign-off at three threads
and a CI run at three cores. The tile's views differ from those that
``xtc_top_grt_8`` read (the tile's own detailed route differs between its
builds, ``runs/xtc_tile_signoff_10.rst``), and the placement, the tree and
the repairs differ with them.

Placement
---------

``make top-report NUM_CORES=2`` on ``3_place.odb`` (placement estimate,
ideal clocks, flow SDC): worst setup +35.1 ps, no failing endpoint (+29.0
ps in ``xtc_top_grt_8``). The placed picture is
``doc/images/xtc_top_placed.png``.

Clock tree
----------

.. code-block:: text

   cts_post.tcl: core_clk 13754 registers from 767.7 to 995.7 ps, target 995.7 ps
   cts_post.tcl: core_clk balanced with 659 buffers, 960.1 to 1004.6 ps
   cts_post.tcl: g_tile\[0\].u_tile pin 654.3 ps, registers 999.6 ps
       final |      26 |     142 |       37 |      1 |     5 |    +0.0% |  -18.819 |    -7571.8 |      -18.8 |      1 | u_issue/_8136__split15/ENA
   [INFO RSZ-0032] Inserted 10254 hold buffers.

Setup stood at -18.8 ps on one issue clock-gate enable after the tree's
repair (met in ``xtc_top_grt_8``), with 10,254 hold buffers (10,802).

Global route and repair
-----------------------

.. code-block:: text

   M6             3823140        959236           25.09%             1 /  0 / 223
   Total         20939370       3298775           15.75%             3 /  1 / 248
   worst slack max -329.1   (before repair)
   grt_repair.tcl: global route: 13754 core_clk registers from 997.9 to 1145.2 ps, mean 1033.7, 5th to 95th percentile 1008.8 to 1106.7
   grt_repair.tcl: global route: 16 tile clock pins from 656.9 to 683.9 ps
   [INFO RSZ-0038] Inserted 878 buffers in 647 nets.
   worst slack max -236.5   (after repair_design)
       final |       9 |      79 |        6 |      0 |     1 |    +0.0% |  -48.067 |    -7609.6 |      -98.9 |      3 | u_compensated_skid/port_blocked$_DFF_P_/D
   [INFO RSZ-0032] Inserted 174 hold buffers.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   grt_repair.tcl: after repair_timing
   worst slack max -48.1
   worst slack min -33.9
   tns max -737.8

The route kept 248 overflow units, 223 of them on M6, one wire over in
each gcell (159 in ``xtc_top_grt_8``). The flow's repair read -48.1 ps; a
session on ``5_1_grt.odb`` with
the global route's parasitics (flow SDC; SS for setup, FF and SS for hold)
listed:

- setup at SS, 73 failing endpoints: ``core_rst_n`` into
  ``u_compensated_skid/port_blocked`` (-50.2 ps) and
  ``u_state_skid/port_blocked`` (-49.9 ps); then
  ``u_collect/row_valid[0]`` into the two skids' buffer entries and clock-gate
  enables, -21.7 ps and less;
- hold at FF, 7 failing endpoints: ``scan_in[34]``, ``scan_in[35]`` and
  ``scan_in[33]`` into ``u_collect`` row registers' scan inputs (-33.9,
  -32.8, -23.9 ps), ``core_rst_n`` into ``u_reset_pipe/south_first``
  (-13.4 ps), two ``u_state_skid`` scan inputs (-11.9, -6.6 ps) and
  ``scan_in[32]`` into ``u_reset_pipe/south_first`` (-8.6 ps);
- hold at SS: none.

These are global-route estimates. The ECO rounds repair on extracted
wires with the tree re-balanced and trimmed.

Next: the flow's detailed route of this database (``xtc_top_route_6``),
which now ends with iteration 1.
