// Reciprocal stage

module xtc_tile_reciprocal (
  input  logic        clk,
  input  logic [20:14] compute_step,
  input  logic [22:0] alpha,
  output logic [15:0] r,
  output logic [2:0]  scale
);

  // Find the leading one, at bit 15 to 22
  logic [2:0]  lead;
  logic [22:0] shifted;

  always_comb begin
    lead = 3'd0;
    for (int b = 16; b <= 22; b++) begin
      if (alpha[b]) begin
        lead = 3'(b - 15);
      end
    end
  end

  assign shifted = alpha >> lead;

  // Normalize to a Q1.15 mantissa in a cycle of its own
  logic [15:0] mantissa;
  logic [2:0]  lead_q;

  always_ff @(posedge clk) begin
    if (compute_step[14]) begin
      mantissa <= shifted[15:0];
      lead_q <= lead;
    end
  end

  // Look up the seed
  logic [15:0] seed;

  xtc_recip_seed seed_table (
    .index (mantissa[14:9]),
    .seed  (seed)
  );

  // Form t = m r0, rounded to Q1.16, keeping bits 31:15
  logic [15:0] first_seed;
  logic [31:15] estimate;

  xtc_multiplier #(
    .A_WIDTH    (16),
    .B_WIDTH    (16),
    .ACC_WIDTH  (32),
    .A_SIGNED   (1'b0),
    .B_SIGNED   (1'b0),
    .ACCUMULATE (1'b0),
    .DROP_BITS  (15)
  ) estimate_multiplier (
    .clk               (clk),
    .operand_enable    (compute_step[15]),
    .a                 (seed),
    .b                 (mantissa),
    .negate            (1'b0),
    .operand_a         (first_seed),
    .compress_enable   (compute_step[16]),
    .first             (1'b1),
    .accumulate_enable (compute_step[17]),
    .init_round        (1'b1),
    .init              (32'd16384),
    .acc               (estimate)
  );

  // Newton step r = r0 (2 - m r0)
  // The estimate t is at least 32768 * 32897 / 2^15, so 2^17 - t fits 17 bits and is -t modulo 2^17.
  logic [16:0]         correction;
  logic signed [34:16] refined;

  assign correction = -estimate;

  xtc_multiplier #(
    .A_WIDTH    (16),
    .B_WIDTH    (17),
    .ACC_WIDTH  (35),
    .A_SIGNED   (1'b0),
    .B_SIGNED   (1'b0),
    .ACCUMULATE (1'b0),
    .DROP_BITS  (16)
  ) refine_multiplier (
    .clk               (clk),
    .operand_enable    (compute_step[18]),
    .a                 (first_seed),
    .b                 (correction),
    .negate            (1'b0),
    .operand_a         (),
    .compress_enable   (compute_step[19]),
    .first             (1'b1),
    .accumulate_enable (compute_step[20]),
    .init_round        (1'b1),
    .init              (35'sd32768),
    .acc               (refined)
  );

  // Round and clamp to 16 bits on the way to the gain operands
  assign r = (refined[34:32] != 3'd0) ? 16'hFFFF : refined[31:16];
  assign scale = lead_q;

endmodule
