xtc_top ECO, sixth run: a second round on the first round's routed top
=======================================================================

``make -o /work/main/build/xtc_top/eco1/results/6_1_fill.odb top-final
NUM_CORES=14`` with the files of fbc3abb, where ``top-final`` ran the first
round in ``build/xtc_top/eco1`` and the second in ``build/xtc_top/eco``. The
first round is the routed, filled database of ``xtc_top_eco_5`` (files of
cd8a159, moved to ``eco1`` by hand); ``-o`` kept make from running it again,
since its scripts changed only by lines that the first round does not
reach. The run was stopped in its detailed route (below) and wrote no
database. Since then the first round is back in ``build/xtc_top/eco``, where
``top-final`` and sign-off read it, and the second round is the separate
target ``make top-eco2`` in ``build/xtc_top/eco2``.

Why a second round
------------------

``xtc_top_signoff_3`` judged ``xtc_top_eco_5`` and its misses have one
cause in common: the first round repairs on the flow's extracted wires and
then routes every net again, so no repair saw the wires that sign-off
reads. The worst hold path at SS (``timing/func/SS/hold.rpt`` of that run)
is a scan path inside ``u_window_fifo`` whose two clocks part at
``wire26013`` and run about 0.37 ns apart each, with a 62 ps clock
reconvergence credit; the capture branch had gained three first-round pads
(``clock_eco_14``) on top of the flow's. A session on that run's
parasitics read the late arrivals of the top's 13,704 ``core_clk``
registers at SS: 889.1 to 1,042.0 ps, mean 959.4 ps, 95 of them (the
``row_record`` registers of ``g_lane[0]``) 70 to 80 ps early, 21 more 40
to 50 ps early and 538 from 40 to 83 ps late; the other 13,050 lie within
40 ps of the mean.

The cross-level skew script also showed that the first round aimed the
tiles' clock pins at the wrong point: it took the tile's internal latency
as the midpoint of its slow view's earliest and latest clock tree path,
345.1 ps, where the tile's mean register arrival is 366.0 ps (the figure
``clock_arrival_core_clk_func_SS_ns`` of ``xtc_tile_signoff_7``).

What the round does
-------------------

``flow/xtc_top/tile_clock_mean.tcl`` measures the routed tile's mean
register arrival with the slow libraries alone, through the sign-off
helper's ``mean_clock_arrival`` that the constraints already source:

.. code-block:: text

   tile_clock_mean.tcl: core_clk registers' mean arrival 366.0 ps at the slow corner

``eco_extract.tcl`` extracts the first round's database with the cuts at the
resistance that sign-off's extraction gives them (``ECO_CUT_OHMS``; the
kit's technology LEF has none). On those wires the round's own timing, in
the flow's mode with both corners loaded, read -55.1 ps setup, -27.5 ps
hold and -2,181.9 ps tns before any edit.

``clock_trim`` in ``clock_eco.tcl`` then edits the trees on those wires,
measuring each register by the midpoint of its early and late arrival at
the slow corner, as ``mean_clock_arrival`` does:

.. code-block:: text

   clock_eco.tcl: core_clk 13704 registers from 841.1 to 985.3 ps, mean 910.6 ps, before the trim
   clock_eco.tcl: core_clk trimmed, 48 pads out, 3 in, registers from 875.1 to 961.4 ps, mean 910.1 ps
   clock_eco.tcl: g_tile\[0\].u_tile/core_clk from 601.6 to 552.1 ps, target 544.1 ps
   ...
   clock_eco.tcl: g_tile\[12\].u_tile/core_clk from 582.0 to 531.7 ps, target 544.1 ps
   clock_eco.tcl: u_row_buffer/u_bank1_sram1/u_ram/clk from 931.6 to 903.6 ps, target 910.1 ps
   clock_eco.tcl: 4 pads added, 53 clock nets to route again

