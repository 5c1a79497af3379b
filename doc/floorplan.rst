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
flops of one half of the tile and orders them one clock gate after another,
so that a scan hop seldom crosses between gated branches, whose clocks
differ by 40 to 50 ps. Each ``scan_out`` port gets a buffer. The power grid has rails on M1 and M2 and straps on M5 every 5.4 um,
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
``scan_in``, ``scan_out``  40% of the period in every mode                          377     538
``scan_en``                40% of the 5 ns shift period in every mode               2000    2972
=========================  =============================================  ========  ======  ======

The last column is the period less the budget and the 28 ps setup
uncertainty, for ``scan_en`` that of the 5 ns shift period. In the ``shift``
mode every port gets 40% of the 5 ns period. ``scan_en`` changes only between
the last shift edge and the capture edge, so it is timed in the ``shift`` mode
against the shift period itself and held at 0 in ``func``. The flow, which
leaves it free, gives its paths five ``core_clk`` cycles (4,715 ps) from the
same 2,000 ps budget, which is tighter than the ``shift`` mode.
Every minimum delay is zero, so the tile repairs hold at its own inputs and
needs no early arrival from the top. Inputs are driven by a ``BUFx4`` and
outputs load 10 fF, which covers the channel wire to the first merge gate.

The top registers ``core_rst_n`` once per tile row and ``wake`` once per tile
pair, which the row above assumes, but it drives ``hold`` to every tile from
its one register (``u_hold``). The budget of ``hold`` therefore rests on where
the placer puts that register and on the repeaters that the flow builds, not
on a register at the end of the row. From the east strip the farthest tile is
about 650 um away, which this estimate puts at about 550 ps, more than the
budget, so only the top's timing, which checks every tile's ``hold`` pin,
shows whether it fits. In ``xtc_top_signoff_6`` no tile input missed setup.

Top floorplan
-------------

``xtc_top`` is a rectangle of sixteen tiles in a 4 x 4 array, with a west
strip for the row buffer, an east strip for the output side and a south strip
for the registers. The scripts in ``flow/xtc_top`` derive every size below
from the tile's abstract, so the die follows the tile outline. The figures are
those of the tile outline of 76.410 x 150.660 um.

.. code-block:: text

   +----------+----------------------------------------+-------+
   | west     |  T9   T11  T13  T15    row 3 (lane 1)   | east  |
   | strip    |  T1   T3   T5   T7     row 2 (lane 1)   | strip |
   | SRAM x6  |  T8   T10  T12  T14    row 1 (lane 0)   |       |
   | windows  |  T0   T2   T4   T6     row 0 (lane 0)   |       |
   +----------+----------------------------------------+-------+
   | south: register file, clock and reset entry, scan ports    |
   +------------------------------------------------------------+

Tile pair i holds tiles 2i and 2i+1. Lane 0 fills rows 0 and 1 and lane 1
rows 2 and 3, from west to east, so each row has one set of row registers at
its west end and one row merge at its east end.

=============================  ==================  ===========================
Item                           Size (um)           Derivation
=============================  ==================  ===========================
Tile                           76.410 x 150.660    tile abstract
Tile pitch                     86.400 x 159.840    tile plus at most 10 um, on a
                                                   0.432 x 2.16 um grid
Channels between tiles         9.990 x 9.180       pitch minus tile
Tile array                     335.610 x 630.180   3 pitches plus one tile
West strip                     60.912              3.024 edge gap, two SRAM
                                                   columns of 16.72, an 18.3
                                                   channel, 6.2 gap to the array
East strip                     24.246              row merges, skid buffers,
                                                   output registers
South strip                    12.960              register file, clock and
                                                   reset entry, scan ports
Die                            420.768 x 645.840   strips plus array, north
                                                   to south 1.53 times east
                                                   to west
Core margin                    1.08                on every side
=============================  ==================  ===========================

