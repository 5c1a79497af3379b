// Hold from output buffer occupancy

module xtc_hold
  import xtc_pkg::*;
#(
  localparam int OCCUPANCY_BITS = $clog2(SKID_CAPACITY + 1)
) (
  input  logic                      core_clk,
  input  logic                      reset_n,
  input  logic [OCCUPANCY_BITS-1:0] state_occupancy,
  input  logic [OCCUPANCY_BITS-1:0] compensated_occupancy,
  output logic                      hold
);

  // Compare the occupancy
  // Hold while either buffer has no more free entries than the results
  // that can still reach it once the hold takes effect.
  localparam int HOLD_LEVEL = SKID_CAPACITY - HOLD_THRESHOLD;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      hold <= 1'b0;
    end else begin
      hold <= (state_occupancy >= OCCUPANCY_BITS'(HOLD_LEVEL))
            | (compensated_occupancy >= OCCUPANCY_BITS'(HOLD_LEVEL));
    end
  end

endmodule
