xtc_tile rebuild from synthesis, run 1
======================================

The tile was rebuilt from synthesis to GDS with ``make tile-grt
NUM_CORES=3`` and ``make tile-final NUM_CORES=3``, after the change to the
multipliers' carry-save registers (commit ``2dac9cb``, diagnosed in
``xtc_tile_signoff_2``). The scan stitch ran from a working copy of
``flow/common/scan_stitch.tcl`` that also lets a chain take the flops of
one clock only. The tile has one clock, and the chains came out as before:

.. code-block:: text

   scan_stitch.tcl: chain scan_in[0] to scan_out[0], 2572 flops
   scan_stitch.tcl: chain scan_in[1] to scan_out[1], 2573 flops

Synthesis
---------

The constant pair bits are now constants in the RTL, so Yosys folds them
into the final adders before it maps them. The netlist keeps the same 5,145
flops, and the pair registers of the accumulating multipliers stop at the
product's width (bit 24 in the prediction channels, bit 28 in the
prediction rows and bit 30 in the quadratic halves). The netlist is 49,571 cells and 6,256 um2.

Clock tree and global route
---------------------------

The trim of the root registers' delay chain removed two buffers, as in
``xtc_tile_cts_2``:

.. code-block:: text

   cts_post.tcl: 4 root registers at 497.0 ps, mean of 5145 registers 433.9 ps, 16 delay buffers
   cts_post.tcl: root registers at 450.5 ps, mean 434.0 ps

Repair after the tree took setup from -39.0 to +14.9 ps and hold from
-86.7 to +6.0 ps with 1,560 hold buffers. Global route found no overflow,
and repair against its parasitics took setup from -28.0 to +2.2 ps and
hold from +4.4 to +6.1 ps with 11 more hold buffers.

Detailed route
--------------

The router converged in five passes and took 77 minutes on three threads:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 13110.
   [INFO DRT-0199]   Number of violations = 1360.
   [INFO DRT-0199]   Number of violations = 1018.
   [INFO DRT-0199]   Number of violations = 41.
   [INFO DRT-0199]   Number of violations = 0.

The flow's final report read +5.9 ps of setup at the slow corner and five
hold misses at the fast corner, the worst on ``core_rst_n`` into the root
register ``control/reset`` (-12.5 ps, from the SPEF read once). With the
SPEF read for each corner, the ECO's own session found two misses in the
flow's mode, ``control/reset/D`` at -3.5 ps and the scan hop into
``control/valid[12]`` at -2.0 ps, and 59 endpoints under 8 ps. They are
the work of ``xtc_tile_eco_1``.

=========================  ============  ============  ============
Figure                     Clock tree    Global route  Final
=========================  ============  ============  ============
Setup WNS (ps)             +14.9         +2.2          +5.9
Hold WNS at FF (ps)        +6.0          +6.1          -3.5
Hold buffers               1,560         1,571         1,571
Overflow                                 0
Router markers                                         0
Cell area (um2)            6,781         6,895         6,895
Utilization                61%           63%           63%
=========================  ============  ============  ============
