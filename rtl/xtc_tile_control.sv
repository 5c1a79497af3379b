// Tile clock, reset and well positions

module xtc_tile_control (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        wake,
  input  logic        hold,
  input  logic        scan_en,
  input  logic        issue_valid,
  output logic        clk,
  output logic        reset,
  output logic        capture,
  output logic [33:1] valid,
  output logic [33:1] step,
  output logic        result_valid
);

  // Register reset, wake and hold on the ungated clock
  logic wake_q;
  logic hold_q;
  logic wake_held;

  always_ff @(posedge core_clk) begin
    reset <= ~core_rst_n;
    wake_q <= wake;
    hold_q <= hold;
  end

  // Keep a wake alive through held cycles, because a held issue is captured later
  always_ff @(posedge core_clk) begin
    if (reset) begin
      wake_held <= 1'b0;
    end else begin
      wake_held <= (wake_q | wake_held) & hold_q;
    end
  end

  // Gate the tile's clock root
  logic busy;

  assign busy = (|valid) | result_valid;

  xtc_clock_gate root_gate (
    .clk         (core_clk),
    .enable      (wake_q | wake_held | reset | busy),
    .test_enable (scan_en),
    .gated_clk   (clk)
  );

  // Advance every stage on edges that are neither held nor in reset
  logic advance;

  assign advance = ~(hold_q | reset);
  assign capture = issue_valid & advance;
  assign step = valid & {33{advance}};

  // Track the position of every well in flight
  // Bit t is set while a well sits t advancing edges past its capture.
  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= '0;
    end else if (advance) begin
      valid <= {valid[32:1], issue_valid};
    end
  end

  // Present each result for one cycle, even while held
  always_ff @(posedge clk) begin
    if (reset) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= step[33];
    end
  end

endmodule
