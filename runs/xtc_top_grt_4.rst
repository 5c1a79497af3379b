xtc_top global route by its own step
====================================

``make top-grt`` (``flow/xtc_top/grt.tcl``) at b599924 on the database of
``xtc_top_cts_6`` (RTL of 305086b), 12 threads, ten congestion rounds,
kept with what overflow is left:

.. code-block:: text

   M2             2599130        471619           18.15%             1 /  0 / 50
   M4             2395743        393702           16.43%             1 /  0 / 36
   M5             2360699        463686           19.64%             0 /  1 /  3
   M6             3823140        960983           25.14%             1 /  0 / 63
   Total         20939928       3347453           15.99%             3 /  1 / 152
   [INFO GRT-0018] Total wirelength: 2048392 um
   worst slack max -162.4
   worst slack min -75.3

Every overflowing gcell is one wire over. Timing read again on the
global route's parasitics with the sign-off SDC (slow and fast corner
together), grouped by start and end with bus indices folded; the worst
groups:

=================================================================  =====  ========
Setup                                                              Paths  Worst ps
=================================================================  =====  ========
lane row records to the tiles' ``issue_record``                    11     -162.4
lane row windows to the tiles' ``issue_window``                    4      -112.3
``u_compensated_skid`` empty to ``m_cmp_tvalid``                   1      -108.3
``u_sample_in/sample_abandon`` to the issue's clock-gate enables   9      -98.5
core reset register to the state skid's read selects               29     -95.2
compensated skid read selects to ``m_cmp_tdata``                   13     -94.6
lane tile valids to the tiles' ``issue_valid``                     2      -91.8
``u_collect/row_valid`` to the state skid's entries                38     -41.4
``core_rst_n`` to ``u_state_skid/port_blocked``                    1      -24.4
``m_st_tready`` to the state skid's read selects                   10     -24.1
=================================================================  =====  ========

=================================================================  =====  ========
Hold                                                               Paths  Worst ps
=================================================================  =====  ========
``u_collect/head_tag`` to ``u_collect/frame_done``                 1      -75.3
``u_regs`` thresholds to ``u_sample_in`` frame thresholds          22     -71.3
``scan_in`` to ``u_status/frames`` (scan input)                    1      -65.2
``u_regs`` geometry to ``u_sample_in`` frame geometry              24     -64.2
``scan_en`` to ``u_status`` scan enables                           61     -51.9
=================================================================  =====  ========

85 hold groups miss in all.

Diagnosis
---------

No repair ran after the clock tree against routed wires: the flow's own
repair at this stage could not run on a kept overflow
(``xtc_top_grt_3``). The setup misses are long wires that the placement
estimate did not show as long (the row records cross a tile row on M6,
where no buffer can stand) and the output skids' paths to the east pins.
The hold misses come from the clock tree, which was balanced on a
placement estimate of its wires at M5's resistance. On the global route's
parasitics some of its long nets are far slower: at the fast corner the
worst path (``u_collect/head_tag[2]`` to ``u_collect/frame_done``) is
launched at 598.3 ps and captured at 765.0 ps, and three nets on the
capture branch take 55.6, 74.6 and 79.0 ps (nets of 28 to 35 fF out of
``clkbuf_1_0_1_core_clk_regs``, ``clkbuf_2_0_1_core_clk_regs`` and into
``clock_balance_384_buffer_0``), where the other branch's stages take 13
to 20 ps. The hold repair after the tree saw none of this. Over all 13,704 top
registers at the slow corner, the arrivals on the placement estimate (clock
wires at M5) run from 1,026.5 to 1,081.2 ps (mean 1,064.2); on the global
route's parasitics from 1,066.8 to 1,187.4 ps (mean 1,098.4, 5th to 95th
percentile 1,076.5 to 1,125.3). The tree needs
balancing again on routed clock wires (or its long nets routed first and
measured), before the hold repair. The ports that missed after the tree (``core_rst_n`` and
``m_st_tready``) now miss by 24 ps, since their wires went to M6 and M7.

Next
----

The database goes on to detailed routing as it is, so that the top has a
GDS and a first whole sign-off run; the hold and setup repair against the
routed parasitics is an ECO on the routed database.
