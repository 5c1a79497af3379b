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
  input  logic [K_BITS-1:0]           frame_k,

  input  logic [FIFO_COUNT_BITS-1:0]  window_count,
  input  logic [1:0]                  windows_pending,
  input  logic [WINDOW_PAIR_BITS-1:0] window_head,
  output logic                        window_pop,

  input  logic                        sample_abandon,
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
  state_t                     state;
  logic [ROW_BITS-1:0]        row;
  logic [BEAT_INDEX_BITS-1:0] column;
  logic                       column_at_last;
  logic                       row_at_last;
  logic [1:0]                 skip;
  logic [PAIR_BITS-1:0]       next_pair;

  function automatic logic [PAIR_BITS-1:0] pair_after(logic [PAIR_BITS-1:0] pair);
    if (pair == PAIR_BITS'(PAIRS - 1)) begin
      return '0;
    end
    return pair + 1'b1;
  endfunction

  // Classify the record at the port
  typedef struct packed {
    logic       start;
    logic       processed;
    logic       last_column;
    logic       frame_end;
    logic       user_error;
    logic       last_error;
    logic       abandon;
    logic       drop_first;
    state_t     next_state;
    logic [1:0] next_skip;
  } class_t;

  function automatic class_t classify_record(state_t from_state, logic [1:0] from_skip, logic user, logic last,
                                             logic at_last_column, logic at_last_row);
    class_t result;
    result = '0;
    result.next_state = from_state;
    result.next_skip = from_skip;

    unique case (from_state)
      PASS: begin
        if (user && (from_skip == '0)) begin
          result.start = 1'b1;
        end else if (user) begin
          result.next_skip = from_skip - 1'b1;
        end
      end
      EXPECT_START: begin
        if (user) begin
          result.start = 1'b1;
        end else begin
          result.user_error = 1'b1;
          result.abandon = 1'b1;
          result.next_state = PASS;
        end
      end
      default: begin
        if (user) begin
          result.user_error = 1'b1;
          result.abandon = 1'b1;
          result.start = 1'b1;
          result.drop_first = 1'b1;
        end else begin
          result.processed = 1'b1;
        end
      end
    endcase

    // A start sits at column 0 of row 0, which is never the last of either
    result.last_column = !result.start & at_last_column;
    if (result.start) begin
      result.processed = 1'b1;
    end

    if (result.processed) begin
      if (last != result.last_column) begin
        result.last_error = 1'b1;
        result.abandon = 1'b1;
        result.processed = 1'b0;
        result.next_state = PASS;
      end else begin
        result.frame_end = result.last_column & at_last_row;
        if (result.frame_end) begin
          result.next_state = EXPECT_START;
        end else begin
          result.next_state = IN_FRAME;
        end
      end
    end

    // An early start opens the next frame but cannot wait for its first
    // window pair within the latency bound, so it goes back unchanged and
    // that window pair is dropped when it is built.
    if (result.drop_first) begin
      result.processed = 1'b0;
      result.drop_first = !result.last_error;
    end
    return result;
  endfunction

  // Apply a sample-side abandon
  // The abandon takes the state stream to PASS. If it had not started that
  // frame, its start is skipped as well, so that the next start it takes
  // belongs to the next sample frame. Both outcomes are classified at once
  // and the abandon only selects, because it arrives from a register in the
  // sample input.
  state_t base_state;
  logic [1:0] base_skip;
  class_t class_normal;
  class_t class_abandoned;
  class_t class_result;

  assign classify = !freeze & port_valid & !held_valid;

  always_comb begin
    base_state = state;
    base_skip = skip;
    if (sample_abandon) begin
      base_state = PASS;
      if ((state != IN_FRAME) && (skip != 2'd3)) begin
        base_skip = skip + 1'b1;
      end
    end
  end

  assign class_normal = classify_record(state, skip, port_user, port_last, column_at_last, row_at_last);
  assign class_abandoned = classify_record(PASS, base_skip, port_user, port_last, column_at_last, row_at_last);
  assign class_result = sample_abandon ? class_abandoned : class_normal;

  logic   class_start;
  logic   class_processed;
  logic   class_last_column;
  logic   class_frame_end;
  logic   class_abandon;
  state_t class_state;
  logic [1:0] class_skip;

  assign class_start = class_result.start;
  assign class_processed = class_result.processed;
  assign class_last_column = class_result.last_column;
  assign class_frame_end = class_result.frame_end;
  assign class_abandon = class_result.abandon;
  assign class_state = class_result.next_state;
  assign class_skip = class_result.next_skip;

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

  // Pick the record to issue
  logic                       abandon_now;
  logic                       candidate_valid;
  logic                       candidate_processed;
  logic [PAIR_BITS-1:0]       candidate_pair;
  logic [TAG_BITS-1:0]        candidate_tag;
  logic [2:0]                 busy [PAIRS];
  logic                       issue_now;
  logic                       drop_pending;
  logic                       drop_now;

  assign abandon_now = abandon_here | record_abandon | sample_abandon;
  assign candidate_valid = held_valid | classify;
  assign candidate_processed = held_valid ? held_tag[3] : class_processed;
  assign candidate_pair = held_valid ? held_pair : (class_start ? '0 : next_pair);
  assign candidate_tag = held_valid ? held_tag : {class_processed, class_processed & class_frame_end, port_last, port_user};
  assign issue_now = !freeze & candidate_valid & (busy[candidate_pair] == '0)
                   & (!candidate_processed | ((window_count != '0) & !abandon_now & !drop_pending));
  assign drop_now = drop_pending & (window_count != '0) & !abandon_now;
  assign window_pop = (issue_now & candidate_processed) | drop_now;

  // Hold a record that cannot leave at once
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      held_valid <= 1'b0;
    end else if (held_valid) begin
      if (issue_now) begin
        held_valid <= 1'b0;
      end
      if (sample_abandon) begin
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
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      drop_pending <= 1'b0;
    end else if (classify && class_result.drop_first) begin
      drop_pending <= 1'b1;
    end else if (drop_now || sample_abandon) begin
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

  // Advance the frame position
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      state <= PASS;
      row <= '0;
      column <= '0;
      column_at_last <= 1'b0;
      row_at_last <= 1'b0;
      skip <= '0;
      next_pair <= '0;
    end else if (classify) begin
      state <= class_state;
      skip <= class_skip;
      next_pair <= pair_after(candidate_pair);
      if (class_start) begin
        row <= '0;
        column <= BEAT_INDEX_BITS'(1);
        column_at_last <= 1'b0;
        row_at_last <= 1'b0;
      end else if (class_processed && class_last_column) begin
        row <= row + 1'b1;
        column <= '0;
        column_at_last <= 1'b0;
        row_at_last <= ((row + 1'b1) == frame_last_row);
      end else if (class_processed) begin
        column <= column + 1'b1;
        column_at_last <= ((column + 1'b1) == frame_last_beat);
      end
    end else if (sample_abandon) begin
      state <= base_state;
      skip <= base_skip;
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
  // register must be free by then, a window pair must be there for it, and
  // its tile pair must have had eight advancing cycles. The tile pair check
  // covers every pair the record could get, so it does not wait for the
  // classification of the record ahead of it.
  state_t               state_after;
  logic [1:0]           skip_after;
  logic                 window_needed;
  logic [4:0]           windows_coming;
  logic [4:0]           windows_claimed;
  logic                 window_ok;
  logic [PAIR_BITS-1:0] pair_first;
  logic [PAIR_BITS-1:0] pair_second;
  logic [PAIRS-1:0]     pair_soon;
  logic                 pair_ok;
  logic                 port_free;

  always_comb begin
    state_after = base_state;
    skip_after = base_skip;
    if (classify) begin
      state_after = class_state;
      skip_after = class_skip;
    end

    window_needed = (state_after != PASS) || (skip_after <= 2'(s_st_tready));
    windows_coming = 5'(window_count) + 5'(windows_pending);
    windows_claimed = 5'(window_pop) + 5'(drop_pending & !drop_now) + 5'(s_st_tready);
    window_ok = !window_needed || (!abandon_now && (windows_coming > windows_claimed));

    for (int pair = 0; pair < PAIRS; pair++) begin
      pair_soon[pair] = freeze ? (busy[pair] <= 3'd1) : (busy[pair] <= 3'd2);
    end
    pair_first = port_valid ? pair_after(next_pair) : next_pair;
    pair_second = pair_after(pair_first);
    pair_ok = pair_soon[pair_first] && (!s_st_tready || pair_soon[pair_second]);
    if (state != IN_FRAME) begin
      pair_ok = pair_ok && pair_soon[0] && pair_soon[1] && pair_soon[2];
    end

    port_free = !held_valid && (!port_valid || (classify && issue_now));
  end

  // Pause for one cycle after a start is taken inside a frame
  // An early start opens a frame whose window pairs are not built yet, so
  // the record behind it must not be taken before the start is classified.
  logic start_taken;

  assign start_taken = s_st_tvalid & s_st_tready & s_st_tuser & (state_after == IN_FRAME);

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      s_st_tready <= 1'b0;
    end else begin
      s_st_tready <= tiles_ready & port_reset_n & !hold & port_free & window_ok & pair_ok & !start_taken;
    end
  end

endmodule
