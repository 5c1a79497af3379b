xtc_top detailed route of the start-pair fix, to iteration 4
===========================================================

``make -o .../results/5_1_grt.odb top-route NUM_CORES=12`` with the files
of 1740228 on the database of ``xtc_top_grt_8``, started at 05:25 and
ended at 08:17, 2 h 52 min in all, 2 h 47 min of it in the detailed route.
The route now ends with iteration 4 (``TOP_DRT_ITERATIONS``, passes 0 to
4), since the first ECO round takes every signal net's wires off, routes
the die again and reads no marker of this route. The router's counts
after iterations 0 to 4:

.. code-block:: text

   55765 10749 8018 1405 673

   Viol/Layer          M2     V2     M3     V3     M4     V4     M5     M6     V6     M7
   CutSpcTbl            0      0      0     34      0     18      0      0      2      0
   EOL                  3      0     27      0     11      0     10      0      0      0
   Metal Spacing       42      0    139      0     11      0     10      0      0      0
   Recheck              3      0      5      0      1      0      0      0      0      0
   Short               15      3    121      0      1      0     23      1      0      3
   eolKeepOut          24      0     87      0     40      0     39      0      0      0
   Total wire length = 1862013 um.
   [INFO DRT-0267] cpu time = 29:19:59, elapsed time = 02:46:33, memory = 24027.96 (MB), peak = 28918.18 (MB)

Against ``xtc_top_route_4`` (59531 15502 11090 3845 2603 after the same
iterations on the 146 overflow units of ``xtc_top_grt_7``), each pass left
fewer markers, from the 159 overflow units of ``xtc_top_grt_8``. Iteration
0 took 58 minutes beside a CI run, iteration 1 62 minutes. Peak memory
was 28.9 GB. The stage wrote ``5_route.odb`` with fill cells; the first
ECO round (``make top-final``) starts from it.

Not run: the flow's final report and GDS of this route
(``top-final-flow``), the ECO stages and everything after them.
