xtc_tile sign-off, run 2
========================

``signoff run signoff/xtc_tile.toml --out build/signoff/xtc_tile`` ran
on the tile routed from the clock tree of ``xtc_tile_cts_2`` (commit
``eeb515b``). The trimmed delay chain and the buffered ``scan_out`` ports
cleared port skew and port buffers. The run ended SIGNOFF FAIL on the two
pending rows that nothing failed under any more, and these misses remained:

.. code-block:: text

   OPEN  rtl          4 of 5 items passed, 954 s
           fail registers: 16 of 5270 registers' next states differ from the RTL: predict.channel[0].multiplier.acc[25],
                predict.channel[0].multiplier.acc[26], predict.channel[1].multiplier.acc[25], ...
   OPEN  slack        28 of 30 items passed, 165 s
           fail hold/func/FF: -0.006615 ns (at least 0), update/downdate[0].unit/u_q[13]$_DFFE_PP_/QN to
                control/hold_q$_DFF_P_/SI; 4 of 10356 endpoints miss, by 0.01288 ns in all
           fail hold/shift/FF: -0.006615 ns (at least 0), ...
   OPEN  record       0 of 1 items passed
           error run: runs/signoff.csv has no row for xtc_tile: run once with --record, and commit it

Hold at the fast corner
-----------------------

The four endpoints that miss all belong to the root registers, which run on
the ungated clock:

.. code-block:: text

   control/hold_q$_DFF_P_/SI    -6.6 ps   from update/downdate[0].unit/u_q[13] (scan hop, no logic)
   control/hold_q$_DFF_P_/D     -4.1 ps   from the hold port
   control/reset$_DFF_P_/D      -1.7 ps   from core_rst_n
   control/wake_q$_DFF_P_/SI    -0.4 ps   from scan_in[0]

At FF, ``hold_q`` is clocked at 253 ps behind the root registers' delay
chain, while the gated flop that launches the scan hop is clocked at
199 ps. The next endpoints lie between 4.4 and 5 ps, and at TT the scan
hop into ``hold_q`` has 1.9 ps.

The flow repairs hold twice, after the tree against placement parasitics
and after global route against its estimate, where it left +6.1 ps at both
corners. Nothing repairs it after detailed route. To tell the parasitics
apart from the flow's two-corner session, the routed database was timed in
OpenROAD with sign-off's SPEF in two ways:

=====================================  ================  ==================
Endpoint at FF (ps)                    FF alone          slow and fast,
                                                         SPEF for each
=====================================  ================  ==================
``hold_q/SI``                          -6.61             -6.61
``hold_q/D``                           -4.13             -4.25
``reset/D``                            -1.72             -1.83
``wake_q/SI``                          -0.42             -0.54
=====================================  ================  ==================

Both sessions agree with sign-off within 0.12 ps, so the two-corner session
hides nothing here. The misses come from the routed wires, which took at
least 12.7 ps from the scan hop into ``hold_q`` between global route and
extraction. The flow's own final report read -10.2 ps on that path,
because it reads the SPEF once and leaves the fast corner on estimates.

Register mismatch
-----------------

The 16 registers are the top two accumulator bits of the eight
accumulating multipliers (predict rows and channels, quadratic halves),
whose accumulators are two bits wider than one product. In each, synthesis
had removed the top two bits of ``sum_q`` and ``carry_q``, and ``rtl``
compares the netlist with the RTL register by register from matching start
states. A SAT proof in Yosys on the multiplier's compression tree showed
that those pair bits are constant for every operand: the sum holds the
sign offset's ones and the carry holds zeros. The top radix-4 digit of the
13-bit signed regressor is only -1, 0 or +1, so its row's two top bits are
equal, and no carry leaves the product's width. Synthesis found the
constants and dropped the flops, while the RTL kept them as state, so from
a start where they held other values the accumulator's top bits differed.
Gate simulation passes because every product loads the pair before the
accumulator reads it, and equivalence compares two netlists that both lack
the flops.

Fix
---

``rtl/xtc_multiplier.sv`` now registers only the pair bits below the
product's width when the top digit is short, and joins the constants above
them in the final add. The tile unit test (5838 passed) and the top bench
(14 of 14) pass on the change, and the tile was rebuilt from synthesis in
``xtc_tile_synth_1``. The hold misses go to a scripted ECO on the routed
database (``make tile-eco``), which repairs hold against extracted
parasitics at both corners and keeps 7 ps, so that the tile keeps about
5 ps for flat timing at the top.

======================  ==============  ==============
Figure                  Run 1           Run 2
======================  ==============  ==============
Setup slack (ps)        +14.6           +10.5
Hold slack at FF (ps)   -5.3            -6.6
Hold slack at TT (ps)                   +1.9
Port skew (ps)          87 at SS        43.7 at SS
Clock slew (ps)         28.6            37.4
Cell area (um2)         6,955           6,951
Utilization             63.5%           63.5%
Power (mW)              8.69            8.66
IR drop                 0.12%           0.13%
DRC                     0               0
======================  ==============  ==============
