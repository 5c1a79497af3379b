xtc_top clock tree of the frozen RTL candidate, commit d36d72a
=============================================================

The top was built again from d36d72a in a folder of its own
(``build/xtc_top_freeze``), through synthesis, placement and the clock tree
with repair, with the rebuilt tile's views (internal latency 345.9 ps). It was
not routed. The figures come from the flow's log and from a timing report on
``4_cts.odb`` with the placement estimate.

==================================  ==============================  ==============================
Figure                              86159e2 (``xtc_top_cts_2``)     d36d72a (this run)
==================================  ==============================  ==============================
Clock gates, copies                 117, 252                        120, 289
core_clk flops, mean at SS          900.7 ps                        947.7 ps
Tile registers at SS                905.3 to 912.9 ps               941.2 to 968.1 ps
Hold buffers                        14,382, margin met              15,985, margin met
Setup WNS at SS                     -136.0 ps                       -185.2 ps
Setup TNS at SS                     -43.7 ns                        -4.1 ns
Endpoints short                     633                             130
==================================  ==============================  ==============================

The RTL changes of d36d72a removed the misses from ``core_rst_n`` to the
output buffers' control and from the port records' enables. What remains,
by start and end point:

===========================================================  =========  ============
Paths                                                        Endpoints  Worst (ps)
===========================================================  =========  ============
tile ``scan_out`` to ``scan_out``                            11         -185.2
``m_st_tready`` to the clock gates of the read selects       9          -112.1
``scan_in`` to tile ``scan_in``                              16         -93.6
read select of the last slice to ``m_st_tlast``, ``tuser``   2          -84.7
``m_cmp_tready`` to its buffer's gate                        1          -78.7
``core_rst_n`` to ``port_blocked`` and the ready registers   3          -69.8
``u_reset_pipe/core_reset_n`` to the sample input's frame    13         -52.7
registers
``m_st_tready`` to the read selects' D inputs                25         -48.5
===========================================================  =========  ============

Two of these are RTL, and 305086b changes them: the read selects' enable is
the pop, which follows the ready port, so their clock gates (split across
the east strip) got it late; the selects now rotate on the ungated clock.
The last 64-bit slice of the state stream's head also carried ``tlast`` and
``tuser``, whose pins stand at the foot of the east edge, and the slices are
now cut at 64 bits so that those two have a select of their own.

The scan through-paths of the far tiles and the reset distribution are long
wires from the south strip and remain for the physical work.
