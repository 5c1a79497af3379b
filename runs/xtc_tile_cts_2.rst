xtc_tile clock tree, run 2
==========================

This run rebuilt the tile from placement with the two fixes that sign-off
run 1 asked for (commit ``eeb515b``): a buffer on each ``scan_out`` port,
added by the stitch, and the trim of the root registers' delay chain in
``flow/xtc_tile/cts_post.tcl``. It was taken to global route only.

The stitch now ends each chain on a port buffer:

.. code-block:: text

   scan_stitch.tcl: chain scan_in[0] to scan_out[0], 2572 flops
   scan_stitch.tcl: chain scan_in[1] to scan_out[1], 2573 flops

The trim, with placement parasitics at the slow corner:

.. code-block:: text

   cts_post.tcl: 4 root registers at 497.1 ps, mean of 5145 registers 433.6 ps, 16 delay buffers
   cts_post.tcl: removed delaybuf_31_core_clk (37.8 ps)
   cts_post.tcl: removed delaybuf_32_core_clk (37.9 ps)
   cts_post.tcl: root registers at 450.3 ps, mean 433.6 ps

Hold repair after the tree:

.. code-block:: text

   [INFO RSZ-0046] Found 514 endpoints with hold violations.
           0 |   0 |    0 | 0 |  +0.0% | -84.891 | -11446.920 | reciprocal/estimate_multiplier/operand_a[3]$_DFFE_PP_/SI
       final |   0 | 1355 | 0 |  +1.4% |   6.001 |      0.000 | capture_window[43]$_DFFE_PP_/D
   [INFO RSZ-0032] Inserted 1355 hold buffers.

The estimate at placement put the root registers 63 ps after the mean,
where sign-off measured 87 ps on the routed tile of run 1, so the trim's
estimate reads about 24 ps short. After the trim the routed root registers
can be expected near 40 ps after the mean at SS, inside the limit of 47 ps
but with little margin. If the routed run still fails port skew, trim to
the mean itself rather than to half a buffer above it.

Global route found no overflow, and repair against its parasitics reached
+0.8 ps of setup and +6.1 ps of hold with 31 more hold buffers.

=================================  ============  ============
Figure                             Run 1         Run 2
=================================  ============  ============
Hold endpoints before repair       564           514
Worst hold before repair (ps)      -126.9        -84.9
Hold buffers after the tree        1,410         1,355
Setup WNS after the tree (ps)      +1.1          +0.7
Setup WNS at global route (ps)     +3.0          +0.8
Hold WNS at global route (ps)      +6.1          +6.1
Overflow                           0             0
Cell area at global route (um2)    7,003         6,999
=================================  ============  ============

Detailed route, fill, GDS and sign-off have not been run on this tree. The
routed tile and its views under ``build/xtc_tile`` are still those of run
1.
