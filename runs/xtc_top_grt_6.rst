xtc_top of the new framing RTL through global route
===================================================

The build folder was empty, and the top's RTL and constraints had changed
since ``xtc_top_grt_5``: the framing logic of ``xtc_issue`` and
``xtc_sample_in`` (9226cf3), ``scan_en`` timed within the shift period, and
30 ps of inter-clock uncertainty between ``core_clk`` and ``axi_clk``.
``make top-grt NUM_CORES=12`` built the top from synthesis on the views of
``xtc_tile_signoff_8``'s tile, with the files of c76e88c, in 100 minutes.
A first attempt at 9226cf3 was stopped at its global route, because its
multicycle of two ``axi_clk`` cycles gave ``scan_en`` 2,829 ps into the
register file, not 3,772 (-2.1 ps on a clock gate's test enable at the
tree). c76e88c gives it the third edge, 4,715 ps, as into ``core_clk``.

Clock tree
----------

.. code-block:: text

   cts_post.tcl: core_clk 13754 registers from 749.4 to 939.6 ps, target 939.6 ps
   cts_post.tcl: core_clk balanced with 654 buffers, 889.7 to 944.0 ps
   cts_post.tcl: axi_clk balanced with 0 buffers, 147.3 to 157.6 ps
   cts_post.tcl: core_clk registers 937.1 ps, axi_clk registers 969.1 ps
   [INFO RSZ-0032] Inserted 16151 hold buffers.

The repair after the tree left setup at -184.5 ps on 47 endpoints, all of
them port paths, and met hold with 16,151 buffers (13,327 in
``xtc_top_cts_7``).

Global route and repair
-----------------------

.. code-block:: text

   M5             2360699        446797           18.93%             0 /  1 /  4
   M6             3823140        963501           25.20%             1 /  0 / 131
   Total         20939147       3305382           15.79%             1 /  1 / 135
   grt_repair.tcl: global route: 13754 core_clk registers from 934.4 to 1041.9 ps, mean 966.6, 5th to 95th percentile 948.3 to 991.6
   [INFO RSZ-0038] Inserted 860 buffers in 644 nets.
   [INFO RSZ-0032] Inserted 3702 hold buffers.
   grt_repair.tcl: after repair_timing
   worst slack max -169.9
   worst slack min -19.3

The route took 17 minutes and kept 135 overflow units, as before. The repair
took 44 minutes. Read again at SS on the global route's parasitics
(``estimate_parasitics -global_routing``, flow SDC):

=============================================================  =====  ========
Setup at SS                                                    Paths  Worst ps
=============================================================  =====  ========
``core_rst_n`` to the skids' ``port_blocked``                  2      -171.0
``m_st_tready`` to the state skid's read-select copies         37     -86.8
``core_rst_n`` to ``u_issue/s_st_tready``                      1      -63.9
=============================================================  =====  ========

=============================  =================  ==================
Figure                         ``xtc_top_grt_5``  This run
=============================  =================  ==================
Overflow units                 130                135
Setup at SS, flow              -71.9 ps           -169.9 ps
Hold, flow                     -15.9 ps           -19.3 ps
Hold buffers at the tree       13,327             16,151
Hold buffers at global route   1,660              3,702
Instances after repair         90,989             95,229
=============================  =================  ==================

Diagnosis
---------

The reset path is the new worst. The placer put both ``port_blocked``
registers at about (402, 313) um, where ``xtc_top_grt_5`` had them at
about (391, 167) um, so ``core_rst_n`` crosses about 675 um from its pin
at the south-west corner, against 520. The same reset also reaches the
input streams' ready registers in the west strip (``u_issue/s_st_tready``,
-63.9 ps), so no single pin place serves both: a trial that put the pin at
the east end missed by 145 ps in the west (``xtc_top_place_4``). The skids
must drop their valids on the first edge of the reset, which rules out a
register stage near the pin unless the interface allows one cycle more.
The ready fan-out is as in ``xtc_top_grt_5``.

Not run: the detailed route, the four ECO stages of ``top-final``, sign-off,
the hand-off views, the scan shift, power and flat timing of this top. The
run stopped at global route for the landing; its database stays in the
build folder only.
