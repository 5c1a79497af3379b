// Issue with and without the core reset of its tile pair counters

module busy_reset_miter
  import xtc_pkg::*;
#(
  parameter int MIN_RESET = 4,
  localparam int PAIRS = 8,
  localparam int PAIR_BITS = $clog2(PAIRS),
  localparam int FIFO_COUNT_BITS = $clog2(WINDOW_FIFO_DEPTH + 1),
  localparam int OCCUPANCY_BITS = $clog2(SKID_CAPACITY + 1)
) (
  input  logic                        core_clk,
  input  logic                        core_rst_n,

  input  logic [STATE_BEAT_BITS-1:0]  s_st_tdata,
  input  logic                        s_st_tvalid,
  input  logic                        s_st_tlast,
  input  logic                        s_st_tuser,

  input  logic [BEAT_INDEX_BITS-1:0]  frame_last_beat,
  input  logic [ROW_BITS-1:0]         frame_last_row,
  input  logic [BEAT_INDEX_BITS-1:0]  previous_last_beat,
  input  logic [ROW_BITS-1:0]         previous_last_row,
  input  logic [K_BITS-1:0]           frame_k,

  input  logic [FIFO_COUNT_BITS-1:0]  window_count,
  input  logic [1:0]                  windows_pending,
  input  logic [WINDOW_PAIR_BITS-1:0] window_head,

  input  logic                        sample_begin,
  input  logic                        sample_abandoned,
  input  logic                        sample_flush,
  input  logic                        processed_collected,

  input  logic                        state_push,
  input  logic                        state_ready,
  input  logic                        compensated_push,
  input  logic                        compensated_ready
);

  // Reset pipeline and hold, as in the top
  logic       core_reset_n;
  logic [3:0] tile_reset_n;
  logic       tiles_ready;
  logic       hold;

  xtc_reset_pipe #(
    .TILE_ROWS (4)
  ) u_reset_pipe (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .core_reset_n (core_reset_n),
    .tile_reset_n (tile_reset_n),
    .tiles_ready  (tiles_ready)
  );

  // Output buffers with any pushes and sink readies, for their occupancy
  logic [OCCUPANCY_BITS-1:0] state_occupancy;
  logic [OCCUPANCY_BITS-1:0] compensated_occupancy;

  xtc_skid #(
    .WIDTH (1)
  ) u_state_skid (
    .core_clk     (core_clk),
    .reset_n      (core_reset_n),
    .port_reset_n (core_rst_n),
    .push         (state_push),
    .push_data    (1'b0),
    .m_valid      (),
    .m_data       (),
    .m_ready      (state_ready),
    .occupancy    (state_occupancy)
  );

  xtc_skid #(
    .WIDTH (1)
  ) u_compensated_skid (
    .core_clk     (core_clk),
    .reset_n      (core_reset_n),
    .port_reset_n (core_rst_n),
    .push         (compensated_push),
    .push_data    (1'b0),
    .m_valid      (),
    .m_data       (),
    .m_ready      (compensated_ready),
    .occupancy    (compensated_occupancy)
  );

  xtc_hold u_hold (
    .core_clk              (core_clk),
    .reset_n               (core_reset_n),
    .state_occupancy       (state_occupancy),
    .compensated_occupancy (compensated_occupancy),
    .hold                  (hold)
  );

  // Both issue units on the same inputs
  // The record and window data are left out of the compare. They load only
  // under s_st_tready and the issue, which the compare covers, and leaving
  // them out keeps the proof short.
  typedef struct packed {
    logic                        s_st_tready;
    logic                        window_pop;
    logic [3:0]                  lead;
    logic                        record_abandoned;
    logic                        record_abandon;
    logic [1:0]                  error_set;
    logic                        issue_valid;
    logic [PAIR_BITS-1:0]        issue_pair;
    logic [1:0]                  issue_pulse;
    logic [K_BITS-1:0]           issue_k;
    logic                        tag_push;
    logic [TAG_BITS-1:0]         tag;
    logic [1:0]                  pulse_count;
    logic                        in_flight_zero;
  } outputs_t;

  outputs_t reference;
  outputs_t mutant;

  xtc_issue #(
    .NUM_TILES (2 * PAIRS)
  ) u_reference (
    .core_clk            (core_clk),
    .reset_n             (core_reset_n),
    .port_reset_n        (core_rst_n),
    .tiles_ready         (tiles_ready),
    .hold                (hold),
    .s_st_tdata          (s_st_tdata),
    .s_st_tvalid         (s_st_tvalid),
    .s_st_tready         (reference.s_st_tready),
    .s_st_tlast          (s_st_tlast),
    .s_st_tuser          (s_st_tuser),
    .frame_last_beat     (frame_last_beat),
    .frame_last_row      (frame_last_row),
    .previous_last_beat  (previous_last_beat),
    .previous_last_row   (previous_last_row),
    .frame_k             (frame_k),
    .window_count        (window_count),
    .windows_pending     (windows_pending),
    .window_head         (window_head),
    .window_pop          (reference.window_pop),
    .sample_begin        (sample_begin),
    .sample_abandoned    (sample_abandoned),
    .sample_flush        (sample_flush),
    .lead                (reference.lead),
    .record_abandoned    (reference.record_abandoned),
    .record_abandon      (reference.record_abandon),
    .error_set           (reference.error_set),
    .issue_valid         (reference.issue_valid),
    .issue_pair          (reference.issue_pair),
    .issue_record        (),
    .issue_window        (),
    .issue_pulse         (reference.issue_pulse),
    .issue_k             (reference.issue_k),
    .tag_push            (reference.tag_push),
    .tag                 (reference.tag),
    .pulse_count         (reference.pulse_count),
    .processed_collected (processed_collected),
    .in_flight_zero      (reference.in_flight_zero)
  );

  xtc_issue_mutant #(
    .NUM_TILES (2 * PAIRS)
  ) u_mutant (
    .core_clk            (core_clk),
    .reset_n             (core_reset_n),
    .port_reset_n        (core_rst_n),
    .tiles_ready         (tiles_ready),
    .hold                (hold),
    .s_st_tdata          (s_st_tdata),
    .s_st_tvalid         (s_st_tvalid),
    .s_st_tready         (mutant.s_st_tready),
    .s_st_tlast          (s_st_tlast),
    .s_st_tuser          (s_st_tuser),
    .frame_last_beat     (frame_last_beat),
    .frame_last_row      (frame_last_row),
    .previous_last_beat  (previous_last_beat),
    .previous_last_row   (previous_last_row),
    .frame_k             (frame_k),
    .window_count        (window_count),
    .windows_pending     (windows_pending),
    .window_head         (window_head),
    .window_pop          (mutant.window_pop),
    .sample_begin        (sample_begin),
    .sample_abandoned    (sample_abandoned),
    .sample_flush        (sample_flush),
    .lead                (mutant.lead),
    .record_abandoned    (mutant.record_abandoned),
    .record_abandon      (mutant.record_abandon),
    .error_set           (mutant.error_set),
    .issue_valid         (mutant.issue_valid),
    .issue_pair          (mutant.issue_pair),
    .issue_record        (),
    .issue_window        (),
    .issue_pulse         (mutant.issue_pulse),
    .issue_k             (mutant.issue_k),
    .tag_push            (mutant.tag_push),
    .tag                 (mutant.tag),
    .pulse_count         (mutant.pulse_count),
    .processed_collected (processed_collected),
    .in_flight_zero      (mutant.in_flight_zero)
  );

  // Count the cycles of the core reset so far
  logic [2:0] low_run;

  always_ff @(posedge core_clk) begin
    if (core_rst_n) begin
      low_run <= '0;
    end else if (low_run != 3'd7) begin
      low_run <= low_run + 1'b1;
    end
  end

  // Hold every core reset to its minimum length
  always_comb begin
    if (core_rst_n && (low_run != '0)) begin
      assume (low_run >= 3'(MIN_RESET));
    end
  end

  // Compare the registers behind the outputs
  // The tile pair counters may differ only after a core reset, before a
  // record can reach them. Every other control register must agree, which
  // gives the solver its invariant at once.
  logic registers_alike;
  logic counters_alike;

  assign registers_alike = {u_reference.freeze, u_reference.port_valid, u_reference.port_last,
                            u_reference.port_user, u_reference.held_valid, u_reference.held_select,
                            u_reference.held_tag, u_reference.held_pair, u_reference.state, u_reference.row,
                            u_reference.column, u_reference.column_at_last, u_reference.column_before_last,
                            u_reference.row_at_last, u_reference.record_last_beat, u_reference.record_last_row,
                            u_reference.next_pair, u_reference.drop_pending, u_reference.in_flight}
                         == {u_mutant.freeze, u_mutant.port_valid, u_mutant.port_last, u_mutant.port_user,
                             u_mutant.held_valid, u_mutant.held_select, u_mutant.held_tag, u_mutant.held_pair,
                             u_mutant.state, u_mutant.row, u_mutant.column, u_mutant.column_at_last,
                             u_mutant.column_before_last, u_mutant.row_at_last, u_mutant.record_last_beat,
                             u_mutant.record_last_row, u_mutant.next_pair, u_mutant.drop_pending,
                             u_mutant.in_flight};

  always_comb begin
    counters_alike = 1'b1;
    for (int pair = 0; pair < PAIRS; pair++) begin
      counters_alike &= (u_mutant.busy[pair] == u_reference.busy[pair])
                      || ((u_reference.busy[pair] == '0) && !tiles_ready && !u_mutant.port_valid && !u_mutant.held_valid);
    end
  end

  // Compare every control output in every cycle
  always_comb begin
    assert ((reference == mutant) && registers_alike && counters_alike);
  end

endmodule
