xtc_top detailed route to a database, and the names SPEF could not read
========================================================================

Route
-----

``make top-route NUM_CORES=12`` at ff4d1f3 on the database of
``xtc_top_grt_5``, with the route capped at 22 iterations
(``TOP_DRT_ITERATIONS`` in ``flow/xtc_top/top.mk``) and the flow's antenna
round after it skipped, since the kit has no antenna rules. Started at
03:22, ended at 06:19 (3 h 08 min, peak 33.7 GB). The router's counts,
iterations 0 to 22:

.. code-block:: text

   52554 12544 9295 973 331 134 98 67 45 44 44 16 16 15 15 15 15 24 13 13 9 9 9

This is the same sequence as ``xtc_top_route_2`` at the same thread count,
so the route repeats exactly at 12 threads. The database
(``results/5_route.odb``) keeps 9 markers (``reports/5_route_drc.rpt``),
all metal spacing on M2 at a tile's east edge, 13 nm wide:

.. code-block:: text

   violation type: Metal Spacing
           srcs: inst:g_tile\[12\].u_tile net:net32145
           bbox = (310.1220, 181.1160) - (310.1350, 181.1340) on Layer M2

``g_tile[12]`` spans x = 233.712 to 310.122 um, and its abstract blocks M2
over its whole width, so each marker is a wire end in the column channel
13 nm from the tile's obstruction. The nets are ``result_record[2504]``,
``result_record[2310]``, ``result_residual[355]`` and six buffered nets of
the result collection.

Final report: two naming faults
-------------------------------

The flow's final report on this database stopped at its own SPEF:

.. code-block:: text

   [ERROR STA-1670] .../results/6_final.spef line 51236, syntax error

Line 51236 names ``g_tile\_0\__u_tile_pad_0_0``. ``cts_post.tcl`` named the
tiles' pad chains after the tile instances with brackets and dots replaced,
which kept the escapes of ``g_tile\[0\].u_tile``; SPEF reads ``\_`` as a
syntax error. 208 nets and cells have such names.

With those renamed, the report read the SPEF, but with 898 warnings, all on
clock nets that ``cts_post.tcl`` built:

.. code-block:: text

   [WARNING STA-1652] .../6_final.spef line 4534251, pin tile_clock_row2_east:12 not found.

Each of those buffers has the name of the net it drives, so OpenSTA reads
the net's inner node ``tile_clock_row2_east:12`` as a pin of the buffer and
drops it: the register tree's root and the tiles' clock runs were timed
without their wires.

Fix
---

``flow/xtc_top/names.tcl`` takes the stray escapes out of those names and
gives each net that shares a cell's name a ``_net`` suffix (208 and 17
renamed on this database). The flow's final report runs it from its
PRE_FINAL_REPORT hook (``layer_rc.tcl``) before it writes the database,
DEF, netlist and SPEF, and the ECO's extraction runs it before its SPEF.
The final report then read its SPEF with no warning. ``cts_post.tcl`` still
makes such names; changing it rebuilds the top from the clock tree on, so
it waits for the next build of that stage.

A first ECO run on the unrenamed database (stopped) had read its SPEF with
the same 898 dropped nodes; its repair figures are not used.
