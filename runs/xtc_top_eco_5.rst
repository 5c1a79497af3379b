xtc_top ECO on the routed top, fifth run: pads at their pins, global route ahead of the re-balance
===================================================================================================

``make -o build/xtc_top/results/5_route.odb top-final NUM_CORES=14`` on the
routed top of ``xtc_top_route_3``, with the ECO's files as committed in
cd8a159 (``-o`` keeps make from rebuilding the routed top, whose inputs are
unchanged in content since ``xtc_top_route_3``). Two changes against
``xtc_top_eco_4``: ``eco.tcl`` starts the incremental global route ahead of
the clock re-balance (63335a6), and ``clock_eco.tcl`` puts each pad at the
pin it drives (cd8a159).

Why the pads moved
------------------

The worst hold path of ``xtc_top_signoff_2`` at FF ends at an SRAM's write
data, and the capture clock's last net is where it goes wrong (sign-off's
``timing/func/FF/hold.rpt``):

.. code-block:: text

   1   13.5343    0.0233    0.0190    0.5767 ^ u_row_buffer_u_bank1_sram2_u_ram_pad_0_buffer_16/Y (BUFx4_ASAP7_75t_L)
   1   32.5510    0.0329    0.0426    0.6193 ^ clock_eco_840_buffer_0/Y (BUFx4_ASAP7_75t_L)
                  0.1512    0.0657    0.6851 ^ u_row_buffer/u_bank1_sram2/u_ram/clk (fakeram_256x128)
                            0.0500    0.7404   library hold time
                                     -0.0651   slack (VIOLATED)

66 ps of wire and a 151 ps slew on a net whose load is one 25 fF clock
pin. A session on ``xtc_top_eco_4``'s final database placed that pad at
(35.4, 375.8) um, the SRAM's lower-left corner, with the clock pin at
(38.0, 459.4) um and the pad that feeds it at (33.3, 459.5) um: the clock
ran 84 um down to the pad and 84 um back. ``clock_add_pads`` placed every
new pad at its sink cell's origin. For a register or a tree buffer that is
within a micron of the pin; for a macro it is the corner. All sixteen tiles'
clock pins were 40 to 42 um from their last pad, and two SRAMs' 86 and
101 um. The re-balance times the pads' nets without wires, since they are
not in the extracted parasitics it reads, so it did not see these runs; the
detailed route did.

