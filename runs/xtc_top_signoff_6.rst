xtc_top sixth whole sign-off run: the closing and marker ECOs on the second round's routed top
=============================================================================================

What was judged
---------------

The routed top of the marker ECO, ``xtc_top_eco_14`` (files of 909bb0d),
on the closing ECO ``xtc_top_eco_13`` (files of 6485ae4), on the second
round's ``xtc_top_eco_9``. The closing ECO repairs slew, setup and hold on
the second round's extracted wires and keeps the clock trees and every
other wire; the marker ECO routes again the nets at the closing ECO's
markers. The tile is the signed-off ECO tile of ``xtc_tile_signoff_7``.

``signoff run signoff/xtc_top.toml --out build/signoff/xtc_top -j 10`` with
the files of b2822d4 (``top_final`` = ``build/xtc_top/eco4/results``), both
modes and the slow, typical and fast corners, from 04:51 to 05:43. The
run read ``signoff/pending`` as it stood after ``xtc_top_signoff_5``. The
top's scan shift, its three power runs, its picture and the target scripts
ran beside it; flat timing started after it.

Results
-------

Lines of the run's output, the notes and the pending rows' bracketed texts
left out:

.. code-block:: text

   signoff 1.6d: xtc_top (block, asap7); logs in /var/cache/xtc-build/signoff/xtc_top
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 35 s
   PASS  size         2 of 2 items passed, 36 s
   PASS  design       14 of 14 items passed, 42 s
   PASS  structure    7 of 7 items passed, 61 s
   PASS  bench        14 of 14 items passed, 79 s
   PASS  crossings    2 of 2 items passed, 83 s
   PASS  equiv        6 of 6 items passed, 90 s
   PASS  coverage     3 of 3 items passed, 124 s
   PASS  grid         7 of 7 items passed, 273 s
   PASS  gatesim      20 of 20 items passed, 345 s
   PASS  parasitics   3 of 3 items passed, 347 s
   OPEN  electrical   11 of 13 items passed, 348 s
           fail slew/func/SS: 6 pins over; worst wire24730/A 0.3285 ns (at most 0.32), g_lane[0].u_lane/row_window[55]$_DFFE_PP_/SE 0.3213 ns (at most 0.32)
           fail slew/shift/SS: 6 pins over; worst wire24730/A 0.3285 ns (at most 0.32), g_lane[0].u_lane/row_window[55]$_DFFE_PP_/SE 0.3213 ns (at most 0.32)
   OPEN  slack        33 of 36 items passed, 351 s
           fail setup/func/SS: -0.024953 ns (at least 0), core_rst_n to u_state_skid/port_blocked$_DFF_P_/D; 4 of 35135 endpoints miss, by 0.05542 ns in all
           fail hold/func/FF: -0.003817 ns (at least 0), scan_in[32] to u_status/frames[23]$_SDFF_PN0_/SI; 1 of 35135 endpoints miss, by 0.003817 ns in all
           fail hold/shift/FF: -0.003817 ns (at least 0), scan_in[32] to u_status/frames[23]$_SDFF_PN0_/SI; 1 of 35135 endpoints miss, by 0.003817 ns in all
   PASS  corners      11 of 11 items passed, 352 s
   PASS  macros       11 of 11 items passed, 415 s
   PASS  power        4 of 4 items passed, 472 s
   PASS  rtl          6 of 6 items passed, 477 s
   PASS  mutants      2 of 2 items passed, 588 s
   PASS  exceptions   3 of 3 items passed, 777 s
   PASS  constrained  19 of 19 items passed, 778 s
   OPEN  clocks       14 of 16 items passed, 778 s
           fail port_skew/func/SS/core_clk: 0.050653 ns (at most 0.04715), u_state_skid/u_buffer/g_one_hot.g_copy[5].rotated[3]$_SDFF_PP0_/CLK at 0.957, mean 0.9063; 6 of 4639 port registers over
           fail port_skew/func/FF/core_clk: 0.055233 ns (at most 0.04715), u_status/frames[23]$_SDFF_PN0_/CLK at 0.6379, mean 0.5826; 1 of 4639 port registers over
   PASS  sdc          21 of 21 items passed, 779 s
   PASS  lvs          7 of 7 items passed, 824 s
   PASS  ir           2 of 2 items passed, 829 s
   OPEN  routing      5 of 7 items passed, 1701 s
           fail rules/Lef58SpacingEndOfLine/M4: 1 in /var/cache/xtc-build/signoff/xtc_top/routing/violations.txt: inst:g_tile[5].u_tile and net25348 at 233.709 461.628 um
           fail rules/Metal_Spacing/M4: 1 in /var/cache/xtc-build/signoff/xtc_top/routing/violations.txt: inst:g_tile[5].u_tile and net25348 at 233.709 461.628 um
   PASS  drc          3 of 3 items passed, 3014 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   OPEN  record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for xtc_top: run once with --record, and commit it
   figures: bench_wells_per_cycle=2 bench_max_latency_cycles=40 synth_cells=34529 die_area_um2=2.7175e+05 core_area_um2=2.6945e+05 cell_area_um2=10659 wire_length_um=1.8012e+06 power_mw=233.55 period_ns=0.943 setup_slack_ns=-0.024953 hold_slack_ns=-0.003817 timed_endpoints=71570 exceptions=2 excepted_endpoints=0
   SIGNOFF OPEN xtc_top (not signed off): 25 passed; open: routing, slack, clocks, electrical, record; not applicable: frozen, antenna, rebuilt, faults
   signoff rc 0


