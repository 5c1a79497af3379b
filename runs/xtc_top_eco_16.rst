xtc_top ECO, sixteenth run: the first round on the top of the start-pair fix
=============================================================================

``make -o /work/main/build/xtc_top/results/5_route.odb
/work/main/build/xtc_top/eco/results/6_final.gds NUM_CORES=12`` on the
routed, filled database of ``xtc_top_route_5`` (RTL of 678e562). The
first ECO round: extraction of the flow's route, clock re-balance on those
wires, repair of slew, setup and hold, and a full detailed route, capped
at iteration 4 since the second round routes every signal net again.

First attempt (files of 84d903d)
--------------------------------

Extraction and repair ran from 09:05 to 09:10. The pads' check then
stopped the round:

.. code-block:: text

   eco_pads.tcl: 969 pads, farthest load 22.4 um, reach 20 um
   3 pad loads beyond 20 um: clock_eco_698_buffer_0 -> u_window_fifo/entries[3][234] 20.8 um,
   clock_eco_697_buffer_0 -> u_window_fifo/entries[3][155] 20.0 um,
   clock_eco_78_buffer_0 -> u_window_fifo/_4737__split5 22.4 um

The three pads were put at their registers' clock pins (x 48 to 51 um,
y 284.9 um) and legalization, with every other cell locked, moved them
16 to 18 um west into free sites beside the dense ``u_window_fifo`` rows.
The second round extracts this round's routed pad nets and trims the trees
on them, so f852c76 lets the first round's pads stand up to 25 um from
their loads (``TOP_ECO_PAD_REACH``); the second round's own pads stay at
20 um.

The run (files of f852c76)
--------------------------

From 09:30 to 12:37, 3 h 6 min: extraction and repair 09:31 to 09:37,
detailed route 09:37 to 12:20 (a CI run at three cores beside it until
10:37), final report and GDS 12:21 to 12:37.

.. code-block:: text

   eco.tcl: routed                 worst slack max -109.6, min -46.7, tns max -2753.6
   clock_eco.tcl: tile internal latency 345.2 ps
   clock_eco.tcl: core_clk 13754 registers from 927.1 to 1100.4 ps, mean 1004.7 ps, before
   clock_eco.tcl: core_clk target 1020.1 ps
   clock_eco.tcl: core_clk 5 pads out, 925 in, registers from 991.8 to 1022.8 ps, mean 1008.8 ps
   clock_eco.tcl: axi_clk 157 registers from 972.4 to 1000.0 ps, mean 988.3 ps, before
   clock_eco.tcl: axi_clk 0 pads out, 18 in, registers from 992.0 to 1019.8 ps, mean 1014.1 ps
   clock_eco.tcl: 969 pads added, 1306 clock nets to route again
   eco.tcl: clock edited (rebalance)  worst slack max -105.2, min -27.5, tns max -2413.8
   eco.tcl: 955 tile outputs buffered at the tile's edge
   [INFO RSZ-0038] Inserted 166 buffers in 224 nets.
   setup repair: 114 endpoints, -105.2 ps to +0.5 ps on wire-load models for the new nets
   [INFO RSZ-0051] Resized 164 instances: 32 up, 0 up match, 0 down, 132 VT
   [INFO RSZ-0046] Found 1198 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 171 hold buffers.
   eco.tcl: 4071 cells added or resized, 114 threshold swaps
   eco.tcl: ECO_REROUTE all: unrouted 69196 nets (76668 taken, 0 at markers)
   eco_pads.tcl: 969 pads, farthest load 22.4 um, reach 25 um

The worst setup endpoint before the repair was ``u_sample_in/frame_last_row``
(the settings copies), the worst hold endpoints ``u_state_skid`` and
``u_collect`` registers. The tiles' clock pins read 610.0 to 644.7 ps
before the re-balance and 655.8 to 674.6 ps after it, against a target of
663.6 ps.

Detailed route at 12 threads, 2 h 40 min, 27.8 GB at its peak; violations
after iterations 0 to 4:

.. code-block:: text

   69075 10693 7934 1614 603

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0     29      0     20      0      2      0      4      0
   EOL                  0      2      0     24      0      3      0     11      0      1      0      1
   Metal Spacing        0     25      0    118      0      8      0     10      0      1      0      1
   Recheck              1      3      0      2      0      0      0      0      0      0      0      0
   Short                0      9      4    104      1     12      2     24      0      1      0      2
   eolKeepOut           0     24      0     64      0     33      0     51      0      3      0      3
   Total wire length = 1795614 um.

Iteration 0 took 52 minutes (beside CI) and iteration 1 about an hour,
against 38 and 43 minutes in the second round of the previous layout
(``xtc_top_eco_9``). ``eco_open.tcl`` found no open signal net. The
flow's final report: worst setup slack -44.5 ps, TNS -5,100.8 ps; max slew
488.5 ps at ``wire24422/A`` (limit 320).

Partial sign-off of this round
------------------------------

``signoff run signoff/xtc_top.toml --only parasitics,electrical,slack,clocks
--out build/signoff/xtc_top_r1 -D top_final=build/xtc_top/eco/results -j
3`` with the files of f852c76, beside the second round's repair and a CI
run (12:38 to 13:09, the clocks check about 25 minutes of it):

