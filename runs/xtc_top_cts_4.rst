xtc_top clock tree of commit 305086b
====================================

The top was built again from 305086b in its own folder
(``build/xtc_top_freeze2``) through the clock tree with repair, and not
routed. Setup at SS from the placement estimate on ``4_cts.odb``:

==================================  ==============================  ==============================
Figure                              d36d72a (``xtc_top_cts_3``)     305086b (this run)
==================================  ==============================  ==============================
Hold buffers                        15,985, margin met              15,614, -3.3 ps left on one
                                                                    scan hop
Setup WNS at SS                     -185.2 ps                       -189.7 ps
Endpoints short                     130                             127
==================================  ==============================  ==============================

===========================================================  =========  ============
Paths                                                        Endpoints  Worst (ps)
===========================================================  =========  ============
``m_cmp_tready`` to its buffer's count, empty flag, selects  11         -189.7
``scan_in`` to tile ``scan_in``                              24         -181.9
``m_st_tready`` to the read selects' D inputs                63         -173.0
``core_rst_n`` to ``port_blocked``                           2          -156.8
``g_lane/tile_valid`` to tile ``issue_valid``                3          -124.3
``m_st_tready`` to its buffer's count and empty flag         4          -83.7
tile ``scan_out`` to ``scan_out``                            8          -64.6
===========================================================  =========  ============

``tlast`` and ``tuser`` no longer miss, since their slice has a select of
its own. Rotating the selects on the ungated clock did not help: the miss
moved from the selects' clock gates (-112.1 ps) to their D inputs
(-173.0 ps), because the pop still has to reach nine copies spread along
the 645 um east edge from the ready pin at its foot, 380 ps into the cycle.
The output buffers' structure and the placement of their ready pins against
their data pins are the open question, and the RTL freeze waits for it.
