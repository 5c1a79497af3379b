// Window builder

module xtc_window
  import xtc_pkg::*;
(
  input  logic                        core_clk,
  input  logic                        reset_n,
  input  logic                        abandon,
  input  logic [WORD_COUNT_BITS-1:0]  frame_words,

  input  logic                        beat_valid,
  input  logic [SAMPLE_BEAT_BITS-1:0] beat_data,
  input  logic [1:0]                  beat_phase,
  input  logic [WORD_INDEX_BITS-1:0]  beat_word,
  input  logic                        beat_first_word,
  input  logic                        beat_last_word,
  input  logic                        beat_windows,
  input  logic                        beat_north_zero,
  input  logic                        beat_write,

  output logic                        request_valid,
  output logic                        request_write,
  output logic [WORD_INDEX_BITS-1:0]  request_write_word,
  output logic [WORD_BITS-1:0]        request_write_data,
  output logic [WORD_INDEX_BITS-1:0]  request_read_word,
  input  logic [WORD_BITS-1:0]        read_data,

  output logic                        window_valid,
  output logic [2*WINDOW_BITS-1:0]    window_pair
);

  localparam int ROW_HALF = WORD_WELLS * WELL_BITS;

  // Current word, its first three beats and the west neighbor
  logic [WORD_BITS-1:0]            current;
  logic [3*SAMPLE_BEAT_BITS-1:0]   samples;
  logic [WELL_BITS-1:0]            west_well;

  function automatic logic [WELL_BITS-1:0] center_of(logic [WORD_BITS-1:0] word, int well);
    return word[ROW_HALF + well*WELL_BITS +: WELL_BITS];
  endfunction

  function automatic logic [WELL_BITS-1:0] north_of(logic [WORD_BITS-1:0] word, int well);
    return word[well*WELL_BITS +: WELL_BITS];
  endfunction

  // Pick the neighbors of the beat's two wells
  logic [WELL_BITS-1:0] center [2];
  logic [WELL_BITS-1:0] north [2];
  logic [WELL_BITS-1:0] south [2];
  logic [WELL_BITS-1:0] west [2];
  logic [WELL_BITS-1:0] east [2];

  always_comb begin
    for (int well = 0; well < 2; well++) begin
      center[well] = '0;
      north[well] = '0;
      for (int phase = 0; phase < 4; phase++) begin
        if (beat_phase == 2'(phase)) begin
          center[well] = center_of(current, 2*phase + well);
          north[well] = north_of(current, 2*phase + well);
        end
      end
      if (beat_north_zero) begin
        north[well] = '0;
      end
      south[well] = beat_data[well*WELL_BITS +: WELL_BITS];
    end

    west[1] = center[0];
    east[0] = center[1];

    unique case (beat_phase)
      2'd0: west[0] = beat_first_word ? '0 : west_well;
      2'd1: west[0] = center_of(current, 1);
      2'd2: west[0] = center_of(current, 3);
      default: west[0] = center_of(current, 5);
    endcase

    unique case (beat_phase)
      2'd0: east[1] = center_of(current, 2);
      2'd1: east[1] = center_of(current, 4);
      2'd2: east[1] = center_of(current, 6);
      default: east[1] = beat_last_word ? '0 : center_of(read_data, 0);
    endcase
  end

  // Register the window pair
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      window_valid <= 1'b0;
    end else begin
      window_valid <= beat_valid & beat_windows & !abandon;
    end
  end

  always_ff @(posedge core_clk) begin
    if (beat_valid && beat_windows) begin
      for (int well = 0; well < 2; well++) begin
        window_pair[well*WINDOW_BITS +: WINDOW_BITS] <= {east[well], west[well], south[well], north[well], center[well]};
      end
    end
  end

  // Write back the finished word and read two words ahead
  // On the last beat of word m, word m goes back with its old center as the
  // new north, and word m+2 is read so that it is ready as the next word.
  logic                       word_done;
  logic [WORD_COUNT_BITS-1:0] ahead;

  assign word_done = beat_valid & (beat_phase == 2'd3);
  assign ahead = WORD_COUNT_BITS'(beat_word) + WORD_COUNT_BITS'(2);

  assign request_valid = word_done;
  assign request_write = beat_write;
  assign request_write_word = beat_word;
  assign request_write_data = {beat_data, samples, current[ROW_HALF +: ROW_HALF]};
  assign request_read_word = (ahead >= frame_words) ? WORD_INDEX_BITS'(ahead - frame_words) : WORD_INDEX_BITS'(ahead);

  // Store each beat through a constant slice. Yosys turns a slice indexed by
  // beat_phase into a shift whose Verilog output Verilator reads as zero.
  always_ff @(posedge core_clk) begin
    for (int phase = 0; phase < 3; phase++) begin
      if (beat_valid && (beat_phase == 2'(phase))) begin
        samples[phase*SAMPLE_BEAT_BITS +: SAMPLE_BEAT_BITS] <= beat_data;
      end
    end
    if (word_done) begin
      current <= read_data;
      west_well <= center_of(current, WORD_WELLS - 1);
    end
  end

endmodule
