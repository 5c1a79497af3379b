// Register FIFO

module xtc_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 8,
  localparam int POINTER_BITS = $clog2(DEPTH),
  localparam int COUNT_BITS = $clog2(DEPTH + 1)
) (
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  flush,
  input  logic                  push,
  input  logic [WIDTH-1:0]      push_data,
  input  logic                  pop,
  output logic [WIDTH-1:0]      head_data,
  output logic [COUNT_BITS-1:0] count,
  output logic                  empty
);

  logic [WIDTH-1:0]        entries [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;

  function automatic logic [POINTER_BITS-1:0] advance(logic [POINTER_BITS-1:0] pointer);
    if (pointer == POINTER_BITS'(DEPTH - 1)) begin
      return '0;
    end
    return pointer + 1'b1;
  endfunction

  // Store pushed entries
  always_ff @(posedge clk) begin
    if (push) begin
      entries[write_pointer] <= push_data;
    end
  end

  // Move the pointers
  always_ff @(posedge clk) begin
    if (!reset_n || flush) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= advance(write_pointer);
      end
      if (pop) begin
        read_pointer <= advance(read_pointer);
      end
      count <= count + COUNT_BITS'(push) - COUNT_BITS'(pop);
    end
  end

  assign head_data = entries[read_pointer];
  assign empty = (count == '0);

endmodule
