// Two-stage multiplier

module xtc_multiplier #(
  parameter int A_WIDTH = 16,
  parameter int B_WIDTH = 13,
  parameter int ACC_WIDTH = 31,
  parameter bit A_SIGNED = 1'b1,
  parameter bit B_SIGNED = 1'b1,
  parameter bit NEGATE = 1'b0,
  parameter bit ACCUMULATE = 1'b1,
  parameter int INITS = 1,
  parameter int DROP_BITS = 0
) (
  input  logic                        clk,

  input  logic                        operand_enable,
  input  logic [A_WIDTH-1:0]          a,
  input  logic [B_WIDTH-1:0]          b,
  input  logic                        negate,
  output logic [A_WIDTH-1:0]          operand_a,

  input  logic                        compress_enable,
  input  logic                        first,

  input  logic                        accumulate_enable,
  input  logic [INITS-1:0]            init_round,
  input  logic [INITS*ACC_WIDTH-1:0]  init,
  output logic signed [ACC_WIDTH-1:DROP_BITS] acc
);

  // Rows left after each level of 3:2 compression
  function automatic int rows_at(int rows, int level);
    int count;
    count = rows;
    for (int l = 0; l < level; l++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  function automatic int tree_levels(int rows);
    int count;
    int levels;
    count = rows;
    levels = 0;
    while (count > 2) begin
      count = count - count / 3;
      levels = levels + 1;
    end
    return levels;
  endfunction

  // Offset that undoes the flipped sign bit of every partial product
  function automatic logic [ACC_WIDTH-1:0] sign_offset(int digits, int width);
    logic [ACC_WIDTH-1:0] total;
    total = '0;
    for (int i = 0; i < digits; i++) begin
      total = total - (ACC_WIDTH'(1) << (width + 2 * i));
    end
    return total;
  endfunction

  localparam int A_BITS = A_WIDTH + (A_SIGNED ? 0 : 1);
  localparam int B_BITS = B_WIDTH + (B_SIGNED ? 0 : 1);
  localparam int DIGITS = (B_BITS + 1) / 2;
  localparam int ROWS = DIGITS + 2;
  localparam int LEVELS = tree_levels(ROWS);
  localparam logic [ACC_WIDTH-1:0] SIGN_OFFSET = sign_offset(DIGITS, A_BITS);

  // Register operands
  logic [A_WIDTH-1:0] a_q;
  logic [B_WIDTH-1:0] b_q;
  logic               negate_q;

  always_ff @(posedge clk) begin
    if (operand_enable) begin
      a_q <= a;
      b_q <= b;
    end
  end

  if (NEGATE) begin : negate_operand
    always_ff @(posedge clk) begin
      if (operand_enable) begin
        negate_q <= negate;
      end
    end
  end else begin : no_negate
    assign negate_q = 1'b0;
  end

  assign operand_a = a_q;

  // Widen unsigned operands by a zero bit after their registers
  logic signed [A_BITS-1:0] a_wide;
  logic signed [B_BITS-1:0] b_wide;

  assign a_wide = A_SIGNED ? A_BITS'(signed'(a_q)) : A_BITS'({1'b0, a_q});
  assign b_wide = B_SIGNED ? B_BITS'(signed'(b_q)) : B_BITS'({1'b0, b_q});

  // Recode the multiplier in radix 4
  logic [2*DIGITS:0]    b_padded;
  logic [ACC_WIDTH-1:0] rows [ROWS];
  logic [2*DIGITS-1:0]  minus_row;

  assign b_padded = {(2 * DIGITS)'(b_wide), 1'b0};

  for (genvar i = 0; i < DIGITS; i++) begin : digit
    logic [2:0]      group;
    logic            one;
    logic            two;
    logic            minus;
    logic [A_BITS:0] magnitude;
    logic [A_BITS:0] term;

    assign group = b_padded[2*i+2 -: 3];
    assign one = group[1] ^ group[0];
    assign two = (group[2] & ~group[1] & ~group[0]) | (~group[2] & group[1] & group[0]);
    assign minus = group[2] ^ negate_q;

    // Select a or 2a, then complement for a negative digit
    assign magnitude = ({(A_BITS + 1){one}} & (A_BITS + 1)'(a_wide))
                     | ({(A_BITS + 1){two}} & {a_wide, 1'b0});
    assign term = magnitude ^ {(A_BITS + 1){minus}};

    // Flip the sign bit so that the row needs no sign extension
    assign rows[i] = ACC_WIDTH'({~term[A_BITS], term[A_BITS-1:0]}) << (2 * i);
    assign minus_row[2*i+1 -: 2] = {1'b0, minus};
  end

  assign rows[DIGITS] = ACC_WIDTH'(minus_row);
  assign rows[DIGITS+1] = SIGN_OFFSET;

  // Compress the rows to a carry-save pair
  for (genvar l = 0; l <= LEVELS; l++) begin : reduce
    localparam int COUNT = rows_at(ROWS, l);

    logic [ACC_WIDTH-1:0] row [COUNT];

    if (l == 0) begin : leaf
      for (genvar r = 0; r < ROWS; r++) begin : copy
        assign row[r] = rows[r];
      end
    end else begin : level
      localparam int GROUPS = rows_at(ROWS, l - 1) / 3;

      for (genvar g = 0; g < GROUPS; g++) begin : compress
        logic [ACC_WIDTH-1:0] x;
        logic [ACC_WIDTH-1:0] y;
        logic [ACC_WIDTH-1:0] z;

        assign x = reduce[l-1].row[3*g];
        assign y = reduce[l-1].row[3*g+1];
        assign z = reduce[l-1].row[3*g+2];
        assign row[2*g] = x ^ y ^ z;
        assign row[2*g+1] = ((x & y) | (x & z) | (y & z)) << 1;
      end

      for (genvar r = 2 * GROUPS; r < COUNT; r++) begin : pass
        assign row[r] = reduce[l-1].row[r+GROUPS];
      end
    end
  end

  // Register the carry-save pair
  // The top digit of an odd-width signed multiplier is never 2 or -2, so no carry leaves the product's
  // width. Above it the pair holds only the sign offset in the sum and zeros in the carry, and those
  // constant bits are not registered.
  localparam int PRODUCT_BITS = A_BITS + B_BITS;
  localparam bit SHORT_TOP_DIGIT = B_SIGNED && (B_BITS % 2 == 1);
  localparam int PAIR_WIDTH = (SHORT_TOP_DIGIT && PRODUCT_BITS < ACC_WIDTH) ? PRODUCT_BITS : ACC_WIDTH;

  logic [PAIR_WIDTH-1:0] sum_q;
  logic [PAIR_WIDTH-1:0] carry_q;

  always_ff @(posedge clk) begin
    if (compress_enable) begin
      sum_q <= reduce[LEVELS].row[0][PAIR_WIDTH-1:0];
      carry_q <= reduce[LEVELS].row[1][PAIR_WIDTH-1:0];
    end
  end

  logic [ACC_WIDTH-1:0] pair_sum;
  logic [ACC_WIDTH-1:0] pair_carry;

  if (PAIR_WIDTH < ACC_WIDTH) begin : constant_top
    assign pair_sum = {SIGN_OFFSET[ACC_WIDTH-1:PAIR_WIDTH], sum_q};
    assign pair_carry = {(ACC_WIDTH - PAIR_WIDTH)'(0), carry_q};
  end else begin : full_pair
    assign pair_sum = sum_q;
    assign pair_carry = carry_q;
  end

  // Select the preload
  logic [ACC_WIDTH-1:0] preload;

  if (INITS == 1) begin : single_init
    assign preload = init;
  end else begin : init_rounds
    // Register the one-hot round select a cycle ahead in every multiplier, so that the final add
    // waits on a local register and not on a decode shared by all of them.
    logic [INITS-1:0] round_q;

    always_ff @(posedge clk) begin
      if (compress_enable) begin
        round_q <= init_round;
      end
    end

    always_comb begin
      preload = '0;
      for (int r = 0; r < INITS; r++) begin
        preload = preload | (init[ACC_WIDTH*r +: ACC_WIDTH] & {ACC_WIDTH{round_q[r]}});
      end
    end
  end

  // Add the pair into the accumulator
  // A single product may drop its low sum bits, which are formed only for their carries.
  logic [ACC_WIDTH-1:0] addend;
  logic [ACC_WIDTH-1:0] total;

  if (ACCUMULATE) begin : accumulate_flag
    logic first_q;

    always_ff @(posedge clk) begin
      if (compress_enable) begin
        first_q <= first;
      end
    end

    assign addend = first_q ? preload : acc;
  end else begin : single_product
    assign addend = preload;
  end

  assign total = addend + pair_sum + pair_carry;

  always_ff @(posedge clk) begin
    if (accumulate_enable) begin
      acc <= total[ACC_WIDTH-1:DROP_BITS];
    end
  end

endmodule
