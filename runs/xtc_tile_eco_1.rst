xtc_tile hold ECO, run 1
========================

``make tile-eco NUM_CORES=4`` ran ``flow/xtc_tile/eco.tcl`` on the routed
tile of ``xtc_tile_synth_1``. The script reads both corners, extracts the
routed parasitics and reads the SPEF for each corner, then repairs hold
with a margin of 8 ps in the flow's mode, where ``scan_en`` is free, so
that func and shift are both covered.

Before the ECO
--------------

.. code-block:: text

   eco.tcl: hold at fast, routed
   control/reset$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  265.76  262.24   -3.53 (VIOLATED)
   control/valid[12]$_SDFFE_PP0N_/SI (SDFHx1_ASAP7_75t_L)  258.18  256.20   -1.98 (VIOLATED)
   control/wake_q$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  265.94  268.90    2.96 (MET)
   result_residual[2]$_SDFFCE_PN0P_/SI (SDFHx1_ASAP7_75t_L)  229.66  233.83    4.16 (MET)

At the slow corner the worst hold endpoint had 19.7 ps.

Repair
------

.. code-block:: text

   [INFO RSZ-0046] Found 59 endpoints with hold violations.
       final |       0 |      55 |            0 |    +0.1% |   8.007 |   0.000 | gain_stage/entry[2].multiplier/operand_a[0]$_DFFE_PP_/D
   [INFO RSZ-0032] Inserted 55 hold buffers.

Every cell that was there before is locked while the detailed placer
legalizes the new ones, so no routed cell moves. Global route then routes
the changed nets incrementally.

A first trial of the script, on the routed tile of ``xtc_tile_signoff_2``,
kept the old wires and routed over them. Its first detailed-route pass had
reached 496,901 markers at 30% (from 0 at 20%), around two of the new
nets on M2, where the flow's own first pass ends near 13,000. The trial
was stopped, and the script now drops every signal wire and lets the
router start again from the guides, which are unchanged except for the
changed nets.

Route and result
----------------

Global route rerouted 69 nets and found no overflow. The detailed route
from the guides converged in seven passes and took 51 minutes on four
threads:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 13135.
   [INFO DRT-0199]   Number of violations = 1452.
   [INFO DRT-0199]   Number of violations = 888.
   [INFO DRT-0199]   Number of violations = 46.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.

Extracted again after the route, in the same session:

.. code-block:: text

   eco.tcl: hold at fast, after the ECO
   result_residual[2]$_SDFFCE_PN0P_/SI (SDFHx1_ASAP7_75t_L)  229.96  234.14    4.18 (MET)
   control/valid[12]$_SDFFE_PP0N_/SI (SDFHx1_ASAP7_75t_L)  258.34  264.73    6.38 (MET)
   pi_held[51]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  226.34  233.56    7.21 (MET)
   worst slack min 4.18
   worst slack max 11.07

The repair reported 8.0 ps with the new nets still unextracted, and the
new route moved the endpoints by a few ps from there. The scan hop into
``result_residual[2]`` reads 4.2 ps after the route, as it did before the
ECO, below the 5 ps aimed at for flat timing at the top. The flow's final
report and GDS then ran on the ECO's database (``make tile-eco`` does both).

Sign-off of the ECO's database
------------------------------

``signoff run signoff/xtc_tile.toml -j 4 --record``, with ``[files]`` on the
ECO's results and a ``[frozen]`` table against the flow's database, was
stopped after 16 minutes, once the layout checks had failed:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 97 s
   FAIL  lvs          6 of 7 items passed, 137 s
           fail gds/wires: 2 wires, vias or pins of the database are missing from the GDS:
                on M2 at 33.054 5.355 um, on M2 at 70.674 146.997 um
   PASS  rtl          5 of 5 items passed, 744 s
   PASS  slack        30 of 30 items passed, 804 s
   FAIL  routing      5 of 11 items passed, 941 s
           fail rules/Corner_Spacing/M3: 2937 in .../routing/violations.txt ...
           fail rules/Min_Area/M2: 12502 in .../routing/violations.txt ...
           note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it

Timing passed at every corner in both modes, and ``frozen`` confirmed that
the ECO kept the ports, the clock tree and the logic apart from buffers.
The layout did not: ``eco.tcl`` wrote its database after the extraction
that checked hold, which had dropped the router's patches, so 17,193
corner-spacing and minimum-area markers came back (M2 to M4). The two LVS
misses are the same cause seen from the GDS. Each path ends in a 3 nm stub
with an explicit extension, such as ``( 33060 * ) ( 33057 * 0 )``, where
KLayout joins the stub to the segment before it and drops that segment's
overhang.

Fix
---

``eco.tcl`` now writes ``6_1_fill.odb`` before the extraction, and
``make tile-eco`` passes the final DEF through
``flow/xtc_tile/def_split_ends.py`` before the GDS, which writes such a stub
as a path of its own. On this run's DEF it split 134 path ends, the two
misses among them. Neither change has been run through a route yet, which
takes about an hour, so the tile's sign-off configuration names the flow's
own routed database, and its views come from there.

=================================  ==============  ==============
Figure                             Before          After
=================================  ==============  ==============
Worst hold at FF, flow mode (ps)   -3.5            +4.2
Worst setup at SS (ps)             +5.9            +11.1
Hold buffers added                                 55
Cell area (um2)                    6,895           6,900
Router markers (own check)         0               0
Sign-off routing markers                           17,193
=================================  ==============  ==============
