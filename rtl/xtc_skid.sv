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

  // Buffer behind the output register
  // The sink's ready only enables the output register and the buffer's
  // pointers. Every pushed beat is written into the buffer's free entry,
  // whether or not it goes straight to the output register, so that the
  // entries' enables depend on registers alone: the port arrives late in the
  // cycle and could not reach their clock gates in time.
  logic             buffer_empty;
  logic [WIDTH-1:0] buffer_head;
  logic             take;
  logic             load;
  logic             bypass;

  assign take = m_valid & m_ready;
  assign load = !m_valid | m_ready;
  assign bypass = load & buffer_empty & push;

  xtc_fifo #(
    .WIDTH (WIDTH),
    .DEPTH (SKID_BUFFER_DEPTH)
  ) u_buffer (
    .clk       (core_clk),
    .reset_n   (reset_n),
    .flush     (1'b0),
    .push      (push),
    .keep      (!bypass),
    .push_data (push_data),
    .pop       (load & !buffer_empty),
    .head_data (buffer_head),
    .count     (),
    .empty     (buffer_empty)
  );

  // Output register
  always_ff @(posedge core_clk) begin
    if (!reset_n || !port_reset_n) begin
      m_valid <= 1'b0;
    end else if (load) begin
      m_valid <= !buffer_empty | push;
    end
  end

  always_ff @(posedge core_clk) begin
    if (load && (push || !buffer_empty)) begin
      m_data <= buffer_empty ? push_data : buffer_head;
    end
  end

  // Count the beats held
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      occupancy <= '0;
    end else begin
      occupancy <= occupancy + OCCUPANCY_BITS'(push) - OCCUPANCY_BITS'(take);
    end
  end

endmodule
