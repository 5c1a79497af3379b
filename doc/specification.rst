Barisal-XTC specification
=========================

Barisal-XTC removes crosstalk and spectral bleed from the readout of a
zero-mode-waveguide sensor of 3072 rows by 4096 wells at 100 frames/s. Each
well has two spectral channels. Light from the four nearest neighbors leaks
into a well, and each channel bleeds into the other. The block predicts that
leakage from the neighbors with a per-well linear model, subtracts it, and
refines the model on every pulse-free sample with one step of exponentially
weighted recursive least squares (RLS). The model of each well lives in DRAM
as a 256-bit record, which the memory controller streams in and out once per
frame.

The block is built in two levels. ``xtc_tile`` holds one RLS datapath and is
placed ``NUM_TILES`` times. ``xtc_top`` holds the tiles, the row buffers in six
``fakeram_256x128`` macros, the window builder, issue and collection, and the
AXI4-Lite registers. Port behavior and the register map are in the interface
document. This document fixes the arithmetic, the schedules and the sizes.

Rates
-----

The sensor delivers 3072 x 4096 x 100 = 1.258 G well-samples/s, which is
1.187 wells per cycle at 1.06 GHz. The block accepts one beat of two wells
per cycle. A tile accepts one well every eight cycles, so the array carries
``NUM_TILES``/8 wells per cycle: 2.0 with 16 tiles (59% load) and 1.5 with 12
(79% load, with issue throttled to 0.75 beats per cycle).

A frame costs one extra row time for the flush of its last row and a drain of
about 45 cycles before the next frame starts. At full height that is 0.03% of
the capacity.

Size and tile count
-------------------

The first synthesis at the slow corner gave 52,608 cells for ``xtc_tile``
(6,765 um2) and about 25,600 for the top's own logic, against planned sizes
of 52,000 and 28,000. The twenty two-stage multipliers of the stage table
make up about three quarters of a tile. With 16 tiles the block holds about
845,000 cells, and 12 tiles would come nearest the 430,000 of the original
estimate. ``NUM_TILES`` stays at 16, because the specification's throughput
goal of 1.96 wells per cycle needs 16 tiles: 14 tiles give at most 1.75 and 12
give 1.5. The counts of each synthesis run are in the table of runs.

Number formats
--------------

All values are two's complement unless marked unsigned. ``Qm.f`` has ``m``
integer bits including the sign and ``f`` fraction bits, so the 12-bit
coefficient in Q-1.13 has a step of 2^-13 and covers -0.25 to just under 0.25.

=====================  ======  =========  =====================================
Quantity               Bits    Format     Meaning
=====================  ======  =========  =====================================
Sample channel         12      integer    counts after baseline subtraction
Regressor ``x_i``      13      Q1.12      sum of two samples, read as x/4096
Coefficient ``w_ci``   12      Q-1.13     leakage of regressor i into channel c
Matrix entry ``p_ij``  16      Q3.13      inverse correlation matrix P
Residual ``e_c``       13      integer    compensated sample, saturated
``pi_i``               18      Q5.13      entries of P x
``alpha``              23      unsigned   lambda + x'P x, Q7.16
Reciprocal ``r``       16      unsigned   1/m for mantissa m of alpha, Q0.16
Gain ``g_i``           18      Q5.13      pi_i / alpha
Threshold              12      integer    per channel, same scale as samples
=====================  ======  =========  =====================================

Two helper operations are used throughout. ``rnd(v, s)`` rounds half up by
``s`` bits: ``(v + 2^(s-1)) >> s`` with an arithmetic shift, and ``rnd(v, 0) =
v``. ``sat(v, n)`` clamps ``v`` to the range of an ``n``-bit signed value.
Every intermediate is exact: no bit is lost before the ``rnd`` or ``sat`` that
the formulas below name.

Bit layouts
-----------

A sample beat holds two wells. The well of the lower column is in the low
half.

===========  ===========================================================
Bits         Sample beat ``s_smp_tdata[47:0]``
===========  ===========================================================
[11:0]       well 0, channel 0
[23:12]      well 0, channel 1
[35:24]      well 1, channel 0
[47:36]      well 1, channel 1
===========  ===========================================================

A record is 256 bits. P is stored as its upper triangle, row by row.

===========  ===========================================================
Bits         Record
===========  ===========================================================
[15:0]       p00
[31:16]      p01
[47:32]      p02
[63:48]      p03
[79:64]      p11
[95:80]      p12
[111:96]     p13
[127:112]    p22
[143:128]    p23
[159:144]    p33
[171:160]    w00 (channel 0, regressor 0)
[183:172]    w01
[195:184]    w02
[207:196]    w03
[219:208]    w10 (channel 1, regressor 0)
[231:220]    w11
[243:232]    w12
[255:244]    w13
===========  ===========================================================

