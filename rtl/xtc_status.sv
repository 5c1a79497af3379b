// Core status: sticky errors and counters

module xtc_status (
  input  logic        core_clk,
  input  logic        reset_n,

  input  logic [3:0]  error_set,
  input  logic [3:0]  error_clear_toggle,
  input  logic        error_reset,
  input  logic        frame_done,
  input  logic [1:0]  pulse_count,

  output logic [3:0]  error,
  output logic [31:0] frames,
  output logic [31:0] pulses
);

  // Follow the clear toggles of the register file
  // Each write of 1 flips a toggle on axi_clk, and the difference makes a
  // clear of exactly one core_clk cycle.
  logic [3:0] clear_seen;
  logic [3:0] clear;
  logic [3:0] set_before;

  assign clear = error_clear_toggle ^ clear_seen;

  always_ff @(posedge core_clk) begin
    clear_seen <= error_clear_toggle;
  end

  // Keep the sticky errors
  // A set on the write's own edge or on the clear's edge wins over the clear.
  always_ff @(posedge core_clk) begin
    if (!reset_n || error_reset) begin
      error <= '0;
      set_before <= '0;
    end else begin
      error <= error_set | set_before | (error & ~clear);
      set_before <= error_set;
    end
  end

  // Count frames and pulse wells
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      frames <= '0;
      pulses <= '0;
    end else begin
      frames <= frames + 32'(frame_done);
      pulses <= pulses + 32'(pulse_count);
    end
  end

endmodule
