// Sample input and framing

module xtc_sample_in
  import xtc_pkg::*;
(
  input  logic                        core_clk,
  input  logic                        reset_n,
  input  logic                        port_reset_n,
  input  logic                        tiles_ready,

  input  logic [SAMPLE_BEAT_BITS-1:0] s_smp_tdata,
  input  logic                        s_smp_tvalid,
  output logic                        s_smp_tready,
  input  logic                        s_smp_tlast,
  input  logic                        s_smp_tuser,

  input  logic [COLUMN_BITS-1:0]      columns_setting,
  input  logic [ROW_BITS-1:0]         rows_setting,
  input  logic [K_BITS-1:0]           k_setting,
  input  logic [SAMPLE_BITS-1:0]      threshold0_setting,
  input  logic [SAMPLE_BITS-1:0]      threshold1_setting,

  output logic [BEAT_INDEX_BITS-1:0]  frame_last_beat,
  output logic [WORD_COUNT_BITS-1:0]  frame_words,
  output logic [ROW_BITS-1:0]         frame_last_row,
  output logic [K_BITS-1:0]           frame_k,
  output logic [SAMPLE_BITS-1:0]      frame_threshold0,
  output logic [SAMPLE_BITS-1:0]      frame_threshold1,
  output logic [BEAT_INDEX_BITS-1:0]  previous_last_beat,
  output logic [ROW_BITS-1:0]         previous_last_row,

  input  logic [3:0]                  windows_ahead,
  input  logic                        in_flight_zero,
  input  logic [3:0]                  lead,
  input  logic                        record_abandoned,
  output logic                        sample_begin,
  output logic                        sample_abandoned,
  output logic                        window_flush,
  output logic [1:0]                  error_set,

  output logic                        beat_valid,
  output logic [SAMPLE_BEAT_BITS-1:0] beat_data,
  output logic [1:0]                  beat_phase,
  output logic [WORD_INDEX_BITS-1:0]  beat_word,
  output logic                        beat_first_word,
  output logic                        beat_last_word,
  output logic                        beat_windows,
  output logic                        beat_north_zero,
  output logic                        beat_write
);

  typedef enum logic [1:0] {
    DISCARD,
    EXPECT_START,
    IN_FRAME,
    FLUSH
  } state_t;

  state_t                     state;
  logic [BEAT_INDEX_BITS-1:0] column;
  logic [ROW_BITS-1:0]        row;
  logic                       column_at_last;
  logic                       row_at_last;
  logic                       row_at_zero;
  logic                       row_at_one;

  // Register the port
  logic                        port_valid;
  logic [SAMPLE_BEAT_BITS-1:0] port_data;
  logic                        port_last;
  logic                        port_user;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= s_smp_tvalid & s_smp_tready;
    end
  end

  // Capture on every ready cycle
  // The beat is used only with port_valid, and the registered ready alone
  // enables its gate, since the valid port arrives late in the cycle.
  always_ff @(posedge core_clk) begin
    if (s_smp_tready) begin
      port_data <= s_smp_tdata;
      port_last <= s_smp_tlast;
      port_user <= s_smp_tuser;
    end
  end

  // Decode the frame lead
  // The lead counts the sample frames begun less the record frames begun.
  logic lead_behind;
  logic lead_even;
  logic lead_one;
  logic lead_two;

  assign lead_behind = lead[0];
  assign lead_even = lead[1];
  assign lead_one = lead[2];
  assign lead_two = lead[3];

  // Take the record stream's abandons
  // A record frame that has passed this frame, or holds it abandoned, makes
  // it abandoned here too. A frame begun here that the record stream already
  // holds abandoned starts abandoned.
  logic record_took;
  logic abandoned;
  logic begin_abandoned;

  assign record_took = (state != DISCARD) & (lead_behind | (lead_even & record_abandoned));
  assign abandoned = sample_abandoned | record_took;
  assign begin_abandoned = lead_behind & record_abandoned;

  // Check the beat against the counts
  logic start;
  logic run_beat;
  logic run_begin;
  logic frame_beat;
  logic live;
  logic early_start;
  logic last_wrong;
  logic user_error;
  logic last_error;
  logic frame_end;
  logic take;
  logic abandon_here;

  assign start = port_valid & port_user & (state != FLUSH);
  assign run_beat = port_valid & !port_user & (state == EXPECT_START);
  assign run_begin = run_beat & column_at_last;
  assign frame_beat = port_valid & !port_user & (state == IN_FRAME);
  assign live = (state == IN_FRAME) & !abandoned;
  assign early_start = start & live;
  assign last_wrong = frame_beat & live & (port_last != column_at_last);
  assign user_error = early_start | run_beat;
  assign last_error = last_wrong | (start & port_last & !begin_abandoned);
  assign frame_end = column_at_last & row_at_last;
  assign take = (start & !begin_abandoned & !port_last) | (frame_beat & live & !last_wrong);
  assign error_set = {last_error, user_error};

  // Abandon the current frame
  // A fault here or an abandon on the record stream ends the frame. The other
  // units see it one cycle later, when the window FIFO is flushed.
  assign abandon_here = (state != DISCARD) & !sample_abandoned & (record_took | early_start | last_wrong);

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      window_flush <= 1'b0;
    end else begin
      window_flush <= abandon_here;
    end
  end

  // Track the current frame
  assign sample_begin = start | run_begin;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      sample_abandoned <= 1'b0;
    end else if (start) begin
      sample_abandoned <= begin_abandoned | port_last;
    end else if (run_begin) begin
      sample_abandoned <= 1'b1;
    end else if (abandon_here) begin
      sample_abandoned <= 1'b1;
    end
  end

  // Copy the settings at each start of frame
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      frame_last_beat <= BEAT_INDEX_BITS'(int'(COLUMNS_DEFAULT) / 2 - 1);
      frame_words <= WORD_COUNT_BITS'(int'(COLUMNS_DEFAULT) / 8);
      frame_last_row <= ROWS_DEFAULT - 1'b1;
      frame_k <= K_DEFAULT;
      frame_threshold0 <= THRESHOLD_DEFAULT;
      frame_threshold1 <= THRESHOLD_DEFAULT;
    end else if (start) begin
      frame_last_beat <= BEAT_INDEX_BITS'((columns_setting >> 1) - 1'b1);
      frame_words <= WORD_COUNT_BITS'(columns_setting >> 3);
      frame_last_row <= rows_setting - 1'b1;
      frame_k <= k_setting;
      frame_threshold0 <= threshold0_setting;
      frame_threshold1 <= threshold1_setting;
    end
  end

  // Keep the previous frame size
  // The record stream may still have to count that frame while this one runs.
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      previous_last_beat <= BEAT_INDEX_BITS'(int'(COLUMNS_DEFAULT) / 2 - 1);
      previous_last_row <= ROWS_DEFAULT - 1'b1;
    end else if (start || run_begin) begin
      previous_last_beat <= frame_last_beat;
      previous_last_row <= frame_last_row;
    end
  end

  // Reserve window FIFO entries
  // Every beat on its way, and the beat that a raised ready may still bring,
  // holds one entry, so that the window pipeline never has to stop.
  logic [4:0] committed;
  logic       room;
  logic       flush_go;

  assign committed = 5'(windows_ahead) + 5'(beat_valid & beat_windows) + 5'(port_valid) + 5'(s_smp_tready);
  assign room = (committed < 5'(WINDOW_FIFO_DEPTH));
  assign flush_go = (state == FLUSH) & room & !abandoned;

  // Make the flush beats and count the frame
  // A frame is counted to its last beat whether it is processed or
  // abandoned. Beats without a start where one is due form a run, counted
  // as row 0 of a frame, and a run of one row is taken as a frame that lost
  // its start beat.
  logic [BEAT_INDEX_BITS-1:0] beat_column;
  logic                       beat_flush;

  assign beat_column = start ? '0 : column;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      state <= DISCARD;
      column <= '0;
      row <= '0;
      column_at_last <= 1'b0;
      row_at_last <= 1'b0;
      row_at_zero <= 1'b1;
      row_at_one <= 1'b0;
    end else begin
      if (flush_go && column_at_last) begin
        state <= EXPECT_START;
        column <= '0;
        column_at_last <= 1'b0;
      end else if (flush_go) begin
        column <= column + 1'b1;
        column_at_last <= ((column + 1'b1) == frame_last_beat);
      end else if ((state == FLUSH) && abandoned) begin
        state <= EXPECT_START;
        column <= '0;
        column_at_last <= 1'b0;
      end

      if (start) begin
        state <= IN_FRAME;
        column <= BEAT_INDEX_BITS'(1);
        row <= '0;
        column_at_last <= 1'b0;
        row_at_last <= 1'b0;
        row_at_zero <= 1'b1;
        row_at_one <= 1'b0;
      end else if (run_begin) begin
        state <= IN_FRAME;
        column <= '0;
        row <= ROW_BITS'(1);
        column_at_last <= 1'b0;
        row_at_last <= (frame_last_row == ROW_BITS'(1));
        row_at_zero <= 1'b0;
        row_at_one <= 1'b1;
      end else if (run_beat) begin
        column <= column + 1'b1;
        column_at_last <= ((column + 1'b1) == frame_last_beat);
      end else if (frame_beat) begin
        if (column_at_last) begin
          column <= '0;
          row <= row + 1'b1;
          column_at_last <= 1'b0;
          row_at_last <= ((row + 1'b1) == frame_last_row);
          row_at_zero <= 1'b0;
          row_at_one <= row_at_zero;
          if (frame_end && live && !last_wrong) begin
            state <= FLUSH;
          end else if (frame_end) begin
            state <= EXPECT_START;
          end
        end else begin
          column <= column + 1'b1;
          column_at_last <= ((column + 1'b1) == frame_last_beat);
        end
      end
    end
  end

  // Hand the beat to the window builder
  assign beat_flush = flush_go;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= take | beat_flush;
    end
  end

  always_ff @(posedge core_clk) begin
    if (take || beat_flush) begin
      beat_data <= beat_flush ? '0 : port_data;
      beat_phase <= beat_column[1:0];
      beat_word <= beat_column[BEAT_INDEX_BITS-1:2];
      beat_first_word <= (beat_column[BEAT_INDEX_BITS-1:2] == '0);
      beat_last_word <= (beat_column[BEAT_INDEX_BITS-1:2] == WORD_INDEX_BITS'(frame_words - 1'b1));
      beat_windows <= beat_flush | (!start & !row_at_zero);
      beat_north_zero <= !beat_flush & !start & row_at_one;
      beat_write <= !beat_flush;
    end
  end

  // Predict the ready
  // The ready register decides for the next cycle, so it must leave room
  // for a beat that may arrive in this one, and it closes before the last
  // beat of a frame so that no beat of the next frame slips in. A frame is
  // begun only once the record stream has begun the one before it, and an
  // abandoned frame is taken only once the block has drained, since any of
  // its beats may start the next frame.
  logic drained;
  logic frame_room;
  logic port_begin;
  logic lead_first;
  logic lead_second;
  logic start_coming;
  logic ready;

  assign drained = in_flight_zero & (windows_ahead == '0) & !(beat_valid & beat_windows);
  assign frame_room = !row_at_last
                    | ((12'(column) + 12'(port_valid) + 12'(s_smp_tready)) <= 12'(frame_last_beat));

  // Bound the lead
  // The beat at the port counts as a start here. An early start may begin a
  // frame before the record stream has begun the one before, so the lead can
  // reach 2, and a start arriving while it may already be 1 stops the port
  // for a cycle.
  assign port_begin = port_valid & (port_user | (state == EXPECT_START));
  assign lead_first = lead_one | lead_two | (lead_even & port_begin);
  assign lead_second = lead_two | (lead_one & port_begin);
  assign start_coming = s_smp_tvalid & s_smp_tready & s_smp_tuser;

  always_comb begin
    unique case (state)
      IN_FRAME: ready = room & frame_room & (!abandoned | drained) & !lead_second;
      FLUSH: ready = 1'b0;
      default: ready = room & drained & !lead_one & !lead_two;
    endcase
  end

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      s_smp_tready <= 1'b0;
    end else begin
      s_smp_tready <= ready & tiles_ready & port_reset_n & !abandon_here & !(start_coming & lead_first);
    end
  end

endmodule
