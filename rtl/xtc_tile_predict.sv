// Predict stage

module xtc_tile_predict (
  input  logic               clk,
  input  logic [4:2]         valid,
  input  logic [6:1]         step,
  input  logic [7:1]         compute_step,
  input  logic [255:0]       record,
  input  logic [119:0]       window,
  output logic signed [12:0] x [4],
  output logic signed [17:0] pi [4],
  output logic signed [12:0] residual [2]
);

  // Find p_ij in the upper triangle, stored row by row
  function automatic int slot(int i, int j);
    int row;
    int column;
    row = (i < j) ? i : j;
    column = (i < j) ? j : i;
    return 4 * row - row * (row - 1) / 2 + column - row;
  endfunction

  // Unpack window and record
  logic signed [11:0] sample [10];
  logic signed [15:0] matrix [4][4];
  logic signed [11:0] coefficient [2][4];

  for (genvar s = 0; s < 10; s++) begin : window_field
    assign sample[s] = window[12*s +: 12];
  end

  for (genvar i = 0; i < 4; i++) begin : matrix_row
    for (genvar j = 0; j < 4; j++) begin : matrix_field
      assign matrix[i][j] = record[16*slot(i, j) +: 16];
    end
  end

  for (genvar c = 0; c < 2; c++) begin : channel_field
    for (genvar i = 0; i < 4; i++) begin : coefficient_field
      assign coefficient[c][i] = record[160 + 48*c + 12*i +: 12];
    end
  end

  // Form regressors N+S and E+W per channel
  logic signed [12:0] regressor [4];

  assign regressor[0] = 13'(sample[2]) + 13'(sample[4]);
  assign regressor[1] = 13'(sample[8]) + 13'(sample[6]);
  assign regressor[2] = 13'(sample[3]) + 13'(sample[5]);
  assign regressor[3] = 13'(sample[9]) + 13'(sample[7]);

  // Pick the regressor of this cycle
  logic [1:0] column;

  assign column = {valid[3] | valid[4], valid[2] | valid[4]};

  // Issue one column per cycle to every multiplier
  logic row_issue;
  logic row_compress;
  logic row_accumulate;
  logic channel_issue;
  logic channel_compress;
  logic channel_accumulate;

  assign row_issue = |compute_step[4:1];
  assign row_compress = |compute_step[5:2];
  assign row_accumulate = |compute_step[6:3];
  assign channel_issue = |step[4:1];
  assign channel_compress = |step[5:2];
  assign channel_accumulate = |step[6:3];

  // Rows of P x, for pulse-free wells only
  logic signed [30:0] row_sum [4];

  for (genvar i = 0; i < 4; i++) begin : row
    xtc_multiplier #(
      .A_WIDTH   (16),
      .B_WIDTH   (13),
      .ACC_WIDTH (31)
    ) multiplier (
      .clk               (clk),
      .operand_enable    (row_issue),
      .a                 (matrix[i][column]),
      .b                 (regressor[column]),
      .negate            (1'b0),
      .operand_a         (),
      .compress_enable   (row_compress),
      .first             (valid[2]),
      .accumulate_enable (row_accumulate),
      .init_round        (1'b1),
      .init              (31'sd2048),
      .acc               (row_sum[i])
    );
  end

  // Predictions w'x, for every well
  logic signed [26:0] prediction [2];

  for (genvar c = 0; c < 2; c++) begin : channel
    xtc_multiplier #(
      .A_WIDTH   (12),
      .B_WIDTH   (13),
      .ACC_WIDTH (27)
    ) multiplier (
      .clk               (clk),
      .operand_enable    (channel_issue),
      .a                 (coefficient[c][column]),
      .b                 (regressor[column]),
      .negate            (1'b0),
      .operand_a         (),
      .compress_enable   (channel_compress),
      .first             (valid[2]),
      .accumulate_enable (channel_accumulate),
      .init_round        (1'b1),
      .init              (27'sd4096),
      .acc               (prediction[c])
    );
  end

  // Round and saturate pi
  logic signed [18:0] pi_rounded [4];
  logic signed [17:0] pi_next [4];

  for (genvar i = 0; i < 4; i++) begin : pi_clamp
    assign pi_rounded[i] = 19'(row_sum[i] >>> 12);
    assign pi_next[i] = (pi_rounded[i][18] == pi_rounded[i][17]) ? pi_rounded[i][17:0]
                      : {pi_rounded[i][18], {17{~pi_rounded[i][18]}}};
  end

  always_ff @(posedge clk) begin
    if (compute_step[7]) begin
      for (int i = 0; i < 4; i++) begin
        pi[i] <= pi_next[i];
        x[i] <= regressor[i];
      end
    end
  end

  // Subtract the rounded prediction and saturate to 13 bits
  for (genvar c = 0; c < 2; c++) begin : residual_clamp
    logic signed [16:0] difference;

    assign difference = 17'(sample[c]) - 17'(prediction[c] >>> 13);
    assign residual[c] = (difference[16:12] == {5{difference[16]}}) ? difference[12:0]
                       : {difference[16], {12{~difference[16]}}};
  end

endmodule
