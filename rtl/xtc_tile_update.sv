// Update stage

module xtc_tile_update (
  input  logic               clk,
  input  logic [29:25]       valid,
  input  logic [31:25]       compute_step,
  input  logic [2:0]         k,
  input  logic [255:0]       record,
  input  logic signed [12:0] residual [2],
  input  logic signed [17:0] pi [4],
  input  logic signed [17:0] gain [4],
  output logic [255:0]       updated
);

  // Unpack record
  logic signed [15:0] entry [10];
  logic signed [11:0] coefficient [2][4];

  for (genvar e = 0; e < 10; e++) begin : entry_field
    assign entry[e] = record[16*e +: 16];
  end

  for (genvar c = 0; c < 2; c++) begin : channel_field
    for (genvar i = 0; i < 4; i++) begin : coefficient_field
      assign coefficient[c][i] = record[160 + 48*c + 12*i +: 12];
    end
  end

  // Three rounds of six products
  logic [2:0] issue_round;
  logic [2:0] compress_round;

  assign issue_round = valid[27:25];
  assign compress_round = valid[28:26];

  logic issue;
  logic compress;
  logic accumulate;

  assign issue = |compute_step[27:25];
  assign compress = |compute_step[28:26];
  assign accumulate = |compute_step[29:27];

  // Preload p << 13 + 4095, so that subtracting g_i pi_j leaves u in bits 35:13
  function automatic logic signed [35:0] entry_init(logic signed [15:0] value);
    return (36'(value) <<< 13) + 36'sd4095;
  endfunction

  // Preload w << 12 plus the rounding bit
  function automatic logic signed [35:0] coefficient_init(logic signed [11:0] value);
    return (36'(value) <<< 12) + 36'sd2048;
  endfunction

  // Operands by round: multipliers 0 to 2 downdate P, 3 finishes P and starts w
  logic signed [17:0] a [6];
  logic signed [17:0] b [6];
  logic               negate [6];

  always_comb begin
    case (1'b1)
      issue_round[1]: begin
        a[0] = gain[0];
        b[0] = pi[1];
        a[1] = gain[1];
        b[1] = pi[1];
        a[2] = gain[2];
        b[2] = pi[2];
        b[3] = 18'(residual[0]);
        a[4] = gain[1];
        a[5] = gain[1];
      end
      issue_round[2]: begin
        a[0] = gain[0];
        b[0] = pi[2];
        a[1] = gain[1];
        b[1] = pi[2];
        a[2] = gain[2];
        b[2] = pi[3];
        b[3] = 18'(residual[1]);
        a[4] = gain[2];
        a[5] = gain[2];
      end
      default: begin
        a[0] = gain[0];
        b[0] = pi[0];
        a[1] = gain[0];
        b[1] = pi[3];
        a[2] = gain[1];
        b[2] = pi[3];
        b[3] = pi[3];
        a[4] = gain[0];
        a[5] = gain[0];
      end
    endcase
    a[3] = gain[3];
    b[4] = 18'(residual[0]);
    b[5] = 18'(residual[1]);
    negate[0] = 1'b1;
    negate[1] = 1'b1;
    negate[2] = 1'b1;
    negate[3] = issue_round[0];
    negate[4] = 1'b0;
    negate[5] = 1'b0;
  end

  // Preloads by round, round 0 in the low word
  // Each multiplier registers its own round select, one cycle ahead of the add.
  logic [3*36-1:0] init [6];

  assign init[0] = {entry_init(entry[2]), entry_init(entry[1]), entry_init(entry[0])};
  assign init[1] = {entry_init(entry[5]), entry_init(entry[4]), entry_init(entry[3])};
  assign init[2] = {entry_init(entry[8]), entry_init(entry[7]), entry_init(entry[6])};
  assign init[3] = {coefficient_init(coefficient[1][3]), coefficient_init(coefficient[0][3]), entry_init(entry[9])};
  assign init[4] = {coefficient_init(coefficient[0][2]), coefficient_init(coefficient[0][1]), coefficient_init(coefficient[0][0])};
  assign init[5] = {coefficient_init(coefficient[1][2]), coefficient_init(coefficient[1][1]), coefficient_init(coefficient[1][0])};

  // Keep only the accumulator bits that are read: 35:13 of each P sum, 35:12 of multiplier 3, 30:12 of each w sum
  logic signed [35:13] entry_sum [4];
  logic signed [35:12] last_sum;
  logic signed [30:12] narrow_sum [4:5];

  for (genvar m = 0; m < 3; m++) begin : wide
    xtc_multiplier #(
      .A_WIDTH    (18),
      .B_WIDTH    (18),
      .ACC_WIDTH  (36),
      .NEGATE     (1'b1),
      .ACCUMULATE (1'b0),
      .INITS      (3),
      .DROP_BITS  (13)
    ) multiplier (
      .clk               (clk),
      .operand_enable    (issue),
      .a                 (a[m]),
      .b                 (b[m]),
      .negate            (negate[m]),
      .operand_a         (),
      .compress_enable   (compress),
      .first             (1'b1),
      .accumulate_enable (accumulate),
      .init_round        (compress_round),
      .init              (init[m]),
      .acc               (entry_sum[m])
    );
  end

  xtc_multiplier #(
    .A_WIDTH    (18),
    .B_WIDTH    (18),
    .ACC_WIDTH  (36),
    .NEGATE     (1'b1),
    .ACCUMULATE (1'b0),
    .INITS      (3),
    .DROP_BITS  (12)
  ) last_multiplier (
    .clk               (clk),
    .operand_enable    (issue),
    .a                 (a[3]),
    .b                 (b[3]),
    .negate            (negate[3]),
    .operand_a         (),
    .compress_enable   (compress),
    .first             (1'b1),
    .accumulate_enable (accumulate),
    .init_round        (compress_round),
    .init              (init[3]),
    .acc               (last_sum)
  );

  assign entry_sum[3] = last_sum[35:13];

  for (genvar m = 4; m < 6; m++) begin : narrow
    logic [3*31-1:0] narrow_init;

    for (genvar r = 0; r < 3; r++) begin : round
      assign narrow_init[31*r +: 31] = init[m][36*r +: 31];
    end

    xtc_multiplier #(
      .A_WIDTH    (18),
      .B_WIDTH    (13),
      .ACC_WIDTH  (31),
      .ACCUMULATE (1'b0),
      .INITS      (3),
      .DROP_BITS  (12)
    ) multiplier (
      .clk               (clk),
      .operand_enable    (issue),
      .a                 (a[m]),
      .b                 (13'(b[m])),
      .negate            (negate[m]),
      .operand_a         (),
      .compress_enable   (compress),
      .first             (1'b1),
      .accumulate_enable (accumulate),
      .init_round        (compress_round),
      .init              (narrow_init),
      .acc               (narrow_sum[m])
    );
  end

  // Downdate and scale the P products of multipliers 0 to 3
  logic signed [15:0] downdated [4];
  logic signed [15:0] scaled [4];
  logic               over [4];

  for (genvar m = 0; m < 4; m++) begin : downdate
    xtc_tile_downdate unit (
      .clk       (clk),
      .enable    (|compute_step[30:28]),
      .acc       (entry_sum[m]),
      .k         (k),
      .downdated (downdated[m]),
      .scaled    (scaled[m]),
      .over      (over[m])
    );
  end

  // Saturate the coefficient sums of multipliers 3 to 5
  logic signed [11:0] coefficient_next [6];

  logic signed [21:0] coefficient_sum [3:5];

  assign coefficient_sum[3] = 22'(last_sum);
  assign coefficient_sum[4] = 22'(narrow_sum[4]);
  assign coefficient_sum[5] = 22'(narrow_sum[5]);

  for (genvar m = 3; m < 6; m++) begin : coefficient_clamp
    logic signed [21:0] sum;

    assign sum = coefficient_sum[m];
    assign coefficient_next[m] = (sum[21:11] == {11{sum[21]}}) ? sum[11:0]
                               : {sum[21], {11{~sum[21]}}};
  end

  // Hold every candidate until the last round is in
  logic signed [15:0] downdated_entry [10];
  logic signed [15:0] scaled_entry [10];
  logic [3:0]         diagonal_over;
  logic signed [11:0] coefficient_entry [2][4];

  always_ff @(posedge clk) begin
    if (compute_step[28]) begin
      coefficient_entry[0][0] <= coefficient_next[4];
      coefficient_entry[1][0] <= coefficient_next[5];
    end
  end

  always_ff @(posedge clk) begin
    if (compute_step[29]) begin
      coefficient_entry[0][3] <= coefficient_next[3];
      coefficient_entry[0][1] <= coefficient_next[4];
      coefficient_entry[1][1] <= coefficient_next[5];
    end
  end

  always_ff @(posedge clk) begin
    if (compute_step[30]) begin
      coefficient_entry[1][3] <= coefficient_next[3];
      coefficient_entry[0][2] <= coefficient_next[4];
      coefficient_entry[1][2] <= coefficient_next[5];
    end
  end

  always_ff @(posedge clk) begin
    if (compute_step[29]) begin
      downdated_entry[0] <= downdated[0];
      scaled_entry[0] <= scaled[0];
      downdated_entry[3] <= downdated[1];
      scaled_entry[3] <= scaled[1];
      downdated_entry[6] <= downdated[2];
      scaled_entry[6] <= scaled[2];
      downdated_entry[9] <= downdated[3];
      scaled_entry[9] <= scaled[3];
      diagonal_over[0] <= over[0];
      diagonal_over[3] <= over[3];
    end
  end

  always_ff @(posedge clk) begin
    if (compute_step[30]) begin
      downdated_entry[1] <= downdated[0];
      scaled_entry[1] <= scaled[0];
      downdated_entry[4] <= downdated[1];
      scaled_entry[4] <= scaled[1];
      downdated_entry[7] <= downdated[2];
      scaled_entry[7] <= scaled[2];
      diagonal_over[1] <= over[1];
      diagonal_over[2] <= over[2];
    end
  end

  always_ff @(posedge clk) begin
    if (compute_step[31]) begin
      downdated_entry[2] <= downdated[0];
      scaled_entry[2] <= scaled[0];
      downdated_entry[5] <= downdated[1];
      scaled_entry[5] <= scaled[1];
      downdated_entry[8] <= downdated[2];
      scaled_entry[8] <= scaled[2];
    end
  end

  // Keep P unscaled if any diagonal would overflow, then floor and load the diagonal
  logic               keep_unscaled;
  logic signed [15:0] chosen [10];

  assign keep_unscaled = |diagonal_over;

  for (genvar e = 0; e < 10; e++) begin : choose
    logic signed [15:0] value;

    assign value = keep_unscaled ? downdated_entry[e] : scaled_entry[e];

    if (e == 0 || e == 4 || e == 7 || e == 9) begin : diagonal
      assign chosen[e] = value[15] ? 16'sd2
                       : (value > 16'sd32764) ? 16'sd32767
                       : value + 16'sd2;
    end else begin : off_diagonal
      assign chosen[e] = value;
    end

    assign updated[16*e +: 16] = chosen[e];
  end

  for (genvar c = 0; c < 2; c++) begin : channel_pack
    for (genvar i = 0; i < 4; i++) begin : coefficient_pack
      assign updated[160 + 48*c + 12*i +: 12] = coefficient_entry[c][i];
    end
  end

endmodule
