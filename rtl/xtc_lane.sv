// Issue distribution of one lane

module xtc_lane
  import xtc_pkg::*;
#(
  parameter int PAIRS = 8,
  localparam int PAIR_BITS = $clog2(PAIRS),
  localparam int FIRST_ROW_PAIRS = (PAIRS + 1) / 2
) (
  input  logic                        core_clk,
  input  logic                        reset_n,
  input  logic                        hold,

  input  logic                        issue_valid,
  input  logic [PAIR_BITS-1:0]        issue_pair,
  input  logic [RECORD_BITS-1:0]      issue_record,
  input  logic [WINDOW_BITS-1:0]      issue_window,
  input  logic                        issue_pulse,
  input  logic [K_BITS-1:0]           issue_k,

  output logic [PAIRS-1:0]            tile_wake,
  output logic [PAIRS-1:0]            tile_valid,
  output logic [1:0][RECORD_BITS-1:0] row_record,
  output logic [1:0][WINDOW_BITS-1:0] row_window,
  output logic [1:0]                  row_pulse,
  output logic [1:0][K_BITS-1:0]      row_k
);

  // Freeze with the tiles
  logic freeze;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      freeze <= 1'b0;
    end else begin
      freeze <= hold;
    end
  end

  // Lane register
  logic                   lane_valid;
  logic [PAIR_BITS-1:0]   lane_pair;
  logic [RECORD_BITS-1:0] lane_record;
  logic [WINDOW_BITS-1:0] lane_window;
  logic                   lane_pulse;
  logic [K_BITS-1:0]      lane_k;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      lane_valid <= 1'b0;
    end else if (!freeze) begin
      lane_valid <= issue_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!freeze && issue_valid) begin
      lane_pair <= issue_pair;
      lane_record <= issue_record;
      lane_window <= issue_window;
      lane_pulse <= issue_pulse;
      lane_k <= issue_k;
    end
  end

  // Row registers, one per tile row of the lane
  logic [PAIRS-1:0] lane_target;
  logic [1:0]       row_load;

  always_comb begin
    for (int pair = 0; pair < PAIRS; pair++) begin
      lane_target[pair] = lane_valid && (lane_pair == PAIR_BITS'(pair));
    end
    row_load[0] = |lane_target[FIRST_ROW_PAIRS-1:0];
    row_load[1] = |lane_target[PAIRS-1:FIRST_ROW_PAIRS];
  end

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      tile_valid <= '0;
    end else if (!freeze) begin
      tile_valid <= lane_target;
    end
  end

  always_ff @(posedge core_clk) begin
    for (int row = 0; row < 2; row++) begin
      if (!freeze && row_load[row]) begin
        row_record[row] <= lane_record;
        row_window[row] <= lane_window;
        row_pulse[row] <= lane_pulse;
        row_k[row] <= lane_k;
      end
    end
  end

  // Wake a tile while its issue waits in the lane or row register
  assign tile_wake = lane_target | tile_valid;

endmodule
