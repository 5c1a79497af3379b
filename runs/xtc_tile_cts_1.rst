xtc_tile clock tree, run 1
==========================

The first clock tree of the tile (commit ``e0ffbc3``) met setup after repair
but needed 5,576 hold buffers, 5.8% of the cell area. The repair's own lines:

.. code-block:: text

   [INFO RSZ-0046] Found 2657 endpoints with hold violations.
           0 |   0 |    0 | 0 |  +0.0% | -121.314 | -35222.629 | control/wake_q$_DFF_P_/D
       final |   1 | 5576 | 0 |  +5.8% |   10.002 |      0.000 | carried_residual[15]$_DFFE_PP_/D
   [INFO RSZ-0032] Inserted 5576 hold buffers.

Diagnosis
---------

The tree was built of ``BUFx24`` with the platform's clock wire estimate of
51 ohm/um, and reached 550 ps of insertion at the slow corner. The four
registers on the ungated root (``reset``, ``wake_q``, ``hold_q`` and
``wake_held``) sit beside the root clock gate, which the tree builder treats
as a macro sink with the latency of everything behind it. It balanced them
with a chain of 17 ``delaybuf`` cells, so they were clocked last.

A tree rebuilt from the same placement with ``set_wire_rc -clock -layer M5``
and ``BUFx12`` (no repair) had 1,467 endpoints failing hold at the fast
corner. Each path was listed by its start and end point:

==========================================  =========  ==========================================
Start and end                               Endpoints  Cause
==========================================  =========  ==========================================
Flop ``QN`` to the next flop's ``SI``       704        scan hop between two gated branches, no
                                                       logic and 40 to 50 ps of skew
Port to ``D`` (``issue_*``, ``wake``,       385        budget of 0 ps from the mean arrival,
``hold``)                                              capture registers later than the mean
Flop to ``D``                               347        shift registers across gated branches
                                                       (``carry_9`` to ``carry_17``)
``scan_en`` to ``SE`` and ``scan_in``       31         port hold
==========================================  =========  ==========================================

The gated branches arrived between 222 and 268 ps at the fast corner, and
the root registers at 290 ps. Because ``scan_en`` is free in the flow, every
shift path is timed for hold, as it must be. The chains had been stitched by
location alone, so that hops crossed freely between clock gates' branches,
and 704 of the 5,145 hops failed. Setting ``-balance_levels`` on the tree builder changed
no latency.

Fix
---

The tree now uses ``BUFx12`` with the clock wires estimated on M5
(``flow/xtc_tile/cts_pre.tcl``). ``flow/common/scan_stitch.tcl`` groups each
chain's flops by their clock net and snakes through one group after another,
so that a chain crosses between gated branches once for each clock gate in
its half of the tile. ``HOLD_SLACK_MARGIN`` went from 10 to 6 ps, which still covers the
4 to 6 ps that flat timing at the top costs.

The run after the fix (commit ``5e0e0a9``, with the RTL of ``380c632``):

.. code-block:: text

   [INFO RSZ-0046] Found 564 endpoints with hold violations.
           0 |   0 |    0 | 0 |  +0.0% | -126.903 | -11739.695 | control/wake_q$_DFF_P_/SI
       final |   0 | 1410 | 0 |  +1.5% |    6.011 |      0.000 | capture_window[35]$_DFFE_PP_/D
   [INFO RSZ-0032] Inserted 1410 hold buffers.

=================================  ============  ============
Figure                             Run 1         After fix
=================================  ============  ============
Hold endpoints before repair       2,657         564
Hold TNS before repair (ps)        -35,223       -11,740
Hold buffers                       5,576         1,410
Area added by hold repair          5.8%          1.5%
Cell area after the tree (um2)     7,011         6,897
Setup WNS after repair (ps)        +5.2          +1.1
=================================  ============  ============

What is left
------------

The worst hold endpoint is still the scan input of ``control/wake_q``, a
root register that the delay chain clocks about 70 ps after the gated
branches at the fast corner. Its ``SI`` needs about 100 ps of buffers. The
input ports ``issue_*`` still need about one buffer each, because the
capture registers' branch arrives later than the mean. Neither was changed
in this run.
