// State input, pairing and issue

module xtc_issue
  import xtc_pkg::*;
#(
  parameter int NUM_TILES = 16,
  localparam int PAIRS = NUM_TILES / 2,
  localparam int PAIR_BITS = $clog2(PAIRS),
  localparam int FIFO_COUNT_BITS = $clog2(WINDOW_FIFO_DEPTH + 1)
) (
  input  logic                        core_clk,
  input  logic                        reset_n,
  input  logic                        port_reset_n,
  input  logic                        tiles_ready,
  input  logic                        hold,

  input  logic [STATE_BEAT_BITS-1:0]  s_st_tdata,
  input  logic                        s_st_tvalid,
  output logic                        s_st_tready,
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
  output logic                        window_pop,

  input  logic                        sample_begin,
  input  logic                        sample_abandoned,
  input  logic                        sample_flush,
  output logic [3:0]                  lead,
  output logic                        record_abandoned,
  output logic                        record_abandon,
  output logic [1:0]                  error_set,

  output logic                        issue_valid,
  output logic [PAIR_BITS-1:0]        issue_pair,
  output logic [STATE_BEAT_BITS-1:0]  issue_record,
  output logic [2*WINDOW_BITS-1:0]    issue_window,
  output logic [1:0]                  issue_pulse,
  output logic [K_BITS-1:0]           issue_k,

  output logic                        tag_push,
  output logic [TAG_BITS-1:0]         tag,
  output logic [1:0]                  pulse_count,

  input  logic                        processed_collected,
  output logic                        in_flight_zero
);

  typedef enum logic [1:0] {
    PASS,
    EXPECT_START,
    IN_FRAME
  } state_t;

  // Freeze with the tiles
  logic freeze;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      freeze <= 1'b0;
    end else begin
      freeze <= hold;
    end
  end

  // Register the port
  logic                       classify;
  logic                       port_valid;
  logic [STATE_BEAT_BITS-1:0] port_record;
  logic                       port_last;
  logic                       port_user;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= (port_valid & !classify) | (s_st_tvalid & s_st_tready);
    end
  end

  // Capture on every ready cycle
  // Ready is high only while the port register is free or read in the same
  // cycle, and the record is used only with port_valid, so the registered
  // ready alone enables its gate: the valid port arrives late in the cycle.
  always_ff @(posedge core_clk) begin
    if (s_st_tready) begin
      port_record <= s_st_tdata;
      port_last <= s_st_tlast;
      port_user <= s_st_tuser;
    end
  end

  // Held record, waiting for its window pair or tile pair
  logic                       held_valid;
  logic                       held_select;
  logic [STATE_BEAT_BITS-1:0] held_record;
  logic [TAG_BITS-1:0]        held_tag;
  logic [PAIR_BITS-1:0]       held_pair;

  // Frame position of the state stream
  // PASS is a frame abandoned on either stream, whose records go back
  // unchanged. EXPECT_START means that the count is complete and a start is
  // due. The frame size is a copy of the sample stream's, taken for this
  // frame, since the sample stream may begin the next frame first.
  state_t                     state;
  logic [ROW_BITS-1:0]        row;
  logic [BEAT_INDEX_BITS-1:0] column;
  logic                       column_at_last;
  logic                       column_before_last;
  logic                       row_at_last;
  logic [BEAT_INDEX_BITS-1:0] record_last_beat;
  logic [ROW_BITS-1:0]        record_last_row;
  logic [PAIR_BITS-1:0]       next_pair;

  function automatic logic [PAIR_BITS-1:0] pair_after(logic [PAIR_BITS-1:0] pair);
    if (pair == PAIR_BITS'(PAIRS - 1)) begin
      return '0;
    end
    return pair + 1'b1;
  endfunction

  // Decode the frame lead
  // The lead counts the sample frames begun less the record frames begun.
  logic lead_ahead;
  logic lead_even;
  logic lead_one;
  logic lead_two;

  assign lead_ahead = lead[0];
  assign lead_even = lead[1];
  assign lead_one = lead[2];
  assign lead_two = lead[3];

  // Take the sample stream's abandons
  // A sample stream that has left this frame, or holds it abandoned, makes
  // it abandoned here too. A frame begun here is live when the sample stream
  // has not begun it yet, or holds it live.
  logic sample_took;
  logic begin_live;

  assign sample_took = (state == IN_FRAME) & (lead_one | lead_two | (lead_even & sample_abandoned));
  assign begin_live = lead_even | (lead_one & !sample_abandoned);

  // Classify the record at the port
  typedef struct packed {
    logic   begin_frame;
    logic   start;
    logic   run_begin;
    logic   run_beat;
    logic   counted;
    logic   processed;
    logic   frame_end;
    logic   user_error;
    logic   last_error;
    logic   abandon;
    logic   drop_first;
    logic   abandoned;
    state_t next_state;
  } class_t;

  function automatic class_t classify_record(state_t from_state, logic from_abandoned, logic live, logic user,
                                             logic last, logic at_last_column, logic at_last_row);
    class_t result;
    result = '0;
    result.next_state = from_state;
    result.abandoned = from_abandoned;

    unique case (from_state)
      EXPECT_START: begin
        if (user) begin
          result.begin_frame = 1'b1;
          result.start = 1'b1;
        end else begin
          result.user_error = 1'b1;
          result.run_beat = 1'b1;
          if (at_last_column) begin
            result.begin_frame = 1'b1;
            result.run_begin = 1'b1;
            result.abandon = live;
            result.abandoned = 1'b1;
            result.next_state = PASS;
          end
        end
      end
      IN_FRAME: begin
        if (user) begin
          result.begin_frame = 1'b1;
          result.start = 1'b1;
          result.user_error = 1'b1;
          result.abandon = 1'b1;
        end else begin
          result.counted = 1'b1;
          if (last != at_last_column) begin
            result.last_error = 1'b1;
            result.abandon = 1'b1;
            result.abandoned = 1'b1;
            result.next_state = PASS;
          end else begin
            result.processed = 1'b1;
            result.frame_end = at_last_column & at_last_row;
          end
        end
      end
      default: begin
        if (user) begin
          result.begin_frame = 1'b1;
          result.start = 1'b1;
        end else begin
          result.counted = 1'b1;
        end
      end
    endcase

    // Open a new frame
    // A start due in order is processed with the frame's first window pair.
    // An early start cannot wait for that pair within the latency bound, so
    // it goes back unchanged and the pair is dropped when it is built. A start
    // with tlast abandons the frame that it begins.
    if (result.start) begin
      if (!live) begin
        result.abandoned = 1'b1;
        result.next_state = PASS;
      end else if (last) begin
        result.last_error = 1'b1;
        result.abandon = 1'b1;
        result.abandoned = 1'b1;
        result.next_state = PASS;
      end else begin
        result.abandoned = 1'b0;
        result.next_state = IN_FRAME;
        result.processed = (from_state == EXPECT_START);
        result.drop_first = (from_state != EXPECT_START);
      end
    end

    // Complete the count
    if (result.counted && at_last_column && at_last_row) begin
      result.next_state = EXPECT_START;
    end
    return result;
  endfunction

  // Apply the sample stream's abandon
  // Both outcomes are classified at once and the abandon only selects,
  // because it comes from registers of the sample input. A record waits at
  // the port while the frame it belongs to is not open here yet.
  state_t base_state;
  class_t class_normal;
  class_t class_abandoned;
  class_t class_result;
  logic   frame_open;

  always_comb begin
    base_state = state;
    if (sample_took) begin
      base_state = PASS;
    end
  end

  assign frame_open = (state == EXPECT_START) ? (lead_one | lead_two) : !lead_ahead;
  assign classify = !freeze & port_valid & !held_valid & frame_open;

  assign class_normal = classify_record(state, record_abandoned, begin_live, port_user, port_last, column_at_last,
                                        row_at_last);
  assign class_abandoned = classify_record(PASS, 1'b1, begin_live, port_user, port_last, column_at_last,
                                           row_at_last);
  assign class_result = sample_took ? class_abandoned : class_normal;

  logic   class_start;
  logic   class_begin;
  logic   class_processed;
  logic   class_last_column;
  logic   class_frame_end;
  logic   class_abandon;
  state_t class_state;

  assign class_start = class_result.start;
  assign class_begin = class_result.begin_frame;
  assign class_processed = class_result.processed;
  assign class_last_column = class_result.counted & column_at_last;
  assign class_frame_end = class_result.frame_end;
  assign class_abandon = class_result.abandon;
  assign class_state = class_result.next_state;

  // Report the abandon, one cycle later to the other units
  logic abandon_here;

  assign abandon_here = classify & class_abandon;
  assign error_set = classify ? {class_result.last_error, class_result.user_error} : 2'b00;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      record_abandon <= 1'b0;
    end else begin
      record_abandon <= abandon_here;
    end
  end

  // Mark the current frame abandoned
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      record_abandoned <= 1'b0;
    end else if (classify) begin
      record_abandoned <= class_result.abandoned;
    end else if (sample_took) begin
      record_abandoned <= 1'b1;
    end
  end

  // Count the frame lead
  // The lead is one hot from -1 to 2. The ready logic of both inputs keeps
  // it in that range, and it saturates there rather than wrap.
  logic record_begin;

  assign record_begin = classify & class_begin;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      lead <= 4'b0010;
    end else if (sample_begin && !record_begin && !lead[3]) begin
      lead <= {lead[2:0], 1'b0};
    end else if (record_begin && !sample_begin && !lead[0]) begin
      lead <= {1'b0, lead[3:1]};
    end
  end

  // Pick the record to issue
  // A start where one is due takes tile pair 0, so that well pair i of a
  // frame goes to tile pair i modulo the pair count. An early start goes
  // back unchanged and keeps the rotation, so that it never waits for pair 0.
  logic                       abandon_now;
  logic                       candidate_valid;
  logic                       candidate_processed;
  logic [PAIR_BITS-1:0]       candidate_pair;
  logic [TAG_BITS-1:0]        candidate_tag;
  logic [2:0]                 busy [PAIRS];
  logic                       issue_now;
  logic                       drop_pending;
  logic                       drop_now;

  assign abandon_now = abandon_here | record_abandon | sample_flush | sample_took;
  assign candidate_valid = held_valid | classify;
  assign candidate_processed = held_valid ? held_tag[3] : class_processed;
  assign candidate_pair = held_valid ? held_pair : ((class_start & (state == EXPECT_START)) ? '0 : next_pair);
  assign candidate_tag = held_valid ? held_tag : {class_processed, class_frame_end, port_last, port_user};
  assign issue_now = !freeze & candidate_valid & (busy[candidate_pair] == '0)
                   & (!candidate_processed | ((window_count != '0) & !abandon_now & !drop_pending));
  assign drop_now = drop_pending & (window_count != '0) & !abandon_now & lead_even;
  assign window_pop = (issue_now & candidate_processed) | drop_now;

  // Hold a record that cannot leave at once
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      held_valid <= 1'b0;
    end else if (held_valid) begin
      if (issue_now) begin
        held_valid <= 1'b0;
      end
      if (sample_took) begin
        held_tag[3:2] <= 2'b00;
      end
    end else if (classify && !issue_now) begin
      held_valid <= 1'b1;
      held_tag <= candidate_tag;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!held_valid && classify && !issue_now) begin
      held_record <= port_record;
      held_pair <= candidate_pair;
    end
  end

  // Wait for the first window pair of a frame opened by an early start
  // The pair is dropped only once the sample stream has begun that frame,
  // since until then the FIFO can hold the pairs of the frame before.
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      drop_pending <= 1'b0;
    end else if (classify && class_result.drop_first) begin
      drop_pending <= 1'b1;
    end else if (drop_now || sample_took || (classify && (class_state != IN_FRAME))) begin
      drop_pending <= 1'b0;
    end
  end

  // Copy the held flag for the wide record select
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      held_select <= 1'b0;
    end else begin
      held_select <= (held_valid & !issue_now) | (!held_valid & classify & !issue_now);
    end
  end

  // Follow the sample stream's frame size
  // Where a start is due, the size is that of the due frame's sample frame,
  // which the sample stream has begun, as its current or its previous frame.
  // Inside a frame the copy is kept, and follows only while the sample
  // stream stays on the same frame.
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      record_last_beat <= BEAT_INDEX_BITS'(int'(COLUMNS_DEFAULT) / 2 - 1);
      record_last_row <= ROWS_DEFAULT - 1'b1;
    end else if ((state == EXPECT_START) ? lead_one : lead_even) begin
      record_last_beat <= frame_last_beat;
      record_last_row <= frame_last_row;
    end else if ((state == EXPECT_START) && lead_two) begin
      record_last_beat <= previous_last_beat;
      record_last_row <= previous_last_row;
    end
  end

  // Advance the frame position
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      state <= EXPECT_START;
      row <= '0;
      column <= '0;
      column_at_last <= 1'b0;
      column_before_last <= 1'b0;
      row_at_last <= 1'b0;
      next_pair <= '0;
    end else if (classify) begin
      state <= class_state;
      next_pair <= class_start ? PAIR_BITS'(1) : pair_after(candidate_pair);
      if (class_start) begin
        row <= '0;
        column <= BEAT_INDEX_BITS'(1);
        column_at_last <= 1'b0;
        column_before_last <= 1'b0;
        row_at_last <= 1'b0;
      end else if (class_result.run_begin) begin
        row <= ROW_BITS'(1);
        column <= '0;
        column_at_last <= 1'b0;
        column_before_last <= 1'b0;
        row_at_last <= (record_last_row == ROW_BITS'(1));
      end else if (class_last_column) begin
        row <= row + 1'b1;
        column <= '0;
        column_at_last <= 1'b0;
        column_before_last <= 1'b0;
        row_at_last <= ((row + 1'b1) == record_last_row);
      end else if (class_result.counted || class_result.run_beat) begin
        column <= column + 1'b1;
        column_at_last <= column_before_last;
        column_before_last <= ((column + BEAT_INDEX_BITS'(2)) == record_last_beat);
      end
    end else begin
      state <= base_state;
    end
  end

  // Track the tile pairs
  logic [2:0] busy_next [PAIRS];

  always_comb begin
    for (int pair = 0; pair < PAIRS; pair++) begin
      if (freeze) begin
        busy_next[pair] = busy[pair];
      end else if (issue_now && (candidate_pair == PAIR_BITS'(pair))) begin
        busy_next[pair] = 3'(TILE_INTERVAL - 1);
      end else if (busy[pair] != '0) begin
        busy_next[pair] = busy[pair] - 1'b1;
      end else begin
        busy_next[pair] = '0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      for (int pair = 0; pair < PAIRS; pair++) begin
        busy[pair] <= '0;
      end
    end else begin
      for (int pair = 0; pair < PAIRS; pair++) begin
        busy[pair] <= busy_next[pair];
      end
    end
  end

  // Load the issue register
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      issue_valid <= 1'b0;
    end else if (!freeze) begin
      issue_valid <= issue_now;
    end
  end

  always_ff @(posedge core_clk) begin
    if (issue_now) begin
      issue_pair <= candidate_pair;
      issue_record <= held_select ? held_record : port_record;
      issue_window <= window_head[2*WINDOW_BITS-1:0];
      issue_pulse <= candidate_processed ? window_head[WINDOW_PAIR_BITS-1 -: 2] : 2'b11;
      issue_k <= frame_k;
    end
  end

  // Queue the tag, count pulses and pairs in flight
  logic [5:0] in_flight;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      tag_push <= 1'b0;
      pulse_count <= '0;
      in_flight <= '0;
    end else begin
      tag_push <= issue_now;
      pulse_count <= (issue_now & candidate_processed) ? (2'(window_head[WINDOW_PAIR_BITS-1]) + 2'(window_head[WINDOW_PAIR_BITS-2])) : 2'd0;
      in_flight <= in_flight + 6'(tag_push & tag[3]) - 6'(processed_collected);
    end
  end

  always_ff @(posedge core_clk) begin
    if (issue_now) begin
      tag <= candidate_tag;
    end
  end

  assign in_flight_zero = (in_flight == '0) & !(tag_push & tag[3]);

  // Predict the ready
  // A record is taken only if it can be issued on the next edge: the port
  // register must be free by then, a window pair must be there for it where
  // it may be processed, and its tile pair must have had eight advancing
  // cycles. The tile pair check covers every pair the record could get, so
  // it does not wait for the classification of the record ahead of it.
  // Where a due start may be the record taken next, because a start is due
  // now, after the record at the port or after the record on its way, the
  // check covers the pairs of the start and the two records behind it.
  // Records of an abandoned frame need no window, but the beat after its
  // last one is due to start the next frame.
  state_t               state_after;
  logic                 begin_after;
  logic                 even_after;
  logic                 one_after;
  logic                 two_after;
  logic                 ahead_after;
  logic                 due_open;
  logic                 due_abandoned;
  logic                 position_reset;
  logic                 last_next;
  logic                 early_start_port;
  logic [4:0]           windows_coming;
  logic [4:0]           windows_claimed;
  logic                 window_spare;
  logic                 window_second;
  logic                 window_ok;
  logic                 frame_ok;
  logic                 end_ok;
  logic [PAIR_BITS-1:0] pair_first;
  logic [PAIR_BITS-1:0] pair_second;
  logic [PAIRS-1:0]     pair_soon;
  logic                 pair_ok;
  logic                 port_free;

  always_comb begin
    state_after = base_state;
    if (classify) begin
      state_after = class_state;
    end
    begin_after = classify & class_begin;
    even_after = begin_after ? lead_one : lead_even;
    one_after = begin_after ? lead_two : lead_one;
    two_after = !begin_after & lead_two;
    ahead_after = begin_after ? lead_even : lead_ahead;
    due_open = one_after | two_after;
    due_abandoned = two_after | (one_after & sample_abandoned);

    // The record on its way is the frame's last when the one at the port
    // is second to last, or when no record is at the port and the count
    // stands at the last.
    position_reset = port_valid & (port_user | (state == EXPECT_START));
    last_next = !position_reset & row_at_last & (classify ? column_before_last : column_at_last);

    // Count the claimed window pairs
    // A pending drop claims one pair, and so does an early start at the
    // port, which may set a drop. The pair that a processed record takes in
    // this cycle only selects between two compares made from registers,
    // since it comes late from the classification.
    early_start_port = port_valid & port_user & (state != EXPECT_START);
    windows_coming = 5'(window_count) + 5'(windows_pending);
    windows_claimed = 5'(drop_pending) + 5'(early_start_port) + 5'(s_st_tready);
    window_spare = (windows_coming > windows_claimed);
    window_second = (windows_coming > (windows_claimed + 5'd1));
    window_ok = !abandon_now && ((issue_now && candidate_processed) ? window_second : window_spare);

    unique case (state_after)
      IN_FRAME: frame_ok = even_after & window_ok;
      PASS: frame_ok = !ahead_after;
      default: frame_ok = due_open & (due_abandoned | window_ok);
    endcase
    end_ok = due_open & (due_abandoned | window_ok);

    for (int pair = 0; pair < PAIRS; pair++) begin
      pair_soon[pair] = freeze ? (busy[pair] <= 3'd1) : (busy[pair] <= 3'd2);
    end
    pair_first = port_valid ? pair_after(next_pair) : next_pair;
    pair_second = pair_after(pair_first);
    pair_ok = pair_soon[pair_first] && (!s_st_tready || pair_soon[pair_second]);
    if ((state == EXPECT_START) || (state_after == EXPECT_START) || (port_valid && port_user)
        || (s_st_tready && last_next)) begin
      pair_ok = pair_ok && pair_soon[0] && pair_soon[1] && pair_soon[2];
    end

    // Keep pair 0 free
    // A start that may be due next takes pair 0, so a record ahead of it
    // that takes pair 0 holds the ready for a cycle.
    if ((state_after == EXPECT_START) && port_valid && !port_user && (next_pair == '0)) begin
      pair_ok = 1'b0;
    end

    port_free = !held_valid && (!port_valid || (classify && issue_now));
  end

  // Pause behind frame changes
  // An early start opens a frame whose window pairs are not built yet, and
  // the last record of an abandoned frame makes a start due, so the record
  // behind either must not be taken before it is classified. A record that
  // takes pair 0 where a start may follow it pauses the port as well.
  logic record_coming;
  logic start_taken;
  logic end_taken;
  logic surplus_taken;

  assign record_coming = s_st_tvalid & s_st_tready;
  assign start_taken = record_coming & s_st_tuser & (state_after != EXPECT_START);
  assign end_taken = record_coming & (state_after == PASS) & last_next & !end_ok;
  assign surplus_taken = record_coming & !s_st_tuser & (pair_first == '0)
                       & ((state_after == EXPECT_START) | ((state_after == PASS) & last_next));

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      s_st_tready <= 1'b0;
    end else begin
      s_st_tready <= tiles_ready & port_reset_n & !hold & port_free & frame_ok & pair_ok & !start_taken & !end_taken
                   & !surplus_taken;
    end
  end

endmodule
