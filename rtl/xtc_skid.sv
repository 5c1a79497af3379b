// Output buffer of one stream

module xtc_skid
  import xtc_pkg::*;
#(
  parameter int WIDTH = 8,
  localparam int OCCUPANCY_BITS = $clog2(SKID_CAPACITY + 1)
) (
  input  logic                      core_clk,
  input  logic                      reset_n,
  input  logic                      port_reset_n,

  input  logic                      push,
  input  logic [WIDTH-1:0]          push_data,

  output logic                      m_valid,
  output logic [WIDTH-1:0]          m_data,
  input  logic                      m_ready,

  output logic [OCCUPANCY_BITS-1:0] occupancy
);

  // Buffer the beats
  // The stream's data comes from the buffer's head through its one-hot read
  // select, and the sink's ready only pops the buffer. No data register's
  // enable follows the ready port, which arrives late in the cycle and would
  // have to reach every bit of the beat.
  logic take;
  logic empty;
  logic port_blocked;

  assign take = m_valid & m_ready;

  xtc_fifo #(
    .WIDTH        (WIDTH),
    .DEPTH        (SKID_CAPACITY),
    .SELECT_SLICE (64)
  ) u_buffer (
    .clk       (core_clk),
    .reset_n   (reset_n),
    .flush     (1'b0),
    .push      (push),
    .push_data (push_data),
    .pop       (take),
    .head_data (m_data),
    .count     (),
    .empty     (empty)
  );

  // Hold valid low from the first edge of the port reset
  // A single register takes the port, since the buffer's control registers
  // lie too far from it; the core reset clears the buffer a few cycles later,
  // while the port reset is still held.
  always_ff @(posedge core_clk) begin
    port_blocked <= !port_reset_n;
  end

  assign m_valid = !empty & !port_blocked;

  // Count the beats held
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      occupancy <= '0;
    end else begin
      occupancy <= occupancy + OCCUPANCY_BITS'(push) - OCCUPANCY_BITS'(take);
    end
  end

endmodule
