xtc_top clock tree with the tiles' scan ports on the side edges
===============================================================

``make top-cts NUM_CORES=8`` from synthesis (RTL of 305086b, flow of
131a13a with its pins), the first top built with the pins of
``xtc_top_place_3``. The flow's own lines (``logs/4_1_cts.log``):

.. code-block:: text

   cts_post.tcl: core_clk 13704 registers from 823.4 to 1067.5 ps, target 1067.5 ps
   cts_post.tcl: core_clk balanced with 724 buffers, 1018.1 to 1071.8 ps
   cts_post.tcl: tile internal latency 346.2 ps
   cts_post.tcl: core_clk registers 1064.2 ps, axi_clk registers 1093.2 ps
   final |      27 |     289 |       53 |      7 |    31 |    +0.0% |  -87.789 | ...  | u_state_skid/port_blocked$_DFF_P_/D
   [INFO RSZ-0032] Inserted 18020 hold buffers.

Timing after the stage, read again with the sign-off SDC at the slow
corner and placement parasitics (clock wires on M5), grouped by start and
end with bus indices folded:

==============================================================  =====  =========
Start and end                                                   Paths  Worst ps
==============================================================  =====  =========
``core_rst_n`` to ``u_state_skid/port_blocked``                 1      -80.6
``m_st_tready`` to the state skid's read selects                35     -79.7
``core_rst_n`` to ``u_compensated_skid/port_blocked``           1      -40.0
``u_issue/port_last`` to the issue's clock-gate enables         4      -28.6
``u_compensated_skid`` read select to ``m_cmp_tlast``           1      -5.4
``u_issue/held_valid`` to the issue's clock-gate enables        2      -4.1
==============================================================  =====  =========

Design: -80.6 ps, TNS -2,299 ps. The scan through-paths that missed by
up to 123 ps in ``xtc_top_cts_5`` no longer appear.

Diagnosis
---------

The register tree's insertion is about 1,060 ps, since it is balanced to
the tiles' internal registers, whose pins the tile tree reaches at 730 ps
with 346 ps inside. A port's budget counts from the mean arrival at the
late corner, and its capture register's clock is taken early: the 5% OCV
derates over 1 ns of tree give the capture register 117 ps less than its
late arrival (``port_blocked``: 1026.7 ps late, 909.9 ps early). The two
misses that remain are ports whose registers lie far from their pins:
``core_rst_n`` (south edge, 39 um from the west end) feeds the blocking
registers of both output skids in the east strip, 520 um away, as well as
the ready registers of the inputs at the west edge; ``m_st_tready`` (east
edge, 42 um up) fans out to 63 read-select copies spread from 142 to 495
um up the east strip, beside the data pins they serve. Useful skew is no
cure, since sign-off wants registers at ports near the mean arrival.

Not changed in this pass: the ready and reset pin positions (moving the
output controls up the east edge lengthens the reset's path by as much as
it shortens the ready's).
