xtc_top ECO on the routed top, third run: clock re-balance (route stopped by the router)
=======================================================================================

``make top-final NUM_CORES=12`` on the routed top of ``xtc_top_route_3``,
with ``flow/xtc_top/clock_eco.tcl`` and ``eco.tcl`` as committed in 49a4df8
except the tile-output buffering, which was added while the run was going
and has not run inside a whole ECO (see below).

Clock re-balance on the extracted wires
---------------------------------------

The register tree had been balanced on the placement estimate
(``xtc_top_signoff_1``: registers at 873 to 1,064 ps at SS on the routed
wires). ``clock_eco.tcl`` walks each clock's tree from its port, counts
the delay pads each register's path could lose, takes as target the latest
register with those pads out, and then, one depth at a time, takes pads
out of late branches and puts BUFx4 pads in front of early ones. Tiles
and SRAMs are then brought to the registers' new mean (the tile's view
gives 345.1 ps of internal latency).

.. code-block:: text

   clock_eco.tcl: core_clk 13704 registers from 873.0 to 1063.9 ps, mean 930.1 ps, before
   clock_eco.tcl: core_clk target 982.5 ps
   clock_eco.tcl: core_clk 5 pads out, 969 in, registers from 951.0 to 991.1 ps, mean 970.2 ps
   clock_eco.tcl: axi_clk 157 registers from 915.9 to 941.9 ps, mean 929.7 ps, before
   clock_eco.tcl: axi_clk 0 pads out, 2 in, registers from 959.8 to 967.2 ps, mean 964.6 ps
   clock_eco.tcl: 1013 pads added, 1332 clock nets to route again

Tile clock pins ended at 613.7 to 635.9 ps against a target of 625.1 ps
(before: 543.8 to 582.3 ps); SRAM clocks at 958.3 to 982.6 ps. Only five
pads could come out: the latest branches carry no spare pads, so the
target sits 52 ps above the old mean, and the whole tree moved later by
about 40 ps.

Timing in the flow's mode (one SDC, both corners, extracted wires; nets
touched by the ECO on the resizer's estimate):

============================  =========  ==========  =========
stage                          setup ps   hold ps     tns ps
============================  =========  ==========  =========
routed, as the flow left it     -80.4      -95.5      -3021.5
after the clock re-balance      -69.1      -46.3      -2041.6
after repair, before route      -26.9      -11.9       -372.8
============================  =========  ==========  =========

.. code-block:: text

   [INFO RSZ-0038] Inserted 143 buffers in 514 nets.
   [INFO RSZ-0051] Resized 85 instances: 24 up, 0 up match, 0 down, 61 VT
   [INFO RSZ-0032] Inserted 1207 hold buffers.
   eco.tcl: 2700 cells added or resized, 50 threshold swaps
   eco.tcl: unrouted 4709 nets of changed cells and 8 nets at markers

Against ``xtc_top_eco_1`` the hold repair needed 1,207 buffers in place of
2,224, and stopped at -11.9 ps (``u_status/frames[23]`` scan input at FF)
in place of -84.7 ps; the nets to route again fell from 9,925 to 4,717.
The worst setup paths left are the skid buffers' ``port_blocked`` and
one-hot rotation registers (-26.9 ps) and the issue's clock-gate enables.

Slew left after repair
----------------------

416 pins stay over the 320 ps limit at SS, 352 of them in ``u_collect``.
A study session on the flow's final database traced them to the tiles'
result outputs: ``g_tile[14].u_tile/result_record[72]`` drives 47.3 fF of
wire to ``u_collect/_5012_`` at 232.7 ps from the tile's view, 431 ps at
the load; 490 of the 4,560 tile outputs reach a load over 300 ps, and
``repair_design`` reports RSZ-0075 on such nets. ``eco.tcl`` now buffers
each tile output whose loads see over ``ECO_TILE_SLEW`` (250 ps) with a
BUFx4 at the tile's edge; this was written during the run. A study session
of 49a4df8's ``eco.tcl`` stopped before the route (so no route, no
database) gave:

.. code-block:: text

   eco.tcl: 983 tile outputs buffered at the tile's edge
   [INFO RSZ-0038] Inserted 143 buffers in 206 nets.
   [INFO RSZ-0032] Inserted 1379 hold buffers.
   eco.tcl: 3908 cells added or resized, 50 threshold swaps
   eco.tcl: unrouted 6977 nets of changed cells and 6 nets at markers

Setup and hold before the route read as above (-26.9 ps, -11.9 ps); the
pins over the slew limit fell from 416 to 108 (43 in ``u_collect``, 21 in
``u_state_skid``, 11 in ``g_lane[0]``). The worst left, ``u_collect/_5277_/C``
at 458 ps, is driven by a BUFx3 83 um away, where ``repair_design`` again
reports RSZ-0075.

Route, and why the run stopped
------------------------------

Each attempt routes the unrouted nets among the kept wires; on DRT-1231 the
script unroutes the nets of the named pin's cell and starts again:

.. code-block:: text

   attempt 1: first pass, stopped after 17 min
   [ERROR DRT-1231] Pin u_window_fifo/entries\[0\]\[122\]$_DFFE_PP_/SE does not have access point
   attempt 2: 19245 violations after the first pass, 11352 after the second, stopped in the third
   [ERROR DRT-1231] Pin u_state_skid/u_buffer/entries\[4\]\[351\]$_DFFE_PP_/SI does not have access point
   [ERROR DRT-1231] Pin u_state_skid/u_buffer/entries\[5\]\[402\]$_DFFE_PP_/SI does not have access point
   attempt 3: 23522 after the first pass, 15629 after the second, stopped in the third
   [ERROR DRT-1231] Pin u_state_skid/u_buffer/entries\[5\]\[402\]$_DFFE_PP_/SI does not have access point
   Error: eco.tcl, 221 eco.tcl: detailed route failed: DRT-1231

The run took 2 h 40 min and left no database. Two threads stopped at once
in attempt 2 and the script took only the first pin, so attempt 3 met the
second; ``eco.tcl`` now unroutes the nets of every pin named. The stops
are all on scan-enable and scan-input pins of SDFHx1 flops beside new
buffers. The router's source raises DRT-1231 when a pin is counted into a
worker whose box holds none of the pin's access points.

Even without the stops the route was far from clean: 11,352 to 15,629
violations after two passes, against the flow's own 52,554 to 9 over 22
iterations in 3 h 8 min.

Open
----

- The ECO's route: DRT-1231 on scan pins beside the ECO's buffers. Next
  to try: keep new buffers further from the flops whose scan pins they
  drive, or unroute and route again the whole of each stopped cell's
  neighbourhood; judge each at the first pass.
- The tile-output buffering, not yet through a route; 108 slew pins left
  before the route in the study session.
- No sign-off run of an ECO database exists; the top's sign-off figures
  stay those of ``xtc_top_signoff_1``.
