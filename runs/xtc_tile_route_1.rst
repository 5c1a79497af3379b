xtc_tile routing, run 1
=======================

The tile was routed from the clock tree of ``xtc_tile_cts_1`` (commit
``5e0e0a9``) with ``NUM_CORES=6``, through global route, detailed route,
fill and GDS.

Global route
------------

Global routing found no overflow. M2 and M3 carry most of the wire:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              282599        130559           46.20%             0 /  0 /  0
   M3              397532        160407           40.35%             0 /  0 /  0
   M4              303954         31203           10.27%             0 /  0 /  0
   M5              293353         18625            6.35%             0 /  0 /  0
   Total          1277438        340794           26.68%             0 /  0 /  0

Repair against the global-route parasitics started from -18.0 ps of setup
on the wide update multipliers' compression (``b_q`` to ``carry_q``), the
new worst path now that the preload select is local. It added 13 buffers
and resized 7 cells to +3.0 ps, then 30 hold buffers on ``capture_record``
and ``capture_window`` inputs to +6.1 ps.

Detailed route
--------------

The router converged in four passes and took 39 minutes on six threads:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 13722.
   [INFO DRT-0199]   Number of violations = 1428.
   [INFO DRT-0199]   Number of violations = 887.
   [INFO DRT-0199]   Number of violations = 45.
   [INFO DRT-0199]   Number of violations = 0.

The first pass's markers were mostly ``eolKeepOut`` and shorts on M2, where
the cells' pins are reached.

Final report
------------

The flow's final report, read from the extracted SPEF at both corners:

.. code-block:: text

   worst slack max 14.56
   tns max 0.00
   Startpoint: update/downdate[0].unit/u_q[13]$_DFFE_PP_
   Endpoint: control/hold_q$_DFF_P_
   Corner: fast
                                 -8.20   slack (VIOLATED)

Two hold endpoints miss, both scan inputs of root registers. The root
register ``hold_q`` is clocked at 276 ps at the fast corner, behind the
tree builder's chain of ``delaybuf`` cells, while the gated flop that
precedes it on the chain is clocked at 192 ps. Hold repair had bridged the
84 ps with buffers before routing, and the routed wires took 8 ps of it
back.

=========================  ==========  ==========  ==========
Figure                     Clock tree  Global      Final
                                       route
=========================  ==========  ==========  ==========
Setup WNS (ps)             +1.1        +3.0        +14.6
Hold WNS (ps)              +6.0        +6.1        -8.2
Overflow                               0
Router markers                                     0
Cell area (um2)            6,897       7,003       7,003
Utilization                62.6%       63.5%       63.5%
=========================  ==========  ==========  ==========

Next step
---------

The root registers should land near the mean arrival of the registers
rather than after every gated branch. ``flow/xtc_tile/cts_post.tcl`` now
removes delay buffers from the start of their chain while that brings them
nearer the mean. Tried first on the clock tree of the earlier placement, it
removed two buffers of 38 ps each and moved the root registers from 498 to
452 ps at the slow corner, against a mean of 439 ps. Run
``xtc_tile_cts_2`` is the first with it in the flow.
