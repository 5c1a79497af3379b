xtc_tile rebuilt from synthesis and signed off, run 7
=====================================================

The build folder was empty at the start of this run, so the tile was built
again from the committed files of 72e14fc with ``make tile-final
NUM_CORES=12``, ``make tile-eco NUM_CORES=12`` and ``make tile-views
NUM_CORES=12`` (the earlier build ran on 3 and 4 threads). The stages up to
global route gave the same repairs as ``xtc_tile_synth_1``: 1,560 hold
buffers after the tree, then 11 hold buffers and one setup buffer at global
route. The detailed route took 23 minutes on 12 threads and differs from
the earlier one, as the router's result depends on its thread count.

The hold ECO then found two root-register endpoints short at FF and moved
the same far clock sink as before:

.. code-block:: text

   control/reset$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  265.88  263.10   -2.78 (VIOLATED)
   eco.tcl: moved result_residual\[2\]$_SDFFCE_PN0P_ from clkbuf_leaf_14__3297_ (86.5 um) to clkbuf_leaf_13__3297_ (5.7 um)
   [INFO RSZ-0032] Inserted 48 hold buffers.
   worst slack min 7.23
   worst slack max 6.54
   eco.tcl: worst clock-pin slew 48.6 ps at k_9[3]$_DFFE_PP_/CLK

``signoff run signoff/xtc_tile.toml --record -j 3 --out build/signoff/xtc_tile``
on the ECO's database passed whole in 1,959 s:

.. code-block:: text

   figures: bench_wells_per_cycle=2 bench_max_latency_cycles=40 synth_cells=49571 die_area_um2=11512 core_area_um2=11026 cell_area_um2=6850.6 wire_length_um=1.9255e+05 power_mw=8.624 period_ns=0.943 setup_slack_ns=0.006543 hold_slack_ns=0.00723 timed_endpoints=21282 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS xtc_tile: 27 passed; not applicable: macros, antenna, rebuilt, levels, goals, faults, record

=========================  ==========================  ==========================
Figure                     ``xtc_tile_signoff_6``      This run
=========================  ==========================  ==========================
Setup at SS                +6.7 ps                     +6.5 ps
Hold at FF                 +6.5 ps                     +7.2 ps
Hold buffers in the ECO    59                          48
Cell area                  6,851.4 um2                 6,850.6 um2
Power at full load         8.623 mW                    8.624 mW
=========================  ==========================  ==========================

The figures in ``runs/signoff.csv`` are now this run's. drc ran on 36 of
the die's 128 windows, as the command draws them.
