xtc_top global route with repair on its parasitics
==================================================

``make top-grt NUM_CORES=12`` at aed2f96 on the database of ``xtc_top_cts_7``, with
the global route split in two steps: ``flow/xtc_top/grt.tcl`` routes with
ten rounds, keeps the overflow and writes ``5_1_grt_route.odb``, and
``flow/xtc_top/grt_repair.tcl`` repairs slew, setup and hold on the route's
parasitics and routes the changed nets again.

Route
-----

.. code-block:: text

   M4             2395743        384095           16.03%             1 /  0 /  9
   M6             3823140        965666           25.26%             1 /  0 / 119
   M7             6499691        283362            4.36%             1 /  0 /  2
   Total         20939858       3303193           15.77%             3 /  0 / 130
   [INFO GRT-0018] Total wirelength: 2019492 um
   worst slack max -202.9
   worst slack min -120.7

The route took 17 minutes and left 130 overflow units (152 in
``xtc_top_grt_4``), each gcell one wire over. On its parasitics the
register arrivals spread much further than the tree's placement estimate
showed:

.. code-block:: text

   grt_repair.tcl: global route: 13704 core_clk registers from 912.6 to 1086.8 ps, mean 949.0, 5th to 95th percentile 920.0 to 999.7
   grt_repair.tcl: global route: 16 tile clock pins from 570.0 to 596.6 ps

The latest registers (``u_collect/u_tag_queue``, 1,086.8 ps) hang on
``clkbuf_leaf_31_core_clk_regs``, whose input arrives 229.5 ps after the
output of ``clkbuf_2_0_1_core_clk_regs``. That buffer, in the west strip
at (57.9, 217.1) um, drives 16 loads of 94.2 fF: twelve balancing pads
beside it and four leaves 35 to 110 um away across tile column 0 (at x
93 to 142 um, y 205 to 328 um). The route of its net spans about 190 um
on M4, 200 um on M5 and 160 um on M7 in guides, about twice its Steiner
length. The tree builder clustered the 425 sinks of the register root
into 54 groups and stopped its H-tree at two levels (``Stop criterion
found. Max number of sinks is 15``), so each last-level net serves a
region of 142 by 180 um, which holds tiles.

Repair
------

A first run with two congestion rounds for each incremental route placed
13 of repair_design's wire buffers over the tiles, where the detailed
placer could not find them a site within its default reach (DPL-0036),
and its hold repair took about two seconds a buffer, since every round
reroutes the congested gcells. It was stopped. With no extra rounds and
the placer's reach widened to 1,500 sites and 600 rows:

.. code-block:: text

   [INFO RSZ-0038] Inserted 928 buffers in 684 nets.
   [INFO RSZ-0040] Inserted 48 buffers.
   [INFO RSZ-0051] Resized 121 instances: 68 up, 0 up match, 0 down, 53 VT
   [INFO RSZ-0046] Found 1457 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 1660 hold buffers.
   grt_repair.tcl: after repair_timing
   worst slack max -71.9
   worst slack min -15.9

The repair took 31 minutes. Read again with the sign-off SDC at both
corners (placement of the route's parasitics, bus indices folded):

=============================================================  =====  ========
Setup at SS                                                    Paths  Worst ps
=============================================================  =====  ========
``m_st_tready`` to the state skid's read-select copies         33     -66.9
``u_issue/port_user`` to the issue's clock-gate enables        7      -39.0
``core_rst_n`` to the skids' ``port_blocked``                  2      -34.9
``m_cmp_tready`` to the compensated skid's count and selects   10     -32.6
``s_smp_tdata`` to ``u_sample_in/port_data``                   3      -10.2
=============================================================  =====  ========

Hold misses once, at FF: ``scan_in[32]`` to ``u_status/frames`` SI,
-17.7 ps. No path misses setup at FF or hold at SS.

=============================  =================  ==================
Figure                         ``xtc_top_grt_4``  This run
=============================  =================  ==================
Overflow units                 152                130
Setup at SS, sign-off SDC      -162.4 ps          -66.9 ps (55 paths)
Hold at FF, sign-off SDC       -75.3 ps           -17.7 ps (1 path)
Instances                                         90,989
=============================  =================  ==================

Diagnosis
---------

What misses now is port paths and one clock-gate enable. ``m_st_tready``
enters at y = 42 um on the east edge and reaches 63 read-select copies
from y = 142 to 496 um, beside the data pins they drive (97 to 571 um).
``m_cmp_tready`` enters at the same place and its skid sits at y = 306 to
315 um, beside its 52 data pins (277 to 329 um). Both ready pins were put
beside the valids because ``core_rst_n`` clears the valids through
``port_blocked``. The valids and ``port_blocked`` do not need the ready
pins beside them, so a trial moves the two ready pins to y = 305 to 335 um
(``xtc_top_place_4``). ``core_rst_n`` to ``port_blocked`` crosses the die
from the south-west pin, and is not changed by that trial.

The clock tree's last-level nets are the other open cause. The hold repair
has covered them here, but the skew they leave costs setup on the same
paths, and it will move again with the detailed route.
