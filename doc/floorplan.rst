Barisal-XTC floorplan
=====================

Tile outline
------------

The tile's outline is sized from its synthesized netlist for a starting
utilization of 62% and a core twice as tall as it is wide. The figures below
come from the synthesis of the tile RTL with the flow's settings, which gave
51,693 cells and 6,510 um2 of cells, with 5,301 flops and 81 clock gates.

=====================================  ============  ==========================
Step                                   Area (um2)    Source
=====================================  ============  ==========================
Synthesized netlist                    6,510         yosys ``stat``
After the floorplan's cleanup          6,375         1,042 cells without loads,
                                                     174 of them flops, removed
Scan flops in place of ``DFFHQN``      +374          5,127 flops, 0.0729 each
Tie, tap and end cells                 +83           1,652 taps and end cells
Placed at the start                    6,832         flow report after taps
Core at 62%                            11,019        6,832 / 0.62
=====================================  ============  ==========================

A core of 11,019 um2 at a height of twice the width is 74.23 um wide. The
width is rounded up to 1,375 sites of 0.054 um (74.25 um) and the height to
550 rows of 0.27 um (148.50 um), which gives 11,026 um2 and a starting
utilization of 62.0%. A margin of four rows (1.08 um) on every side keeps
cells off the pin edges, so the die is 76.41 x 150.66 um. The values are
``DIE_AREA`` and ``CORE_AREA`` in ``flow/xtc_tile/config.mk``.

The tile is 1.8 times the 3,700 um2 that the plan estimated, so the array of
4 x 4 tiles with channels of 10 um is 335.6 x 632.6 um. If you change the
tile RTL before RTL freeze, derive the outline again from its new synthesis
in the same way, because the top's floorplan follows the tile's abstract.

The pins are placed by ``flow/xtc_tile/pins.tcl`` on the tracks of their
layer, in bit order from south to north, so that every tile of a row
presents each bus bit at the same height.

=======  ==============================================  =====  ==========  =====
Edge     Ports                                           Pins   Pitch (um)  Layer
=======  ==============================================  =====  ==========  =====
west     ``issue_valid``, ``issue_pulse``, ``issue_k``,  382    0.336       M4
         ``issue_window``, ``issue_record``
east     ``result_valid``, ``result_residual``,          283    0.480       M4
         ``result_record``
south    ``core_clk``, ``core_rst_n``, ``wake``,         9                  M5
         ``hold``, ``scan_en``, ``scan_in``,
         ``scan_out``
=======  ==============================================  =====  ==========  =====

``core_clk`` sits in the middle of the south edge. Chain 0 enters at
``scan_in[0]`` one tenth of the way along the edge and leaves at
``scan_out[0]`` three tenths along, and chain 1 mirrors it in the east half.
After global placement ``flow/common/scan_stitch.tcl`` gives each chain the
flops of one half of the tile, up the outer column and back down the inner
one. The power grid has rails on M1 and M2 and straps on M5 every 5.4 um,
and the M5 straps are the tile's supply pins, where the top's M6 and M7
straps land.

Tile port budgets
-----------------

Every tile port is registered inside the tile, so the path inside is short
and most of the period is left to the top. Each budget is the delay outside
the tile, counted from the mean clock arrival at the tile's registers. The
estimates use LVT cells at the slow corner (SS, 0.63 V, 100 C) from an STA
run on hand-made paths. M6 is taken at 11.9 ohm/um and 0.176 fF/um, with a
``BUFx4`` repeater every 100 um (73 ps a segment, wire included) and a
flop's clock to output of 72 ps. Each estimate gets the 5% late derate and
30 ps for the offset between the top's register clock and the tile's mean
arrival.

=========================  =============================================  ========  ======  ======
Ports                      Path outside the tile                          Estimate  Budget  Inside
                                                                          (ps)      (ps)    (ps)
=========================  =============================================  ========  ======  ======
``issue_*``                register in the west strip, 200 um of M6 over  260       300     615
                           three tiles and channels in two segments
                           (72 + 126 + 21, +5%, +30)
``core_rst_n``, ``wake``,  register at the end of the tile row, up to     412       470     445
``hold``                   340 um of M6 in four segments
                           (72 + 292, +5%, +30)
``result_*``               three ``OR2x2`` merges in the channels, each   365       380     535
                           driving one tile pitch (229 + 24 of wire),
                           the row merge in the east strip (46) and
                           the register's setup (20), +5%, +30
``scan_*``                 40% of the period in every mode                          377     538
=========================  =============================================  ========  ======  ======

The last column is the period less the budget and the 28 ps setup
uncertainty. In the ``shift`` mode every port gets 40% of the 5 ns period.
Every minimum delay is zero, so the tile repairs hold at its own inputs and
needs no early arrival from the top. Inputs are driven by a ``BUFx4`` and
outputs load 10 fF, which covers the channel wire to the first merge gate.

The reset, wake and hold budget assumes that the top registers ``hold`` once
per tile row, as it already does ``core_rst_n``. From a single register in
the east strip the farthest tile is about 650 um away, which takes about
550 ps and does not fit.