``clock_add_pads`` now places the pads at the pin (its shapes' mean point),
and the legalizer takes them off the macro to the nearest free sites.
``flow/xtc_top/eco_pads.tcl`` follows the ECO's placed stage in
``make top-final`` and fails when any pad's load is more than 20 um from
it (``ECO_PAD_REACH``). On ``xtc_top_eco_4``'s final database it failed:

.. code-block:: text

   eco_pads.tcl: 1012 pads, farthest load 100.9 um, reach 15 um
   Error: eco_pads.tcl, 53 eco_pads.tcl: 20 pad loads beyond 15 um in .../6_final.odb:
   {clock_eco_85_buffer_0->u_window_fifo/_4741__split4/CLK 15.5 um}
   {clock_eco_86_buffer_0->u_window_fifo/_4738__split4/CLK 17.3 um}
   {clock_eco_823_buffer_2->g_tile\[0\].u_tile/core_clk 40.8 um} ...
   {clock_eco_839_buffer_1->u_row_buffer/u_bank0_sram2/u_ram/clk 100.9 um}
   {clock_eco_840_buffer_0->u_row_buffer/u_bank1_sram2/u_ram/clk 85.8 um}

(exit 1; at a 15 um reach, which also caught two register pads that the
legalizer had moved 15.5 and 17.3 um). The two register pads are the
legalizer's doing and are under the 20 um reach that the make recipe sets;
at that reach the same database fails too:

.. code-block:: text

   eco_pads.tcl: 1012 pads, farthest load 100.9 um, reach 20 um
   ... 18 pad loads beyond 20 um ... (exit 1)

Before the route
----------------

The placed stage gave the same re-balance and repairs as ``xtc_top_eco_4``
(the timer sees no wire on the pads' nets in either run):

.. code-block:: text

   clock_eco.tcl: core_clk 5 pads out, 969 in, registers from 951.0 to 991.1 ps, mean 970.2 ps
   clock_eco.tcl: 1013 pads added, 1332 clock nets to route again
   eco.tcl: 983 tile outputs buffered at the tile's edge
   [INFO RSZ-0038] Inserted 143 buffers in 206 nets.
   [INFO RSZ-0032] Inserted 1379 hold buffers.
   eco.tcl: 3908 cells added or resized, 50 threshold swaps
   eco.tcl: ECO_REROUTE all: unrouted 65469 nets (72539 taken, 0 at markers)
   eco_pads.tcl: 1012 pads, farthest load 17.3 um, reach 20 um
   eco_pads.tcl: every pad load within 20 um in .../5_5_eco.odb

Detailed route
--------------

Violations after each pass, against ``xtc_top_eco_4``:

======  ===============  ===============
pass    xtc_top_eco_5    xtc_top_eco_4
======  ===============  ===============
0       65567            65153
1       12366            11887
2       9152             9136
3       924              791
4       187              183
5       69               57
6       55               23
7       55               20
8       8                17
9       8                11
10      8                11
11      7                11
12      6                9
13      6                9
14      6                9
15      6                9
16      6                6
17      8                5
18      6                4
19      6                4
20      6
21      6
======  ===============  ===============

The first pass had 220 M1 spacing violations (228 in ``xtc_top_eco_4``).
The router ended after its 22 passes with 6 violations, 2 h 37 min after it
started, at 14 threads and 30.9 GB at its peak:

.. code-block:: text

   Viol/Layer          M2
   Metal Spacing        6
   [INFO DRT-0267] cpu time = 28:00:32, elapsed time = 02:37:02, memory = 25723.84 (MB), peak = 30933.13 (MB)
   eco_open.tcl: no signal net open in .../6_1_fill.odb

All six markers are M2 wire ends at x = 310.122 to 310.135 um, 10 nm east
of the east edge of ``g_tile[4]``, ``g_tile[5]`` or ``g_tile[12]``
(x = 310.112 um), on nets of ``u_collect`` in the column channel: the class
that the flow's route left nine of and ``xtc_top_eco_4`` four.

The flow's final report (one SPEF for both corners) gave -42.6 ps setup
(-52.9 in ``xtc_top_eco_4``), -1,280.9 ps tns (-2,328.5), -27.5 ps hold and
81 slew violations. The final report took 8 min and the GDS under a minute.

What the sign-off run said
-------------------------

The whole sign-off run of this database (``xtc_top_signoff_3``) found no
open net: ``lvs`` and ``parasitics`` failed only on their pending rows for
the opens, which are now removed. Against ``xtc_top_signoff_2``, the SRAM
write data left the hold lists (worst hold at FF -65.1 to -25.3 ps, 511 to
289 endpoints), the worst setup went from -51.8 to -35.4 ps and the SRAMs'
clock pins lost the 151 ps slew. See ``runs/xtc_top_signoff_3.rst``.

A trial of a parasitics change for the ECO's new nets
-----------------------------------------------------

The re-balance and the repairs time every net that the ECO makes without a
wire. A study session (scratch folder, one thread, the files of cd8a159
with ``estimate_parasitics -placement`` ahead of the SPEF reads) was meant
to give those nets a placement estimate while the routed nets kept their
extracted wires. Its first two reports matched this run's to the digit
(-80.4 and -69.1 ps setup), and the first ``insert_buffer`` of the
tile-output step then stopped the session:

.. code-block:: text

   [ERROR EST-0104] inconsistent parasitics state
   Error: eco_est.tcl, 98 EST-0104

So OpenROAD does not take estimated and read parasitics in one session
that then edits the netlist; the change was dropped.

Open
----

- Hold on the ECO's routed wires (-25 to -28 ps at every corner), setup
  (-35.4 ps) and the one output path 0.063 ps short: a repair round on this
  database's extracted wires, which moves cells, so another full route.
- The six M2 markers at the column channel east of ``g_tile[4]``, ``[5]``
  and ``[12]``.
