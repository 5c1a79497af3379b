// Tile unit testbench

`timescale 1ns / 1ps

module tile_tb;

  localparam int MAX_WELLS = 20000;
  localparam int LATENCY = 34;
  localparam int SPACING = 8;
  localparam int RESET_CYCLES = 4;

  // Vectors from tests/tile/make_vectors.py
  logic [383:0] stimulus [MAX_WELLS];
  logic [287:0] expected [MAX_WELLS];
  int           well_count;

  // Tile ports
  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         wake = 1'b0;
  logic         hold = 1'b0;
  logic         issue_valid = 1'b0;
  logic [255:0] issue_record = '0;
  logic [119:0] issue_window = '0;
  logic         issue_pulse = 1'b0;
  logic [3:0]   issue_k = '0;
  logic         result_valid;
  logic [255:0] result_record;
  logic [25:0]  result_residual;
  logic         scan_en = 1'b0;
  logic [1:0]   scan_in = '0;
  logic [1:0]   scan_out;

  xtc_tile dut (.*);

  always #0.5 core_clk = ~core_clk;

  // Wells in flight, with the advancing edges each still needs
  int in_flight_well [$];
  int in_flight_left [$];

  int cycle = 0;
  int passed = 0;
  int failed = 0;
  int dropped = 0;
  int spurious = 0;
  int captured = 0;
  int held_cycles = 0;
  int expected_well = -1;

  // Issue state
  int   next_well = 0;
  int   presenting = -1;
  int   since_capture = SPACING;
  int   gap = 0;
  int   phase = 0;
  logic wake_pending = 1'b0;

  // Count root clock edges
  int gated_edges = 0;

  always @(posedge dut.clk) begin
    gated_edges++;
  end

  function automatic void drive_random_bus();
    issue_record = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    issue_window = {$urandom, $urandom, $urandom, $urandom};
    issue_pulse = 1'($urandom);
    issue_k = 4'($urandom);
  endfunction

  function automatic void drive_well(int index);
    issue_record = stimulus[index][255:0];
    issue_window = stimulus[index][375:256];
    issue_pulse = stimulus[index][376];
    issue_k = stimulus[index][380:377];
  endfunction

  // Check the outputs of this cycle
  task automatic check_outputs();
    if (expected_well >= 0) begin
      if (!result_valid) begin
        failed++;
        $display("FAIL cycle %0d: well %0d missing", cycle, expected_well);
      end else if ({result_residual, result_record} !== expected[expected_well]) begin
        failed++;
        $display("FAIL cycle %0d: well %0d residual %h record %h", cycle, expected_well,
                 result_residual, result_record);
        $display("     expected residual %h record %h", expected[expected_well][281:256],
                 expected[expected_well][255:0]);
      end else begin
        passed++;
      end
    end else if (result_valid || result_record != '0 || result_residual != '0) begin
      spurious++;
      failed++;
      $display("FAIL cycle %0d: output not zero without a due result (valid %b)", cycle, result_valid);
    end
  endtask

  // Choose the gap before the next issue by phase
  function automatic int choose_gap();
    case (phase)
      0: return 0;
      1: return ($urandom % 4 == 0) ? 30 + $urandom % 40 : $urandom % 12;
      default: return $urandom % 6;
    endcase
  endfunction

  initial begin
    int    file;
    int    seed;
    int    reset_left;
    logic  advancing;
    logic  resetting;
    string folder;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("vectors=%s", folder)) begin
      folder = "build/tile_unit";
    end
    void'($urandom(seed));

    // Load vectors
    file = $fopen({folder, "/count.txt"}, "r");
    if (file == 0) begin
      $display("FAIL: %s/count.txt not found, run tests/tile/make_vectors.py first", folder);
      $display("0 passed, 1 failed");
      $finish;
    end
    void'($fscanf(file, "%d", well_count));
    $fclose(file);
    if (well_count < 100 || well_count > MAX_WELLS) begin
      $display("FAIL: well count %0d out of range", well_count);
      $display("0 passed, 1 failed");
      $finish;
    end
    $readmemh({folder, "/wells.hex"}, stimulus, 0, well_count - 1);
    $readmemh({folder, "/expected.hex"}, expected, 0, well_count - 1);
    $display("tile_tb: %0d wells, seed %0d", well_count, seed);

    reset_left = RESET_CYCLES;

    // Step one cycle per falling edge; inputs driven here are sampled on the next rising edge
    forever begin
      @(negedge core_clk);

      // Check this cycle's outputs
      expected_well = -1;
      if (in_flight_left.size() > 0 && in_flight_left[0] == 0) begin
        expected_well = in_flight_well.pop_front();
        void'(in_flight_left.pop_front());
      end
      if (cycle > RESET_CYCLES) begin
        check_outputs();
      end

      // The tile registered last cycle's hold and reset, which decide the next edge
      resetting = !core_rst_n;
      advancing = !hold && core_rst_n;

      // Drop or move the wells in flight on that edge
      if (resetting) begin
        dropped += in_flight_well.size();
        in_flight_well.delete();
        in_flight_left.delete();
        presenting = -1;
        since_capture = SPACING;
      end else if (advancing) begin
        foreach (in_flight_left[i]) begin
          in_flight_left[i]--;
        end
        if (since_capture < SPACING) begin
          since_capture++;
        end
      end else begin
        held_cycles++;
      end

      // Move to the next phase: steady, random gaps, random hold, resets in traffic
      if (phase == 0 && next_well >= well_count / 4) begin
        phase = 1;
        $display("tile_tb: cycle %0d, phase 1, random gaps", cycle);
      end
      if (phase == 1 && next_well >= well_count / 2) begin
        phase = 2;
        $display("tile_tb: cycle %0d, phase 2, random hold", cycle);
      end
      if (phase == 2 && next_well >= (well_count * 9) / 10) begin
        phase = 3;
        $display("tile_tb: cycle %0d, phase 3, resets in traffic", cycle);
      end

      // Drive reset, at its minimum length
      if (reset_left > 0) begin
        reset_left--;
        core_rst_n = 1'b0;
      end else begin
        core_rst_n = 1'b1;
        if (phase == 3 && in_flight_well.size() > 1 && $urandom % 150 == 0) begin
          reset_left = RESET_CYCLES - 1;
          core_rst_n = 1'b0;
          $display("tile_tb: cycle %0d, reset with %0d wells in flight", cycle, in_flight_well.size());
        end
      end

      // Drive hold
      hold = (phase >= 2) && ($urandom % 4 == 0);

      // Present the woken well, or keep a held one on the ports
      wake = 1'b0;
      if (wake_pending) begin
        wake_pending = 1'b0;
        if (!resetting) begin
          presenting = next_well;
          next_well++;
        end
      end
      if (presenting >= 0) begin
        issue_valid = 1'b1;
        drive_well(presenting);
      end else begin
        issue_valid = 1'b0;
        drive_random_bus();

        // Raise wake a cycle ahead, so that the capture is eight advancing edges after the last
        if (next_well < well_count && core_rst_n && !resetting) begin
          if (gap > 0) begin
            gap--;
          end else if (since_capture >= SPACING - 1) begin
            wake = 1'b1;
            wake_pending = 1'b1;
            gap = choose_gap();
          end
        end
      end

      // Capture on the coming edge
      if (presenting >= 0 && advancing) begin
        in_flight_well.push_back(presenting);
        in_flight_left.push_back(LATENCY - 1);
        captured++;
        since_capture = 0;
        presenting = -1;
      end

      cycle++;
      if (next_well >= well_count && presenting < 0 && !wake_pending && in_flight_well.size() == 0) begin
        break;
      end
      if (cycle > 200 * well_count) begin
        $display("FAIL: time-out at cycle %0d", cycle);
        failed++;
        break;
      end
    end

    // Let the last output clear
    repeat (4) begin
      @(negedge core_clk);
      expected_well = -1;
      check_outputs();
      cycle++;
    end

    $display("tile_tb: %0d cycles, %0d wells captured, %0d held edges, %0d edges of the root clock",
             cycle, captured, held_cycles, gated_edges);
    $display("tile_tb: %0d wells dropped by reset, %0d spurious outputs", dropped, spurious);
    if (captured - dropped != passed + failed - spurious) begin
      $display("FAIL: %0d results expected, %0d checked", captured - dropped, passed + failed - spurious);
      failed++;
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
