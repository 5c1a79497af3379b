xtc_tile rebuilt with the scan enable timed in shift, runs 8 and 9
==================================================================

The build folder was empty, and the tile's constraints had changed:
``scan_en`` is no longer held at 1 in the ``shift`` mode, so that its paths
are timed within the 5 ns shift period from a 2,000 ps budget, and the flow
gives it five ``core_clk`` cycles from the same budget where it had six from
377 ps. The RTL of the tile is unchanged. ``make tile-views NUM_CORES=12``
(files of 24d7c72) built the tile from synthesis through the hold ECO to its
views in 89 minutes, beside a CI run and simulations. The stages up to
global route gave the same repairs as ``xtc_tile_signoff_7``: 1,560 hold
buffers after the tree and 11 at global route. The hold ECO found two
endpoints short at FF and moved the same far clock sink as before:

.. code-block:: text

   control/reset$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  265.74  261.97   -3.77 (VIOLATED)
   control/valid[12]$_SDFFE_PP0N_/SI (SDFHx1_ASAP7_75t_L)  257.76  256.16   -1.60 (VIOLATED)
   eco.tcl: moved result_residual\[2\]$_SDFFCE_PN0P_ from clkbuf_leaf_14__3297_ (86.5 um) to clkbuf_leaf_13__3297_ (5.7 um)
   [INFO RSZ-0032] Inserted 81 hold buffers.
   worst slack min 6.88
   worst slack max 12.17

``xtc_tile_signoff_8`` (``make tile-signoff NUM_CORES=12``, files of
9226cf3, 18 minutes) passed every check but the record, which still held the
old constraints' figures:

.. code-block:: text

   FAIL  record       14 of 16 items passed, 0 s
           fail exceptions: 1, recorded as 2 (within 0.02)
           fail timed_endpoints: 26508, recorded as 21282 (within 426)

The ``shift`` mode lost its case analysis, so one exception fewer is listed,
and it now times the scan enable and the functional paths at 5 ns as well,
so 5,226 more endpoints are timed. Both follow from the change and tighten
the check, so ``xtc_tile_signoff_9`` recorded them: ``signoff run
signoff/xtc_tile.toml --record -j 4 --out build/signoff/xtc_tile``, same
files, 31 minutes.

.. code-block:: text

   figures: bench_wells_per_cycle=2 bench_max_latency_cycles=40 synth_cells=49571 die_area_um2=11512 core_area_um2=11026 cell_area_um2=6853 wire_length_um=1.9263e+05 power_mw=8.6248 period_ns=0.943 setup_slack_ns=0.012165 hold_slack_ns=0.006879 timed_endpoints=26508 exceptions=1 excepted_endpoints=0
   SIGNOFF PASS xtc_tile: 27 passed; not applicable: macros, antenna, rebuilt, levels, goals, faults, record

=========================  ==========================  ==========================
Figure                     ``xtc_tile_signoff_7``      ``xtc_tile_signoff_9``
=========================  ==========================  ==========================
Setup at SS                +6.5 ps                     +12.2 ps
Hold at FF                 +7.2 ps                     +6.9 ps
Hold buffers in the ECO    48                          81
Timed endpoints            21,282                      26,508
Cell area                  6,850.6 um2                 6,853.0 um2
Power at full load         8.624 mW                    8.625 mW
=========================  ==========================  ==========================

The detailed route differs from run 7's, since the router's result depends
on its thread count and the machine's load, and the ECO needed 33 more hold
buffers for it. drc ran on 36 of the die's 128 windows, as the command
draws them. ``doc/images/xtc_tile_routed.png`` is this run's routed tile
(``make tile-picture``).
