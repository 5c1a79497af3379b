xtc_top ECO on the routed top, second run (stopped by the router)
=================================================================

``make top-final NUM_CORES=10`` with the files of 17f270c, on the routed top
of ``xtc_top_route_3``, with the machine to itself. Extraction, the
timing read and the repairs repeated ``xtc_top_eco_1`` exactly (setup
-80.4 ps, hold -95.5 ps, tns -3021.5 ps before repair; 143 slew buffers,
96 cells resized, 2,224 hold buffers stopping at -84.7 ps on
``u_status/frames[23]``'s scan input; 9,920 nets unrouted).

Why it stopped
--------------

.. code-block:: text

       Completing 50% with 13957 violations.
   [ERROR DRT-1231] Pin u_window_fifo/entries\[0\]\[122\]$_DFFE_PP_/SE does not have access point
   Error: eco.tcl, 151 DRT-1231

The detailed route stopped 20 minutes into its first pass. A study session
(the same script up to the route, then ``pin_access`` and a look at every
pin of the unrouted nets) found an access point on that pin and no standard
cell pin without one (``#stdCellPinNoAp = 0``), so pin access alone does
not predict the stop. The router's source raises DRT-1231 where a pin is
counted into a routing worker while none of its access points lies in the
worker's box.

What changed for the next run
-----------------------------

See ``xtc_top_eco_3``: the clock re-balance, which takes the hold repair
from 2,224 buffers to 1,207; new cells kept a site apart from routed ones;
and a retry on DRT-1231.
