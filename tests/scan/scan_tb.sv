// Scan shift testbench

`timescale 1ns/1ps

module scan_tb;

  localparam int Chains = `SCAN_CHAINS;
  localparam int CheckedBits = 256;
  localparam int ReportedMisses = 4;

  logic clock = 1'b0;
  logic scan_en = 1'b0;
  logic [Chains-1:0] scan_in = '0;
  wire  [Chains-1:0] scan_out;

  int length [Chains];
  int inversions [Chains];
  int checked [Chains];
  int misses [Chains];
  logic [Chains-1:0] applied [$];

  // Shift clock of 5 ns on every clock port
  always #2.5 clock = ~clock;

  // Hold every functional input idle so that only scan_en opens the clock gates
`ifdef TOP_LEVEL
  xtc_top dut (
    .core_clk       (clock),
    .axi_clk        (clock),
    .core_rst_n     (1'b1),
    .axi_rst_n      (1'b1),
    .s_smp_tdata    ('0),
    .s_smp_tvalid   (1'b0),
    .s_smp_tready   (),
    .s_smp_tlast    (1'b0),
    .s_smp_tuser    (1'b0),
    .s_st_tdata     ('0),
    .s_st_tvalid    (1'b0),
    .s_st_tready    (),
    .s_st_tlast     (1'b0),
    .s_st_tuser     (1'b0),
    .m_st_tdata     (),
    .m_st_tvalid    (),
    .m_st_tready    (1'b1),
    .m_st_tlast     (),
    .m_st_tuser     (),
    .m_cmp_tdata    (),
    .m_cmp_tvalid   (),
    .m_cmp_tready   (1'b1),
    .m_cmp_tlast    (),
    .m_cmp_tuser    (),
    .s_axil_awaddr  ('0),
    .s_axil_awvalid (1'b0),
    .s_axil_awready (),
    .s_axil_wdata   ('0),
    .s_axil_wstrb   ('0),
    .s_axil_wvalid  (1'b0),
    .s_axil_wready  (),
    .s_axil_bresp   (),
    .s_axil_bvalid  (),
    .s_axil_bready  (1'b1),
    .s_axil_araddr  ('0),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (),
    .s_axil_rdata   (),
    .s_axil_rresp   (),
    .s_axil_rvalid  (),
    .s_axil_rready  (1'b1),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );
`else
  xtc_tile dut (
    .core_clk        (clock),
    .core_rst_n      (1'b1),
    .hold            (1'b0),
    .issue_pulse     (1'b0),
    .issue_valid     (1'b0),
    .result_valid    (),
    .scan_en         (scan_en),
    .wake            (1'b0),
    .issue_k         ('0),
    .issue_record    ('0),
    .issue_window    ('0),
    .result_record   (),
    .result_residual (),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );
`endif

  initial begin
    string path;
    int file;
    int longest;
    int cycles;
    int failed;

    // Read each chain's length and inversion count
    if (!$value$plusargs("chains=%s", path)) begin
      $display("scan_tb: no +chains file");
      $display("BENCH FAIL");
      $finish;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("scan_tb: cannot open %s", path);
      $display("BENCH FAIL");
      $finish;
    end
    longest = 0;
    for (int chain = 0; chain < Chains; chain++) begin
      if ($fscanf(file, "%d %d\n", length[chain], inversions[chain]) != 2) begin
        $display("scan_tb: %s has no line for chain %0d", path, chain);
        $display("BENCH FAIL");
        $finish;
      end
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
    $fclose(file);
    cycles = longest + CheckedBits;
    $display("scan_tb: %0d chains, the longest %0d flops, shifting %0d cycles", Chains, longest, cycles);

    // Shift a random pattern through every chain at once
    scan_en = 1'b1;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < Chains; chain++) begin
        scan_in[chain] = 1'($urandom);
      end
      applied.push_back(scan_in);
      @(posedge clock);
      @(negedge clock);

      // Compare each output with the bit shifted in a chain length earlier
      for (int chain = 0; chain < Chains; chain++) begin
        int index;
        bit expected;
        index = cycle + 1 - length[chain];
        if (index < 0 || index >= CheckedBits) begin
          continue;
        end
        expected = applied[index][chain] ^ inversions[chain][0];
        checked[chain]++;
        if (scan_out[chain] !== expected) begin
          misses[chain]++;
          if (misses[chain] <= ReportedMisses) begin
            $display("scan_tb: chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle + 1, scan_out[chain], expected);
          end
        end
      end
      if ((cycle + 1) % 1000 == 0) begin
        $display("scan_tb: %0d of %0d cycles", cycle + 1, cycles);
      end
    end

    // Report each chain
    failed = 0;
    for (int chain = 0; chain < Chains; chain++) begin
      if (checked[chain] != CheckedBits || misses[chain] != 0) begin
        failed++;
        $display("scan_tb: FAIL chain %0d: %0d flops, %0d of %0d bits wrong", chain, length[chain], misses[chain], checked[chain]);
      end else begin
        $display("scan_tb: PASS chain %0d: %0d flops, %0d bits out after %0d cycles, with %0d inversions", chain, length[chain], checked[chain],
                 length[chain], inversions[chain]);
      end
    end
    $display("%0d passed, %0d failed", Chains - failed, failed);
    if (failed == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