The tiles sit on a grid of 0.432 um in x and 2.16 um in y, where the top's
tracks on M1 to M5 and its rows repeat, and ``place_macro`` then moves each
one onto the track of its pins. The six ``fakeram_256x128`` macros stand in
two upright columns of three, centred on the tile array (from y = 198.72 um).
Their pitch of 4.32 um more than the macro's height is rounded up to the
2.16 um row grid, which leaves 4.56 um between macros of a column. Bank 0 forms the west column, mirrored (``MY``) so that
its pins on M4 face the central channel, and bank 1 the east column in
``R0``, whose pins face the same channel. The row-buffer and window logic
sits in that channel between the two pin edges. The sample and state inputs
cross the west column on M5 to M7, and the issue buses run east over their
rows on M6.

Signals of the top use M2 to M7 and cross the tiles on M6 and M7, because the
tile abstract blocks M1 to M5. M8 and M9 carry power only.

Pins
~~~~

Every port is registered at the boundary, so each edge carries the pins of
the logic next to it.

===========  ====================================  =====  ===========  ==========
Edge         Ports                                 Pins   Length (um)  Layers
===========  ====================================  =====  ===========  ==========
west         ``s_smp_*``, ``s_st_*``, scan ports   600    645.8        M4, M6
east         ``m_st_*``, ``m_cmp_*``, scan ports   604    645.8        M4, M6
south        ``s_axil_*``, clocks, resets,         118    420.8        M5, M7
             ``scan_en``, the top chains' ports
north        none                                  0      420.8
===========  ====================================  =====  ===========  ==========

The west and east edges need a pin every 1.13 um on average, against a track
pitch of 0.048 um on M4 and 0.064 um on M6, so the pin placer has room to put
each pin next to its register. ``flow/xtc_top/pins.tcl`` fixes the sides and
a few spans within them.

* ``core_clk`` sits within 10 um of the middle of the south edge, so the
  tree starts at the centre of the array.
* The handshake pins (``tvalid``, ``tready``, ``tlast``, ``tuser``) of
  ``m_st`` and ``m_cmp`` take the 30 um at the middle of the east edge. Each
  output buffer spans the edge, and its control sits in the middle, from
  where ``TREADY`` reaches every copy of the read select.
* ``core_rst_n`` sits on the south edge below the west strip's channel. It
  reaches five registers within its half-period budget. The input streams'
  ready registers take it several gates ahead of their D pins, so the pin
  sits below them. The reset pipeline's first register is placed beside the
  pin. The skids' blocking registers go into the south strip, 85% of the
  way from the pin to the east edge, because their own paths (the buffer
  pops against a whole period and ``TVALID`` against the output budget)
  share the run to the middle of the east edge with the reset. Beside the
  buffers' control they were about 680 um from the pin
  (``xtc_top_grt_6``), and halfway along the strip the placed slack was
  +168 ps on the reset and -31 ps on ``TVALID`` (``xtc_top_place_5``).
* Each tile's scan ports (``scan_in`` and ``scan_out`` of its two chains)
  sit on the west edge for the two western tile columns and on the east
  edge for the two eastern ones, within 8 um of the tile's south edge, where
  its chains enter and leave. From the south edge the ports of tile rows 2
  and 3 lay 330 to 500 um away and missed the functional mode's budget of
  half a period by up to 123 ps (``xtc_top_cts_5``). The top's own chains
  and ``scan_en`` stay on the south edge.
* ``s_smp_tdata`` faces the SRAM columns, next to the window logic that takes
  the samples.
* The other pins spread over their side, next to the registers of every tile
  row, where the pin placer puts them after a first placement.

Power grid and bumps
--------------------

The tile brings its own grid up to M5, with straps of 0.12 um every 5.4 um
for each rail as its supply pins. The top builds the rest in
``flow/xtc_top/pdn.tcl``.