A state beat ``s_st_tdata[511:0]`` or ``m_st_tdata[511:0]`` holds the record
of the lower column in [255:0] and the other in [511:256].

A compensated beat ``m_cmp_tdata[51:0]`` holds well 0 channel 0 in [12:0],
well 0 channel 1 in [25:13], well 1 channel 0 in [38:26] and well 1 channel 1
in [51:39].

Tile arithmetic
---------------

The window of well (r, c) holds its own sample ``C`` and the samples of its
north (r-1, c), south (r+1, c), west (r, c-1) and east (r, c+1) neighbors, each
with channels 0 and 1. A neighbor outside the sensor reads as zero.

Regressors and pulse flag
~~~~~~~~~~~~~~~~~~~~~~~~~

The four regressors are shared by both channels::

    x0 = N0 + S0     x1 = E0 + W0     x2 = N1 + S1     x3 = E1 + W1

The well carries a pulse if ``C0 > T0`` or ``C1 > T1``, with the thresholds of
the frame compared as signed 12-bit values.

Prediction
~~~~~~~~~~

For each channel ``c``::

    q_c = sum over i of w_ci * x_i              (27 bits)
    e_c = sat(C_c - rnd(q_c, 13), 13)

``e_c`` is the compensated output of the well. It is produced for every well,
with or without a pulse.

RLS update
~~~~~~~~~~

A well with a pulse leaves its record unchanged. A pulse-free well runs the
steps below, with ``lambda = 1 - 2^-k`` and ``k`` from 4 to 10.

1. ``pi_i = sat(rnd(sum over j of p_ij * x_j, 12), 18)``, where ``p_ji = p_ij``.
2. ``s = rnd(sum over i of x_i * pi_i, 9)``, in units of 2^-16.
   ``alpha = max(L + s, L)`` with ``L = 65536 - 2^(16-k)``. Alpha is at least
   lambda, even where rounding or saturation has made ``x'P x`` negative.
3. ``r`` and the exponent ``n`` from the reciprocal below, so that
   ``1/alpha = r * 2^-(16+n)`` approximately.
4. ``g_i = sat(rnd(pi_i * r, 16 + n), 18)``.
5. For each stored entry (i <= j): ``u_ij = p_ij - rnd(g_i * pi_j, 13)``, kept
   exactly in 24 bits.
6. Division by lambda uses the first three terms of ``1/lambda = 1 + 2^-k +
   2^-2k + ...``: ``v_ij = u_ij + rnd(u_ij, k) + rnd(u_ij, 2k)``.
7. If any diagonal ``v_ii`` is above 32767, every entry takes ``u_ij`` in
   place of ``v_ij`` for this update. Otherwise every entry takes ``v_ij``.
   The chosen value is saturated as ``sat(., 16)``. A diagonal entry is then
   raised to zero if it is negative and increased by 2, up to 32767, so it is
   stored as ``min(32767, max(0, sat(., 16)) + 2)``. Off-diagonal entries are
   stored as saturated.
8. For each channel: ``w_ci = sat(w_ci + rnd(g_i * e_c, 12), 12)``.

Step 7 keeps P positive definite through long dark periods and through
steady bright neighbors. With x = 0 the gain is zero and each update only
scales P by about 1/lambda. Saturating the diagonal alone would let the
off-diagonal entries catch up with it and make P indefinite. Scaling the whole
matrix or none of it keeps every 2 x 2 minor positive. Steady bright
neighbors give regressors with a large common level, so the smallest
eigenvalue of P falls to tens of LSB, and the rounding of the downdate alone
then turns P indefinite at k of 8 and above. The 2 LSB added to the diagonal
on every update is larger than that rounding, so P stays positive definite at
the cost of a small floor under its eigenvalues.

Step 8 shifts by 12 where the gain alone has 13 fraction bits, a factor of
2 that follows from the scales: P and g are computed for x/4096, the
prediction uses x in counts, and w has 13 fraction bits. The fine coefficient
step matters at large k, where the gain is small: with a step of 2^-11 a
coefficient stopped moving once ``g_i * e_c`` rounded to zero, several steps
away from the leakage.

Reciprocal
~~~~~~~~~~

Alpha lies between 0.9375 and 65, so its leading one is at a bit position
``b`` from 15 to 22 of its 23-bit value. The exponent is ``n = b - 16`` (from
-1 to 6).

1. Normalize: ``m = (alpha >> (b - 15)) & 0xFFFF``, a mantissa in Q1.15 from
   1.0 to just under 2.0. The bits shifted out are dropped.
2. Seed: ``r0 = SEED[m[14:9]]``, from the 64-entry table
   ``SEED[i] = min(65535, floor(2^22 / (64 + i + 0.5) + 0.5))``, in Q0.16.
