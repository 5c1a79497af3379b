xtc_top detailed route of the kept global route (stopped)
==========================================================

``make top-final NUM_CORES=12`` at b599924 on the database of
``xtc_top_grt_4`` (152 overflow units kept, no repair on routed wires).
The detailed router's own lines (``logs/5_2_route.tmp.log``):

=========  ==========  ========================
Iteration  Violations  Elapsed in the iteration
=========  ==========  ========================
0          29,113      about 41 min
1          5,035       47 min 25 s
2          3,429       about 16 min
=========  ==========  ========================

After iteration 1 most markers were end-of-line keep-outs on M2 to M4
(1,437), M3 spacing (1,359) and shorts on M2 to M4 (690); M6 had 24.

The run was stopped in iteration 3 when the session's time ran out; it
wrote no database. It is not carried on: the clock tree must first be
balanced again on routed clock wires (``xtc_top_grt_4``), which changes
the database. What it shows is that the violations from the kept overflow
fall steadily; whether they reach zero is not known.
