xtc_tile rebuilt from an empty build folder, run 10
===================================================

The build folder was empty. ``make tile-views NUM_CORES=12`` with the files
of ba9cfcd (the tile's RTL, constraints and flow as at 24d7c72) built the
tile from synthesis through the hold ECO to its views in 76 minutes, with
nothing else running (22:29 to 23:45). The stages up to global route gave
the same repairs as ``xtc_tile_signoff_8``: 1,560 hold buffers after the
tree and 11 at global route. The detailed route ended with no violation
after 23 min 42 s. It differs from run 8's, since the router's result
depends on its thread count and the machine's load, and the hold ECO
needed 51 buffers where run 8's needed 81. It found the same two endpoints
short at FF and moved the same far clock sink:

.. code-block:: text

   control/reset$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  265.76  262.47   -3.30 (VIOLATED)
   control/valid[12]$_SDFFE_PP0N_/SI (SDFHx1_ASAP7_75t_L)  258.24  256.43   -1.81 (VIOLATED)
   eco.tcl: moved result_residual\[2\]$_SDFFCE_PN0P_ from clkbuf_leaf_14__3297_ (86.5 um) to clkbuf_leaf_13__3297_ (5.7 um)
   [INFO RSZ-0032] Inserted 51 hold buffers.
   worst slack min 7.06
   worst slack max 5.98

Sign-off
--------

``make tile-signoff NUM_CORES=3`` (``signoff run signoff/xtc_tile.toml
--out build/signoff/xtc_tile -j 3``), same files, beside the top's build,
32 minutes. The record check compared the run with the figures that
``xtc_tile_signoff_9`` recorded and passed, so nothing was recorded again.

.. code-block:: text

   figures: bench_wells_per_cycle=2 bench_max_latency_cycles=40 synth_cells=49571 die_area_um2=11512 core_area_um2=11026 cell_area_um2=6850.8 wire_length_um=1.926e+05 power_mw=8.6231 period_ns=0.943 setup_slack_ns=0.00598 hold_slack_ns=0.007065 timed_endpoints=26508 exceptions=1 excepted_endpoints=0
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS xtc_tile: 28 passed; not applicable: macros, antenna, rebuilt, levels, goals, faults

=========================  ==========================  ==========================
Figure                     ``xtc_tile_signoff_9``      This run
=========================  ==========================  ==========================
Setup at SS                +12.2 ps                    +6.0 ps
Hold at FF                 +6.9 ps                     +7.1 ps
Hold buffers in the ECO    81                          51
Clock slew at TT           42.2 ps                     42.5 ps
IR drop                    0.13%                       0.13%
Cell area                  6,853.0 um2                 6,850.8 um2
Power at full load         8.625 mW                    8.623 mW
=========================  ==========================  ==========================

The top reads this run's views (``build/xtc_tile/views``).
``doc/images/xtc_tile_routed.png`` is this run's routed tile
(``make tile-picture``).
