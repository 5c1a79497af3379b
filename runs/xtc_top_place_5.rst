xtc_top reset port registers in the south strip
================================================

``xtc_top_grt_6`` missed by 171.0 ps from ``core_rst_n`` into the skids'
``port_blocked`` registers. The placer had put them beside their buffers'
control, at about (402, 313) um, 675 um from the reset pin at (39, 0). The
pin also feeds the input streams' ready registers in the west strip, which
take it four gates ahead of their D pins (-63.9 ps there), so the pin could
not move east. ``xtc_top_place_4`` had tried the registers beside the pin,
moved after the global placement, and their own paths east then missed by
317 ps.

Each blocking register drives the pop logic of its buffer (against a whole
period from a register) and ``TVALID`` (against the output budget), so its
place can split the run from the reset pin to the middle of the east edge
between the reset's budget and those paths. ``flow/xtc_top/reset_registers.tcl``
now fixes the two registers in the south strip and the reset pipeline's
first register beside the pin, after the first global placement and before
the scan chains are stitched and the pins placed. They stay firm through
the second global placement and are released for legalization
(``place_release.tcl``). ``core_rst_n`` is fixed below the west strip's
channel, and the output handshakes move to the middle of the east edge,
where the buffers' control sits.

Two runs of ``make top-place`` on 8 threads from the synthesized top of
``xtc_top_grt_6``, each read with ``flow/xtc_top/report_placed.tcl`` and a
query of the paths through these registers (placement estimate, ideal
clocks, flow SDC, SS):

====================================================  ==============  ===========  ===========
Worst setup at SS, placed (ps)                        ``grt_6``       Halfway      85% (kept)
====================================================  ==============  ===========  ===========
``core_rst_n`` to ``port_blocked``                    -138.8          +167.7       +66.7
``core_rst_n`` to ``u_reset_pipe/south_first``                        +367.4       +379.1
any input to ``u_issue/s_st_tready``                  -27.3           +75.4        +81.0
``port_blocked`` to ``m_*_tvalid``                                    -31.2        +27.7
``m_st_tready`` to the read selects                                   +78.9        +167.7
Whole design (failing endpoints)                      -138.8 (3)      -31.2 (2)    +27.7 (0)
====================================================  ==============  ===========  ===========

Halfway along the strip, at x = 225 um, the reset had 168 ps to spare and
``TVALID`` missed by 31 ps. Each moves about 0.75 ps a micron, so the
registers went to 85% of the way, x = 362 um, where both pass.

These are placed figures with ideal clocks. After the tree the port paths
lose the early arrival of the port registers' clock and the derate on the
whole insertion delay; ``xtc_top_grt_7`` judges them there.
