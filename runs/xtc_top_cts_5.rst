xtc_top clock tree with the register trees balanced
===================================================

The top was built again from synthesis (RTL of 305086b, flow scripts as
committed in 5cbd48c) with the tile views of
the ECO's database (``make top-place``, then ``make top-cts`` on 8
threads, 600 s for the step). Figures are from the placement estimate at
SS on ``4_cts.odb``, with clock wires taken on M5 as in the tree step.

Diagnosis
---------

The clock-tree run of 305086b (``xtc_top_cts_4``) missed by 190 ps from the
ready ports to their buffers' control. Reading the register arrivals of its
``4_cts.odb`` showed that the cause was the tree, not the logic: the free
registers (the register tree's 425) arrived from 861 ps and the gated ones
up to 1,073 ps, with the buffers' count and select registers on the early
free leaves, 100 ps before the mean that the ports count from.

A first balancing script delayed branches by more than it meant (up to
100 ps over its target): an edit drops the parasitics of the net it
touches until the next estimate, so a sibling measured after it read its
wire as free. It now measures every branch of a depth before it edits any.
On the tree builder's output of the trial folder the corrected script left
13,307 of 13,704 registers within 25 ps of the target and 3 outside 50 ps
(registers hanging on a branch net, which it now pads one by one).

Fixes in this run
-----------------

* ``flow/xtc_top/cts_post.tcl`` first gives the ``core_clk`` port a root
  buffer (its ``BUFx4`` driver gave 130 ps of slew into the eight branches
  that start there), then walks each clock's tree from its port one depth
  at a time and pads every branch with whole ``BUFx4`` delays up to the
  latest register, before the tiles, SRAMs and ``axi_clk`` are padded to
  the register mean.
* ``flow/xtc_top/cts_pre.tcl`` buffers every wire longer than 170 um
  (``repair_design -max_wire_length 170``; 2,616 buffers in 1,595 nets),
  since scan, reset and ready ports ran on two or three hops of about
  100 ps each.
* ``flow/xtc_top/grt_layers.tcl`` routes clock nets on M4 to M7, whose
  resistance is within 40% of the M5 figure that the tree is balanced with.

.. code-block:: text

   cts_post.tcl: core_clk 13704 registers from 795.0 to 1000.8 ps, target 1000.8 ps
   cts_post.tcl: core_clk balanced with 507 buffers, 960.6 to 1010.0 ps
   cts_post.tcl: core_clk registers 996.8 ps, axi_clk registers 1031.6 ps
   [INFO RSZ-0032] Inserted 15972 hold buffers.

Results
-------

==================================  ==============================  ==============================
Figure                              305086b (``xtc_top_cts_4``)     305086b (this run)
==================================  ==============================  ==============================
Register arrivals, SS               861 to 1,073 ps                 960.6 to 1,010.0 ps
Tiles' internal registers           956 to 969 ps                   1,002 to 1,015 ps (mean 996.8)
SRAM clock pins                     960 to 1,007 ps                 1,015 to 1,069 ps
Hold buffers                        15,614                          15,972, hold met (+6.6 ps)
Setup WNS at SS                     -189.7 ps                       -123.3 ps
Setup TNS at SS                                                     -2,691 ps
==================================  ==============================  ==============================

===============================================================  =========  ============
Paths now short                                                  Endpoints  Worst (ps)
===============================================================  =========  ============
tile ``scan_out`` to ``scan_out`` (rows 2 and 3)                 13         -123.3
``scan_in`` to tile ``scan_in`` (rows 2 and 3)                   12         -106.8
``u_issue/held_valid`` to the issue's clock-gate enables         16         -105.3
``core_rst_n`` to ``port_blocked``                               2          -49.2
``m_st_tready`` to the read selects                              21         -25.2
``m_cmp`` buffer head to ``m_cmp_tlast`` and ``m_cmp_tvalid``    2          -8.5
===============================================================  =========  ============

The ready ports now miss by 25 ps at most, against 190. Each remaining
miss is a long wire from the south edge or across the issue block, where
the estimate takes every signal wire at 32 ohm/um; over the tiles only M6
and M7 (12 ohm/um) are free, so the global route's figures decide whether
they stand. None of them calls for an RTL change.
