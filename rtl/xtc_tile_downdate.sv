// Entry downdate and scaling

module xtc_tile_downdate (
  input  logic signed [35:0] acc,
  input  logic [3:0]         k,
  output logic signed [15:0] downdated,
  output logic signed [15:0] scaled,
  output logic               over
);

  // Take u from the accumulator, exact in 24 bits
  logic signed [23:0] u;

  assign u = 24'(acc >>> 13);

  // Divide by lambda as u + rnd(u, k) + rnd(u, 2k)
  logic signed [23:0] first_term;
  logic signed [23:0] second_term;
  logic               first_round;
  logic               second_round;
  logic signed [23:0] v;

  assign first_term = u >>> k;
  assign second_term = u >>> (5'(k) << 1);
  assign first_round = u[5'(k) - 5'd1];
  assign second_round = u[(5'(k) << 1) - 5'd1];
  assign v = u + first_term + second_term + 24'(first_round) + 24'(second_round);

  // Saturate both candidates to 16 bits
  assign downdated = (u[23:15] == {9{u[23]}}) ? u[15:0] : {u[23], {15{~u[23]}}};
  assign scaled = (v[23:15] == {9{v[23]}}) ? v[15:0] : {v[23], {15{~v[23]}}};
  assign over = (v > 24'sd32767);

endmodule