=====  ==========  ======================  ==========================================
Layer  Width (um)  Pitch of a rail (um)    Where and what for
=====  ==========  ======================  ==========================================
M1 M2  0.018       0.54                    rails of the top's standard cells
M5     0.12        5.4                     straps over the top's standard cells
M5     0.12        1.2                     straps over each SRAM, on its M4 rails
M6     0.288       5.4                     whole die, lands on the tiles' M5 pins
M7     0.544       10.8, 5.4 in the west   whole die
                   strip
M8     1.6         8.64                    whole die, power only
M9     1.6         8.64, 5.4 in the west   whole die, power only, fed at the bumps
                   strip
=====  ==========  ======================  ==========================================

The VDD and VSS straps of each layer alternate at half the pitch of a rail,
except the M5 straps over the standard cells, which run in pairs 0.072 um
apart like the tile's.
The vias between M6 and M7 use a cut pitch of 0.078 um and those between M8
and M9 a cut pitch of 0.114 um, because the default via arrays break the
cut spacing of the rule deck. The platform gives M8 and M9 no resistance, so
``flow/xtc_top/layer_rc.tcl`` sets 8.4e-3 and 8.9e-3 kohm/um before the
flow's own drop analysis.

Bumps stand in a checkerboard 25 um apart, so each rail has a bump every
50 um along both rows and columns. The array covers the tile array and the
east strip, and the west strip has a column of its own over the SRAMs'
central channel. The six SRAMs, counted at 5 mW each, put 30 mW into about
61 x 261 um of the west strip, about 1.9 W/mm2, so that strip also has M7
and M9 straps at twice the density of the array.

For the drop analysis each bump feeds its rail through every M9 strap under
its 16 um pad, at points 4 um apart along the strap, and not at one point.
``flow/xtc_top/bumps.tcl`` reads the straps from the floorplan database and
writes these points to ``signoff/xtc_top.bumps.toml`` (``make top-bumps``),
which the sign-off configuration includes. The floorplan above has 195 bumps
on each rail.

The static drop of each rail is shared out between the levels, because their
drops add.

=====================================  ========
Part                                   Drop
=====================================  ========
Tile, from its M5 pins to its cells    0.5%
Top, from the bumps to the tiles' M5   2.5%
pins and to the top's cells
Rail, at most                          3.0%
=====================================  ========

Top clock tree
--------------

The top's own flops, the tiles and the SRAMs are clocked by three kinds of
tree, all from the ``core_clk`` port in the middle of the south edge, so that
the tiles' internal registers and the SRAMs see the clock with the top's
flops.

Before the tree is built, ``flow/xtc_top/cts_pre.tcl`` splits every clock
gate whose flops number more than 96 or span more than 60 um into copies
beside each cluster, so that no gated branch crosses the die, and buffers
every signal wire longer than 170 um, the shortest run that the resizer
finds no slower. It takes the tiles' and SRAMs' clock pins off the clock
net. The stock tree builder then builds the tree of the top's flops and
gates.

``flow/xtc_top/cts_post.tcl`` first gives the ``core_clk`` port a
``BUFx12`` root, since every branch below starts at the port. It then
balances the register trees: the builder balances gated branches against
free ones coarsely (its free registers came up to 200 ps before the gated
ones), so the script walks each clock's tree from its port, one depth at a
time, and delays each branch at its input by the whole ``BUFx4`` delays
that keep its latest register at or before the clock's latest register.
Every branch of a depth is measured before any is padded. A pad thus stands
as high in the tree as it can, and each leaf ends within about one buffer
delay (25 ps) of the target.

It then builds the rest by hand, with ``BUFx12`` repeaters every 100 um.
The tiles' trunk runs up the channel between the two middle columns, with a
branch under each tile row and a buffer at each tile. Each SRAM has a run
of its own along the south strip and up beside its clock pin. The script
then pads, with chains of ``BUFx4``, in this order:

#. the register tree at its root, if the latest tile pin plus the tile's
   internal latency would come after the mean register arrival,
#. each tile, up to that mean less the tile's internal latency, which it
   reads from the tile's slow view as the mean of its earliest and latest
   register,
