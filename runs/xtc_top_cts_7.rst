xtc_top clock tree, rebuilt from synthesis
==========================================

``make top-cts NUM_CORES=12`` from synthesis with the views of the rebuilt
tile (``xtc_tile_signoff_7``), on the flow files of 72e14fc, which the
clock-tree stage shares with ``xtc_top_cts_6``. The whole top took 24
minutes from synthesis to the written tree database (the tree stage 11
minutes). The flow's own lines (``logs/4_1_cts.log``):

.. code-block:: text

   cts_post.tcl: core_clk 13704 registers from 657.5 to 892.5 ps, target 892.5 ps
   cts_post.tcl: core_clk balanced with 523 buffers, 854.9 to 896.0 ps
   cts_post.tcl: tile internal latency 345.1 ps
   cts_post.tcl: core_clk registers 883.3 ps, latest tile pin 563.1 ps
   cts_post.tcl: core_clk registers 914.5 ps, axi_clk registers 932.3 ps
   0* |  0 |   0 |  0 | 0 | 0 | +0.0% | -791.612 | -40415.4 | -9717.6 | 113 | u_issue/_7773__split15/ENA
   final | 25 | 228 | 33 | 8 | 30 | +0.0% | -70.776 | -7262.5 | -1244.9 | 38 | u_state_skid/u_buffer/g_one_hot.g_copy\[7\].rotated\[1\]$_SDFF_PP1_/D
   [INFO RSZ-0046] Found 4106 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 13327 hold buffers.

====================================  ======================  ==================
Figure                                ``xtc_top_cts_6``       This run
====================================  ======================  ==================
Register arrivals after balancing     1,018.1 to 1,071.8 ps   854.9 to 896.0 ps
Tile pins (internal latency added)    about 718 ps (1,064)    554.9 to 576.1 ps (899.9 to 921.1)
Setup after repair, flow's line       -87.8 ps                -70.8 ps
Hold buffers                          18,020                  13,327
====================================  ======================  ==================

The register tree came out about 160 ps shorter than in ``xtc_top_cts_6``:
the tiles' trunk reached its latest pin at 563 ps, so the register tree
needed only 23 ps of padding to meet the tiles' internal registers. The
earlier database was lost with its build folder, so the cause of the
difference was not traced; placement ran on 12 threads here and 8 there.
The misses left after the tree are the two port paths of
``xtc_top_cts_6``: ``m_st_tready`` to the state skid's read-select copies
and ``core_rst_n`` to its blocking register.
