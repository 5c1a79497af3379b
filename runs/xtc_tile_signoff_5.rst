xtc_tile sign-off, run 5
========================

``signoff run signoff/xtc_tile.toml --out build/signoff/xtc_tile_eco5 -j 6``
ran whole at 66795eb on the ECO's database of ``xtc_tile_eco_2``, with the
corrected ``[frozen]`` exception and without the two pending rows that
run 4 had cleared.

.. code-block:: text

   OPEN  record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for xtc_tile: run once with --record, and commit it
   SIGNOFF OPEN xtc_tile (not signed off): 27 passed; open: record

Every check passed, among them slack (30 of 30), clocks, frozen, lvs, drc,
routing, rtl, equiv, gatesim, bench, coverage, mutants, power and ir. The
figures: setup +6.7 ps and hold +6.5 ps, 6,851.4 um2 of cells, 8.62 mW.
The run with ``--record`` that would sign the tile off did not fit in the
session, so ``xtc_tile:record`` stays in ``signoff/pending``.
