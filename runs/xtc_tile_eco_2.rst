xtc_tile hold and clock-slew ECO, run 2
=======================================

``make tile-eco NUM_CORES=4`` ran ``flow/xtc_tile/eco.tcl`` on the flow's
routed tile of ``xtc_tile_synth_1`` (commit ``e055d72`` for the script). The
database is now written ahead of the extraction that checks hold, and the
same session moves one clock sink off a far leaf before the hold repair.

Clock sink
----------

The tree builder had hung ``result_residual[2]`` at (68.6, 30.5) um on
``clkbuf_leaf_14__3297_``, 86.5 um away, which gave its clock pin 76.8 ps
of slew at TT. The script now walks from each leaf to its clock gate and
moves any sink more than 75 um from its leaf to the nearest leaf of the
same gate. Only this flop qualified:

.. code-block:: text

   eco.tcl: moved result_residual\[2\]$_SDFFCE_PN0P_ from clkbuf_leaf_14__3297_ (86.5 um)
     to clkbuf_leaf_13__3297_ (5.7 um)

Both leaves sit at the same depth under gate ``_6351_``, and
``clkbuf_leaf_13__3297_`` already clocks seven other ``result_residual``
flops, so the flop now shares their latency.

Hold repair
-----------

The routed tile read as before, with the two misses of sign-off run 3:

.. code-block:: text

   eco.tcl: hold at fast, routed
   control/reset$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  265.76  262.24   -3.53 (VIOLATED)
   control/valid[12]$_SDFFE_PP0N_/SI (SDFHx1_ASAP7_75t_L)  258.18  256.20   -1.98 (VIOLATED)
   result_residual[2]$_SDFFCE_PN0P_/SI (SDFHx1_ASAP7_75t_L)  229.66  233.83    4.16 (MET)

With the sink moved, the repair at a margin of 8 ps found 58 endpoints and
inserted 59 buffers:

.. code-block:: text

   [INFO RSZ-0046] Found 58 endpoints with hold violations.
       final |       0 |      59 |            0 |    +0.1% |   8.007 |   0.000 | gain_stage/entry[2].multiplier/operand_a[0]$_DFFE_PP_/D
   [INFO RSZ-0032] Inserted 59 hold buffers.

The legalizer placed the 59 buffers with every other cell locked (largest
move 1.2 um), and global route rerouted 69 nets without overflow.

A partial detailed route
------------------------

A first attempt unrouted only the nets of the changed cells (120, the two
clock leaves among them) and let the router keep every other wire. Track
assignment still laid out all nets (204,580 vertical wires), and the first
pass ran into the old wires:

.. code-block:: text

   Completing 20% with 0 violations.
   Completing 30% with 483997 violations.

That is the same failure as the earlier trial over old wires. The attempt
was stopped, and the script keeps its route of every net from the guides.

Route and result
----------------

With all 51,568 signal nets unrouted, the detailed route converged in eight
passes and took 56 minutes on four threads:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 13224.
   [INFO DRT-0199]   Number of violations = 1402.
   [INFO DRT-0199]   Number of violations = 969.
   [INFO DRT-0199]   Number of violations = 26.
   [INFO DRT-0199]   Number of violations = 3.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 0.
   eco.tcl: wrote .../build/xtc_tile/eco/results/6_1_fill.odb

Extracted again in the same session, after the database was written:

.. code-block:: text

   eco.tcl: hold at fast, after the ECO
   control/valid[12]$_SDFFE_PP0N_/SI (SDFHx1_ASAP7_75t_L)  258.54  265.02    6.47 (MET)
   final_record[206]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)  206.56  214.27    7.71 (MET)
   worst slack min 6.47
   worst slack max 6.69
   eco.tcl: worst clock-pin slew 49.8 ps at k_9[3]$_DFFE_PP_/CLK

The slew is the larger of the two loaded corners, which is SS. The flow's
final report and GDS then ran on the ECO's database. ``def_split_ends.py``
split no path end in this run's DEF.

=================================  ==============  ==============
Figure                             Before          After
=================================  ==============  ==============
Worst hold at FF, flow mode (ps)   -3.5            +6.5
Worst hold at SS, flow mode (ps)   +19.7           +24.6
Worst setup at SS (ps)             +5.9            +6.7
Worst clock-pin slew at SS (ps)                    49.8
Hold buffers added                                 59
Design area (um2)                  6,895           6,900
Router markers (own check)         0               0
=================================  ==============  ==============

The TT slew and the sign-off figures come from ``xtc_tile_signoff_4``.