.. code-block:: text

   PASS  parasitics   3 of 3 items passed
   OPEN  electrical   7 of 13 items passed: slew 100 pins over at SS (worst wire24422/A 488.5 ps),
                      9 at TT, 12 at FF, in both modes
   FAIL  slack        29 of 36 items passed:
         setup/func/SS -44.5 ps, u_collect/row_valid[2] into u_state_skid/u_buffer/entries[1][397],
                       297 of 35,226 endpoints, 5.131 ns in all
         hold/func/SS  -82.0 ps, core_rst_n into u_compensated_skid/port_blocked, 9 endpoints
         hold/func/TT  -42.4 ps, the same path, 14 endpoints
         hold/func/FF  -35.5 ps, u_collect/row_record[1][173] into u_state_skid/u_buffer/entries[0][173],
                       229 endpoints, 2.031 ns in all
         (shift: the same figures)
   OPEN  clocks       13 of 16 items passed:
         port_skew/func/SS/core_clk 114.4 ps (limit 47.2), u_state_skid/port_blocked at 1.063 ns
                                    against a mean of 0.9486 ns, 19 of 4,638 port registers over
         port_skew/func/TT/core_clk  78.8 ps, the same register, 2 over
         port_skew/func/FF/core_clk  57.1 ps, the same register, 19 over
   SIGNOFF FAIL (--only: not a sign-off)

Traced: the reset's hold miss at SS. The capture register's clock comes
through eight of this round's pads and two wire buffers on its clock
branch (``max_length26181``, ``wire26180``) and arrives at 1,125.8 ps,
about 105 ps after this round's target, while the reset port's reference
arrives at 888.2 ps. The second round trims branches that stand more than
40 ps from the registers' mean; its study on this database read 916.5 to
1,063.0 ps before the trim and 916.5 to 1,013.5 after (64 pads out).

A timing session on the second round's repaired database
(``eco2/results/5_5_eco.odb`` with the second round's extraction of this
round's wires, at SS, the late and early arrivals of the registers' clock
pins) names the latest registers after the trim: the two skids'
``port_blocked`` registers at 1,073.8 ps late and 953.3 ps early, a
midpoint of 1,013.5 ps against the registers' mean of 948.4 ps; then
``u_compensated_skid/u_buffer`` and ``u_collect/row_valid[2]`` at 1,061.7
ps late, ``u_issue/issue_window[141]`` at 1,057.1 and a row of
``u_state_skid/u_buffer/entries[0]`` registers at 1,052 to 1,054. The
trim takes pads out only where every register of a branch is more than 40
ps after the mean, and keeps the sole pad of a register's chain, so
``port_blocked`` stays about 65 ps after the mean; the port-skew limit is
47.2 ps.

The branch, traced on the same database from ``port_blocked`` up: one pad
of each register's own (``clock_eco_776``, ``clock_eco_777``) below the
leaf ``clkbuf_leaf_57_core_clk_regs`` at (363.1, 1.6) um by the south
edge, which only these two registers hang from; above it one pad in front
of each of two long-wire buffers (``clock_eco_726`` below ``wire26180`` at
(398.7, 95.6), ``clock_eco_546`` below ``max_length26181`` at (363.1,
170.4)), and the one pad left of three in front of ``max_length26181``,
fed from ``clkbuf_3_4_0_core_clk_regs`` at (317.1, 199.0), whose 23
registers read 954.0 to 1,013.5 ps. The trim had taken 2 of the 5 pads
that branch wanted from the chain at ``max_length26181``, kept its first
pad, and then left every sub-branch alone, so the four single pads below
stayed.

The second round's repair and pads' check (``make
.../eco2/results/5_5_eco_pads.log``, 12:48 to 12:57, files of 00d21ea)
read setup -44.5 ps and hold -64.0 ps on this round's wires before it,
trimmed 64 pads, mended 43 slew nets, and ended at setup -0.2 ps (one
endpoint, ``u_issue/_8136__split14/ENA``) and hold at least +7.2 ps with
its 10 ps margin not reached (RSZ-0064), on wire-load models for its new
nets; 219 delay cells were put beside their loads, 7 of them farther than
15 um after legalization (farthest 30.7 um); 895 pads within their reach.
That database was replaced by the one below.

A study of the same repair with the trim also taking out a register's sole
pad where the pad's driver stands within 20 um
(``ECO_CLOCK_SOLE_PAD_REACH=20`` in the environment, ``TOP_ECO2`` in a
scratch folder, 13:24 to 13:34): 131 pads out in place of 64, registers
still 916.5 to 1,013.5 ps, setup -1.3 ps at the same clock-gate enable,
hold unchanged. It leaves ``port_blocked`` where it was: the branch at
``max_length26181`` moves first and its sub-branches are then skipped.

A second study (13:45 to 13:54) with that option and a trim that leaves
a branch's sub-branches free to move when its chain kept pads that the
branch wanted out: 133 pads out, registers 916.5 to 989.7 ps against a
mean of 948.2 ps (41.5 ps after it at the latest), ``port_blocked`` at
988.4 ps by the same timing session (the pads ``clock_eco_776`` and
``777`` out), setup -1.3 ps at the same clock-gate enable, hold at least
+7.2 ps as before. 6a7e9bf commits both (``ECO_CLOCK_SOLE_PAD_REACH=20`` in
the second round, the sub-branch rule in ``clock_eco.tcl``), judged at the
placed stage only, and the second round's repair ran again with them
(13:55 to 14:03) to the same figures: 1,807 cells added or resized, 16
threshold swaps, 5 delay cells farther than 15 um after legalization
(farthest 30.1 um), every pad within its reach. Its route starts from that
database.

Not run: the rest of sign-off on this round; the second round's route.
