// RLS tile

module xtc_tile (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         wake,
  input  logic         hold,
  input  logic         issue_valid,
  input  logic [255:0] issue_record,
  input  logic [119:0] issue_window,
  input  logic         issue_pulse,
  input  logic [3:0]   issue_k,
  output logic         result_valid,
  output logic [255:0] result_record,
  output logic [25:0]  result_residual,
  input  logic         scan_en,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out
);

  // Chains are stitched after synthesis
  assign scan_out = 2'b00;

  // Clock root and well positions
  logic        clk;
  logic        reset;
  logic        capture;
  logic [33:1] valid;
  logic [33:1] step;
  logic [31:1] compute_step;

  xtc_tile_control control (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .wake         (wake),
    .hold         (hold),
    .scan_en      (scan_en),
    .issue_valid  (issue_valid),
    .clk          (clk),
    .reset        (reset),
    .capture      (capture),
    .valid        (valid),
    .step         (step),
    .result_valid (result_valid)
  );

  // Capture the issue
  logic [255:0] capture_record;
  logic [119:0] capture_window;
  logic         capture_pulse;
  logic [3:0]   capture_k;

  always_ff @(posedge clk) begin
    if (capture) begin
      capture_record <= issue_record;
      capture_window <= issue_window;
      capture_pulse <= issue_pulse;
      capture_k <= issue_k;
    end
  end

  // Carry registers, moved every eight cycles for every well
  typedef struct packed {
    logic [255:0] record;
    logic [25:0]  residual;
    logic         pulse;
  } carry_t;

  carry_t             carry_9;
  carry_t             carry_17;
  carry_t             carry_25;
  logic [3:0]         k_9;
  logic [2:0]         k_17;
  logic [2:0]         k_25;
  logic [255:0]       final_record;
  logic [25:0]        final_residual;
  logic signed [12:0] residual [2];
  logic [255:0]       updated;

  always_ff @(posedge clk) begin
    if (step[8]) begin
      carry_9.record <= capture_record;
      carry_9.residual <= {residual[1], residual[0]};
      carry_9.pulse <= capture_pulse;
      k_9 <= capture_k;
    end
  end

  // Carry only the low bits of k past the quadratic form, which the downdate needs
  always_ff @(posedge clk) begin
    if (step[16]) begin
      carry_17 <= carry_9;
      k_17 <= k_9[2:0];
    end
  end

  always_ff @(posedge clk) begin
    if (step[24]) begin
      carry_25 <= carry_17;
      k_25 <= k_17;
    end
  end

  always_ff @(posedge clk) begin
    if (step[32]) begin
      final_record <= carry_25.pulse ? carry_25.record : updated;
      final_residual <= carry_25.residual;
    end
  end

  // Gate compute registers on pulse wells
  // Each carry register holds the pulse flag for the eight positions after it loads.
  assign compute_step[8:1] = step[8:1] & {8{~capture_pulse}};
  assign compute_step[16:9] = step[16:9] & {8{~carry_9.pulse}};
  assign compute_step[24:17] = step[24:17] & {8{~carry_17.pulse}};
  assign compute_step[31:25] = step[31:25] & {7{~carry_25.pulse}};

  // Predict
  logic signed [12:0] x [4];
  logic signed [17:0] pi [4];

  xtc_tile_predict predict (
    .clk          (clk),
    .valid        (valid[4:2]),
    .step         (step[6:1]),
    .compute_step (compute_step[7:1]),
    .record       (capture_record),
    .window       (capture_window),
    .x            (x),
    .pi           (pi),
    .residual     (residual)
  );

  // Quadratic form
  logic [22:0] alpha;

  xtc_tile_quadratic quadratic (
    .clk          (clk),
    .valid        (valid[9:9]),
    .compute_step (compute_step[13:8]),
    .k            (k_9),
    .x            (x),
    .pi           (pi),
    .alpha        (alpha)
  );

  // Hold pi across the reciprocal
  logic signed [17:0] pi_held [4];

  always_ff @(posedge clk) begin
    if (compute_step[15]) begin
      for (int i = 0; i < 4; i++) begin
        pi_held[i] <= pi[i];
      end
    end
  end

  // Reciprocal
  logic [15:0] r;
  logic [2:0]  scale;

  xtc_tile_reciprocal reciprocal (
    .clk          (clk),
    .compute_step (compute_step[20:14]),
    .alpha        (alpha),
    .r            (r),
    .scale        (scale)
  );

  // Gain
  logic signed [17:0] pi_operand [4];
  logic signed [17:0] gain [4];

  xtc_tile_gain gain_stage (
    .clk          (clk),
    .compute_step (compute_step[24:21]),
    .pi           (pi_held),
    .r            (r),
    .scale        (scale),
    .pi_operand   (pi_operand),
    .gain         (gain)
  );

  // Update
  logic signed [12:0] carried_residual [2];

  assign carried_residual[0] = carry_25.residual[12:0];
  assign carried_residual[1] = carry_25.residual[25:13];

  xtc_tile_update update (
    .clk          (clk),
    .valid        (valid[29:25]),
    .compute_step (compute_step[31:25]),
    .k            (k_25),
    .record       (carry_25.record),
    .residual     (carried_residual),
    .pi           (pi_operand),
    .gain         (gain),
    .updated      (updated)
  );

  // Drive each result for one cycle and zero otherwise
  // Reset loads zero as well, because the top merges every tile's result with OR gates.
  logic result_load;

  assign result_load = step[33] | result_valid | reset;

  always_ff @(posedge clk) begin
    if (result_load) begin
      result_record <= step[33] ? final_record : '0;
      result_residual <= step[33] ? final_residual : '0;
    end
  end

endmodule
