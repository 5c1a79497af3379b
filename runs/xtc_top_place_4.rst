xtc_top trials on the output ready pins and the reset-blocking registers
========================================================================

Two trials from the floorplan of ``xtc_top_cts_7`` (files of aed2f96),
each through placement and the clock tree on 3 threads in a folder of its
own, judged after the tree with the sign-off SDC on the placement estimate
(clock wires at M5). Neither change was kept.

Trial 1 moved ``m_st_tready`` and ``m_cmp_tready`` from the foot of the
east edge (y = 42 um) to y = 305 to 335 um, the middle of the data pins
that their skids drive (``m_st_tdata`` from 97 to 571 um, ``m_cmp_tdata``
from 277 to 329 um); the valids, ``tlast`` and ``tuser`` stayed at the
foot. Trial 2 did the same and also placed the two skids' ``port_blocked``
registers beside the ``core_rst_n`` pin after global placement, through a
``POST_GLOBAL_PLACE_TCL`` hook.

==========================================================  =========  =========  =========
Setup at SS after the tree, sign-off SDC (worst ps, paths)  Baseline   Trial 1    Trial 2
==========================================================  =========  =========  =========
``m_st_tready`` to the state skid's read-select copies      -72.0, 36  -59.9, 24  met
``core_rst_n`` to the skids' ``port_blocked``               -42.7, 2   -118.8, 2  -552.5, 2
``port_blocked`` to ``m_st_tvalid`` and the copies          met        met        -317.0, 20
``u_sample_in/sample_abandon`` to the issue's gate enables  -31.2, 7   -32.1, 1   -27.7, 3
==========================================================  =========  =========  =========

In trial 1 the placer drew both ``port_blocked`` registers from (390,
167) um to (359, 327) um, beside the moved ready pins, since they gate
the same pop logic; the reset's path grew by about 130 um and lost 76 ps.
The ready paths gained only 12 ps, although the farthest copy came 270 um
nearer: the copies still span 356 um of the east strip, and the path from
the pin fans out to all 63 through the pop logic, so its length is set by
the spread of the copies more than by the pin. In trial 2 the registers
stood 5 um from the reset pin, and the reset path still missed by 552 ps;
the cause was not traced before the trial was stopped (the repair after
placement had buffered the reset net from its old sinks), and the
register's own paths east missed by up to 317 ps.

Next: the ready fan-out is the larger miss, and it is a matter of the
skid's structure (one ready reaching 63 copies over 356 um), not of the
pin. The pins stay as they are.

A first form of trial 1 also gave the tree builder a sink cluster size of
10 and a diameter of 30 um, to deepen the register root's H-tree
(``xtc_top_grt_5``). The root's 425 sinks still formed 51 clusters and the
H-tree again stopped at two levels, with last-level regions of 142 by 182
um, so that setting was dropped and the trial run again without it:

.. code-block:: text

   [INFO CTS-0204] A clustering solution was found from clustering size of 10 and clustering diameter of 30.
   [INFO CTS-0019]  Total number of sinks after clustering: 51.
       Sub-region size: 141.6320 X 181.5737
   [INFO CTS-0032]  Stop criterion found. Max number of sinks is 15.
