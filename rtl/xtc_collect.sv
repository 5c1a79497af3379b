// Result collection

module xtc_collect
  import xtc_pkg::*;
#(
  parameter int NUM_TILES = 16,
  localparam int PAIRS = NUM_TILES / 2,
  localparam int FIRST_ROW_PAIRS = (PAIRS + 1) / 2
) (
  input  logic                             core_clk,
  input  logic                             reset_n,
  input  logic                             tiles_ready,

  input  logic [NUM_TILES-1:0]             result_valid,
  input  logic [RECORD_BITS-1:0]           result_record [NUM_TILES],
  input  logic [RESIDUAL_BITS-1:0]         result_residual [NUM_TILES],

  input  logic                             tag_push,
  input  logic [TAG_BITS-1:0]              tag,

  output logic                             push_valid,
  output logic                             push_processed,
  output logic [STATE_BEAT_BITS-1:0]       push_record,
  output logic [COMPENSATED_BEAT_BITS-1:0] push_residual,
  output logic                             push_last,
  output logic                             push_user,

  output logic                             processed_collected,
  output logic                             frame_done
);

  function automatic int row_of(int tile);
    return 2 * (tile % 2) + (((tile / 2) < FIRST_ROW_PAIRS) ? 0 : 1);
  endfunction

  // Merge each tile row
  // A tile drives zero outside its result cycle, so an OR merges the row.
  logic [3:0]               merged_valid;
  logic [RECORD_BITS-1:0]   merged_record [4];
  logic [RESIDUAL_BITS-1:0] merged_residual [4];

  always_comb begin
    for (int row = 0; row < 4; row++) begin
      merged_valid[row] = 1'b0;
      merged_record[row] = '0;
      merged_residual[row] = '0;
      for (int tile = 0; tile < NUM_TILES; tile++) begin
        if (row_of(tile) == row) begin
          merged_valid[row] = merged_valid[row] | result_valid[tile];
          merged_record[row] = merged_record[row] | result_record[tile];
          merged_residual[row] = merged_residual[row] | result_residual[tile];
        end
      end
    end
  end

  // Register each row in the east strip
  logic [3:0]               row_valid;
  logic [RECORD_BITS-1:0]   row_record [4];
  logic [RESIDUAL_BITS-1:0] row_residual [4];

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      row_valid <= '0;
    end else begin
      row_valid <= merged_valid & {4{tiles_ready}};
    end
  end

  always_ff @(posedge core_clk) begin
    for (int row = 0; row < 4; row++) begin
      if (merged_valid[row]) begin
        row_record[row] <= merged_record[row];
        row_residual[row] <= merged_residual[row];
      end
    end
  end

  // Merge the two rows of each lane
  // Lane 0 carries the lower well of every pair and lane 1 the upper one,
  // and both results of a pair arrive in the same cycle.
  logic [RECORD_BITS-1:0]   lane_record [2];
  logic [RESIDUAL_BITS-1:0] lane_residual [2];

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      lane_record[lane] = row_valid[2*lane] ? row_record[2*lane] : row_record[2*lane+1];
      lane_residual[lane] = row_valid[2*lane] ? row_residual[2*lane] : row_residual[2*lane+1];
    end
  end

  // Match each pair with its tag
  // The head tag waits in a register ahead of the queue, so that the
  // output buffers see it straight from a flop.
  logic                queue_empty;
  logic [TAG_BITS-1:0] queue_head;
  logic                head_valid;
  logic [TAG_BITS-1:0] head_tag;
  logic                head_load;

  assign head_load = !queue_empty & (!head_valid | push_valid);

  xtc_fifo #(
    .WIDTH (TAG_BITS),
    .DEPTH (TAG_QUEUE_DEPTH)
  ) u_tag_queue (
    .clk       (core_clk),
    .reset_n   (reset_n),
    .flush     (1'b0),
    .push      (tag_push),
    .push_data (tag),
    .pop       (head_load),
    .head_data (queue_head),
    .count     (),
    .empty     (queue_empty)
  );

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      head_valid <= 1'b0;
    end else if (head_load) begin
      head_valid <= 1'b1;
    end else if (push_valid) begin
      head_valid <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (head_load) begin
      head_tag <= queue_head;
    end
  end

  assign push_valid = row_valid[0] | row_valid[1];
  assign push_processed = head_tag[3];
  assign push_record = {lane_record[1], lane_record[0]};
  assign push_residual = {lane_residual[1], lane_residual[0]};
  assign push_last = head_tag[1];
  assign push_user = head_tag[0];

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      processed_collected <= 1'b0;
      frame_done <= 1'b0;
    end else begin
      processed_collected <= push_valid & head_tag[3];
      frame_done <= push_valid & head_tag[2];
    end
  end

endmodule
