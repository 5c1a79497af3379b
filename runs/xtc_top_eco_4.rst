xtc_top ECO on the routed top, fourth run: full detailed route of the ECO's placement
=====================================================================================

``make -o build/xtc_top/results/5_route.odb top-final NUM_CORES=14`` on the
routed top of ``xtc_top_route_3``, with ``flow/xtc_top/clock_eco.tcl``,
``eco.tcl`` and ``eco_route.tcl`` as committed in 4d55a3c (``-o`` keeps
make from rebuilding the routed top, whose inputs are unchanged in content
since ``xtc_top_route_3`` but newer in date in this checkout).

Why the whole die was routed again
----------------------------------

The incremental routes of ``xtc_top_eco_3`` kept the flow's wires and
routed only the nets of changed cells. Their violation tables after each
pass held about 2,400 M1 spacing violations that no pass reduced:

.. code-block:: text

   xtc_top_eco_3, attempt 2, after passes 1 and 2:
   Metal Spacing     2419   2441      0    764   ...   (M1, M2, V2, M3)
   Metal Spacing     2417   2239      0    448   ...
   xtc_top_eco_3, attempt 3:
   Metal Spacing     3872   3773      0    948   ...
   Metal Spacing     3870   3572      0    632   ...

M1 carries no routed wire on this top (0 um in every table), so these
markers sit at pin-access vias. The reading taken here, from the tables
and not from a marker report (the stopped runs wrote none): the kept wires
end on vias from the flow's own pin-access pass, while the ECO session's
router computes access points again, for cells whose neighbours changed,
and its new vias then stand beside the old ones. The DRT-1231 stops came
from the same kind of cells' scan pins. The first pass of this run, with
no wire kept, had 228 M1 spacing violations, as the flow's own route had
(229), which bears the reading out.

``eco.tcl`` now ends by writing its placed and globally routed database
(``5_5_eco.odb``) with every signal net's wires taken off
(``ECO_REROUTE=all``); ``eco_route.tcl`` routes it in detail with the flow's
arguments and iteration cap (22), then places fill and connects the
supplies. ``ECO_REROUTE=changed`` keeps the incremental behaviour.

Before the route
----------------

The clock re-balance and the repairs are those of ``xtc_top_eco_3`` with
the tile-output buffering of 49a4df8 added:

.. code-block:: text

   clock_eco.tcl: core_clk 5 pads out, 969 in, registers from 951.0 to 991.1 ps, mean 970.2 ps
   clock_eco.tcl: axi_clk 0 pads out, 2 in, registers from 959.8 to 967.2 ps, mean 964.6 ps
   clock_eco.tcl: 1013 pads added, 1332 clock nets to route again
   eco.tcl: 983 tile outputs buffered at the tile's edge
   [INFO RSZ-0038] Inserted 143 buffers in 206 nets.
   [INFO RSZ-0051] Resized 85 instances: 24 up, 0 up match, 0 down, 61 VT
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 1379 hold buffers.
   eco.tcl: 3908 cells added or resized, 50 threshold swaps
   max displacement           40.9 u
   eco.tcl: ECO_REROUTE all: unrouted 65471 nets (72539 taken, 0 at markers)

Detailed route
--------------

Violations after each pass, against the flow's own route of the same
placement before the ECO (``xtc_top_route_3``, 12 threads):

======  ===============  ==================
pass    xtc_top_eco_4    xtc_top_route_3
======  ===============  ==================
0       65153            52554
1       11887            12544
2       9136             9295
3       791              973
4       183              331
5       57               134
6       23               98
7       20               67
8       17               45
9       11               44
10      11               44
11      11               16
12      9                16
13      9                15
14      9                15
15      9                15
16      6                15
17      5                24
18      4                13
19      4                13
20                       9
21                       9
22                       9
======  ===============  ==================

