xtc_tile sign-off, run 1
========================

``signoff run signoff/xtc_tile.toml --out build/signoff/xtc_tile -j 6`` ran
on the routed tile of ``xtc_tile_route_1`` (commit ``5e0e0a9``) and took 16
minutes. 22 checks passed, among them drc, lvs, routing, grid, ir, power,
equiv, gatesim, bench, coverage and mutants. Five failed:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 143 s
           fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_out[0], scan_out[1]
   FAIL  slack        28 of 30 items passed, 143 s
           fail hold/func/FF: -0.005296 ns (at least 0), scan_in[0] to control/wake_q$_DFF_P_/SI; 3 of 10356 endpoints miss, by 0.01086 ns in all
           fail hold/shift/FF: -0.005296 ns (at least 0), scan_in[0] to control/wake_q$_DFF_P_/SI; 3 of 10356 endpoints miss, by 0.01086 ns in all
   FAIL  clocks       7 of 10 items passed, 418 s
           fail port_skew/func/SS/core_clk: 0.087313 ns (at most 0.04715), control/wake_q$_DFF_P_/CLK at 0.4524, mean 0.3651; 3 of 671 port registers over
   FAIL  rtl          4 of 5 items passed, 796 s
           fail registers: 16 of 5270 registers' next states differ from the RTL: predict.channel[0].multiplier.acc[25], ...
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for xtc_tile: run once with --record, and commit it

Diagnosis
---------

The hold and port skew misses have one cause. The three registers on the
tile's ungated root (``reset``, ``wake_q``, ``hold_q``) take the reset,
wake and hold ports, and the tree builder clocks them behind a chain of
delay buffers that balances them against the whole subtree of the root
clock gate. They arrive 87 ps after the mean at SS and 59 ps after it at
FF, so their input ports and the scan hop into ``hold_q`` miss hold by up
to 5.3 ps, and they break the port skew limit of 5% of the period.

The scan outputs have no port buffer because ``buffer_ports`` runs at the
start of global placement, while the ports are still tied low, and the
chains are stitched after it.

The ``rtl`` item names the top two accumulator bits of every accumulating
multiplier. Gate simulation of the final netlist passes all 20 runs
bit-exact and the netlist equivalence passes, so the cause is not yet
known.

Fix
---

``flow/xtc_tile/cts_post.tcl`` removes delay buffers from the start of the
root registers' chain while that brings them nearer the mean arrival, and
then runs the common repair. ``flow/common/scan_stitch.tcl`` puts a buffer
of the scan input's port buffer master between the last flop of each chain
and its ``scan_out`` port. Both are in the flow, and the routed tile has not
yet been rebuilt with them. The misses stand in ``signoff/pending``.

======================  ==============
Figure                  Run 1
======================  ==============
Setup slack (ps)        +14.6
Hold slack (ps)         -5.3
Clock latency (ps)      365 at SS
Port skew (ps)          87 at SS
Clock slew (ps)         28.6
Cell area (um2)         6,955
Utilization             63.5%
Power (mW)              8.69
IR drop                 0.12%
DRC, stock markers      0 judged, 11,288 in stock rules
======================  ==============
