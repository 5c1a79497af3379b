xtc_tile sign-off, run 4
========================

``signoff run signoff/xtc_tile.toml --out build/signoff/xtc_tile_eco -j 4``
ran on the database and GDS of ``xtc_tile_eco_2``, with ``[files]`` on the
ECO's results and a ``[frozen]`` table against the flow's routed tile.
``files.synth`` stays the synthesis netlist, since the ECO changes no
function.

Both misses of run 3 are closed. Hold at FF reads +6.5 ps in func and
shift, and no clock pin is over the limit at TT:

.. code-block:: text

   FAIL  frozen       6 of 7 items passed, 116 s
           fail clock_tree: 1 changes: result_residual[2]$_SDFFCE_PN0P_ (was on clkbuf_leaf_14__3297_.Y, is on clkbuf_leaf_13__3297_.Y)
   PASS  lvs          7 of 7 items passed, 156 s
   FAIL  slack        30 of 31 items passed, 276 s
           fail pending/hold/*/FF: nothing fails under the pending row xtc_tile:slack:hold/*/FF: remove the row
   FAIL  clocks       10 of 11 items passed, 590 s
           fail pending/slew/*/TT: nothing fails under the pending row xtc_tile:clocks:slew/*/TT: remove the row
   PASS  rtl          5 of 5 items passed, 604 s

Every other check that ran passed: placement, size, structure, grid,
design, equiv, lvs, parasitics, electrical, corners, routing (6 of 6, no
marker), exceptions, constrained, sdc, rtl, crossings, bench, power,
coverage and ir. The run was stopped after 1,008 s, with gatesim, drc and
mutants still running, so those three were not judged on this database.
The tile's views were then written from the ECO's database with
``make tile-views`` and swapped in.

The three failures are of the configuration, not of the tile. ``frozen``
reports the one clock sink that the ECO moved on purpose, so the table now
lists it under ``except`` with its reason. ``slack`` and ``clocks`` fail
only on their pending rows, which are now removed. A new whole run is
needed for the verdict and for ``--record``. It did not fit in this
session, so ``xtc_tile:record`` stays pending.

Figures from the run's timing sessions (func, the same in shift):

=================================  ==============  ==============
Figure                             Run 3           Run 4
=================================  ==============  ==============
Hold slack at FF (ps)              -3.0            +6.5
Hold slack at TT (ps)              +9.5            +14.2
Hold slack at SS (ps)              +19.7           +24.6
Setup slack at SS (ps)             +5.9            +6.7
Clock-pin slew at TT (ps)          76.8            43.8
Clock-pin slew at SS (ps)                          49.8
result_residual[2]/CLK slew, TT    76.8            17.6
=================================  ==============  ==============

The worst clock pin at TT and SS is now ``k_9[3]``, 66.5 um from its leaf,
which the ECO leaves in place.
