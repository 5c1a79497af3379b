// Entry downdate and scaling

module xtc_tile_downdate (
  input  logic                clk,
  input  logic                enable,
  input  logic signed [35:13] acc,
  input  logic [2:0]          k,
  output logic signed [15:0]  downdated,
  output logic signed [15:0]  scaled,
  output logic                over
);

  // Take u from the accumulator, exact in 24 bits
  logic signed [23:0] u;

  assign u = 24'(acc);

  // Divide by lambda as u + rnd(u, k) + rnd(u, 2k)
  // Shift by the fixed part of k first, since k is never below 4. The low three bits of k
  // give k - 4 for every k from 4 to 10.
  logic [2:0]         extra;
  logic signed [23:0] first_term;
  logic signed [23:0] second_term;
  logic [6:0]         first_bits;
  logic [6:0]         second_bits;

  assign extra = k - 3'd4;
  assign first_term = (u >>> 4) >>> extra;
  assign second_term = (u >>> 8) >>> (4'(extra) << 1);

  // Pick the bits below each shift, which round half up
  for (genvar i = 0; i < 7; i++) begin : round_bit
    assign first_bits[i] = u[3 + i];
    assign second_bits[i] = u[7 + 2 * i];
  end

  // Register u and v, so that saturation gets a cycle of its own
  logic signed [23:0] u_q;
  logic signed [23:0] v_q;

  always_ff @(posedge clk) begin
    if (enable) begin
      u_q <= u;
      v_q <= u + first_term + second_term + 24'(first_bits[extra]) + 24'(second_bits[extra]);
    end
  end

  // Saturate both candidates to 16 bits
  assign downdated = (u_q[23:15] == {9{u_q[23]}}) ? u_q[15:0] : {u_q[23], {15{~u_q[23]}}};
  assign scaled = (v_q[23:15] == {9{v_q[23]}}) ? v_q[15:0] : {v_q[23], {15{~v_q[23]}}};
  assign over = (v_q > 24'sd32767);

endmodule
