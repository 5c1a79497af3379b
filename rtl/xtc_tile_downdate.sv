// Entry downdate and scaling

module xtc_tile_downdate (
  input  logic               clk,
  input  logic               enable,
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

  assign first_term = u >>> k;
  assign second_term = u >>> (5'(k) << 1);
  assign first_round = u[5'(k) - 5'd1];
  assign second_round = u[(5'(k) << 1) - 5'd1];

  // Register u and v, so that saturation gets a cycle of its own
  logic signed [23:0] u_q;
  logic signed [23:0] v_q;

  always_ff @(posedge clk) begin
    if (enable) begin
      u_q <= u;
      v_q <= u + first_term + second_term + 24'(first_round) + 24'(second_round);
    end
  end

  // Saturate both candidates to 16 bits
  assign downdated = (u_q[23:15] == {9{u_q[23]}}) ? u_q[15:0] : {u_q[23], {15{~u_q[23]}}};
  assign scaled = (v_q[23:15] == {9{v_q[23]}}) ? v_q[15:0] : {v_q[23], {15{~v_q[23]}}};
  assign over = (v_q > 24'sd32767);

endmodule
