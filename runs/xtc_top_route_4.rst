xtc_top detailed route of the reset-register layout, stopped
=============================================================

``make top-route NUM_CORES=12`` with the files of 22fd0a5 on the database
of ``xtc_top_grt_7``, run with ``-o`` on ``5_1_grt.odb``, whose inputs are
unchanged in content but were copied from the folder the stage ran in.
Started at 21:44, stopped at 01:09 for the landing, 3 h 25 min in, during
iteration 15 of 22. No database was written. The router's counts after
iterations 0 to 14:

.. code-block:: text

   59531 15502 11090 3845 2603 1978 1328 1128 606 467 175 58 38 36 36

   [INFO DRT-0199]   Number of violations = 36.
   Viol/Layer          M2     M3     M4
   Metal Spacing       24     11      1
   [INFO DRT-0267] cpu time = 00:05:27, elapsed time = 00:04:21, memory = 24587.24 (MB), peak = 30085.52 (MB)

Against ``xtc_top_route_3`` (52554 12544 9295 973 331 134 ...), the first
passes left more markers, after the 146 overflow units of the global route
(55 of them on M2 in the tile channels, where most of the remaining
markers lie), and the route stood at 36 from iteration 13 on, with each
later pass taking 4 to 5 minutes. Peak memory was 30.1 GB.

The ECO stage takes every signal net's wires off and routes the whole die
again from the global routes, so it needs the flow's route only for the
parasitics of its first repair; the last passes of this route mend markers
that the ECO does not keep. A cap below 22 iterations
(``TOP_DRT_ITERATIONS``) would save about 35 minutes, and has not been
tried.

Not run: the route's end, fill, and everything after it.
