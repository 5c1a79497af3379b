// Barisal-XTC control top

module xtc_top
  import xtc_pkg::*;
#(
  parameter int NUM_TILES = 16,
  localparam int SCAN_CHAINS = 2 * NUM_TILES + 5
) (
  input  logic                             core_clk,
  input  logic                             axi_clk,
  input  logic                             core_rst_n,
  input  logic                             axi_rst_n,

  input  logic [SAMPLE_BEAT_BITS-1:0]      s_smp_tdata,
  input  logic                             s_smp_tvalid,
  output logic                             s_smp_tready,
  input  logic                             s_smp_tlast,
  input  logic                             s_smp_tuser,

  input  logic [STATE_BEAT_BITS-1:0]       s_st_tdata,
  input  logic                             s_st_tvalid,
  output logic                             s_st_tready,
  input  logic                             s_st_tlast,
  input  logic                             s_st_tuser,

  output logic [STATE_BEAT_BITS-1:0]       m_st_tdata,
  output logic                             m_st_tvalid,
  input  logic                             m_st_tready,
  output logic                             m_st_tlast,
  output logic                             m_st_tuser,

  output logic [COMPENSATED_BEAT_BITS-1:0] m_cmp_tdata,
  output logic                             m_cmp_tvalid,
  input  logic                             m_cmp_tready,
  output logic                             m_cmp_tlast,
  output logic                             m_cmp_tuser,

  input  logic [11:0]                      s_axil_awaddr,
  input  logic                             s_axil_awvalid,
  output logic                             s_axil_awready,
  input  logic [31:0]                      s_axil_wdata,
  input  logic [3:0]                       s_axil_wstrb,
  input  logic                             s_axil_wvalid,
  output logic                             s_axil_wready,
  output logic [1:0]                       s_axil_bresp,
  output logic                             s_axil_bvalid,
  input  logic                             s_axil_bready,
  input  logic [11:0]                      s_axil_araddr,
  input  logic                             s_axil_arvalid,
  output logic                             s_axil_arready,
  output logic [31:0]                      s_axil_rdata,
  output logic [1:0]                       s_axil_rresp,
  output logic                             s_axil_rvalid,
  input  logic                             s_axil_rready,

  input  logic                             scan_en,
  input  logic [SCAN_CHAINS-1:0]           scan_in,
  output logic [SCAN_CHAINS-1:0]           scan_out
);

  localparam int PAIRS = NUM_TILES / 2;
  localparam int PAIR_BITS = $clog2(PAIRS);
  localparam int FIRST_ROW_PAIRS = (PAIRS + 1) / 2;
  localparam int FIFO_COUNT_BITS = $clog2(WINDOW_FIFO_DEPTH + 1);
  localparam int OCCUPANCY_BITS = $clog2(SKID_CAPACITY + 1);

  // Resets
  logic       core_reset_n;
  logic [3:0] tile_reset_n;
  logic       tiles_ready;

  xtc_reset_pipe #(
    .TILE_ROWS (4)
  ) u_reset_pipe (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .core_reset_n (core_reset_n),
    .tile_reset_n (tile_reset_n),
    .tiles_ready  (tiles_ready)
  );

  // Registers
  logic [COLUMN_BITS-1:0] columns_setting;
  logic [ROW_BITS-1:0]    rows_setting;
  logic [K_BITS-1:0]      k_setting;
  logic [SAMPLE_BITS-1:0] threshold0_setting;
  logic [SAMPLE_BITS-1:0] threshold1_setting;
  logic [3:0]             error_clear_toggle;
  logic                   error_reset;
  logic [3:0]             error;
  logic [31:0]            frames;
  logic [31:0]            pulses;

  xtc_regs u_regs (
    .axi_clk            (axi_clk),
    .axi_rst_n          (axi_rst_n),
    .s_axil_awaddr      (s_axil_awaddr),
    .s_axil_awvalid     (s_axil_awvalid),
    .s_axil_awready     (s_axil_awready),
    .s_axil_wdata       (s_axil_wdata),
    .s_axil_wstrb       (s_axil_wstrb),
    .s_axil_wvalid      (s_axil_wvalid),
    .s_axil_wready      (s_axil_wready),
    .s_axil_bresp       (s_axil_bresp),
    .s_axil_bvalid      (s_axil_bvalid),
    .s_axil_bready      (s_axil_bready),
    .s_axil_araddr      (s_axil_araddr),
    .s_axil_arvalid     (s_axil_arvalid),
    .s_axil_arready     (s_axil_arready),
    .s_axil_rdata       (s_axil_rdata),
    .s_axil_rresp       (s_axil_rresp),
    .s_axil_rvalid      (s_axil_rvalid),
    .s_axil_rready      (s_axil_rready),
    .columns            (columns_setting),
    .rows               (rows_setting),
    .k                  (k_setting),
    .threshold0         (threshold0_setting),
    .threshold1         (threshold1_setting),
    .error_clear_toggle (error_clear_toggle),
    .error_reset        (error_reset),
    .error              (error),
    .frames             (frames),
    .pulses             (pulses)
  );

  // Status
  logic [1:0] sample_error_set;
  logic [1:0] record_error_set;
  logic       frame_done;
  logic [1:0] pulse_count;

  xtc_status u_status (
    .core_clk           (core_clk),
    .reset_n            (core_reset_n),
    .error_set          ({record_error_set, sample_error_set}),
    .error_clear_toggle (error_clear_toggle),
    .error_reset        (error_reset),
    .frame_done         (frame_done),
    .pulse_count        (pulse_count),
    .error              (error),
    .frames             (frames),
    .pulses             (pulses)
  );

  // Sample input
  logic [BEAT_INDEX_BITS-1:0]  frame_last_beat;
  logic [WORD_COUNT_BITS-1:0]  frame_words;
  logic [ROW_BITS-1:0]         frame_last_row;
  logic [K_BITS-1:0]           frame_k;
  logic [SAMPLE_BITS-1:0]      frame_threshold0;
  logic [SAMPLE_BITS-1:0]      frame_threshold1;
  logic [BEAT_INDEX_BITS-1:0]  previous_last_beat;
  logic [ROW_BITS-1:0]         previous_last_row;
  logic [FIFO_COUNT_BITS-1:0]  window_count;
  logic                        window_valid;
  logic                        tested_valid;
  logic                        in_flight_zero;
  logic                        sample_begin;
  logic                        sample_abandoned;
  logic                        sample_flush;
  logic [3:0]                  lead;
  logic                        record_abandoned;
  logic                        record_abandon;
  logic                        abandon;
  logic                        beat_valid;
  logic [SAMPLE_BEAT_BITS-1:0] beat_data;
  logic [1:0]                  beat_phase;
  logic [WORD_INDEX_BITS-1:0]  beat_word;
  logic                        beat_first_word;
  logic                        beat_last_word;
  logic                        beat_windows;
  logic                        beat_north_zero;
  logic                        beat_write;

  assign abandon = sample_flush | record_abandon;

  xtc_sample_in u_sample_in (
    .core_clk           (core_clk),
    .reset_n            (core_reset_n),
    .port_reset_n       (core_rst_n),
    .tiles_ready        (tiles_ready),
    .s_smp_tdata        (s_smp_tdata),
    .s_smp_tvalid       (s_smp_tvalid),
    .s_smp_tready       (s_smp_tready),
    .s_smp_tlast        (s_smp_tlast),
    .s_smp_tuser        (s_smp_tuser),
    .columns_setting    (columns_setting),
    .rows_setting       (rows_setting),
    .k_setting          (k_setting),
    .threshold0_setting (threshold0_setting),
    .threshold1_setting (threshold1_setting),
    .frame_last_beat    (frame_last_beat),
    .frame_words        (frame_words),
    .frame_last_row     (frame_last_row),
    .frame_k            (frame_k),
    .frame_threshold0   (frame_threshold0),
    .frame_threshold1   (frame_threshold1),
    .previous_last_beat (previous_last_beat),
    .previous_last_row  (previous_last_row),
    .windows_ahead      (4'(window_count) + 4'(window_valid) + 4'(tested_valid)),
    .in_flight_zero     (in_flight_zero),
    .lead               (lead),
    .record_abandoned   (record_abandoned),
    .sample_begin       (sample_begin),
    .sample_abandoned   (sample_abandoned),
    .window_flush       (sample_flush),
    .error_set          (sample_error_set),
    .beat_valid         (beat_valid),
    .beat_data          (beat_data),
    .beat_phase         (beat_phase),
    .beat_word          (beat_word),
    .beat_first_word    (beat_first_word),
    .beat_last_word     (beat_last_word),
    .beat_windows       (beat_windows),
    .beat_north_zero    (beat_north_zero),
    .beat_write         (beat_write)
  );

  // Row buffer and windows
  logic                       request_valid;
  logic                       request_write;
  logic [WORD_INDEX_BITS-1:0] request_write_word;
  logic [WORD_BITS-1:0]       request_write_data;
  logic [WORD_INDEX_BITS-1:0] request_read_word;
  logic [WORD_BITS-1:0]       read_data;
  logic [2*WINDOW_BITS-1:0]   window_pair;

  xtc_window u_window (
    .core_clk           (core_clk),
    .reset_n            (core_reset_n),
    .abandon            (abandon),
    .frame_words        (frame_words),
    .beat_valid         (beat_valid),
    .beat_data          (beat_data),
    .beat_phase         (beat_phase),
    .beat_word          (beat_word),
    .beat_first_word    (beat_first_word),
    .beat_last_word     (beat_last_word),
    .beat_windows       (beat_windows),
    .beat_north_zero    (beat_north_zero),
    .beat_write         (beat_write),
    .request_valid      (request_valid),
    .request_write      (request_write),
    .request_write_word (request_write_word),
    .request_write_data (request_write_data),
    .request_read_word  (request_read_word),
    .read_data          (read_data),
    .window_valid       (window_valid),
    .window_pair        (window_pair)
  );

  xtc_row_buffer u_row_buffer (
    .core_clk           (core_clk),
    .reset_n            (core_reset_n),
    .request_valid      (request_valid),
    .request_write      (request_write),
    .request_write_word (request_write_word),
    .request_write_data (request_write_data),
    .request_read_word  (request_read_word),
    .read_data          (read_data)
  );

  // Pulse test and window FIFO
  logic [WINDOW_PAIR_BITS-1:0] tested_pair;
  logic [WINDOW_PAIR_BITS-1:0] window_head;
  logic                        window_pop;

  xtc_pulse_test u_pulse_test (
    .core_clk     (core_clk),
    .reset_n      (core_reset_n),
    .abandon      (abandon),
    .threshold0   (frame_threshold0),
    .threshold1   (frame_threshold1),
    .window_valid (window_valid),
    .window_pair  (window_pair),
    .tested_valid (tested_valid),
    .tested_pair  (tested_pair)
  );

  xtc_fifo #(
    .WIDTH (WINDOW_PAIR_BITS),
    .DEPTH (WINDOW_FIFO_DEPTH)
  ) u_window_fifo (
    .clk       (core_clk),
    .reset_n   (core_reset_n),
    .flush     (abandon),
    .push      (tested_valid),
    .push_data (tested_pair),
    .pop       (window_pop),
    .head_data (window_head),
    .count     (window_count),
    .empty     ()
  );

  // Issue
  logic                         hold;
  logic                         issue_valid;
  logic [PAIR_BITS-1:0]         issue_pair;
  logic [STATE_BEAT_BITS-1:0]   issue_record;
  logic [2*WINDOW_BITS-1:0]     issue_window;
  logic [1:0]                   issue_pulse;
  logic [K_BITS-1:0]            issue_k;
  logic                         tag_push;
  logic [TAG_BITS-1:0]          tag;
  logic                         processed_collected;

  xtc_issue #(
    .NUM_TILES (NUM_TILES)
  ) u_issue (
    .core_clk            (core_clk),
    .reset_n             (core_reset_n),
    .port_reset_n        (core_rst_n),
    .tiles_ready         (tiles_ready),
    .hold                (hold),
    .s_st_tdata          (s_st_tdata),
    .s_st_tvalid         (s_st_tvalid),
    .s_st_tready         (s_st_tready),
    .s_st_tlast          (s_st_tlast),
    .s_st_tuser          (s_st_tuser),
    .frame_last_beat     (frame_last_beat),
    .frame_last_row      (frame_last_row),
    .previous_last_beat  (previous_last_beat),
    .previous_last_row   (previous_last_row),
    .frame_k             (frame_k),
    .window_count        (window_count),
    .windows_pending     (2'(window_valid) + 2'(tested_valid)),
    .window_head         (window_head),
    .window_pop          (window_pop),
    .sample_begin        (sample_begin),
    .sample_abandoned    (sample_abandoned),
    .sample_flush        (sample_flush),
    .lead                (lead),
    .record_abandoned    (record_abandoned),
    .record_abandon      (record_abandon),
    .error_set           (record_error_set),
    .issue_valid         (issue_valid),
    .issue_pair          (issue_pair),
    .issue_record        (issue_record),
    .issue_window        (issue_window),
    .issue_pulse         (issue_pulse),
    .issue_k             (issue_k),
    .tag_push            (tag_push),
    .tag                 (tag),
    .pulse_count         (pulse_count),
    .processed_collected (processed_collected),
    .in_flight_zero      (in_flight_zero)
  );

  // Distribution, lane 0 to the even tiles and lane 1 to the odd ones
  logic [1:0][PAIRS-1:0]            lane_wake;
  logic [1:0][PAIRS-1:0]            lane_valid;
  logic [1:0][1:0][RECORD_BITS-1:0] row_record;
  logic [1:0][1:0][WINDOW_BITS-1:0] row_window;
  logic [1:0][1:0]                  row_pulse;
  logic [1:0][1:0][K_BITS-1:0]      row_k;

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    xtc_lane #(
      .PAIRS (PAIRS)
    ) u_lane (
      .core_clk     (core_clk),
      .reset_n      (core_reset_n),
      .hold         (hold),
      .issue_valid  (issue_valid),
      .issue_pair   (issue_pair),
      .issue_record (issue_record[lane*RECORD_BITS +: RECORD_BITS]),
      .issue_window (issue_window[lane*WINDOW_BITS +: WINDOW_BITS]),
      .issue_pulse  (issue_pulse[lane]),
      .issue_k      (issue_k),
      .tile_wake    (lane_wake[lane]),
      .tile_valid   (lane_valid[lane]),
      .row_record   (row_record[lane]),
      .row_window   (row_window[lane]),
      .row_pulse    (row_pulse[lane]),
      .row_k        (row_k[lane])
    );
  end

  // Tiles
  logic [NUM_TILES-1:0]     result_valid;
  logic [RECORD_BITS-1:0]   result_record [NUM_TILES];
  logic [RESIDUAL_BITS-1:0] result_residual [NUM_TILES];

  for (genvar tile = 0; tile < NUM_TILES; tile++) begin : g_tile
    localparam int LANE = tile % 2;
    localparam int PAIR = tile / 2;
    localparam int LANE_ROW = (PAIR < FIRST_ROW_PAIRS) ? 0 : 1;

    xtc_tile u_tile (
      .core_clk        (core_clk),
      .core_rst_n      (tile_reset_n[2*LANE + LANE_ROW]),
      .wake            (lane_wake[LANE][PAIR]),
      .hold            (hold),
      .issue_valid     (lane_valid[LANE][PAIR]),
      .issue_record    (row_record[LANE][LANE_ROW]),
      .issue_window    (row_window[LANE][LANE_ROW]),
      .issue_pulse     (row_pulse[LANE][LANE_ROW]),
      .issue_k         (row_k[LANE][LANE_ROW]),
      .result_valid    (result_valid[tile]),
      .result_record   (result_record[tile]),
      .result_residual (result_residual[tile]),
      .scan_en         (scan_en),
      .scan_in         (scan_in[2*tile +: 2]),
      .scan_out        (scan_out[2*tile +: 2])
    );
  end

  // Chains of the top's own flops are stitched after synthesis
  assign scan_out[SCAN_CHAINS-1:2*NUM_TILES] = '0;

  // Collection
  logic                             push_valid;
  logic                             push_processed;
  logic [STATE_BEAT_BITS-1:0]       push_record;
  logic [COMPENSATED_BEAT_BITS-1:0] push_residual;
  logic                             push_last;
  logic                             push_user;

  xtc_collect #(
    .NUM_TILES (NUM_TILES)
  ) u_collect (
    .core_clk            (core_clk),
    .reset_n             (core_reset_n),
    .tiles_ready         (tiles_ready),
    .result_valid        (result_valid),
    .result_record       (result_record),
    .result_residual     (result_residual),
    .tag_push            (tag_push),
    .tag                 (tag),
    .push_valid          (push_valid),
    .push_processed      (push_processed),
    .push_record         (push_record),
    .push_residual       (push_residual),
    .push_last           (push_last),
    .push_user           (push_user),
    .processed_collected (processed_collected),
    .frame_done          (frame_done)
  );

  // Output buffers
  logic [OCCUPANCY_BITS-1:0] state_occupancy;
  logic [OCCUPANCY_BITS-1:0] compensated_occupancy;

  xtc_skid #(
    .WIDTH (STATE_BEAT_BITS + 2)
  ) u_state_skid (
    .core_clk     (core_clk),
    .reset_n      (core_reset_n),
    .port_reset_n (core_rst_n),
    .push         (push_valid),
    .push_data    ({push_last, push_user, push_record}),
    .m_valid      (m_st_tvalid),
    .m_data       ({m_st_tlast, m_st_tuser, m_st_tdata}),
    .m_ready      (m_st_tready),
    .occupancy    (state_occupancy)
  );

  xtc_skid #(
    .WIDTH (COMPENSATED_BEAT_BITS + 2)
  ) u_compensated_skid (
    .core_clk     (core_clk),
    .reset_n      (core_reset_n),
    .port_reset_n (core_rst_n),
    .push         (push_valid & push_processed),
    .push_data    ({push_last, push_user, push_residual}),
    .m_valid      (m_cmp_tvalid),
    .m_data       ({m_cmp_tlast, m_cmp_tuser, m_cmp_tdata}),
    .m_ready      (m_cmp_tready),
    .occupancy    (compensated_occupancy)
  );

  xtc_hold u_hold (
    .core_clk              (core_clk),
    .reset_n               (core_reset_n),
    .state_occupancy       (state_occupancy),
    .compensated_occupancy (compensated_occupancy),
    .hold                  (hold)
  );

endmodule