The run's log holds 20 pass tables (passes 0 to 19) and no error; the router
ended with 4 violations, 2 h 26 min after it started, at 14 threads and
27.5 GB at its peak. The flow's own route took 3 h 4 min at 12 threads. The
four markers are M2 spacing at ``g_tile[4]`` and ``g_tile[12]``'s east edge
(x = 310.122 um), the class the flow's route left nine of
(``runs/xtc_top_route_3.rst``).

Final report and GDS
--------------------

The recipe stopped after the final report: ``do-6_final.sdc`` copies
``5_route.sdc`` from the ECO's results folder, which held none. The recipe
now copies it there first; this run's ``do-6_final.sdc``, the split of the
DEF's ends and ``do-gds`` were run by hand with the same commands. The
flow's final report (one SPEF read for both corners) gave -52.9 ps setup,
-2,328.5 ps tns and 80 slew violations.

Open nets, found by the sign-off run
------------------------------------

The whole sign-off run of this database (``xtc_top_signoff_2``) failed
``parasitics``, ``lvs`` and ``routing`` on 129 open nets, all pad nets of the
clock re-balance:

.. code-block:: text

   fail opens: 129 of 72539 signal nets open: clock_eco_267_net_0 (clock_eco_267_buffer_0/Y on M1
   at 25.307 308.916 um does not reach clkbuf_2_3__f_u_row_buffer/_1724__split3/A), ...

A session on ``6_1_fill.odb`` counted 129 signal nets of two pins or more
without a wire, and none of them had a guide. ``clock_eco.tcl`` makes its
pads before ``eco.tcl`` starts the incremental global route, so the
global router never saw those nets as changed; the detailed router routes
a net without a guide only where its pins share a gcell. In
``xtc_top_eco_3`` the same nets were left open in the same way, which the
route's stops hid.

A patch stage was tried on the routed database: it found the 129 nets,
made each again (a new net takes its pins, type and rule, then its name;
taking one pin off each net and putting it back had left all 129 without a
guide), routed them by the incremental global route, and started an
incremental detailed route among the kept wires, with fill removed, so on
the same placement as the route. Its first trial, started while the
sign-off run's drc check was going, was ended by the kernel for memory
(23.9 GB resident). The second, alone at 14 threads, ended its first pass
after 32 min with:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 2388.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
   Metal Spacing      972   1378      0      3      0      1      0      0

and the second pass began at 2,390, so it was stopped. These are the same
pin-access spacing violations that the incremental routes of
``xtc_top_eco_3`` kept, now with no cell moved: the session's router does
not reproduce the access points under the kept wires. An incremental
detailed route of this top is therefore not a way to mend it; the patch
stage was dropped.

The cure is in the ECO's own global route: ``eco.tcl`` now starts the
incremental global route ahead of ``clock_eco.tcl``, so that the pads'
nets are routed with the rest. A study session of that ``eco.tcl`` up to
its placed database (``5_5_eco.odb``, in a scratch folder, 14 threads)
gave the same re-balance and repairs as this run (1,013 pads; 143 slew
buffers in 206 nets; 1,379 hold buffers; 3,908 cells changed) and:

.. code-block:: text

   guides.tcl: 0 multi-pin signal nets without a guide, 0 of them clock_eco nets

It has not been routed in detail. ``flow/xtc_top/eco_open.tcl`` now
follows the ECO's route in ``make top-final`` and fails when a signal net
of two pins or more has no wire: it failed on this run's ``6_1_fill.odb``
(129 nets, exit 1) and passed on the flow's own ``6_final.odb`` of
``xtc_top_route_3``.

Open
----

- The ECO with the reordered global route, through its full route (about
  2.5 h at 14 threads), then a whole sign-off run of it.
- Hold (-65.1 ps at FF in ``xtc_top_signoff_2``) and setup (-51.8 ps): an
  ECO round on the routed database with sign-off's parasitics, which needs
  a route that does not conflict with the kept access points, or a full
  route again.
