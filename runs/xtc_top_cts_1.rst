xtc_top clock tree trials
=========================

The first tree of the top, built by the stock tree builder with the tiles and
clock gates on one macro tree, left 1 ns of skew, and hold repair stopped
after 14,014 buffers (RSZ-0060). These trials, each a tree on the placed
database at 3_place with no repair, found the causes. Arrivals are at the
slow corner, from the placement estimate with clock wires on M5.

Trials
------

=====  ==================================================  ==========  ==========  ==========
Trial  Tree                                                Gates (ps)  Flops (ps)  Tiles (ps)
=====  ==================================================  ==========  ==========  ==========
v1     stock, BUFx12, tiles on the tree                    97 to 1078  176 to     549 to 649
                                                                       1223
v3     as v1, ``-no_insertion_delay``                      160 to 702  154 to     477 to 674
                                                                       1039
v4     tiles taken off the tree                            419 to 788  697 to 948  off
v5     v4, wide gates split (639 gates)                    602 to 825  702 to 904  off
v6     v5, macro clusters of 16 within 40 um               620 to 833  717 to 924  off
v7     v6, ``-no_insertion_delay``                         534 to 732  574 to 834  off
=====  ==================================================  ==========  ==========  ==========

The axi_clk flops stayed at 175 to 208 ps in every trial.

Diagnosis
---------

The tree builder treats every clock gate as a macro sink whose insertion
delay is its gated tree, and pads the other branches to the deepest one. In
v1 the ungated core_clk flops sat behind 19 delay buffers (``delaybuf_113``
to ``delaybuf_131``, 24 ps each), and the tiles, on the same macro tree,
added their own 296 to 429 ps of internal latency on top. The widest gates
drove 514 to 546 flops of the output buffers over 300 um, four to five levels
deep.

A tree of its own for the 16 tile clock pins (``clock_tree_synthesis
-clk_nets``) reached them at 432 to 1015 ps: its leaf buffers drove eight
tiles each over 260 um (slew up to 1.7 ns), and the builder moved the root
buffer from the port to the array's centre, 250 um of unbuffered wire away.

Fix
---

``flow/xtc_top/cts_pre.tcl`` splits every clock gate whose flops span more
than 60 um or number more than 96 into copies beside each cluster, and takes
the tiles and SRAMs off the clock net. The stock builder then builds the
register tree. ``flow/xtc_top/cts_post.tcl`` builds the tiles' tree by hand:
a trunk from the port up the channel between the middle columns, a branch
under each tile row and a buffer at each tile, repeated every 100 um, which
reached the tile pins at 268 to 572 ps. It then pads the register tree at
its root until the latest tile's internal registers meet it, pads every tile
to the register tree's mean less the tile's internal latency (the mean of
its view's earliest and latest register, 362.6 ps), gives each SRAM a buffer
of its own padded to the same mean, and pads axi_clk to core_clk.

Result before repair (run of 190bb73 with the SRAMs on one shared leaf):
core_clk flops 922.0 ps on average, tile registers 908.2 to 938.8 ps,
axi_clk flops 932.2 ps.

Two misses remained, and each led to a change:

- The six SRAMs shared one leaf of 202.7 fF, and their clock pins saw 1.2 ns
  of slew and a 657 ps hold miss at FF on ``wd_in``. Each SRAM now has its
  own buffer beside its clock pin.
- Splitting the output buffers' gates spread their enables over 300 um, and
  the enable from ``m_st_tready`` (380 ps into the cycle) reached the copies
  561 to 674 ps late. Plain enables did no better: at placement, with ideal
  clocks, ``m_st_tready`` reached the 512 output register bits of
  ``u_state_skid`` 232 ps late through a fanout tree 12 cells deep. The
  output buffer (``xtc_skid``) is now a FIFO whose head drives the stream
  through its one-hot read select, and ``TREADY`` only pops it, so no data
  register's enable follows the ready port.
