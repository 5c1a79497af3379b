// Tile four-state reset check

`timescale 1ns / 1ps

module tile_reset_tb;

  localparam int RESET_CYCLES = 4;
  localparam int ISSUE_CYCLE = 9;
  localparam int LATENCY = 34;

  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         wake = 1'b0;
  logic         hold = 1'b0;
  logic         issue_valid = 1'b0;
  logic [255:0] issue_record = '0;
  logic [119:0] issue_window = '0;
  logic         issue_pulse = 1'b0;
  logic [3:0]   issue_k = 4'd6;
  logic         scan_en = 1'b0;
  logic [1:0]   scan_in = '0;
  wire          result_valid;
  wire  [255:0] result_record;
  wire  [25:0]  result_residual;
  wire  [1:0]   scan_out;

  xtc_tile dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .wake            (wake),
    .hold            (hold),
    .issue_valid     (issue_valid),
    .issue_record    (issue_record),
    .issue_window    (issue_window),
    .issue_pulse     (issue_pulse),
    .issue_k         (issue_k),
    .result_valid    (result_valid),
    .result_record   (result_record),
    .result_residual (result_residual),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  always #0.5 core_clk = ~core_clk;

  integer cycle;
  integer unknown = 0;
  integer results = 0;
  integer misplaced = 0;

  // Start from the unknown power-up state, reset at the minimum length, then issue one well
  initial begin
    for (cycle = 0; cycle < ISSUE_CYCLE + LATENCY + 8; cycle = cycle + 1) begin
      @(negedge core_clk);

      // Check every output once the reset has reached the output register
      if (cycle >= 2) begin
        if ($isunknown({result_valid, result_record, result_residual, scan_out})) begin
          unknown = unknown + 1;
          $display("FAIL cycle %0d: unknown output, valid %b", cycle, result_valid);
        end
        if (result_valid === 1'b1) begin
          results = results + 1;
          if (cycle != ISSUE_CYCLE + LATENCY) begin
            misplaced = misplaced + 1;
            $display("FAIL cycle %0d: result expected in cycle %0d", cycle, ISSUE_CYCLE + LATENCY);
          end
        end
      end

      core_rst_n = (cycle >= RESET_CYCLES - 1);
      wake = (cycle == ISSUE_CYCLE - 1);
      issue_valid = (cycle == ISSUE_CYCLE);
      issue_record = {16{16'h1234}};
      issue_window = {10{12'h011}};
    end

    if (unknown == 0 && results == 1 && misplaced == 0) begin
      $display("tile_reset_tb: no unknown output after reset, one result in cycle %0d", ISSUE_CYCLE + LATENCY);
      $display("1 passed, 0 failed");
    end else begin
      $display("tile_reset_tb: %0d cycles with unknown outputs, %0d results, %0d misplaced",
               unknown, results, misplaced);
      $display("0 passed, 1 failed");
    end
    $finish;
  end

endmodule