3. Newton step: ``t = rnd(m * r0, 15)`` in Q1.16, ``d = 2^17 - t``, and
   ``r = min(65535, rnd(r0 * d, 16))``.

Over every alpha the seed is within 1.98 x 2^-8 of 1/m (the worst case at
m = 1.0), and after the Newton step r is within 1.09 x 2^-14 (at m = 1.047).

Tile
----

Schedule
~~~~~~~~

A tile accepts one well every eight cycles and returns its result 34 cycles
after the issue reaches its input ports. Each stage owns its multipliers and
time-shares them within its slot. Every multiplier has two register stages:
partial products and compression, then the final addition and accumulation.

==============  ==================================  ========  ===========  ======
Stage           Work                                Products  Multipliers  Cycles
==============  ==================================  ========  ===========  ======
Capture         input register, regressors, flag                             1
Predict         ``pi`` and both ``e_c``             24        6            7
Quadratic form  ``s`` and ``alpha``                 4         2            6
Reciprocal      normalize, seed, Newton step        2         2            7
Gain            ``g``                               4         4            4
Update          ``u``, ``v``, both ``w`` vectors    18        6            8
Output          output register                                              1
==============  ==================================  ========  ===========  ======

The two w'x multipliers of Predict load for every well, because a pulse well
still needs its residuals. The reciprocal's clamp to 65535 feeds the gain's
operand registers directly, so ``r`` has no register of its own.

The tile's registers fall into two groups. Carry registers (record, residuals,
pulse flag, k) load for every well. Compute registers (operands, partial
products, accumulators, ``pi``, ``alpha``, ``r``, ``g``) load only for
pulse-free wells, and in each multiplier only in the cycles its stage issues a
product. An idle multiplier sees no toggling on its inputs and its registers
draw no clock power.

Issue, hold and result
~~~~~~~~~~~~~~~~~~~~~~

The tile registers its ``hold`` input once. In a cycle where that register
holds 1, no stage of the tile advances and nothing is captured from the issue
ports. The output register is never held: it carries a result for exactly one
cycle, the cycle after the Update stage completes on an advancing edge, and
zero in every other cycle. A result therefore appears exactly 34 cycles after
its issue, plus one cycle for each advancing edge lost to hold in between.

The top must present a new issue to a tile no sooner than eight advancing
cycles after the previous one, and must raise ``wake`` in the cycle before each
issue.

Clock gating
~~~~~~~~~~~~

The tile's clock tree starts at one clock gate at its root. The reset, wake
and hold registers and the gate's enable logic run on the ungated clock. The
enable is the OR of wake, reset and a busy flag. A well counts as busy from
its issue until the edge after its output cycle, so the output register is
back at zero before the gate closes. Every register with an enable sits behind
a further gate, and the gates' test enables are driven by ``scan_en``.

Top
---

Row buffer
~~~~~~~~~~

The six SRAMs form two banks of three macros. A bank word of 384 bits holds
eight wells (four beats) of the two stored rows, north and center. Word ``w``
of a row is in bank ``w mod 2`` at address ``w/2``. In the four cycles in
which the beats of word ``m`` arrive, the first cycle writes back word ``m-1``
(old center as the new north, the arrived samples as the new center) and a
later cycle reads word ``m+1`` ahead for the east neighbors. The write comes
first because a 16-column row has two words, so the read-ahead then returns
the word just written. A macro sees at most one read and one write in four
cycles.

The window of well (r, c) is formed while row r+1 arrives: north and center
come from the row buffer, south is the arriving sample. Row 0 of a frame makes
no windows. After the last beat of a frame the top flushes the last center row
with a zero south row, holding ``s_smp_tready`` low for that row time.

Issue
~~~~~

Windows wait in a FIFO. A record beat is accepted only when its window pair is
at the head of the FIFO and the target tile pair has been free for eight
advancing cycles. Well pair ``i`` of a frame goes to tiles 2(i mod
``NUM_TILES``/2) and 2(i mod ``NUM_TILES``/2)+1. Even tiles form lane 0 and
odd tiles lane 1. Each lane's issue bus is registered once in the west strip
for each tile row.

Frame settings (columns, rows, thresholds and k) are copied from the
registers at each start of frame into core copies. A start of frame is
accepted only once every result of the previous frame has entered the output
buffers, so a frame is processed with one set of settings from its first
issue to its last result.

Collection and backpressure
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every tile has the same latency, so results leave in issue order. A tile
drives its result for one cycle and zero otherwise, so the results of a row
are merged with OR gates in the channels and the east strip merges the rows
of each lane.

