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

  // Move the pointers and keep the empty flag as a register
  logic [COUNT_BITS-1:0] count_next;

  assign count_next = count + COUNT_BITS'(push) - COUNT_BITS'(pop);

  always_ff @(posedge clk) begin
    if (!reset_n || flush) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      empty <= 1'b1;
    end else begin
      if (push) begin
        write_pointer <= advance(write_pointer);
      end
      if (pop) begin
        read_pointer <= advance(read_pointer);
      end
      count <= count_next;
      empty <= (count_next == '0);
    end
  end

  // Read the head
  // A shallow FIFO keeps its read position one-hot as well, so that each
  // select bit drives one entry and the read is a single AND-OR.
  if (DEPTH <= 8) begin : g_one_hot
    logic [DEPTH-1:0] read_select;

    always_ff @(posedge clk) begin
      if (!reset_n || flush) begin
        read_select <= DEPTH'(1);
      end else if (pop) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
    end

    always_comb begin
      head_data = '0;
      for (int entry = 0; entry < DEPTH; entry++) begin
        head_data = head_data | (entries[entry] & {WIDTH{read_select[entry]}});
      end
    end
  end else begin : g_binary
    assign head_data = entries[read_pointer];
  end

endmodule
