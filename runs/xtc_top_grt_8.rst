xtc_top of the start-pair fix, from synthesis through global route
=================================================================

``make top-grt NUM_CORES=12`` from an empty top build folder, with the
routed tile's views of ``xtc_tile_signoff_9``. The RTL is that of 678e562,
whose change to ``xtc_issue`` makes the ready prediction check a start's
tile pairs wherever a due start may be the next record taken; the comment
lines of that change were written while synthesis ran, after it had read
the file. Flow and constraints as at ddf91ea (``xtc_top_place_5``,
``xtc_top_grt_7``). Synthesis to the placed database took 31 minutes,
the clock tree 14, the global route 22 and the repair on its parasitics
57: 2 h 4 min in all.

Placement
---------

``flow/xtc_top/report_placed.tcl`` on ``3_place.odb`` (placement
estimate, ideal clocks, flow SDC): worst setup +29.0 ps, no failing
endpoint (+27.7 ps in ``xtc_top_place_5``). The placed picture is
``doc/images/xtc_top_placed.png``.

Clock tree
----------

.. code-block:: text

   cts_post.tcl: core_clk 13754 registers from 738.9 to 974.8 ps, target 974.8 ps
   cts_post.tcl: core_clk balanced with 579 buffers, 931.2 to 985.6 ps
       final |      25 |     132 |       37 |      1 |     5 |    +0.0% |    0.976 |    -7415.6 |        0.0 |      0 | u_state_skid/u_buffer/_9659__split1/ENA
   [INFO RSZ-0032] Inserted 10802 hold buffers.

Setup met after the tree, with 10,802 hold buffers (8,046 in
``xtc_top_grt_7``).

Global route and repair
-----------------------

.. code-block:: text

   Total         20939375       3292013           15.72%             3 /  0 / 159
   grt_repair.tcl: global route: 13754 core_clk registers from 961.5 to 1094.1 ps, mean 1027.2, 5th to 95th percentile 980.3 to 1085.4
   grt_repair.tcl: global route: 16 tile clock pins from 631.4 to 662.8 ps
   [INFO RSZ-0038] Inserted 841 buffers in 626 nets.
   [INFO RSZ-0032] Inserted 1561 hold buffers.
   grt_repair.tcl: after repair_timing
   worst slack max -58.4
   worst slack min -1.5
   tns max -632.2

The route kept 159 overflow units (146 in ``xtc_top_grt_7``). A session
on ``5_1_grt.odb`` with the global route's parasitics (flow SDC, SS for
setup) listed 25 failing setup endpoints and 1 failing hold endpoint:

===============================================  ===============  ==============
Worst setup at SS (ps), endpoints                ``grt_7``        This run
===============================================  ===============  ==============
Issue clock-gate enables                         -63.7, 7         -58.4, 8
``u_regs`` settings to ``u_sample_in`` limits                     -49.2, 6
``core_rst_n`` to the skids' ``port_blocked``    +9.0             -32.3, 2
``s_smp_tdata``/``tuser`` to the port registers                   -23.7, 8
A lane into a tile's ``issue_valid``             -56.6 (lane 1)   -19.7 (lane 0)
``m_st_tready`` to the read-select copies        -47.8            +5.2
``m_st_tvalid``, ``m_cmp_tvalid``                +9.8, +48        +88.3, +132.9
Hold, whole design                               -72.0 (2)        -1.5 (1)
===============================================  ===============  ==============

The issue's clock-gate enables start at ``u_issue/freeze`` in ``grt_7``
and at ``u_issue/port_user`` here. The worst path leaves
``u_issue/port_user`` at a clock arrival of 1,073.3 ps and ends at a clone
of an issue clock gate whose clock pin arrives at 780.5 ps, so the enable
loses about 290 ps of the period to the tree before a run of five
long-wire buffers (up to 85 ps each). The settings copies from ``u_regs``
cross from ``axi_clk`` on one ``core_clk`` period with the 30 ps pin skew
budget as inter-clock uncertainty; none of them failed in
``xtc_top_grt_7``. The skids' blocking registers get their clock at
997.5 ps, 31.9 ps earlier than in ``xtc_top_grt_7`` (1,029.4 ps), about
what their reset paths lost.

Three of these families carry hold buffers on their long paths
(``report_checks`` on the same session):

- ``u_regs/rows[2]`` to ``u_sample_in/frame_last_row[11]`` (-49.2 ps):
  14 hold buffers, about 490 ps at SS, two of them on the register's own
  output net, which every path from that bit shares, against about 285 ps
  in the decrement's chain of OR gates and the other logic.
- ``s_smp_tdata[0]`` to ``u_sample_in/port_data[0]`` (-23.7 ps): nine
  hold buffers, 336 ps, and the input buffer.
- ``core_rst_n`` to ``u_state_skid/port_blocked`` (-32.3 ps): no hold
  buffer; the input buffer and three buffers carry the reset from the pin
  to the register, fixed at x of about 362 um, in 243 ps, and its inverter
  takes 72 ps.

The tree's hold repair inserted 10,802 buffers here against 8,046 in
``xtc_top_grt_7``; a hold buffer on a register's output net delays the
long paths from it as much as the short one it was put there for.

The only hold miss is ``scan_in[32]`` into
``u_reset_pipe/south_first`` (-1.5 ps; -72.0 ps on the late leaf of
``xtc_top_grt_7``). The ECO rounds repair on extracted wires with the
tree trimmed; these are global-route estimates.

Next: the flow's detailed route of this database (``xtc_top_route_5``),
now capped at 4 iterations, since the first ECO round routes every net
again.
