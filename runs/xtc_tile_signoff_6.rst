xtc_tile sign-off, run 6 (record)
=================================

``signoff run signoff/xtc_tile.toml --record -j 4 --out build/signoff/xtc_tile_record``
ran whole on the ECO's database of ``xtc_tile_eco_2``, with the same files
as run 5 (0cba0f3), twice.

The first run wrote the figures to ``runs/signoff.csv`` and ended SIGNOFF
FAIL on the record alone, since the pending row for the record was still
listed:

.. code-block:: text

   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row xtc_tile:record: remove the row

With the row removed from ``signoff/pending``, the second run passed:

.. code-block:: text

   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: bench_wells_per_cycle=2 bench_max_latency_cycles=40 synth_cells=49571 die_area_um2=11512 core_area_um2=11026 cell_area_um2=6851.4 wire_length_um=1.9252e+05 power_mw=8.6228 period_ns=0.943 setup_slack_ns=0.006686 hold_slack_ns=0.006474 timed_endpoints=21282 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS xtc_tile: 27 passed; not applicable: macros, antenna, rebuilt, levels, goals, faults, record

All 27 checks passed in 1,203 s on 4 threads; drc ran on 36 of the die's
128 windows, as the command draws them. The tile is signed off at setup
+6.7 ps (SS), hold +6.5 ps (FF), 8.62 mW at full load.
