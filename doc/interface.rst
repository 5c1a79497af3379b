Barisal-XTC interface
=====================

This document gives what you see at every port and register of ``xtc_top``
and ``xtc_tile``. Bit layouts and arithmetic are in the specification.

Ports of xtc_top
----------------

All streams are AXI4-Stream on ``core_clk``. The registers are AXI4-Lite on
``axi_clk``. ``SCAN_CHAINS`` is ``2 * NUM_TILES + 5``.

===================  ===  =====  ==========================================
Port                 Dir  Width  Use
===================  ===  =====  ==========================================
core_clk             in   1      core clock, 943 ps
axi_clk              in   1      register clock, core_clk divided by two
core_rst_n           in   1      core reset, synchronous, active low
axi_rst_n            in   1      register reset, synchronous, active low
s_smp_tdata          in   48     two wells, two channels each
s_smp_tvalid         in   1
s_smp_tready         out  1
s_smp_tlast          in   1      last beat of a row
s_smp_tuser          in   1      first beat of a frame
s_st_tdata           in   512    two records
s_st_tvalid          in   1
s_st_tready          out  1
s_st_tlast           in   1      last beat of a row
s_st_tuser           in   1      first beat of a frame
m_st_tdata           out  512    two updated records
m_st_tvalid          out  1
m_st_tready          in   1
m_st_tlast           out  1
m_st_tuser           out  1
m_cmp_tdata          out  52     two compensated wells
m_cmp_tvalid         out  1
m_cmp_tready         in   1
m_cmp_tlast          out  1
m_cmp_tuser          out  1
s_axil_awaddr        in   12
s_axil_awvalid       in   1
s_axil_awready       out  1
s_axil_wdata         in   32
s_axil_wstrb         in   4
s_axil_wvalid        in   1
s_axil_wready        out  1
s_axil_bresp         out  2
s_axil_bvalid        out  1
s_axil_bready        in   1
s_axil_araddr        in   12
s_axil_arvalid       in   1
s_axil_arready       out  1
s_axil_rdata         out  32
s_axil_rresp         out  2
s_axil_rvalid        out  1
s_axil_rready        in   1
scan_en              in   1      test enable, 0 in functional mode
scan_in              in   37     scan chain inputs (16 tiles)
scan_out             out  37     scan chain outputs (16 tiles)
===================  ===  =====  ==========================================

Every output comes from a register, except those of ``m_st`` and ``m_cmp``.
Their data, ``tlast`` and ``tuser`` come from the head of the stream's output
buffer through its one-hot read select, and ``TVALID`` is the AND of the
buffer's registered not-empty flag and a register that holds it low from the
first edge at which ``core_rst_n`` is low. Every input is registered before it
is used, and ``TREADY`` of an output only pops its buffer. No path runs from an
input port to an output port.

Streams
-------

Frames
~~~~~~

A frame has ``ROWS`` rows of ``COLUMNS`` wells, so every stream carries
``ROWS * COLUMNS / 2`` beats per frame. On each stream ``tuser`` marks the first
beat of a frame and ``tlast`` the last beat of every row. The records of a
frame arrive in the same row-major order as the samples.

The block accepts the samples of row r+1 before it asks for the records of row
r, because a window needs its south neighbor. Row 0 of the samples and the
flush at the end of the frame pair with no samples. In steady state the block
accepts one sample beat and one record beat per cycle with 16 tiles.

Outputs
~~~~~~~

``m_st`` returns one beat for every accepted record beat, in order. ``m_cmp``
returns one beat for every processed well pair. Both carry the frame's
``tuser`` on the beat of row 0, columns 0 and 1, and ``tlast`` on the last
beat of each row. The two output streams are independent: each has its own
buffer, and either sink may hold ``TREADY`` low for any time, or wait for
``TVALID`` before raising it. ``TVALID``, ``TDATA``, ``TLAST`` and ``TUSER``
hold until the beat is taken.

From the handshake of a record beat to the handshake of its output beats, with
both sinks ready, at most 48 cycles pass.

Ready
~~~~~

``s_smp_tready`` and ``s_st_tready`` come from registers. ``s_smp_tready`` is
low while the core is in reset (see below), during the flush row of each
frame, while the previous frame drains, and while the window buffer is full.
``s_st_tready`` is high only when the record beat can be issued at once. Both
inputs follow the AXI4-Stream rules: a beat moves on a rising edge with
``TVALID`` and ``TREADY`` high. The block never depends on ``TVALID`` staying
high.

