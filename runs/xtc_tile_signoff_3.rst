xtc_tile sign-off, run 3
========================

``signoff run signoff/xtc_tile.toml --out build/signoff/xtc_tile -j 4`` ran
on the flow's own routed tile of ``xtc_tile_synth_1`` (commit ``2dac9cb``
for the RTL), because the ECO's database of ``xtc_tile_eco_1`` had lost the
router's patches. The views for the top were written from the same
database with ``make tile-views TILE_VIEW_SOURCE=build/xtc_tile/results``.

The run ended SIGNOFF FAIL with 24 checks passed, because the clock slew
row was added to ``signoff/pending`` only once the run had shown it. The
RTL change holds: ``rtl`` passes all five items, and ``equiv``, ``lvs``,
``drc``, ``routing``, ``gatesim``, ``bench`` and ``mutants`` pass on the
rebuilt tile (6,847 um2 of cells, 62.5% utilization, 8.62 mW, 0.13% IR
drop). Two misses remain:

.. code-block:: text

   OPEN  slack        28 of 30 items passed, 267 s
           fail hold/func/FF: -0.003044 ns (at least 0), core_rst_n to control/reset$_DFF_P_/D;
                2 of 10356 endpoints miss, by 0.005022 ns in all
           fail hold/shift/FF: -0.003044 ns (at least 0), ...
   FAIL  clocks       8 of 10 items passed, 536 s
           fail slew/func/TT: 76.821 ps (at most 60), result_residual[2]$_SDFFCE_PN0P_/CLK; 1 of 5145 pins over
           fail slew/shift/TT: 76.821 ps (at most 60), ...

Hold at FF
----------

=========================================  ==========  ==========  ==========
Endpoint                                   FF (ps)     TT (ps)     SS (ps)
=========================================  ==========  ==========  ==========
``control/reset/D`` from ``core_rst_n``    -3.0
``control/valid[12]/SI`` (scan hop)        -2.0        +9.5
``control/wake_q/D`` from ``wake``         +3.4
``result_residual[2]/SI`` (scan hop)       +4.2
=========================================  ==========  ==========  ==========

The worst hold at SS is +19.7 ps, and setup at SS is +5.9 ps. The ECO's
repair cleared both misses (``xtc_tile_eco_1``), and it has to run again
with the database written ahead of its extraction.

Clock slew
----------

``result_residual[2]`` sits at (68.6, 30.5) um, near the east edge, but
the tree builder hung it on the leaf ``clkbuf_leaf_14__3297_`` at (72.5,
113.1) um, whose other eight sinks are ``result_record`` flops between
106 and 140 um. The 83 um leaf wire gives it 76.8 ps of slew at TT, where
every other clock pin has at most 43 ps. The same late edge leaves its
scan hop with only 4.2 ps of hold. The tree of ``xtc_tile_signoff_2`` had
at most 37.4 ps. A fix needs a buffer beside the flop on that leaf, or a
tree that keeps the result registers' clusters local, and a route after
it.

=========================  ==============  ==============
Figure                     Run 2           Run 3
=========================  ==============  ==============
Setup slack at SS (ps)     +10.5           +5.9
Hold slack at FF (ps)      -6.6            -3.0
Hold slack at TT (ps)      +1.9            +9.5
rtl registers              16 differ       pass
Clock slew at TT (ps)      37.4            76.8
=========================  ==============  ==============