A branch is edited only when all its registers stand more than 40 ps
(``ECO_CLOCK_WINDOW``) from the mean, so the round touched 53 clock nets,
where the first round touched 1,332. The sixteen tiles' pins came from
558.1 to 601.6 ps to 531.7 to 556.1 ps, against a target of 544.1 ps
(the registers' mean less 366.0 ps).

A first version of the trim read stale arrivals: the helper's per-corner
paths are not brought up to date by a netlist edit, so every tile pin read
unchanged after its first pads came out and the next step took more out
(a study session on the same database). ``clock_arrival`` now asks the
timer for the pin's late arrival first, which updates it. A second bug
stopped the first attempt of this run: the new pads' nets took the first
round's names (``clock_eco_0_net_0``), ``dbNet_create`` returned NULL, and
the round failed with ``invalid command name "NULL"``. The trim's pads and
nets are now named ``clock_trim_N``, and tile-output and slew buffers start
at the first free index.

The repairs that follow, on the same wires:

.. code-block:: text

   eco.tcl: 60 tile outputs buffered at the tile's edge
   [INFO RSZ-0034] Found 53 slew violations.
   [INFO RSZ-0038] Inserted 17 buffers in 53 nets.
   eco.tcl: 39 nets over the slew limit after repair_design: 38 drivers made BUFx12f, 39 buffers put in
   [INFO RSZ-0046] Found 1703 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 3959 hold buffers.
   eco.tcl: 4135 cells added or resized, 56 threshold swaps

``eco_slew_drivers`` handles the nets that ``repair_design`` leaves with
RSZ-0075 (49 such warnings in this run): a buffer driver becomes a BUFx12f
of its own threshold voltage, and a net whose pins span more than 60 um
gets a BUFx12f a third of the way from the driver to its loads' middle.
The new nets are not in the extracted parasitics, so the round does not see
whether these edits met the limit; sign-off does.

The tiles' earlier clocks cost hold: the worst hold read -45.5 ps after the
trim (``u_collect/row_record[1][207]``, a tile's result at the fast
corner), and the repair needed 3,959 buffers for 1,703 endpoints with the
10 ps margin, ending 9.5 ps inside the margin on one scan input
(``u_status/frames[23]``). Setup repair ended at -31.6 ps on
``u_state_skid/port_blocked`` (RSZ-0062): the reset port ``core_rst_n``
enters at (39.2, 0) um, and the register stands at (391.3, 167.4) um, about
520 um away; the path runs through five buffers in 0.33 ns, and no
repair on the placed cells shortens it.

The route
---------

The round first routed only the nets that had lost their wires (8,055:
``ECO_REROUTE=changed``; ODB takes a net's wires off when its pins change)
among the kept wires, with routing blockages at the first round's six M2
markers. Its first pass stood at 15,156 violations at half way, 17 min 40 s
in, when two workers stopped:

.. code-block:: text

   [ERROR DRT-1231] Pin u_window_fifo/entries\[1\]\[205\]$_DFFE_PP_/SE does not have access point
   [ERROR DRT-1231] Pin g_lane\[0\].u_lane/row_window\[37\]$_DFFE_PP_/D does not have access point

as the first round's incremental routes had (``xtc_top_eco_3``). The script
took the nets of both flops off and started again; the second attempt was
stopped by hand, since each attempt costs half an hour and a third stop
would have left no database in the session. The round now routes every
signal net again from its global route, as the first round does, keeping
the blockages at the markers (fbc3abb):

.. code-block:: text

   eco.tcl: 6 routing blockages at markers beside the tiles
   eco.tcl: ECO_REROUTE all: unrouted 68394 nets (76544 taken, 0 at markers)

After the blockages and the full unroute the detailed route ran at 14
threads, 28 GB at its peak:

.. code-block:: text

   iteration   violations   time
   0           78,747       36 min 38 s
   1           16,632       40 min 01 s
   2           11,856       19 min 18 s
   3            2,203       22 min 00 s
   4            1,400       13 min 50 s
   5            1,221        9 min 58 s
   6            1,115        8 min 24 s

where the first round's route stood at 65,567, 12,366, 9,152, 924, 187,
69 and 55 after the same iterations, and 6 at its end. It was stopped in
iteration 7, about 2 h 35 min after the placed database was written, since
at 8 to 10 minutes an iteration and about 100 violations fewer each it
would not end within the session; it wrote no database.

Of the 1,221 violations after iteration 5, 1,116 lie in one 20 by 20 um
box, x 300 to 320 um and y 280 to 300 um, nearly all between x 310 and
316 um: the column channel east of ``g_tile[12]`` (east edge at 310.122 um,
``g_tile[14]`` from 320.112 um), where the tiles' result buses run into
``u_collect``. By type: 431 end-of-line keep-out, 326 shorts, 250 metal
spacing, 104 end-of-line spacing, 97 cut spacing; 560 on M3, 211 on M4,
160 on M2, 147 on M5. The nets named are ``u_collect`` nets and new
buffers' nets (``net46596``, ``u_collect/net49957``). A study session
counted the cells standing in the channel's box x 310.1 to 320.1 um,
y 280 to 300 um:

.. code-block:: text

   first round (xtc_top_eco_5):  524 cells, 86.6 um2 of 200 um2, 162 of them hold buffers
   second round (placed):        664 cells, 96.8 um2 of 200 um2, 301 of them hold buffers

So the cause is the second round's own hold repair: taking one or two pads
out of every tile's clock moved the tiles' results earlier at the fast
corner too, the repair answered with 3,959 buffers, most on the tiles'
results at ``u_collect``'s inputs, and the legalizer put them in the
channel the result buses cross.

Study: aiming the tiles short of the mean
-----------------------------------------

A study session ran the second round's ``eco.tcl`` once more on the same
extracted database (5_route.odb and SPEF of the stopped run), to its placed
database only, with the tiles aimed 15 ps after the registers' mean
(``ECO_TILE_OFFSET=15``, added to ``clock_trim`` for it; the cross-level
skew allows 30 ps) and everything else as in the run:

.. code-block:: text

   clock_eco.tcl: g_tile\[0\].u_tile/core_clk from 601.6 to 552.1 ps, target 559.1 ps
   clock_eco.tcl: g_tile\[13\].u_tile/core_clk from 565.3 to 565.3 ps, target 559.1 ps
   ...
   [INFO RSZ-0046] Found 1320 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 2219 hold buffers.
   eco.tcl: 2396 cells added or resized, 56 threshold swaps

The tiles ended at 547.7 to 571.4 ps: four kept their clock, ``g_tile[3]``
moved by 1.6 ps, and eleven came 25 to 50 ps earlier. The hold repair needed 2,219 buffers for 1,320 endpoints in
place of 3,959 for 1,703, and before the repair the worst hold read -39.3
ps in place of -45.5 ps. The channel's box, however, held the same 664
cells and 301 hold buffers as in the run, and the buffers there drive
``u_collect/row_record`` data inputs. So the crowding does not come from
the tiles' clock edit but from the hold misses that ``xtc_top_signoff_3``
already showed at FF (289 endpoints, tile results into ``u_collect``): the
second round is the first repair that sees them on routed wires, and the
legalizer puts their buffers in the channel next to ``u_collect``. No route
ran on this study.

A second study added the delay cells to the same run for the hold repair
(``ECO_HOLD_DELAY_CELLS="HB*xp67_ASAP7_75t_R HB*xp67_ASAP7_75t_L"``, added
to ``eco.tcl`` for it; the platform's ``*xp*`` pattern bars them):

.. code-block:: text

   eco.tcl: delay cells freed for the hold repair: HB*xp67_ASAP7_75t_R HB*xp67_ASAP7_75t_L
   [INFO RSZ-0046] Found 1320 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 1554 hold buffers.
   eco.tcl: 1731 cells added or resized, 56 threshold swaps

The channel's box then held 594 cells (93.7 um2) and 231 hold cells: the
first round's 162 BUFx2 and 69 new HB4xp67, where the run had put 139 new
buffers there. The ``make top-eco2`` recipe now carries both settings
(``ECO_TILE_OFFSET=15`` and the delay cells). Run ``xtc_top_eco_7``, ``make -o
/work/main/build/xtc_top/eco/results/6_final.gds top-eco2 NUM_CORES=12``
with the files of 290e676, ran the recipe from the first round's
database: the tile mean (366.0 ps), the extraction, the same trim, 1,554
hold buffers, 1,731 changed cells, ``eco_pads.tcl`` passing (955 pads,
farthest load 15.5 um), and the full route's first two iterations at 12
threads (beside a CI run for the first 30 minutes):

.. code-block:: text

   iteration   violations   time
   0           72,459       39 min 42 s
   1           12,260       39 min 07 s

against 78,747 and 16,632 in this run and 65,567 and 12,366 in the first
round. It was stopped there, for the end of the session, and wrote no
database; whether it ends clean is not known.

Open
----

- The second round as it stands does not route. Its clock trim, slew
  mending and repairs on the routed wires work at the placed stage; what
  it needs is a hold answer for the tiles' results into ``u_collect`` that
  does not crowd the channel east of ``g_tile[12]``: delay cells of more
  delay each in place of BUFx2 chains, the buffers kept to the tile's side
  of the channel or inside ``u_collect``'s area, or less of the tiles' late
  launch at FF. Aiming the tiles 15 ps after the mean
  (``ECO_TILE_OFFSET``) cut the hold buffers from 3,959 to 2,219 but left
  the channel as full; the delay cells then took them to 1,554 and the new
  ones in the channel from 139 to 69. A route with both stood at 12,260
  violations after its second iteration, near the first round's 12,366,
  and was stopped; whether it ends clean is not known.
- The reset port path (``core_rst_n`` at (39.2, 0) um to
  ``u_state_skid/port_blocked`` at (391.3, 167.4) um, about 520 um) stays
  short after any repair; a register stage for the reset near its pin is
  an RTL change, or the pin must move.
- The incremental route stops on DRT-1231 whenever many cells change; only
  the full route has finished on this top.
- Sign-off, flat timing, scan and power figures of the top stay those of
  ``xtc_top_signoff_3`` and the files of cd8a159.