Framing errors and discard
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each stream counts its beats against the frame's ``ROWS * COLUMNS / 2``. A
frame begins at a start beat, one with ``tuser``, and its count runs to its
last beat whether the frame is processed or abandoned. Once the count is
complete, a start is due. After a core reset a start is due on ``s_st``, and
sample beats are dropped without an error until the first ``s_smp_tuser``,
because the memory controller is reset with the block and the sensor is not.
A frame's count uses the settings that the core copied at the start beat of
its sample frame. A frame whose sample frame has no start beat uses the copy
before it, and so does a record frame opened by an early start until its
sample frame begins.

A beat sets the matching bit of ``ERROR`` and abandons its frame on both
streams where:

- a beat of a frame that is not abandoned has ``tlast`` other than the count
  gives (a start beat is column 0 of its own frame, so a start beat with
  ``tlast`` abandons the frame that it starts);
- a beat with ``tuser`` comes before its stream's count is complete in a frame
  that is not abandoned. It abandons that frame and begins the next one.

In an abandoned frame a start beat begins the next frame without an error.

A beat without ``tuser`` where a start is due sets only the ``tuser`` bit and
is dropped (samples) or returned unchanged (records). It begins a run of such
beats. If a start beat comes before the run has reached one row
(``COLUMNS / 2`` beats), the run was surplus and the start begins the due
frame as usual. If the run reaches one row, the run is the due frame without
its start mark: that frame begins at the run's first beat and is abandoned at
once, and its count runs from there.

The block pairs record frames with sample frames in the order in which each
stream begins them from the core reset, so the n-th record frame is processed
with the windows of the n-th sample frame. A frame that is abandoned on either
stream is abandoned on both, however many of its beats set an error bit:

- Its sample beats are dropped, and a sample frame whose record frame was
  abandoned before it began is dropped whole. Well pairs already issued
  complete normally.
  A record taken on or before the edge that takes an offending sample beat is
  processed if it is issued before the abandonment reaches the issue stage,
  which a hold can delay; a record taken later is returned unchanged.
- Its record beats are returned on ``m_st`` unchanged, in order, with the
  ``tlast`` and ``tuser`` that they came with, and make no ``m_cmp`` beat.
  They are taken as they come, without waiting for windows, until the
  frame's count is complete or a start beat begins the next frame. The
  offending record beat itself is returned unchanged.
- Windows of the frame that wait in the block are dropped, and a record frame
  whose sample frame was abandoned before it began is returned unchanged
  whole.

A start beat that abandons a record frame that is not abandoned, or that
comes in an abandoned record frame before its count is complete, opens the
next frame, but its window pair may not be built yet and could not be met
within the latency bound. That beat is therefore returned unchanged like a
passed record, and the first window pair of its frame is dropped when it is
built. The next record beat pairs with the second window pair.

The two streams wait for each other only where a start is due:

- A record beat is taken only once the due frame's sample frame has been
  abandoned, or has begun and built the window pair that the beat would
  meet. A surplus beat therefore waits as a start would.
- A sample beat is taken only once the record stream has begun the sample
  stream's current frame, and, while the sample stream is more than one
  frame ahead, not at all. In normal traffic the drain of the previous frame
  already implies both.
- Beats of an abandoned sample frame are taken only once the block has
  drained, since any of them may be a start.
- Records of a frame that the record stream opened by an early start and
  abandoned before its sample frame began wait until that sample frame
  begins.

The block cannot tell a lost beat from a surplus one: a stream that gains a
row or more of surplus beats before a start, or keeps less than a row of a
frame that lost its start beat, is paired with the other stream's next frame
from then on, until a core reset.

Registers
---------

The register file sits on ``axi_clk``. Addresses are byte addresses of 32-bit
words. Address bits [1:0] are ignored.

=======  ==========  ======  ===========  ====================================
Offset   Name        Access  Reset        Field and range
=======  ==========  ======  ===========  ====================================
0x000    ID          RO      0x58544331   block identifier
0x004    COLUMNS     RW      4096         16 to 4096, a multiple of 8
0x008    ROWS        RW      3072         2 to 3072
0x00C    K           RW      6            forgetting exponent, 4 to 10
0x010    THRESHOLD0  RW      2047         channel 0 pulse threshold, -2048 to 2047
0x014    THRESHOLD1  RW      2047         channel 1 pulse threshold, -2048 to 2047
0x018    ERROR       RW1C    0            sticky framing errors, bits [3:0]
0x01C    FRAMES      RO      0            frames completed, wraps
0x020    PULSES      RO      0            pulse wells issued, wraps
=======  ==========  ======  ===========  ====================================

