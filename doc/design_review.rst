Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and a second set of cases was worked through the
plan later. Every finding below holds for the plan as it stood. The fix is in
the specification, and the last column names the testbench run, assertion or
flow run that shows it.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A pulse well B issued to a tile eight cycles after a pulse-free well A
       never enters the gated later stages, so B's output cycle repeats A's
       record or shows nothing.
     - high
     - Carry registers (record, residuals, flag, k) load for every well.
       Only compute registers are gated on pulse wells.
     - bench run ``geometry`` (pulse and pulse-free wells on every tile)
   * - R2
     - In a 16-column row the read-ahead of word m+1 and the write-back of
       word m-1 are the same word. Reading first returns rows r-2 and r-1,
       so the windows of columns 7 to 15 are wrong.
     - medium
     - Each four-cycle word period writes first, then reads.
     - bench run ``geometry`` (16 and 4096 columns)
   * - R3
     - A tile loads its last result and the root gate closes with the result
       still on its port, so the OR merge repeats it every cycle.
     - medium
     - A well counts as busy until the edge after its output cycle.
     - bench run ``backpressure`` (bursts with 80-cycle gaps)
   * - R4
     - A core reset at beat 13 of a 16 x 2 frame restarts the block's counts
       while the sources go on, so every later frame is two beats off.
     - high
     - After a core reset, drop samples until ``s_smp_tuser`` and expect a
       start on the records. After a framing error, count the abandoned
       frame to its end on each stream, and pair the two streams' frames in
       the order in which they begin.
     - bench runs ``framing``, ``pairing`` and ``core_reset``
   * - R5
     - Once the root gate of an idle tile closes, its wake and reset
       registers get no clock, and at power-up the gate is unknown.
     - high
     - Reset, wake and hold registers and the gate enable run on the ungated
       clock. The enable is wake, reset or busy.
     - bench run ``core_reset``; four-state reset simulation of the tile
       (``tests/tile/run.sh``), of the top not yet run
   * - R6
     - A hold taken from ``TREADY`` deadlocks against a sink that waits for
       ``TVALID`` and stops the block when outputs are ready on alternate
       cycles.
     - high
     - Hold follows the registered occupancy of the skid buffers.
       ``TREADY`` only pops.
     - bench run ``backpressure``
   * - R7
     - A tile frozen just after loading its result drives it on every stall
       cycle and the east strip takes it again each time.
     - medium
     - The output register is never frozen and carries each result for one
       cycle.
     - bench run ``backpressure`` with a count of output beats
   * - R8
     - ``axi_rst_n`` alone in mid-frame changes k, which was read at each
       issue.
     - medium
     - k is one of the core copies loaded at start of frame.
     - bench run ``registers``
   * - R9
     - A flow SDC that holds ``scan_en`` at 1 leaves shift paths through
       gated clocks untimed and without hold repair.
     - medium
     - The flow SDC leaves ``scan_en`` free. Only the sign-off modes hold it.
     - ``signoff run`` in ``shift`` at the fast corner (not yet run)
   * - R10
     - Six SRAMs at 5 mW in the west strip give about 2.2 W/mm2, and one
       source point per bump reads about 3.7% of drop.
     - high
     - Bumps as points under each pad, denser straps and a bump column over
       the SRAM strip, and the limit shared as 0.5% tile and 2.5% top.
     - ``signoff run`` ir at both levels (not yet run)
   * - R11
     - A path from the east ``TREADY`` inputs to the west ``TREADY`` outputs
       has 155 ps for 330 um of wire.
     - high
     - Every port is registered. Input ``TREADY`` comes from registers and the
       hold from registered occupancy.
     - placed timing of ``xtc_top`` in ``func`` at SS
   * - R12
     - At 60% input the root gates never close and about 25% of the power is
       fixed, so partial load reads about 66% of full load.
     - medium
     - Multiplier operand, carry-save and accumulator registers are gated by
       their stage's issue.
     - power at the three load points (not yet run)
   * - R13
     - With x = 0 on dark wells each update scales P by 1/lambda. A saturated
       diagonal lets the off-diagonal entries catch up, P turns indefinite,
       alpha falls below lambda and the gain reverses.
     - high
     - The whole matrix skips the division by lambda when any diagonal entry
       would saturate, alpha is clamped to at least lambda, and every update
       floors the diagonal at zero and adds 2 LSB to it, which also keeps P
       positive definite under steady bright neighbors.
     - model check on every stored P; bench run ``dark``
   * - R14
     - Frame F ends while its last windows wait behind a stalled state
       stream. The next start of frame loads new k and columns, and F's last
       wells are issued and framed with them.
     - high
     - A start of frame is accepted only after every result of the previous
       frame has entered the output buffers.
     - bench run ``registers`` (settings changed between frames)
   * - R15
     - After a framing error the block accepts and drops records until
       ``s_st_tuser``. A memory controller that reserves a write-back entry
       for every record sent fills its buffer and stops, and both sides hang.
     - high
     - Records accepted while discarding are returned unchanged and in order
       on ``m_st`` with their own ``tlast`` and ``tuser``. Records inside the
       block at a core reset are lost, and the controller, which shares
       ``core_rst_n``, releases its entries on that reset.
     - bench run ``framing``
   * - R16
     - The top's IR analysis counts only the SRAMs as macro load, although
       the tiles draw nearly all the current through the top's M6 to M9
       grid.
     - high
     - The top's configuration lists ``xtc_tile`` as a macro load at its
       measured full-load power, and the top grid and bumps are sized from
       the total.
     - ``signoff run`` ir at the top (not yet run)
