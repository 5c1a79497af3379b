// Register FIFO

module xtc_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 8,
  parameter int SELECT_SLICE = WIDTH,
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
    localparam int SLICE = SELECT_SLICE;
    localparam int COPIES = (WIDTH + SLICE - 1) / SLICE;

    // Keep a copy of the select for each slice of the head
    // A wide head that drives ports spreads along the die's edge, and one
    // select register could not reach every bit in time. The copies are
    // kept apart, since synthesis would merge equal registers.
    (* keep *) logic [DEPTH-1:0] read_select [COPIES];

    // Rotate the selects on the ungated clock
    // The update is written as an exclusive OR rather than an enable, so
    // that synthesis gives the copies no clock gate: the pop follows the
    // sink's ready port, which arrives too late for a gate clocked ahead of
    // its flops.
    for (genvar copy = 0; copy < COPIES; copy++) begin : g_copy
      logic [DEPTH-1:0] rotated;

      assign rotated = {read_select[copy][DEPTH-2:0], read_select[copy][DEPTH-1]};

      always_ff @(posedge clk) begin
        if (!reset_n || flush) begin
          read_select[copy] <= DEPTH'(1);
        end else begin
          read_select[copy] <= read_select[copy] ^ ({DEPTH{pop}} & (read_select[copy] ^ rotated));
        end
      end
    end

    for (genvar copy = 0; copy < COPIES; copy++) begin : g_slice
      localparam int LOW = copy * SLICE;
      localparam int BITS = (WIDTH - LOW < SLICE) ? WIDTH - LOW : SLICE;

      logic [BITS-1:0] slice_data;

      always_comb begin
        slice_data = '0;
        for (int entry = 0; entry < DEPTH; entry++) begin
          slice_data = slice_data | (entries[entry][LOW +: BITS] & {BITS{read_select[copy][entry]}});
        end
      end

      assign head_data[LOW +: BITS] = slice_data;
    end
  end else begin : g_binary
    assign head_data = entries[read_pointer];
  end

endmodule
