// Pulse threshold test

module xtc_pulse_test
  import xtc_pkg::*;
(
  input  logic                         core_clk,
  input  logic                         reset_n,
  input  logic                         abandon,
  input  logic [SAMPLE_BITS-1:0]       threshold0,
  input  logic [SAMPLE_BITS-1:0]       threshold1,

  input  logic                         window_valid,
  input  logic [2*WINDOW_BITS-1:0]     window_pair,

  output logic                         tested_valid,
  output logic [WINDOW_PAIR_BITS-1:0]  tested_pair
);

  // Compare each center sample with its channel's threshold
  logic [1:0] pulse;

  always_comb begin
    for (int well = 0; well < 2; well++) begin
      logic signed [SAMPLE_BITS-1:0] center0;
      logic signed [SAMPLE_BITS-1:0] center1;
      center0 = window_pair[well*WINDOW_BITS +: SAMPLE_BITS];
      center1 = window_pair[well*WINDOW_BITS + SAMPLE_BITS +: SAMPLE_BITS];
      pulse[well] = (center0 > $signed(threshold0)) | (center1 > $signed(threshold1));
    end
  end

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      tested_valid <= 1'b0;
    end else begin
      tested_valid <= window_valid & !abandon;
    end
  end

  always_ff @(posedge core_clk) begin
    if (window_valid) begin
      tested_pair <= {pulse, window_pair};
    end
  end

endmodule
