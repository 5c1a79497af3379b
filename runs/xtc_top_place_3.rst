xtc_top placement with the tiles' scan ports on the side edges
==============================================================

Two trials of floorplan and placement (``do-floorplan do-place`` on 4
threads, in a folder of their own) from the synthesized top of
``xtc_top_cts_5`` (RTL of 305086b), with ideal clocks, signal wires at the
placement estimate. The baseline is that run's own ``3_place.odb``
(5cbd48c, every scan port on the south edge).

Diagnosis
---------

After the balanced tree (``xtc_top_cts_5``) the worst misses were the
tiles' scan through-paths in the functional mode: the port's budget is
half a period, and the ports of tile rows 2 and 3 stood 330 to 500 um away
on the south edge (-123.3 ps from ``scan_out``, -106.8 ps to ``scan_in``).

Fix
---

``flow/xtc_top/pins.tcl`` puts each tile's four scan ports on the side
edge nearest its column, within 8 um of the tile's south edge, where its
chains enter and leave. The first trial also put ``core_rst_n`` at the east
end of the south edge, beside the output handshakes; that moved the
reset's worst path to the input stream's ready register in the west strip,
and the second trial leaves the reset free on the edge as before.

==============================  =================  ===================  ===================
Worst placed slack (ps)         5cbd48c            Trial 1 (reset east)  Trial 2 (committed)
==============================  =================  ===================  ===================
``scan_in`` to a tile           -43.5              +160.4               +155.3
tile to ``scan_out``            -126.5             +60.7                +45.3
``core_rst_n``                  +10.6              -144.9               -25.5
ready ports                     -6.8               -62.9                -9.2
Design                          -126.5             -144.9               -25.5
==============================  =================  ===================  ===================

In trial 2 the reset pin lies where it was (39.2 um along the south edge);
its slack moved with the placement of ``port_blocked``, and the ready
ports' with that of the read selects. Neither trial went on to the clock
tree.
