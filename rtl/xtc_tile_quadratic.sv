// Quadratic form stage

module xtc_tile_quadratic (
  input  logic               clk,
  input  logic [9:9]         valid,
  input  logic [13:8]        compute_step,
  input  logic [3:0]         k,
  input  logic signed [12:0] x [4],
  input  logic signed [17:0] pi [4],
  output logic [22:0]        alpha
);

  // Lambda in units of 2^-16
  logic [16:0] lambda;

  assign lambda = 17'd65536 - (17'd1 << (5'd16 - 5'(k)));

  // Form x_i pi_i, two terms per multiplier
  logic                 issue;
  logic                 compress;
  logic                 accumulate;
  logic signed [32:0]   init [2];
  logic signed [32:0]   partial [2];

  assign issue = compute_step[8] | compute_step[9];
  assign compress = compute_step[9] | compute_step[10];
  assign accumulate = compute_step[10] | compute_step[11];

  // Preload lambda and the rounding bit so the sum reads lambda + s directly
  assign init[0] = (33'(lambda) << 9) + 33'd256;
  assign init[1] = '0;

  // Position 9 issues the second term and compresses the first
  for (genvar h = 0; h < 2; h++) begin : half
    xtc_multiplier #(
      .A_WIDTH   (18),
      .B_WIDTH   (13),
      .ACC_WIDTH (33)
    ) multiplier (
      .clk               (clk),
      .operand_enable    (issue),
      .a                 (pi[2*h + 32'(valid[9])]),
      .b                 (x[2*h + 32'(valid[9])]),
      .negate            (1'b0),
      .operand_a         (),
      .compress_enable   (compress),
      .first             (valid[9]),
      .accumulate_enable (accumulate),
      .init_round        (1'b1),
      .init              (init[h]),
      .acc               (partial[h])
    );
  end

  // Add the two halves in a cycle of their own
  logic signed [32:0] total;

  always_ff @(posedge clk) begin
    if (compute_step[12]) begin
      total <= partial[0] + partial[1];
    end
  end

  // Floor alpha at lambda
  logic signed [23:0] candidate;

  assign candidate = 24'(total >>> 9);

  always_ff @(posedge clk) begin
    if (compute_step[13]) begin
      alpha <= (candidate < $signed(24'(lambda))) ? 23'(lambda) : candidate[22:0];
    end
  end

endmodule
