// Core reset pipeline

module xtc_reset_pipe #(
  parameter int TILE_ROWS = 4
) (
  input  logic                 core_clk,
  input  logic                 core_rst_n,
  output logic                 core_reset_n,
  output logic [TILE_ROWS-1:0] tile_reset_n,
  output logic                 tiles_ready
);

  logic south_first;
  logic south_second;

  // Register the port twice at the south edge
  always_ff @(posedge core_clk) begin
    south_first <= core_rst_n;
    south_second <= south_first;
  end

  assign core_reset_n = south_second;

  // Pass one register per tile row, south to north
  always_ff @(posedge core_clk) begin
    tile_reset_n[0] <= south_second;
    for (int row = 1; row < TILE_ROWS; row++) begin
      tile_reset_n[row] <= tile_reset_n[row-1];
    end
  end

  // Track the tiles' own reset registers
  // The chain is low from the first register that holds the reset to the
  // deepest tile row, so ready returns only once the last tile has left reset.
  always_ff @(posedge core_clk) begin
    tiles_ready <= south_first & south_second & (&tile_reset_n);
  end

endmodule
