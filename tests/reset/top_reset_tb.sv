// Top four-state reset check

`timescale 1ns / 100fs

module top_reset_tb;

  localparam int CHECKED_CYCLES = 200;
  localparam int READ_DELAY = 20;
  localparam logic [31:0] ID_VALUE = 32'h58544331;

  logic         core_clk = 1'b0;
  logic         axi_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         axi_rst_n = 1'b0;
  logic [47:0]  s_smp_tdata = '0;
  logic         s_smp_tvalid = 1'b0;
  logic         s_smp_tlast = 1'b0;
  logic         s_smp_tuser = 1'b0;
  logic [511:0] s_st_tdata = '0;
  logic         s_st_tvalid = 1'b0;
  logic         s_st_tlast = 1'b0;
  logic         s_st_tuser = 1'b0;
  logic         m_st_tready = 1'b1;
  logic         m_cmp_tready = 1'b1;
  logic [11:0]  s_axil_awaddr = '0;
  logic         s_axil_awvalid = 1'b0;
  logic [31:0]  s_axil_wdata = '0;
  logic [3:0]   s_axil_wstrb = '0;
  logic         s_axil_wvalid = 1'b0;
  logic         s_axil_bready = 1'b1;
  logic [11:0]  s_axil_araddr = '0;
  logic         s_axil_arvalid = 1'b0;
  logic         s_axil_rready = 1'b1;
  logic         scan_en = 1'b0;
  logic [36:0]  scan_in = '0;

  wire          s_smp_tready;
  wire          s_st_tready;
  wire  [511:0] m_st_tdata;
  wire          m_st_tvalid;
  wire          m_st_tlast;
  wire          m_st_tuser;
  wire  [51:0]  m_cmp_tdata;
  wire          m_cmp_tvalid;
  wire          m_cmp_tlast;
  wire          m_cmp_tuser;
  wire          s_axil_awready;
  wire          s_axil_wready;
  wire  [1:0]   s_axil_bresp;
  wire          s_axil_bvalid;
  wire          s_axil_arready;
  wire  [31:0]  s_axil_rdata;
  wire  [1:0]   s_axil_rresp;
  wire          s_axil_rvalid;
  wire  [36:0]  scan_out;

  xtc_top dut (.*);

  // Clocks of the sign-off period, axi_clk rising with every other core_clk edge
  always #0.4715 core_clk = ~core_clk;
  always #0.943 axi_clk = ~axi_clk;

  int core_cycles;
  int axi_cycles;
  int cycle;
  int unknown = 0;
  int reads = 0;

  // Check the ready and valid outputs in every cycle, and each channel's payload while its valid is high
  // The payload (data, tlast, tuser and response) is read only with its valid, as AXI defines
  // it, and it holds no reset value. The reduction XOR stands in for $isunknown, which Icarus 13
  // evaluates wrongly inside a logical OR.
  function automatic bit controls_unknown();
    return (^{s_smp_tready, s_st_tready, m_st_tvalid, m_cmp_tvalid, s_axil_awready,
                       s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid} === 1'bx)
        || (m_st_tvalid === 1'b1 && (^{m_st_tdata, m_st_tlast, m_st_tuser} === 1'bx))
        || (m_cmp_tvalid === 1'b1 && (^{m_cmp_tdata, m_cmp_tlast, m_cmp_tuser} === 1'bx))
        || (s_axil_bvalid === 1'b1 && (^s_axil_bresp === 1'bx))
        || (s_axil_rvalid === 1'b1 && (^{s_axil_rdata, s_axil_rresp} === 1'bx));
  endfunction

  // Name each unknown output
  task automatic report_unknown();
    string names;
    names = "";
    if ((^s_smp_tready === 1'bx)) names = {names, " s_smp_tready"};
    if ((^s_st_tready === 1'bx)) names = {names, " s_st_tready"};
    if ((^m_st_tvalid === 1'bx)) names = {names, " m_st_tvalid"};
    if ((^m_cmp_tvalid === 1'bx)) names = {names, " m_cmp_tvalid"};
    if ((^s_axil_awready === 1'bx)) names = {names, " s_axil_awready"};
    if ((^s_axil_wready === 1'bx)) names = {names, " s_axil_wready"};
    if ((^s_axil_bvalid === 1'bx)) names = {names, " s_axil_bvalid"};
    if ((^s_axil_arready === 1'bx)) names = {names, " s_axil_arready"};
    if ((^s_axil_rvalid === 1'bx)) names = {names, " s_axil_rvalid"};
    if (m_st_tvalid === 1'b1 && (^{m_st_tdata, m_st_tlast, m_st_tuser} === 1'bx)) names = {names, " m_st payload"};
    if (m_cmp_tvalid === 1'b1 && (^{m_cmp_tdata, m_cmp_tlast, m_cmp_tuser} === 1'bx)) names = {names, " m_cmp payload"};
    if (s_axil_bvalid === 1'b1 && (^s_axil_bresp === 1'bx)) names = {names, " s_axil_bresp"};
    if (s_axil_rvalid === 1'b1 && (^{s_axil_rdata, s_axil_rresp} === 1'bx)) names = {names, " s_axil_rdata or rresp"};
    $display("top_reset_tb: FAIL cycle %0d after release: unknown%s", cycle, names);
  endtask

  // Read ID once, some axi_clk cycles after both releases
  initial begin
    wait (core_rst_n === 1'b1 && axi_rst_n === 1'b1);
    repeat (READ_DELAY) @(posedge axi_clk);
    #0.1;
    s_axil_arvalid = 1'b1;
    do begin
      @(posedge axi_clk);
    end while (s_axil_arready !== 1'b1);
    #0.1;
    s_axil_arvalid = 1'b0;
  end

  // Count the read's response on axi_clk
  always @(posedge axi_clk) begin
    if (s_axil_rvalid === 1'b1 && s_axil_rready) begin
      reads++;
      if (s_axil_rdata !== ID_VALUE || s_axil_rresp !== 2'b00) begin
        $display("top_reset_tb: FAIL ID read %h response %b, expected %h", s_axil_rdata, s_axil_rresp, ID_VALUE);
        unknown++;
      end
    end
  end

  initial begin
    if (!$value$plusargs("core_reset_cycles=%d", core_cycles)) begin
      core_cycles = 4;
    end
    if (!$value$plusargs("axi_reset_cycles=%d", axi_cycles)) begin
      axi_cycles = 2;
    end
    $display("top_reset_tb: core_rst_n low for %0d core_clk cycles, axi_rst_n for %0d axi_clk cycles, from an unknown state",
             core_cycles, axi_cycles);

    // Hold both resets from power-up, then release each after its length
    // A length of zero releases the reset before the first edge.
    fork
      begin
        if (core_cycles > 0) begin
          repeat (core_cycles) @(posedge core_clk);
          @(negedge core_clk);
        end
        core_rst_n = 1'b1;
      end
      begin
        if (axi_cycles > 0) begin
          repeat (axi_cycles) @(posedge axi_clk);
          @(negedge core_clk);
        end
        axi_rst_n = 1'b1;
      end
    join

    // Check every core_clk cycle after both releases, with one register read on the way
    for (cycle = 0; cycle < CHECKED_CYCLES; cycle++) begin
      @(posedge core_clk);
      #0.1;
      if (controls_unknown()) begin
        unknown++;
        if (unknown <= 5) begin
          report_unknown();
        end
      end
      if (cycle % 50 == 49) begin
        $display("top_reset_tb: %0d of %0d cycles checked", cycle + 1, CHECKED_CYCLES);
      end
    end

    if (reads != 1) begin
      $display("top_reset_tb: FAIL %0d register reads answered, expected 1", reads);
      unknown++;
    end
    if (unknown == 0) begin
      $display("top_reset_tb: no control output unknown in %0d cycles after reset", CHECKED_CYCLES);
      $display("1 passed, 0 failed");
    end else begin
      $display("top_reset_tb: %0d cycles with an unknown control output", unknown);
      $display("0 passed, 1 failed");
    end
    $finish;
  end

endmodule
