xtc_top clock tree and repair, commit 86159e2
============================================

The top was synthesized, placed and given its clock tree from 86159e2, with
the wide clock gates split (117 gates, 252 copies), the tiles' tree built by
hand and the SRAMs each on a run of their own (``flow/xtc_top/cts_post.tcl``),
then repaired at both corners with up to half the instance count in buffers.

Balance at SS, placement estimate
---------------------------------

==============================  ================
Sinks                           Arrival (ps)
==============================  ================
core_clk flops, mean            900.7
Tile pins                       542.7 to 550.3
Tile registers (pin + 362.6)    905.3 to 912.9
SRAM clock pins                 893.2 to 931.8
axi_clk flops, mean             918.5
==============================  ================

Repair
------

Hold repair met its 10 ps margin with 14,382 buffers (+0.5% area), after
4,195 endpoints had started short. Setup repair left 623 endpoints:

::

   [WARNING RSZ-0062] Unable to repair all setup violations.
   final | ... | -145.423 | -9480.2 | ... | 523 | u_state_skid/u_buffer/g_one_hot.read_select\[1\]...

The setup misses after the tree, grouped by start and end point (SS, own
report on 4_cts.odb, WNS -136.0 ps, TNS -43.7 ns over 633 endpoints):

===========================================================  =========  ============
Paths                                                        Endpoints  Worst (ps)
===========================================================  =========  ============
``core_rst_n`` to the output buffers' control registers      31         -136.0
``scan_in`` to tile ``scan_in`` (rows 2 and 3)               16         -130.5
tile ``scan_out`` to ``scan_out``                            13         -120.0
``u_reset_pipe/tile_reset_n`` to tile ``core_rst_n``         4          -119.9
read select to ``m_st_tdata``, ``tlast``, ``tuser``          497        -115.6
``s_st_tvalid`` to the issue's clock gates                   9          -104.2
``core_rst_n`` to the input ready registers                  2          -98.7
``u_hold/hold`` to tile ``hold``                             5          -89.5
read select to ``m_cmp_tdata``                               51         -53.0
===========================================================  =========  ============

Diagnosis and fix
-----------------

Three groups come from the RTL, and d36d72a changes it:

- The output buffers flushed on ``core_rst_n`` straight from the port, and the
  reset reached some 30 control registers across the east strip. A single
  register now holds each valid low from the first edge of the port reset.
- One read select register drove all 514 bits of the state stream's head
  along the east edge. Each 64-bit slice now has its own copy.
- The issue's and the sample input's port registers were enabled by
  ``tvalid & tready``, and the valid port reached the split clock gates late.
  They now capture on every ready cycle, since the registered ready alone
  decides that the port register is free.

The scan through-paths of the far tiles and the reset and hold distribution
to the tiles are long wires from the south strip, buffered by repair at a few
hundred um a stage. They are left for the run that implements d36d72a.

This database was routed as the first full pass (``xtc_top_route_1``), so that
the sign-off run could find what else is open.