Each output stream has a skid buffer. A hold stops issue and freezes every
tile's stages, the issue path and the distribution registers in the same
cycles. It is taken from the registered occupancy of the skid buffers and is
asserted while the free entries are no more than the results that can still
arrive during its latency. ``TREADY`` of an output only pops its buffer, so a
sink that waits for ``TVALID`` before raising ``TREADY`` cannot stall the
block.

Framing and discard
~~~~~~~~~~~~~~~~~~~

The block counts rows and columns on both input streams, from each frame's
start to its last beat, whether the frame is processed or abandoned, and
pairs the n-th record frame with the n-th sample frame since the core reset.
A ``tuser`` or ``tlast`` that disagrees with the count sets a sticky error bit
and abandons the frame on both streams: pairs already issued complete
normally, the windows waiting in the FIFO are dropped, and no further pair of
the frame is issued. The rest of the frame's sample beats are dropped and its
records passed, up to the end of its count or the next start beat. A passed
record leaves on ``m_st`` unchanged, in order and within the latency bound,
with the ``tlast`` and ``tuser`` it came with, so the memory controller gets a
record back for every record it sent. Passed records make no compensated
output and need no window, so they are taken as they come.

Beats without ``tuser`` where a start is due are surplus beats if a start
follows within one row, and otherwise a frame that lacks its start mark,
which is abandoned. Each unit reports the frame that it abandons by its place
in the pairing, so that two faults of one frame abandon it once, and a frame
abandoned on one stream before the other stream begins it is dropped or
passed whole there. The interface document gives the rules beat by beat.

After a core reset the block drops sample beats until the next
``s_smp_tuser``, because the sensor was not reset with it, and expects a start
on the record stream, because the memory controller shares ``core_rst_n``,
releases its write-back entries on that reset and resumes at a start of
frame. Records that were inside the block when the reset arrived are lost.

Latency
~~~~~~~

From the handshake of a record beat to the handshake of its updated record and
of its compensated output, without backpressure, the block takes at most 48
cycles.

=================================  ======
Part                               Cycles
=================================  ======
Input register and issue           2
Distribution                       2
Tile                               34
Collection and output register     2
Total                              40
=================================  ======

Clocks and resets
-----------------

``core_clk`` runs at 943 ps. ``axi_clk`` is ``core_clk`` divided by two outside
the block, with its rising edges on every other rising edge of ``core_clk``.
The two are timed together as one clock and its generated clock, and no
synchronizer sits between them. A register file value read by the core and a
core counter read by the register file each cross on one ``core_clk`` period.
The block allows up to 30 ps of skew between the ``axi_clk`` and ``core_clk``
pins, either way, and integration must keep the two pins within it.

Both resets are synchronous and active low.

``core_rst_n`` passes two registers at the south edge and one register per
tile row on its way to the tiles, each of which registers it once more. The
deepest tile sees it six cycles after the port. A tile then needs one more
edge for its root gate to open, so a core reset must last at least 4
``core_clk`` cycles: one cycle for the port register, one for the gate to open
and two edges of reset on the gated clock, which clear every valid flag and
counter. The input ports drop ``TREADY`` from the first cycle that the port
register sees the reset and raise it again only after the deepest tile has left
reset.

``axi_rst_n`` is sampled on ``axi_clk`` and clears the register file. It must
last at least 2 ``axi_clk`` cycles (4 ``core_clk`` cycles): one to reach the
register file's reset register and one to clear a response in flight. No
AXI4-Lite channel accepts a transfer while it is asserted or in the cycle it
is released. The core keeps its frame settings and picks up the defaults at
the next start of frame.

Power
-----

Static IR drop is shared out as 0.5% for the tile, from its M5 supply pins to
its cells, and 2.5% for the top, from the bumps to the tiles' pins and the
top's cells, so that the drops of the two levels add up to at most 3% per
rail. In the top's analysis each SRAM counts at 5 mW and each tile counts as
a macro load at its own measured full-load power, because the tiles draw
nearly all the block's current through the top's M6 to M9 grid. The top's
grid and bumps are sized from that total, and an analysis in which a macro
has no power is not valid.

The three load points are testbench runs: full load (``workload``), partial
load (``partial``) and idle (``idle``). Standard-cell power at idle must be at
most 15% of full load, and at partial load at most 62%.

Scan
----

Every flop is replaced by a scan flop after synthesis. Each tile has two
chains on its own ports ``scan_in[1:0]`` and ``scan_out[1:0]``. The top has
``2 * NUM_TILES + 5`` chains: the tiles' chains pass straight through to the
top's ports, followed by four chains of the top's 13,646 ``core_clk`` flops
and one of its 157 ``axi_clk`` flops, so that no chain is much longer than
3,500 flops. No chain mixes the two clocks. ``scan_en`` drives every
clock gate's test enable. In the RTL the scan outputs of the top's own chains
are tied low and the scan inputs are unread until the chains are stitched.
