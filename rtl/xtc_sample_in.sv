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

  input  logic [3:0]                  windows_ahead,
  input  logic                        in_flight_zero,
  input  logic                        record_abandon,
  output logic                        sample_abandon,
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

  // Check the beat against the counts
  logic start;
  logic frame_beat;
  logic user_error;
  logic last_error;
  logic frame_end;
  logic take;
  logic abandon_here;

  assign start = port_valid & port_user;
  assign frame_beat = port_valid & !port_user & (state == IN_FRAME);
  assign user_error = port_valid & (((state == IN_FRAME) & port_user) | ((state == EXPECT_START) & !port_user));
  assign last_error = (start & port_last) | (frame_beat & (port_last != column_at_last));
  assign frame_end = column_at_last & row_at_last;
  assign take = (start & !last_error) | (frame_beat & !last_error & !record_abandon);
  assign error_set = {last_error, user_error};

  // An early start abandons the frame in progress, and a start with tlast
  // abandons its own frame, so the state stream passes that frame too. The
  // other units see the abandon one cycle later, when the window FIFO is
  // flushed.
  assign abandon_here = ((state == IN_FRAME) & (user_error | last_error)) | (start & last_error);

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      sample_abandon <= 1'b0;
    end else begin
      sample_abandon <= abandon_here;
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

  // Reserve window FIFO entries
  // Every beat on its way, and the beat that a raised ready may still bring,
  // holds one entry, so that the window pipeline never has to stop.
  logic [4:0] committed;
  logic       room;
  logic       flush_go;

  assign committed = 5'(windows_ahead) + 5'(beat_valid & beat_windows) + 5'(port_valid) + 5'(s_smp_tready);
  assign room = (committed < 5'(WINDOW_FIFO_DEPTH));
  assign flush_go = (state == FLUSH) & room & !record_abandon;

  // Make the flush beats and count the frame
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
      if (flush_go) begin
        column <= column + 1'b1;
        column_at_last <= ((column + 1'b1) == frame_last_beat);
        if (column_at_last) begin
          state <= EXPECT_START;
        end
      end

      if (start) begin
        if (last_error) begin
          state <= DISCARD;
        end else begin
          state <= IN_FRAME;
        end
        column <= BEAT_INDEX_BITS'(1);
        row <= '0;
        column_at_last <= 1'b0;
        row_at_last <= 1'b0;
        row_at_zero <= 1'b1;
        row_at_one <= 1'b0;
      end else if (user_error) begin
        state <= DISCARD;
      end else if (frame_beat) begin
        if (last_error || record_abandon) begin
          state <= DISCARD;
        end else if (column_at_last) begin
          column <= '0;
          row <= row + 1'b1;
          column_at_last <= 1'b0;
          row_at_last <= ((row + 1'b1) == frame_last_row);
          row_at_zero <= 1'b0;
          row_at_one <= row_at_zero;
          if (frame_end) begin
            state <= FLUSH;
          end
        end else begin
          column <= column + 1'b1;
          column_at_last <= ((column + 1'b1) == frame_last_beat);
        end
      end else if (record_abandon) begin
        state <= DISCARD;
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
  // beat of a frame so that no beat of the next frame slips in.
  logic drained;
  logic frame_room;
  logic ready;

  assign drained = in_flight_zero & (windows_ahead == '0) & !(beat_valid & beat_windows);
  assign frame_room = !row_at_last
                    | ((12'(column) + 12'(port_valid) + 12'(s_smp_tready)) <= 12'(frame_last_beat));

  always_comb begin
    unique case (state)
      IN_FRAME: ready = room & frame_room;
      FLUSH: ready = 1'b0;
      default: ready = room & drained;
    endcase
  end

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      s_smp_tready <= 1'b0;
    end else begin
      s_smp_tready <= ready & tiles_ready & port_reset_n & !abandon_here & !record_abandon;
    end
  end

endmodule