#. each SRAM, up to the mean,
#. ``axi_clk``, up to the ``core_clk`` mean, since the register file and the
   core are timed as one clock and its divided clock.

The pads are measured at the slow corner from the placement estimate, with
clock wires taken on M5 (19 ohm/um; the platform's clock default is 51).
Global routing puts clock nets on M4 to M7, whose resistance lies between
12 and 20 ohm/um.

Top scan chains
---------------

The top's own flops form five chains on ``scan_in[36:32]`` and
``scan_out[36:32]``: four of its 13,646 ``core_clk`` flops, 3,411 or 3,412
each, and one of its 157 ``axi_clk`` flops, so that no chain mixes the two
clocks. ``flow/xtc_top/scan_stitch.tcl`` stitches them after the first global
placement and before the pins are placed, so that the pin placer puts each
scan port on the south edge beside its chain. Each clock's flops are shared
among its chains in vertical slices, and a chain ends at the bottom of its
slice. The tiles' 32 chains pass straight through to ``scan_in[31:0]`` and
``scan_out[31:0]``, whose pins sit on the side edge nearest each tile, at
its row.

Top port budgets
----------------

``constraints/xtc_top.sdc`` serves the flow and both sign-off modes. The
sign-off modes set ``SIGNOFF_MODE`` to ``func`` or ``shift``. Each external
delay counts from the mean clock arrival at the top's own registers
(``at_mean_arrival``), so a budget stays fixed while the tree is built. Every
minimum delay is 0, every input is driven by ``BUFx4_ASAP7_75t_R``, and every
output drives 10 fF.

====================================  ===========  =========  ==========  ===========
Ports                                 Clock        ``func``   ``shift``   Left inside
                                                   (ps)       (ps)        (ps, func)
====================================  ===========  =========  ==========  ===========
``s_smp_*``                           core_clk     470        2000        445
``s_st_*``, ``m_st_*``, ``m_cmp_*``   core_clk     380        2000        535
``s_axil_*``                          axi_clk      850        2000        1008
``core_rst_n``, ``scan_in``,          core_clk     471.5      2000        443.5
``scan_out``
``scan_en``                           core_clk     2000       2000        2972 (shift)
``axi_rst_n``                         axi_clk      943        2000        915
====================================  ===========  =========  ==========  ===========

The last column is the period less the budget and the 28 ps setup
uncertainty, which is what the port's path inside the top may take.

============  ===============  ===============  ==================================
Mode          ``core_clk``     ``axi_clk``      ``scan_en``
============  ===============  ===============  ==================================
flow          943 ps           1886 ps, /2      free, 5 ``core_clk`` cycles
``func``      943 ps           1886 ps, /2      0 by case analysis
``shift``     5000 ps          5000 ps, /1      free, one 5 ns cycle
============  ===============  ===============  ==================================

``axi_clk`` is a generated clock of ``core_clk`` at its own port, so the
register file and the core are timed together and no crossing is
asynchronous. Integration may leave up to 30 ps of skew between the
``axi_clk`` and ``core_clk`` pins, either way. Every mode adds that skew to
the uncertainty of the paths between the two clocks, in both directions, so
each crossing between the register file and the core is timed with 58 ps of
setup and 38 ps of hold uncertainty, and the flow repairs them so. Paths
within one clock keep 28 and 8 ps.

The flow leaves ``scan_en`` free, so that the tree reaches the registers
behind every clock gate and the shift paths get hold repair. It changes only
between shift cycles, so the flow gives its paths 4,715 ps, five
``core_clk`` cycles or the third ``axi_clk`` edge after the launching
``core_clk`` edge, from a 2,000 ps input budget, within the 5 ns shift
period. The ``shift`` mode leaves it free as
well and times it against one 5 ns cycle with the same budget, between the
last shift edge and the capture edge, together with the shift and capture
paths, and the ``func`` mode holds it at 0. All cells and nets are derated by 5% early and late, and the SRAMs,
which have a typical view only, by 10%. The uncertainty is 28 ps for setup
and 8 ps for hold.
