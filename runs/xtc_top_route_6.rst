xtc_top detailed route of the rebuilt top, to iteration 1
=========================================================

``make -o .../results/5_1_grt.odb .../results/5_route.odb NUM_CORES=12``
with the files of afed7c1 on the database of ``xtc_top_grt_9``, started at
01:33 and ended at 03:15, 1 h 42 min in all, 1 h 38 min of it in the
detailed route (a CI run at three cores beside it for its first hour).
The route now ends with iteration 1 (``TOP_DRT_ITERATIONS``, passes 0 and
1), since the first ECO round takes every signal net's wires off, routes
the die again and reads no marker of this route; it serves only that
round's extraction. The router's counts after iterations 0 and 1:

.. code-block:: text

   63323 14997

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Corner Spacing       0      1      0      0      0      0      0      0      0      0      0      0
   CutSpcTbl            0      0      0      0    674      0    431      0     68      0    213      0
   EOL                  0    173      0    568      0    181      0    147      0     11      0     27
   Metal Spacing       81    298      0   2658      0    207      0    206      0     21      0     31
   Recheck             10    235      0    153      0     23      0     16      0     15      0      3
   Short                0    426     64   2194     19    339     12    662      7     75     10    118
   eolKeepOut           0    952      0   1666      0   1017      0    785      0    104      0     96
   Total wire length = 1872864 um.
   [INFO DRT-0267] cpu time = 09:41:18, elapsed time = 00:51:26, memory = 25074.18 (MB), peak = 29059.80 (MB)

Iteration 0 took 46 min 50 s, iteration 1 51 min 26 s; peak memory was
29.1 GB. ``xtc_top_route_5`` (on ``xtc_top_grt_8``'s 159 overflow units)
had 55,765 and 10,749 after the same passes and 673 after iteration 4,
with 1,862,013 um of wire. This route starts from 248 overflow units.

``flow/xtc_top/eco_open.tcl`` on ``5_route.odb``: every signal net of two
pins or more has a wire.

.. code-block:: text

   eco_open.tcl: no signal net open in /work/main/build/xtc_top/results/5_route.odb

The first ECO round extracts these wires, 3,926 shorts among them, where
``xtc_top_eco_16`` extracted a route after iteration 4 with 167. The
round's own routed figures cannot be set against that run's, since the
placement and the tree differ between the builds.

Study: the first ECO round's repair on this route
--------------------------------------------------

The first round's target (``make -o .../5_route.odb TOP_ECO=<scratch
folder> NUM_CORES=3 <scratch folder>/results/6_final.gds``, files of
5781844, beside a CI run) ran its extraction, re-balance, repair and pads'
check and was stopped when its route began, so that nothing of it stands
in the build. At three threads it is a study, not the round:

.. code-block:: text

   eco.tcl: routed                    worst slack max -132.7, min -97.0, tns max -33115.9
   clock_eco.tcl: core_clk 13754 registers from 940.2 to 1127.1 ps, mean 989.3 ps, before
   clock_eco.tcl: core_clk target 1077.1 ps
   clock_eco.tcl: core_clk 2 pads out, 786 in, registers from 1047.9 to 1079.2 ps, mean 1064.5 ps
   clock_eco.tcl: 838 pads added, 1086 clock nets to route again
   eco.tcl: clock edited (rebalance)  worst slack max -178.5, min -12.0, tns max -76260.6
   [INFO RSZ-0094] Found 1205 endpoints with setup violations.
       final |       0 |     191 |        0 |      4 |    18 |    +0.0% |    0.222 |    -7671.0 |        0.0 |      0 | u_state_skid/u_buffer/entries\[2\]\[180\]$_DFFE_PP_/D
   [INFO RSZ-0046] Found 860 endpoints with hold violations.
       final |       0 |      22 |            0 |    +0.0% | -23.662 | -87.080 | u_collect/row_record[0][58]$_DFFE_PP_/SI
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   eco_pads.tcl: 838 pads, farthest load 10.0 um, reach clock_eco 25

``xtc_top_eco_16`` on the earlier build read 927.1 to 1,100.4 ps (mean
1,004.7) before its re-balance, a target of 1,020.1 ps, setup +0.5 ps
after its repair and 171 hold buffers. Here the target stands 88 ps above
the registers' mean, so the re-balance delays nearly every register by
about 75 ps; the setup repair then came to +0.2 ps on wire-load models for
the new nets (191 cells resized, 4 cloned), and the hold repair left
-23.7 ps on a scan input of ``u_collect/row_record[0][58]`` after 22
buffers. A timing
session on the study's extraction (SS, late arrivals at the registers'
clock pins) names the latest registers: ``u_collect/row_record[0]`` and
``u_collect/row_residual[0]`` at 1,125 to 1,127 ps, 1,118 clock pins in
all after 1,060 ps. These are the registers into whose scan inputs hold
misses by 23.9 to 33.9 ps at FF after the global route's repair
(``runs/xtc_top_grt_9.rst``).

Their clock branch, walked up from ``u_collect/row_record[0][67]`` in the
same session (late arrivals at SS at each cell's input, locations in um):

.. code-block:: text

      596.1 clock_balance_5_buffer_0/A   below clkbuf_3_2_0_core_clk (144.3, 231.7)
      638.4 wire26151/A                  BUFx6f  at (231.0, 232.2)
      746.5 wire26150/A                  BUFx12f at (316.9, 232.2)
      842.1 wire26149/A                  BUFx10  at (406.6, 175.8)
      932.4 clkbuf_leaf_94_core_clk/A    BUFx12  at (313.5, 107.2)
     1015.1 u_collect/_5376_/CLK         ICGx1   at (313.0, 43.2)
     1053.3 clkbuf_0_u_collect/_2404_/A  BUFx12  at (313.0, 43.5)
     1091.6 clkbuf_3_5__f_u_collect/_2404_/A
     1127.1 u_collect/row_record[0][67]/CLK

The leaf that feeds row 0's clock gate is reached through three long-wire
buffers of about 100 ps each, on a run that goes east to x = 406.6 um and
back west to the leaf at x = 313.5 um, and the gate's own tree adds 112
ps below it. Row 1's gate (``u_collect/_5375_`` at (313.3, 176.6)) gets its
clock at 898.9 ps and its registers at about 992 ps. The next step is the
tree's route to that leaf, ahead of the first round.

Not run: the flow's final report and GDS of this route
(``top-final-flow``), the ECO stages and everything after them.
