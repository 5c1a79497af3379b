xtc_top with the reset port registers in the south strip, through global route
===============================================================================

``make top-grt NUM_CORES=12`` from the placement of ``xtc_top_place_5``
(files of ddf91ea): the tree and its repair in 12 minutes, the global route
in 16 and the repair on its parasitics in 46.

Clock tree
----------

.. code-block:: text

   cts_post.tcl: core_clk 13754 registers from 754.2 to 973.5 ps, target 973.5 ps
   cts_post.tcl: core_clk balanced with 552 buffers, 923.3 to 980.9 ps
       final |       6 |      67 |       29 |      1 |     6 |    +0.0% |    0.528 |    -7332.3 |        0.0 |      0 | u_issue/_8202__split21/ENA
   [INFO RSZ-0032] Inserted 8046 hold buffers.

The repair after the tree met setup on every endpoint, where
``xtc_top_grt_6`` was left at -184.5 ps on 47, all of them port paths, and
it needed half the hold buffers.

Global route and repair
-----------------------

.. code-block:: text

   M2             2598665        471816           18.16%             1 /  0 / 55
   M6             3823140        960979           25.14%             1 /  0 / 82
   Total         20939463       3300519           15.76%             4 /  0 / 146
   grt_repair.tcl: global route: 13754 core_clk registers from 965.5 to 1198.7 ps, mean 1001.5, 5th to 95th percentile 982.3 to 1035.8
   [INFO RSZ-0038] Inserted 869 buffers in 649 nets.
       final |      14 |     167 |       15 |      0 |     5 |    +0.0% |  -62.980 |    -7551.7 |     -278.3 |     10 | u_issue/_8201__split17/ENA
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   grt_repair.tcl: after repair_timing
   worst slack max -62.9
   worst slack min -72.0

The route kept 146 overflow units, one wire over in each gcell (135 in
``xtc_top_grt_6``), now 55 of them on M2 in the tile channels. The hold
repair added about 3,100 buffers (91,399 to 94,557 instances). Read again
on the global route's parasitics (flow SDC, SS for setup):

===================================================  ==============  ===============
Path                                                 ``grt_6``       This run
===================================================  ==============  ===============
``core_rst_n`` to the skids' ``port_blocked``        -171.0          +9.0
into ``u_issue/s_st_tready`` (worst start)           -63.9 (reset)   +3.2 (``s_st_tuser``)
``port_blocked`` to ``m_*_tvalid``                                   +9.8
``m_st_tready`` to the read-select copies            -86.8, 37       -47.8, 19
``u_issue/freeze`` to the issue's clock gates                        -63.7, 7
``g_lane[1]`` into the tiles' ``wake`` and                           -56.6, 3
``issue_valid`` pins
Setup, whole design (failing endpoints)              -169.9          -62.9 (33)
Hold, whole design (failing endpoints)               -19.3           -72.0 (2)
===================================================  ==============  ===============

Both hold misses are at ``u_reset_pipe/south_first``, from ``scan_in[32]``
(its scan input, since the stitch now starts chain 32 there) and from
``core_rst_n``. Both ports have a minimum delay of zero, and the register's
clock arrives at 1,115.0 ps against a mean of 1,001.5, because its corner
of the south strip hangs at the end of a long leaf. The ECO's clock trim
takes such branches back to the mean, which is also what the port skew
limit asks of every port register.

The reset paths, the issue of this layout pass, now pass. The ready fan-out
of ``m_st`` still misses at the two farthest copies of the read select, and
the issue's clock-gate enables from ``freeze`` are new.

Next: the detailed route of this database (``xtc_top_route_4``), then the
ECO stages.

Scan chains
-----------

``tests/scan/run.sh top`` on this database (written out as Verilog) with
the tile netlist of ``xtc_tile_signoff_9`` traced all 37 chains, 13,911
scan flops, every one on a chain (chain 32, which now starts at
``u_reset_pipe/south_first``, holds 3,438). Its shift simulation did not
run: Verilator refused the netlist written from this stage, in which some
nets carry the names of cells (``core_clock_root``), which the flow's final
stage renames. The shift is checked on final netlists only.