Against ``xtc_top_signoff_5``:

.. code-block:: text

   figure                       signoff_5            signoff_6
   setup, SS func               -67.0 ps (31)        -25.0 ps (4)
   hold, FF                     -11.8 ps (4)         -3.8 ps (1)
   hold, SS and TT              met                  met
   port skew, SS / FF           50.4 / 55.0 ps       50.7 / 55.2 ps
   slew pins, SS / TT / FF      9 / 3 / 2            6 / 0 / 0
   router markers (M4)          15                   2 (one place)
   IR drop, worst               1.18%                1.18%
   power at TT                  233.55 mW            233.55 mW

The routing check is open, not failed, this time: its two markers stand
under the pending rows of the M4 markers, which still described
``xtc_top_signoff_5``'s 12 and 3. ``signoff/pending`` now gives this run's
figures in every row.

Diagnosis
---------

The closing ECO's repair held through both routes among kept wires. The
``m_cmp_tready`` path into ``u_compensated_skid``, -67.0 ps in
``xtc_top_signoff_5``, now misses by 8.2 ps on ``u_buffer/empty`` and
0.8 ps on ``count[1]``. The worst setup endpoints are the reset path's
two skid blocking registers, ``core_rst_n`` into
``u_state_skid/port_blocked`` (-25.0 ps, from -38.8) and
``u_compensated_skid/port_blocked`` (-21.5 ps), about 520 um from the
reset pin. Hold at FF misses only on ``scan_in[32]`` into
``u_status/frames[23]/SI`` (-3.8 ps), where the closing ECO's hold repair
had stopped at -2.7 ps (RSZ-0064). The run's hold report at FF shows why:
the capture clock reaches ``u_status/frames[23]`` at 0.676 ns through the
register tree's wire buffers ``wire26018`` and ``wire26017`` (64 and 110
ps), 129 ps after the port's reference arrival of 0.547 ns, and the scan
input already passes 13 BUFx2 hold buffers (138 ps). The same register is
the port-skew outlier at FF (55.2 ps), so the cure is in that clock branch. The clock trees are
the second round's, so port skew stands where it was. The slew pins are
``wire24730/A`` (328.5 ps) and five scan-enable pins of ``g_lane[0]``
registers at 320.6 to 321.3 ps; they were not traced.

Open
----

Every miss stands in ``signoff/pending``: the reset path (a pin move
rebuilds the top's floorplan, a register stage is an RTL change), one hold
endpoint, the port skew (the trim's sole pads), six slew pins, one M4 wire
end beside ``g_tile[5]``, and the record.
