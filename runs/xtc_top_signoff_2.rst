xtc_top second whole sign-off run: the ECO's routed top
========================================================

What was judged
---------------

The ECO's routed top of ``xtc_top_eco_4`` (files of 4d55a3c; its final
report, ``6_final.sdc`` and GDS as described in that record), in which
129 clock pad nets of the re-balance are open in it.
The tile is the signed-off ECO tile of ``xtc_tile_signoff_7``.

``signoff run signoff/xtc_top.toml --out build/signoff/xtc_top -j 14``,
both modes and the slow, typical and fast corners, in 51 minutes (drc the
last 15 of them, on 559 of the die's 2,795 windows). Started at 18:43 and
alone on the machine except for the first 25 minutes of a patch stage's
trial, which the kernel then ended for memory (``runs/xtc_top_eco_4.rst``).

Results
-------

Lines of the run's output (passing checks' notes on mutants, IR and the
audit left out):

.. code-block:: text

   signoff 1.6d: xtc_top (block, asap7); logs in /var/cache/xtc-build/signoff/xtc_top
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 40 s
   PASS  size         2 of 2 items passed, 41 s
           note: cells inside xtc_tile are not counted
   PASS  design       14 of 14 items passed, 50 s
   PASS  structure    7 of 7 items passed, 73 s
           note: unread inputs that are listed: 4
   PASS  bench        14 of 14 items passed, 80 s
   PASS  crossings    2 of 2 items passed, 100 s
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
   PASS  equiv        6 of 6 items passed, 108 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 32 more
   PASS  coverage     3 of 3 items passed, 141 s
           note: 12 points in constant functions, or in code that constants switch off, are not counted
   PASS  grid         7 of 7 items passed, 231 s
   FAIL  parasitics   0 of 3 items passed, 249 s
           fail SS: 129 of 72535 loaded nets have no or partial parasitics (unrouted or open?): clock_eco_7_net_0, clock_eco_3_net_0, clock_eco_4_net_0, clock_eco_10_net_1, clock_eco_11_net_0 and 124 more
           fail TT: 129 of 72535 loaded nets have no or partial parasitics (unrouted or open?): clock_eco_7_net_0, clock_eco_3_net_0, clock_eco_4_net_0, clock_eco_10_net_1, clock_eco_11_net_0 and 124 more
           fail FF: 129 of 72535 loaded nets have no or partial parasitics (unrouted or open?): clock_eco_7_net_0, clock_eco_3_net_0, clock_eco_4_net_0, clock_eco_10_net_1, clock_eco_11_net_0 and 124 more
   OPEN  electrical   7 of 13 items passed, 250 s
           fail slew/func/SS: 80 pins over; worst u_collect/_5277_/C 0.4067 ns (at most 0.32), wire25082/A 0.4033 ns (at most 0.32)
           fail slew/func/TT: 12 pins over; worst u_collect/_5277_/C 0.3701 ns (at most 0.32), u_collect/_4759_/C 0.3499 ns (at most 0.32)
           fail slew/func/FF: 5 pins over; worst u_collect/_5277_/C 0.3511 ns (at most 0.32), u_collect/_4759_/C 0.3335 ns (at most 0.32)
           fail slew/shift/SS: 80 pins over; worst u_collect/_5277_/C 0.4067 ns (at most 0.32), wire25082/A 0.4033 ns (at most 0.32)
           fail slew/shift/TT: 12 pins over; worst u_collect/_5277_/C 0.3701 ns (at most 0.32), u_collect/_4759_/C 0.3499 ns (at most 0.32)
           fail slew/shift/FF: 5 pins over; worst u_collect/_5277_/C 0.3511 ns (at most 0.32), u_collect/_4759_/C 0.3335 ns (at most 0.32)
           note: neither Liberty nor the SDC limits fanout
   FAIL  slack        29 of 37 items passed, 252 s
           fail pending/output_setup/func/SS: nothing fails under the pending row xtc_top:slack:output_setup/func/SS: remove the row
           fail setup/func/SS: -0.051827 ns (at least 0), u_collect/push_processed$_DFFE_PP_/QN to u_compensated_skid/u_buffer/_1120_/ENA; 69 of 35135 endpoints miss, by 1.37 ns in all
           fail hold/func/SS: -0.034543 ns (at least 0), g_lane[0].u_lane/row_record[77]$_DFFE_PP_/QN to g_tile[0].u_tile/issue_record[77]; 140 of 35135 endpoints miss, by 1.975 ns in all
           fail hold/func/TT: -0.04644 ns (at least 0), u_row_buffer/write_data[375]$_DFFE_PP_/QN to u_row_buffer/u_bank1_sram2/u_ram/wd_in[119]; 385 of 35135 endpoints miss, by 7.223 ns in all
           fail hold/func/FF: -0.065087 ns (at least 0), u_row_buffer/write_data[265]$_DFFE_PP_/QN to u_row_buffer/u_bank1_sram2/u_ram/wd_in[9]; 511 of 35135 endpoints miss, by 14.34 ns in all
           fail hold/shift/SS: -0.034543 ns (at least 0), g_lane[0].u_lane/row_record[77]$_DFFE_PP_/QN to g_tile[0].u_tile/issue_record[77]; 140 of 35135 endpoints miss, by 1.975 ns in all
           fail hold/shift/TT: -0.04644 ns (at least 0), u_row_buffer/write_data[375]$_DFFE_PP_/QN to u_row_buffer/u_bank1_sram2/u_ram/wd_in[119]; 385 of 35135 endpoints miss, by 7.223 ns in all
           fail hold/shift/FF: -0.065087 ns (at least 0), u_row_buffer/write_data[265]$_DFFE_PP_/QN to u_row_buffer/u_bank1_sram2/u_ram/wd_in[9]; 511 of 35135 endpoints miss, by 14.34 ns in all
           note: paths that touch fakeram_256x128 are estimates: the timing views are typical only
           note: timed by the project's Liberty views as given, not flat: xtc_tile
           note: the worst paths are in /var/cache/xtc-build/signoff/xtc_top/timing/MODE/CORNER/setup.rpt and hold.rpt
   PASS  corners      11 of 11 items passed, 252 s
           note: one set of RC rules serves the slow and the fast corner
   PASS  gatesim      20 of 20 items passed, 259 s
   PASS  macros       11 of 11 items passed, 428 s
   PASS  power        4 of 4 items passed, 428 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: the power of xtc_tile, fakeram_256x128 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   PASS  rtl          6 of 6 items passed, 517 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 32 more
   PASS  mutants      2 of 2 items passed, 533 s
   PASS  exceptions   3 of 3 items passed, 818 s
   OPEN  clocks       14 of 16 items passed, 819 s
           fail port_skew/func/SS/core_clk: 0.061293 ns (at most 0.04715), g_lane[0].u_lane/row_record[16]$_DFFE_PP_/CLK at 0.8468, mean 0.9081; 8 of 4639 port registers over
           fail port_skew/func/FF/core_clk: 0.062144 ns (at most 0.04715), u_status/frames[23]$_SDFF_PN0_/CLK at 0.6462, mean 0.584; 1 of 4639 port registers over
   PASS  constrained  19 of 19 items passed, 819 s
   PASS  sdc          21 of 21 items passed, 821 s
   PASS  ir           2 of 2 items passed, 858 s
           note: static, with ideal supplies: VSS at the 1441 points of power.sources; VDD at the 1534 points of power.sources
   FAIL  lvs          6 of 7 items passed, 937 s
           fail opens: 129 of 72541 nets open: clock_eco_267_net_0 (clock_eco_267_buffer_0/Y on M1 at 25.307 309.114 um does not reach clkbuf_2_3__f_u_row_buffer/_1724__split3/A), clock_eco_54_net_1 (clock_eco_54_buffer_1/Y on M1 at 401.201 283.266 um does not re
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x128
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
           note: traced to their pins, and not checked inside: xtc_tile
   FAIL  routing      4 of 6 items passed, 2148 s
           fail opens: 129 of 72539 signal nets open: clock_eco_267_net_0 (clock_eco_267_buffer_0/Y on M1 at 25.307 308.916 um does not reach clkbuf_2_3__f_u_row_buffer/_1724__split3/A), clock_eco_54_net_1 (clock_eco_54_buffer_1/Y on M1 at 401.201 283.464 um does
           fail rules/Metal_Spacing/M2: 4 in /var/cache/xtc-build/signoff/xtc_top/routing/violations.txt: inst:g_tile[12].u_tile and net32294 at 310.129 177.885 um, inst:g_tile[12].u_tile and u_collect/net19144 at 310.129 178.011 um, inst:g_tile[12].u_tile and u_
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  drc          3 of 3 items passed, 3038 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x128
           note: the deck ran on 559 of the die's 2795 windows; --seed draws others
           note: 467525 markers lie in 18 rules that stock blocks break too, and are not judged
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   OPEN  record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for xtc_top: run once with --record, and commit it
   SIGNOFF FAIL xtc_top (not signed off): 23 passed; failed: routing, lvs, parasitics, slack; open: clocks, electrical, record; not applicable: frozen, antenna, rebuilt, faults

Against ``xtc_top_signoff_1`` (the flow's routed top without ECO)
-----------------------------------------------------------------

=====================================  =====================  =====================
item                                   xtc_top_signoff_1      xtc_top_signoff_2
=====================================  =====================  =====================
setup, func, SS                        -74.1 ps, 119 ends     -51.8 ps, 69 ends
output setup, func, SS                 -40.5 ps, 3 ends       passes
hold, SS                               -32.9 ps, 5 ends       -34.5 ps, 140 ends
hold, TT                               -29.4 ps, 45 ends      -46.4 ps, 385 ends
hold, FF                               -66.6 ps, 844 ends     -65.1 ps, 511 ends
port skew, core_clk, SS (limit 47.2)   129.5 ps               61.3 ps
slew pins over 320 ps, SS / TT / FF    796 / 164 / 97         80 / 12 / 5
router markers (M2 at tile edges)      9                      4
open nets                              0                      129 (clock pads)
IR drop, worst rail                    1.17%                  1.15%
power, full load, TT                   231.6 mW               233.65 mW
checks passed                          25                     23
=====================================  =====================  =====================

Diagnosis
---------

- Opens, parasitics, lvs: the 129 nets are outputs of pads that
  ``clock_eco.tcl`` inserted before ``eco.tcl`` started the incremental
  global route, so they have no guide and the detailed router did not route
  them (``runs/xtc_top_eco_4.rst``). Paths through them are timed without
  their wires, so the clock figures of the registers behind them read
  early. ``eco.tcl`` now starts the incremental global route ahead of
  the re-balance, which gave every such net a guide in a study session;
  it has not yet been routed.
- Hold moved from the tile result bits into ``u_collect`` (708 of 844 at FF
  before) to the row buffer's SRAM write data and the lanes' bits into the
  tiles. The re-balance brought the SRAMs' clock pins to the registers'
  mean, later than before, and the SRAM wants 50 ps of hold; the ECO's hold
  repair saw the nets it changed only on the resizer's estimate.
- Setup: the worst endpoints are clock-gate enables, whose gates are
  clocked ahead of their registers.
- Slew: 80 pins at SS, the worst ``u_collect/_5277_/C``, which the study session
  before the route (``runs/xtc_top_eco_3.rst``) found fed by a repair
  buffer 83 um away, where ``repair_design`` reports RSZ-0075.

Open
----

- Route the ECO with the reordered global route and run the whole
  sign-off again.
- Hold on the routed ECO database: an ECO round after routing, on
  sign-off's parasitics.
- The record row, once the top signs off.
