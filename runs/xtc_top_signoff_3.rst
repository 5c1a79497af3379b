xtc_top third whole sign-off run: the ECO's routed top with its pads at their pins
===================================================================================

What was judged
---------------

The ECO's routed top of ``xtc_top_eco_5`` (files of cd8a159: the
incremental global route ahead of the clock re-balance, and the
re-balance's pads at the pins they drive). The tile is the signed-off ECO
tile of ``xtc_tile_signoff_7``.

``signoff run signoff/xtc_top.toml --out build/signoff/xtc_top -j 11``,
both modes and the slow, typical and fast corners, in 52 minutes (its drc
check ended last, at 3,134 s, on 559 of the die's 2,795 windows). The top's scan shift
and its three power runs (one thread each) ran beside it. The run read
``signoff/pending`` as it stood after ``xtc_top_signoff_2``; the rows for
the 129 open nets are removed since.

Results
-------

Lines of the run's output, the notes and the pending rows' bracketed texts
left out:

.. code-block:: text

   signoff 1.6d: xtc_top (block, asap7); logs in /var/cache/xtc-build/signoff/xtc_top
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 37 s
   PASS  placement    4 of 4 items passed, 44 s
   PASS  design       14 of 14 items passed, 59 s
   PASS  structure    7 of 7 items passed, 78 s
   PASS  bench        14 of 14 items passed, 90 s
   PASS  crossings    2 of 2 items passed, 105 s
   PASS  equiv        6 of 6 items passed, 112 s
   PASS  coverage     3 of 3 items passed, 127 s
   FAIL  parasitics   3 of 4 items passed, 276 s
           fail pending/*: nothing fails under the pending row xtc_top:parasitics:*: remove the row
   OPEN  electrical   7 of 13 items passed, 278 s
           fail slew/func/SS: 81 pins over; worst wire25082/A 0.4063 ns (at most 0.32), u_collect/_5277_/C 0.3988 ns (at most 0.32)
           fail slew/func/TT: 14 pins over; worst u_collect/_5277_/C 0.363 ns (at most 0.32), u_collect/_4759_/C 0.3518 ns (at most 0.32)
           fail slew/func/FF: 6 pins over; worst u_collect/_5277_/C 0.3444 ns (at most 0.32), u_collect/_4759_/C 0.335 ns (at most 0.32)
           fail slew/shift/SS: 81 pins over; worst wire25082/A 0.4063 ns (at most 0.32), u_collect/_5277_/C 0.3988 ns (at most 0.32)
           fail slew/shift/TT: 14 pins over; worst u_collect/_5277_/C 0.363 ns (at most 0.32), u_collect/_4759_/C 0.3518 ns (at most 0.32)
           fail slew/shift/FF: 6 pins over; worst u_collect/_5277_/C 0.3444 ns (at most 0.32), u_collect/_4759_/C 0.335 ns (at most 0.32)
   FAIL  slack        28 of 36 items passed, 281 s
           fail output_setup/func/SS: -6.3e-05 ns (at least 0), u_compensated_skid/u_buffer/g_one_hot.g_copy[0].rotated[1]$_SDFF_PP1_/QN to m_cmp_tdata[1]; 1 of 650 endpoints miss, by 6.3e-05 ns in all
           fail setup/func/SS: -0.035449 ns (at least 0), core_rst_n to u_state_skid/port_blocked$_DFF_P_/D; 64 of 35135 endpoints miss, by 0.8777 ns in all
           fail hold/func/SS: -0.027517 ns (at least 0), u_window_fifo/entries[5][152]$_DFFE_PP_/QN to u_window_fifo/entries[5][161]$_DFFE_PP_/SI; 102 of 35135 endpoints miss, by 0.8241 ns in all
           fail hold/func/TT: -0.025572 ns (at least 0), g_lane[0].u_lane/row_window[51]$_DFFE_PP_/QN to g_lane[0].u_lane/row_window[35]$_DFFE_PP_/SI; 89 of 35135 endpoints miss, by 0.439 ns in all
           fail hold/func/FF: -0.025254 ns (at least 0), g_tile[14].u_tile/result_record[210] to u_collect/row_record[1][210]$_DFFE_PP_/D; 289 of 35135 endpoints miss, by 2.263 ns in all
           fail hold/shift/SS: -0.027517 ns (at least 0), u_window_fifo/entries[5][152]$_DFFE_PP_/QN to u_window_fifo/entries[5][161]$_DFFE_PP_/SI; 102 of 35135 endpoints miss, by 0.8241 ns in all
           fail hold/shift/TT: -0.025572 ns (at least 0), g_lane[0].u_lane/row_window[51]$_DFFE_PP_/QN to g_lane[0].u_lane/row_window[35]$_DFFE_PP_/SI; 89 of 35135 endpoints miss, by 0.439 ns in all
           fail hold/shift/FF: -0.025254 ns (at least 0), g_tile[14].u_tile/result_record[210] to u_collect/row_record[1][210]$_DFFE_PP_/D; 289 of 35135 endpoints miss, by 2.263 ns in all
   PASS  corners      11 of 11 items passed, 282 s
   PASS  gatesim      20 of 20 items passed, 300 s
   PASS  grid         7 of 7 items passed, 315 s
   PASS  power        4 of 4 items passed, 456 s
   PASS  macros       11 of 11 items passed, 541 s
   PASS  rtl          6 of 6 items passed, 588 s
   PASS  mutants      2 of 2 items passed, 613 s
   PASS  exceptions   3 of 3 items passed, 788 s
   OPEN  clocks       14 of 16 items passed, 789 s
           fail port_skew/func/SS/core_clk: 0.068235 ns (at most 0.04715), g_lane[0].u_lane/row_record[16]$_DFFE_PP_/CLK at 0.8424, mean 0.9106; 6 of 4639 port registers over
           fail port_skew/func/FF/core_clk: 0.061569 ns (at most 0.04715), u_status/frames[23]$_SDFF_PN0_/CLK at 0.6476, mean 0.5861; 1 of 4639 port registers over
   PASS  constrained  19 of 19 items passed, 789 s
   PASS  sdc          21 of 21 items passed, 791 s
   PASS  ir           2 of 2 items passed, 845 s
   FAIL  lvs          7 of 8 items passed, 923 s
           fail pending/opens: nothing fails under the pending row xtc_top:lvs:opens: remove the row
   FAIL  routing      5 of 7 items passed, 1796 s
           fail pending/opens: nothing fails under the pending row xtc_top:routing:opens: remove the row
           fail rules/Metal_Spacing/M2: 6 in /var/cache/xtc-build/signoff/xtc_top/routing/violations.txt: inst:g_tile[12].u_tile and net32294 at 310.129 181.980 um, inst:g_tile[12].u_tile and u_collect/net19144 at 310.129 187.920 um, inst:g_tile[12].u_tile and u_collect/net19144 at 310.129 197.325 um and 3 more
   PASS  drc          3 of 3 items passed, 3134 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   OPEN  record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for xtc_top: run once with --record, and commit it
   figures: bench_wells_per_cycle=2 bench_max_latency_cycles=40 synth_cells=34529 die_area_um2=2.7175e+05 core_area_um2=2.6945e+05 cell_area_um2=10476 wire_length_um=1.8077e+06 power_mw=233.54 period_ns=0.943 setup_slack_ns=-0.035449 hold_slack_ns=-0.027517 timed_endpoints=71570 exceptions=2 excepted_endpoints=0
   SIGNOFF FAIL xtc_top (not signed off): 23 passed; failed: routing, lvs, parasitics, slack; open: clocks, electrical, record; not applicable: frozen, antenna, rebuilt, faults

Against ``xtc_top_signoff_2``
-----------------------------

=====================================  =====================  =====================
item                                   xtc_top_signoff_2      xtc_top_signoff_3
=====================================  =====================  =====================
setup, func, SS                        -51.8 ps, 69 ends      -35.4 ps, 64 ends
output setup, func, SS                 passes                 -0.063 ps, 1 end
hold, SS                               -34.5 ps, 140 ends     -27.5 ps, 102 ends
hold, TT                               -46.4 ps, 385 ends     -25.6 ps, 89 ends
hold, FF                               -65.1 ps, 511 ends     -25.3 ps, 289 ends
port skew, core_clk, SS (limit 47.2)   61.3 ps, 8 over        68.2 ps, 6 over
port skew, core_clk, FF                62.1 ps                61.6 ps
slew pins over 320 ps, SS / TT / FF    80 / 12 / 5            81 / 14 / 6
router markers (M2 at tile edges)      4                      6
open nets                              129 (clock pads)       0
IR drop, VDD / VSS                     1.15%                  1.15% / 1.18%
power, full load, TT                   233.65 mW              233.54 mW
=====================================  =====================  =====================

Both runs count 23 passing checks; in this one ``lvs`` and ``parasitics``
failed only because their pending rows for the opens had nothing left to
cover, so with ``signoff/pending`` as it now stands they pass.

Diagnosis
---------

- Opens: none. The pads' nets got guides from the incremental global
  route that now starts ahead of the re-balance.
- Hold: the SRAM write data is off the lists; the capture clock of
  ``u_bank1_sram2`` no longer runs 84 um to the macro's corner and back.
  What is left is spread: scan shift paths (``u_window_fifo`` and
  ``g_lane[0]`` entries into SI pins), tile results into ``u_collect`` at
  FF (``g_tile[14].u_tile/result_record[210]``: the tile's clock pin at
  328 ps, its output 231 ps later through the tile's FF view, against
  ``u_collect``'s capture at 628 ps). The ECO repaired hold on the flow's
  extracted wires and then routed every net again, so no hold repair has
  seen these wires.
- Setup: the worst is the reset port into ``u_state_skid/port_blocked``,
  then the clock-gate enables behind ``u_collect/push_processed``: that
  path runs from (143.8, 265.1) um through inverters and buffers at
  x = 144.7, 230.4 and 314.9 um to the gate at (314.7, 294.6) um, about
  364 um across three column channels (a session on ``xtc_top_eco_4``'s
  database). Register placement or a pipeline stage on that enable is the
  cure; the latter is an RTL change.
- Output setup: one port path 0.063 ps short, met in ``xtc_top_signoff_2``.
- Port skew: the SS figure grew by 6.9 ps; the early register is again
  ``g_lane[0].u_lane/row_record[16]``.
- Slew: the same long runs from the flow's repair buffers
  (``wire25082`` fed over 193 um by a BUFx2, ``u_collect/_5277_`` over 83 um
  by a BUFx3; a session on ``xtc_top_eco_4``'s database).
- Routing: six M2 wire ends 10 nm east of the tiles' east edge at
  x = 310.112 um. The drc check passed on its 559 sampled windows; whether
  they cover these places was not checked.
