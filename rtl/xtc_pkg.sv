// Barisal-XTC widths and constants

package xtc_pkg;

  // Stream fields
  localparam int SAMPLE_BITS = 12;
  localparam int WELL_BITS = 2 * SAMPLE_BITS;
  localparam int WINDOW_BITS = 5 * WELL_BITS;
  localparam int RECORD_BITS = 256;
  localparam int RESIDUAL_BITS = 26;
  localparam int SAMPLE_BEAT_BITS = 2 * WELL_BITS;
  localparam int STATE_BEAT_BITS = 2 * RECORD_BITS;
  localparam int COMPENSATED_BEAT_BITS = 2 * RESIDUAL_BITS;

  // Row buffer word: eight wells of the north row, then eight of the center row
  localparam int WORD_WELLS = 8;
  localparam int WORD_BITS = 2 * WORD_WELLS * WELL_BITS;

  // Frame geometry
  localparam int COLUMN_BITS = 13;
  localparam int ROW_BITS = 12;
  localparam int BEAT_INDEX_BITS = 11;
  localparam int WORD_INDEX_BITS = 9;
  localparam int WORD_COUNT_BITS = 10;
  localparam int K_BITS = 4;

  // Window FIFO entry: two pulse flags above two windows
  localparam int WINDOW_PAIR_BITS = 2 * WINDOW_BITS + 2;
  localparam int WINDOW_FIFO_DEPTH = 8;

  // Tag queue: processed, frame end, tlast, tuser
  localparam int TAG_BITS = 4;
  localparam int TAG_QUEUE_DEPTH = 64;

  // Issue spacing of one tile, in advancing cycles
  localparam int TILE_INTERVAL = 8;

  // Hold loop
  localparam int HOLD_REGISTERS = 2;
  localparam int COLLECT_REGISTERS = 2;
  localparam int HOLD_THRESHOLD = HOLD_REGISTERS + COLLECT_REGISTERS;
  localparam int SKID_CAPACITY = HOLD_THRESHOLD + 3;
  localparam int SKID_BUFFER_DEPTH = SKID_CAPACITY - 1;

  // Register map, word addresses
  localparam logic [9:0] ADDRESS_ID = 10'd0;
  localparam logic [9:0] ADDRESS_COLUMNS = 10'd1;
  localparam logic [9:0] ADDRESS_ROWS = 10'd2;
  localparam logic [9:0] ADDRESS_K = 10'd3;
  localparam logic [9:0] ADDRESS_THRESHOLD0 = 10'd4;
  localparam logic [9:0] ADDRESS_THRESHOLD1 = 10'd5;
  localparam logic [9:0] ADDRESS_ERROR = 10'd6;
  localparam logic [9:0] ADDRESS_FRAMES = 10'd7;
  localparam logic [9:0] ADDRESS_PULSES = 10'd8;

  localparam logic [31:0] BLOCK_ID = 32'h5854_4331;
  localparam logic [COLUMN_BITS-1:0] COLUMNS_DEFAULT = 13'd4096;
  localparam logic [ROW_BITS-1:0] ROWS_DEFAULT = 12'd3072;
  localparam logic [K_BITS-1:0] K_DEFAULT = 4'd6;
  localparam logic [SAMPLE_BITS-1:0] THRESHOLD_DEFAULT = 12'd2047;

  // AXI responses
  localparam logic [1:0] RESPONSE_OKAY = 2'b00;
  localparam logic [1:0] RESPONSE_SLVERR = 2'b10;
  localparam logic [1:0] RESPONSE_DECERR = 2'b11;

endpackage
