// Register port protocol checker

module xtc_axil_checker (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,
  input  logic        awvalid,
  input  logic        awready,
  input  logic        wvalid,
  input  logic        wready,
  input  logic        bvalid,
  input  logic        bready,
  input  logic [1:0]  bresp,
  input  logic        arvalid,
  input  logic        arready,
  input  logic        rvalid,
  input  logic        rready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp,
  output logic        fault
);

  timeunit 1ns;
  timeprecision 1ps;

  int unsigned addresses_taken;
  int unsigned data_taken;
  int unsigned writes_answered;
  int unsigned reads_taken;
  int unsigned reads_answered;
  logic        reset_seen;

  initial begin
    fault = 1'b0;
    addresses_taken = 0;
    data_taken = 0;
    writes_answered = 0;
    reads_taken = 0;
    reads_answered = 0;
    reset_seen = 1'b0;
  end

  task automatic report(string message);
    $display("BENCH FAIL axil: %s at %0t", message, $time);
    fault = 1'b1;
  endtask

  always @(posedge clk) begin

    // Stay silent through reset and the edge that releases it
    if (enable && reset_seen && (awready || wready || arready || bvalid || rvalid)) begin
      report("ready or valid output while the register file is in reset");
    end

    // Answer only requests that were taken
    if (enable && !reset_seen) begin
      if (bvalid && (addresses_taken == writes_answered || data_taken == writes_answered)) begin
        report("BVALID without a completed write");
      end
      if (rvalid && reads_taken == reads_answered) begin
        report("RVALID without a read address");
      end

      // Take one request per channel until its response is taken
      if (awvalid && awready && addresses_taken != writes_answered) begin
        report("write address taken before the previous response");
      end
      if (wvalid && wready && data_taken != writes_answered) begin
        report("write data taken before the previous response");
      end
      if (arvalid && arready && reads_taken != reads_answered) begin
        report("read address taken before the previous response");
      end
    end

    // Count handshakes
    if (awvalid && awready) begin
      addresses_taken = addresses_taken + 1;
    end
    if (wvalid && wready) begin
      data_taken = data_taken + 1;
    end
    if (bvalid && bready) begin
      writes_answered = writes_answered + 1;
    end
    if (arvalid && arready) begin
      reads_taken = reads_taken + 1;
    end
    if (rvalid && rready) begin
      reads_answered = reads_answered + 1;
    end

    // Forget transfers that the reset ends
    if (!rst_n) begin
      addresses_taken = 0;
      data_taken = 0;
      writes_answered = 0;
      reads_taken = 0;
      reads_answered = 0;
    end
    reset_seen = !rst_n;
  end

  // Hold responses until they are taken
  hold_write_response : assert property (@(posedge clk) disable iff (!enable || !rst_n)
    bvalid && !bready |=> bvalid && $stable(bresp))
  else begin
    $display("BENCH FAIL axil: write response dropped or changed before BREADY at %0t", $time);
    fault = 1'b1;
  end

  hold_read_response : assert property (@(posedge clk) disable iff (!enable || !rst_n)
    rvalid && !rready |=> rvalid && $stable(rdata) && $stable(rresp))
  else begin
    $display("BENCH FAIL axil: read response dropped or changed before RREADY at %0t", $time);
    fault = 1'b1;
  end

endmodule
