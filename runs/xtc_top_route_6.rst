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

Not run: the flow's final report and GDS of this route
(``top-final-flow``), the ECO stages and everything after them.
