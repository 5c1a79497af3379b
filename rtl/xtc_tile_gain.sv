// Gain stage

module xtc_tile_gain (
  input  logic               clk,
  input  logic [24:21]       compute_step,
  input  logic signed [17:0] pi [4],
  input  logic [15:0]        r,
  input  logic [2:0]         scale,
  output logic signed [17:0] pi_operand [4],
  output logic signed [17:0] gain [4]
);

  // Keep the exponent with the operands
  logic [2:0] scale_q;

  always_ff @(posedge clk) begin
    if (compute_step[21]) begin
      scale_q <= scale;
    end
  end

  // Round at bit 15 + scale, which is 16 + n
  logic signed [34:0] init;

  assign init = 35'sd16384 <<< scale_q;

  // Form pi_i r, one product per multiplier, keeping bits 34:15
  logic signed [34:15] product [4];

  for (genvar i = 0; i < 4; i++) begin : entry
    xtc_multiplier #(
      .A_WIDTH    (18),
      .B_WIDTH    (16),
      .ACC_WIDTH  (35),
      .B_SIGNED   (1'b0),
      .ACCUMULATE (1'b0),
      .DROP_BITS  (15)
    ) multiplier (
      .clk               (clk),
      .operand_enable    (compute_step[21]),
      .a                 (pi[i]),
      .b                 (r),
      .negate            (1'b0),
      .operand_a         (pi_operand[i]),
      .compress_enable   (compute_step[22]),
      .first             (1'b1),
      .accumulate_enable (compute_step[23]),
      .init_round        (1'b1),
      .init              (init),
      .acc               (product[i])
    );
  end

  // Shift by 16 + n and saturate to 18 bits
  logic signed [19:0] shifted [4];
  logic signed [17:0] gain_next [4];

  for (genvar i = 0; i < 4; i++) begin : clamp
    assign shifted[i] = product[i] >>> scale_q;
    assign gain_next[i] = (shifted[i][19:17] == {3{shifted[i][19]}}) ? shifted[i][17:0]
                        : {shifted[i][19], {17{~shifted[i][19]}}};
  end

  always_ff @(posedge clk) begin
    if (compute_step[24]) begin
      for (int i = 0; i < 4; i++) begin
        gain[i] <= gain_next[i];
      end
    end
  end

endmodule