A write value is read as a 32-bit number, two's complement for the
thresholds, and a threshold reads back sign-extended to 32 bits. A write to
COLUMNS, ROWS, K, THRESHOLD0 or THRESHOLD1 whose value lies outside the range
is answered with SLVERR and changes nothing. A write with ``s_axil_wstrb``
other than 4'b1111, or to ID, FRAMES or PULSES, is answered with SLVERR and
changes nothing. An address outside the map is answered with DECERR on both
channels, whatever the strobe, and a read of it returns zero.

=====  ====================================================================
Bit    ERROR
=====  ====================================================================
0      ``s_smp_tuser`` disagreed with the count
1      ``s_smp_tlast`` disagreed with the count
2      ``s_st_tuser`` disagreed with the count
3      ``s_st_tlast`` disagreed with the count
=====  ====================================================================

Writing 1 to a bit of ERROR clears it. Bits [31:4] of the write are ignored.

FRAMES counts frames whose last result has entered the output buffers. An
abandoned frame is not counted.
PULSES counts wells issued with the pulse flag. Both count on ``core_clk``,
are cleared by ``core_rst_n`` and are not cleared by ``axi_rst_n``.

Settings take effect at the next start of frame. COLUMNS, ROWS, K, THRESHOLD0
and THRESHOLD1 are copied into the core when a beat with ``s_smp_tuser`` is
accepted, and a frame uses its copy from its first issue to its last result.
A setting whose write completes two or more ``core_clk`` cycles before the
edge that takes the start beat applies to that frame, and a later one to the
next frame. A read returns the register, not the core's copy.

Handshakes
~~~~~~~~~~

``AWREADY``, ``WREADY`` and ``ARREADY`` come from registers. The address and
data of a write may arrive in either order or together. The write takes
effect on the ``axi_clk`` edge after the one that completes the later of the
two, and ``BVALID`` rises on that edge. ``RVALID`` rises on the ``axi_clk``
edge after the one that takes the read address. Each channel takes a new
request only once its previous response has been taken, and is ready for it
again from the edge that takes that response, so a request that waits then
is taken on the next ``axi_clk`` edge.

Requests that meet
~~~~~~~~~~~~~~~~~~

=============================================  ===============================
Case                                           Outcome
=============================================  ===============================
Read and write of one address on one edge      the read returns the old value
Write of 1 to an ERROR bit that takes effect   the bit stays set
on the edge that the core sets it
Read of FRAMES or PULSES while it counts       a value the counter held
                                               between the read's acceptance
                                               and its response
Write of a setting in mid-frame                the register changes at once,
                                               the core's copy at the next
                                               start of frame
``axi_rst_n`` in mid-frame                     registers return to reset
                                               values, the frame in progress
                                               keeps its copy
=============================================  ===============================

Resets
------

=============  ===============  ==============================================
Reset          Minimum length   Effect
=============  ===============  ==============================================
core_rst_n     4 core_clk       drops the frame in progress and every record
                                in flight, clears FRAMES, PULSES, ERROR and
                                every buffer; the other registers keep their
                                values
axi_rst_n      2 axi_clk        returns every register to its reset value and
                                ends any transfer in progress without a
                                response
=============  ===============  ==============================================

While ``core_rst_n`` is low, and until every tile has left reset (at most 8
cycles after it rises), ``s_smp_tready`` and ``s_st_tready`` are low and
``m_st_tvalid`` and ``m_cmp_tvalid`` are low. While ``axi_rst_n`` is low, and
in the cycle it rises, the AXI4-Lite ready and valid outputs are low.
The first access after either reset ends is served normally. A reset of one
domain does not disturb the other. ERROR is the one register that either
reset clears.

Ports of xtc_tile
-----------------

==================  ===  =====  ===============================================
Port                Dir  Width  Use
==================  ===  =====  ===============================================
core_clk            in   1      clock, gated inside at one root gate
core_rst_n          in   1      reset from the top's reset pipeline
wake                in   1      high in the cycle before each issue
hold                in   1      freezes the stages one cycle later
issue_valid         in   1      a well is on the issue ports
issue_record        in   256    its record
issue_window        in   120    C0, C1, N0, N1, S0, S1, W0, W1, E0, E1 from bit 0
issue_pulse         in   1      the well carries a pulse
issue_k             in   4      forgetting exponent of the frame
result_valid        out  1      one cycle per well, 34 cycles after issue
result_record       out  256    updated record, zero when not valid
result_residual     out  26     e0 in [12:0], e1 in [25:13], zero when not valid
scan_en             in   1      test enable of every clock gate
scan_in             in   2      scan chain inputs
scan_out            out  2      scan chain outputs
==================  ===  =====  ===============================================

While the tile's registered ``hold`` is high, no stage advances and the issue
ports are not sampled. A result then leaves one cycle later for each such
cycle. The top issues to a tile no sooner than eight advancing cycles after
its previous issue.
