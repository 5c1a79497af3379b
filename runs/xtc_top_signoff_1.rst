xtc_top first whole sign-off run, and the project's checks on the routed top
============================================================================

What was judged
---------------

The flow's own routed top: ``xtc_top_route_3`` (9 router markers kept),
its fill, final report and GDS with the tiles merged in
(``make top-final-flow`` at b879d21, 26 minutes on 4 threads), with no ECO,
since the ECO's first run ended before its route (``xtc_top_eco_1``). The
tile is the signed-off ECO tile of ``xtc_tile_signoff_7``.

``signoff run signoff/xtc_top.toml -D top_final=build/xtc_top/results
--out build/signoff/xtc_top -j 10``, both modes (``func`` and ``shift``)
and the slow, typical and fast corners. A first start at ``-j 5`` was
stopped after 25 minutes: its drc check cuts the die into 559 windows of
10 um (a fifth of the die), about 90 s each, which at five at a time would
have run past the session's landing time. Its finished checks gave the same
results as the run below.

Results
-------

.. code-block:: text

   signoff 1.6d: xtc_top (block, asap7); logs in /var/cache/xtc-build/signoff/xtc_top
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 36 s
   PASS  size         2 of 2 items passed, 39 s
           note: cells inside xtc_tile are not counted
   PASS  design       14 of 14 items passed, 42 s
   PASS  structure    7 of 7 items passed, 65 s
           note: unread inputs that are listed: 4
   PASS  bench        14 of 14 items passed, 79 s
   PASS  crossings    2 of 2 items passed, 89 s
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
   PASS  equiv        6 of 6 items passed, 96 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 32 more
   PASS  coverage     3 of 3 items passed, 117 s
           note: 12 points in constant functions, or in code that constants switch off, are not counted
   PASS  grid         7 of 7 items passed, 253 s
   PASS  parasitics   3 of 3 items passed, 386 s
   FAIL  electrical   7 of 13 items passed, 400 s
           fail slew/func/SS: 796 pins over; worst wire23786/A 0.4623 ns (at most 0.32), u_collect/_5277_/C 0.4579 ns (at most 0.32)
           fail slew/func/TT: 164 pins over; worst wire23786/A 0.4326 ns (at most 0.32), wire23775/A 0.4237 ns (at most 0.32)
           fail slew/func/FF: 97 pins over; worst wire23786/A 0.4178 ns (at most 0.32), wire23775/A 0.4096 ns (at most 0.32)
           fail slew/shift/SS: 796 pins over; worst wire23786/A 0.4623 ns (at most 0.32), u_collect/_5277_/C 0.4579 ns (at most 0.32)
           fail slew/shift/TT: 164 pins over; worst wire23786/A 0.4326 ns (at most 0.32), wire23775/A 0.4237 ns (at most 0.32)
           fail slew/shift/FF: 97 pins over; worst wire23786/A 0.4178 ns (at most 0.32), wire23775/A 0.4096 ns (at most 0.32)
           note: neither Liberty nor the SDC limits fanout
   PASS  corners      11 of 11 items passed, 403 s
           note: one set of RC rules serves the slow and the fast corner
   FAIL  slack        28 of 36 items passed, 403 s
           fail setup/func/SS: -0.074074 ns (at least 0), u_issue/port_user$_DFFE_PP_/QN to u_issue/_7772__split17/ENA; 119 of 35135 endpoints miss, by 2.847 ns in all
           fail output_setup/func/SS: -0.040504 ns (at least 0), u_compensated_skid/u_buffer/g_one_hot.g_copy[0].rotated[6]$_SDFF_PP0_/QN to m_cmp_tdata[11]; 3 of 650 endpoints miss, by 0.04663 ns in all
           fail hold/func/SS: -0.032889 ns (at least 0), u_issue/held_record[318]$_DFFE_PP_/QN to u_issue/held_record[313]$_DFFE_PP_/SI; 5 of 35135 endpoints miss, by 0.09238 ns in all
           fail hold/func/TT: -0.029407 ns (at least 0), scan_in[32] to u_status/frames[23]$_SDFF_PN0_/SI; 45 of 35135 endpoints miss, by 0.4363 ns in all
           fail hold/func/FF: -0.066584 ns (at least 0), scan_in[32] to u_status/frames[23]$_SDFF_PN0_/SI; 844 of 35135 endpoints miss, by 13.88 ns in all
           fail hold/shift/SS: -0.032889 ns (at least 0), u_issue/held_record[318]$_DFFE_PP_/QN to u_issue/held_record[313]$_DFFE_PP_/SI; 5 of 35135 endpoints miss, by 0.09238 ns in all
           fail hold/shift/TT: -0.029407 ns (at least 0), scan_in[32] to u_status/frames[23]$_SDFF_PN0_/SI; 45 of 35135 endpoints miss, by 0.4363 ns in all
           fail hold/shift/FF: -0.066584 ns (at least 0), scan_in[32] to u_status/frames[23]$_SDFF_PN0_/SI; 844 of 35135 endpoints miss, by 13.88 ns in all
           note: paths that touch fakeram_256x128 are estimates: the timing views are typical only
           note: timed by the project's Liberty views as given, not flat: xtc_tile
           note: the worst paths are in /var/cache/xtc-build/signoff/xtc_top/timing/MODE/CORNER/setup.rpt and hold.rpt
   PASS  gatesim      20 of 20 items passed, 406 s
   PASS  rtl          6 of 6 items passed, 478 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 32 more
   PASS  macros       11 of 11 items passed, 483 s
   PASS  power        4 of 4 items passed, 548 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: the power of xtc_tile, fakeram_256x128 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   PASS  mutants      2 of 2 items passed, 692 s
           note: survivors were not tried for differences that no output uses: the design is too large
           note: survivor 12 (all): rtl/xtc_tile_control.sv:61: g_tile[15].u_tile.control.reset stuck at 0 as the condition of 'valid <= '0;', in the logic of g_tile[15].u_tile.control.valid
           note: survivor 13 (all): rtl/xtc_regs.sv:109: u_regs.write_address[2] stuck at 1 in 'ADDRESS_ERROR: in_range = 1'b1;', in the logic of u_regs.mapped (Yosys's $eq, pin A, bit 2 of 10)
           note: survivor 20 (all): rtl/xtc_clock_gate.sv:10: g_tile[12].u_tile.control.root_gate.enable stuck at 1 at pin ENA of g_tile[12].u_tile.control.root_gate.gate
           note: survivor 27 (all): rtl/xtc_multiplier.sv:156: bit 33 of 'y & z' stuck at 0 in '(x & y) | (x & z) | (y & z)', in the logic of g_tile[14].u_tile.update.wide[2].multiplier.reduce[5].level.compress[0].y (Yosys's $or, pin B, bit 33 of 35)
           note: survivor 92 (control): rtl/xtc_issue.sv:378: u_reset_pipe.south_second stuck at 1 in 'busy[pair] <= '0', in the logic of u_issue.busy
           note: survivor 97 (control): rtl/xtc_issue.sv:455: 'skip_after <= 2'(s_st_tready)' stuck at 1, in the logic of u_issue.window_needed
           note: survivor 99 (control): rtl/xtc_regs.sv:239: u_regs.r_taken stuck at 0 in '(s_axil_arready & !ar_taken) | r_taken', in the logic of u_regs.s_axil_arready
           note: survivor 108 (control): rtl/xtc_sample_in.sv:221: 'take || beat_flush' stuck at 1 as the condition of 'if (take || beat_flush) begin', in the logic of u_sample_in.beat_last_word
   PASS  exceptions   3 of 3 items passed, 866 s
   FAIL  clocks       13 of 16 items passed, 867 s
           fail port_skew/func/SS/core_clk: 0.1295 ns (at most 0.04715), u_status/frames[23]$_SDFF_PN0_/CLK at 1.004, mean 0.8743; 21 of 4639 port registers over
           fail port_skew/func/TT/core_clk: 0.12499 ns (at most 0.04715), u_status/frames[23]$_SDFF_PN0_/CLK at 0.8042, mean 0.6792; 15 of 4639 port registers over
           fail port_skew/func/FF/core_clk: 0.12403 ns (at most 0.04715), u_status/frames[23]$_SDFF_PN0_/CLK at 0.6918, mean 0.5677; 3 of 4639 port registers over
   PASS  constrained  19 of 19 items passed, 867 s
   PASS  sdc          21 of 21 items passed, 868 s
   PASS  lvs          7 of 7 items passed, 932 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x128
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
           note: traced to their pins, and not checked inside: xtc_tile
   PASS  ir           2 of 2 items passed, 1065 s
           note: static, with ideal supplies: VSS at the 1441 points of power.sources; VDD at the 1534 points of power.sources
   FAIL  routing      5 of 6 items passed, 1772 s
           fail rules/Metal_Spacing/M2: 9 in /var/cache/xtc-build/signoff/xtc_top/routing/violations.txt: inst:g_tile[12].u_tile and net32135 at 310.129 179.703 um, inst:g_tile[12].u_tile and net32145 at 310.129 181.125 um, inst:g_tile[12].u_tile and net32145 at 310.129 188.190 um and 6 more
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  drc          3 of 3 items passed, 3126 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x128
           note: the deck ran on 559 of the die's 2795 windows; --seed draws others
           note: 467107 markers lie in 18 rules that stock blocks break too, and are not judged
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for xtc_top: run once with --record, and commit it
   figures: bench_wells_per_cycle=2 bench_max_latency_cycles=40 synth_cells=34529 die_area_um2=2.7175e+05 core_area_um2=2.6945e+05 cell_area_um2=10134 wire_length_um=1.8757e+06 power_mw=231.57 period_ns=0.943 setup_slack_ns=-0.074074 hold_slack_ns=-0.066584 timed_endpoints=71570 exceptions=2 excepted_endpoints=0
   SIGNOFF FAIL xtc_top (not signed off): 25 passed; failed: routing, slack, clocks, electrical, record; not applicable: frozen, antenna, rebuilt, faults

The run took 52 minutes at ``-j 10``, most of it the drc check (3,126 s,
559 of 2,795 windows). LVS, DRC, the drop (1.17% on VSS, 1.15% on VDD,
limit 2.5%), equivalence, the RTL match, gate simulation, the bench,
coverage (99.68% of lines, 99.35% of branches) and mutants (86.7%) pass,
and the ``levels`` check accepts the tile's whole run. The misses are
listed in ``signoff/pending``. The structure check had failed in the
stopped start on the AXI address bits [1:0], which the register map
ignores; ``signoff/xtc_top.toml`` now allows them, and this run passed it.
Power at full load is 231.6 mW at TT, of which 187.2 mW are the tiles at
their full-load budget of 8.7 mW and the SRAMs.

What the misses come from
-------------------------

- Register clock skew. On the routed wires the top's own registers arrive
  from 769.6 to 1,063.9 ps at SS, mean 874.3 (``flow/targets/clock_skew.tcl``
  on this database), against 854.9 to 896.0 ps on the placement estimate on
  which the tree was balanced (``xtc_top_cts_7``). The clock tree builder
  stopped the register root's H-tree at two levels, and each last-level net
  covers a region of 142 by 180 um with tiles in it. Of the 844 hold misses
  at FF, 708 are tile result bits into ``u_collect``'s row registers
  (``row_record`` 653, ``row_residual`` 55), up to -44 ps; the worst is
  ``scan_in[32]`` into ``u_status/frames[23]``, whose clock arrives at
  1.004 ns at SS against a mean of 0.874 ns, which is also the ``clocks``
  check's port-skew miss (129.5 ps, limit 47.2 ps). The flow's route has no
  hold repair after global route; the ECO stage has one
  (``xtc_top_eco_1``: 2,224 hold buffers, not yet routed).
- Setup (-74.1 ps, 119 endpoints at SS in ``func``): 90 endpoints are the
  state skid's entries, written from ``u_collect/row_valid[2]`` (-73.4 ps),
  15 the compensated skid's, 8 the issue's clock-gate enables from
  ``u_issue/port_user`` (-74.1 ps), and 3 output ports ``m_cmp_tdata``
  (-40.5 ps).
- Slew (796 pins over 320 ps at SS, worst 462 ps on ``wire23786/A``): long
  routed nets that the repair at global route did not see as over; the ECO's
  ``repair_design`` found 514 such nets and buffered them with 143 cells
  (``xtc_top_eco_1``, not yet routed).

Flat timing
-----------

``make flat-timing`` on the same final netlists and SPEF of both levels
(four sessions of one mode and one corner, two threads each, about 11
minutes and 12 GB a session). Its comparison reads the timing reports of
the stopped ``-j 5`` start, which timed the same database with the same
constraints.

.. code-block:: text

   ====================  ===================  =====================  ================  =====================
   Figure                func SS              func FF                shift SS          shift FF
   ====================  ===================  =====================  ================  =====================
   Setup WNS             -111.64 (-37.57)     113.87 (+29.10)        2396.63 (+0.14)   2590.57 (+29.10)
   Setup TNS             -4218.16 (-1324.12)  0.00 (+0.00)           0.00 (+0.00)      0.00 (+0.00)
   Hold WNS              -32.89 (+0.00)       -94.10 (-27.52)        -32.89 (+0.00)    -94.10 (-27.52)
   Hold TNS              -91.68 (+0.70)       -23936.52 (-10060.20)  -91.68 (+0.70)    -23936.52 (-10060.20)
   Into a tile, setup    -111.64 (-90.12)     159.08 (-2.88)         2483.37 (-90.12)  2687.58 (-2.88)
   Into a tile, hold     17.40 (-25.26)       -7.41 (-39.16)         17.40 (-25.26)    -7.41 (-39.16)
   Out of a tile, setup  9.57 (-10.08)        240.40 (-33.13)        2639.44 (-8.70)   2768.90 (-33.13)
   Out of a tile, hold   6.64 (-19.05)        -53.14 (-8.97)         6.64 (-19.05)     -53.14 (-8.97)
   Inside a tile, hold   24.68 (+0.00)        7.23 (+0.00)           24.68 (+0.00)     7.23 (+0.00)
   ====================  ===================  =====================  ================  =====================

The figure in parentheses is the flat figure minus the hierarchical one.
Flat timing is worse than the hierarchical run on paths that cross a tile's
edge: 90 ps of setup into a tile at SS in ``func`` (worst
``g_lane[0].u_lane/row_window[113]`` into ``g_tile[6]``'s
``capture_window[113]``, -111.6 ps), 39 ps of hold into a tile and 9 ps out
of one at FF, so the tile's Liberty views are optimistic at their edge by
that much. Inside the tiles hold is the same as in the tile's own run
(+7.2 ps at FF). Each session took 10 to 11 minutes at 11.1 to 11.3 GB. The
script notes that the top's sign-off folder it compared with has no
``layout/final.v``: only the stopped start's timing reports were kept.

Project checks on this database
-------------------------------

``make targets TARGETS_TOP_FINAL=build/xtc_top/results`` and
``make -j 3 targets-power TARGETS_TOP_FINAL=build/xtc_top/results``:

.. code-block:: text

   PASS  block (16 x xtc_tile + xtc_top): 99.42% of flops behind a clock gate, 95624 of 96181 (at least 92%)
   PASS  block (16 x xtc_tile + xtc_top): 1.22% SLVT, 10891 of 890729 cells (at most 28%)
   FAIL  starting utilization 60.91% (the specification's 62%, within 0.5)
   PASS  final utilization 62.57% (at least 62%)
   PASS  widest channel between tiles 9.990 um (at most 10.0 um)
   PASS  xtc_top: own registers from 769.6 to 1063.9 ps, mean 874.3 ps
   FAIL  cross-level skew: tiles' mean arrival up to 41.2 ps from the top's registers (at most 30 ps)
   FAIL  insertion: 1063.9 ps from the core_clk port to the latest register, tile registers from 782.2 to 971.4 ps, and the specification gives no limit
   PASS  VDD: farthest place 41.9 um from a bump at (0, 645) (at most 50.0 um)
   note  xtc_top full: 44.393 mW of standard cells, 231.570 mW in all
   note  xtc_top partial: 29.883 mW of standard cells, 217.020 mW in all
   note  xtc_top idle: 8.256 mW of standard cells, 195.344 mW in all
   note  block: full load 182.378 mW of standard cells
   PASS  block (16 x xtc_tile + xtc_top): partial at 54.8% of full load, 99.975 mW (at most 62%)
   PASS  block (16 x xtc_tile + xtc_top): idle at 6.4% of full load, 11.588 mW (at most 15%)

The tiles' clock pins arrive at 512.5 to 549.4 ps at SS, and their
registers 4.2 to 41.2 ps after the top's mean; five tiles are over the
30 ps that the floorplan document's port budgets allow.

Scan shift of the final netlists (``tests/scan/run.sh top`` on
``results/6_final.v`` and the ECO tile's netlist):

.. code-block:: text

   chains.py: 13861 scan flops in the netlist, 13861 on chains
   run.sh: PASS, 37 chains of the top shift
