// Stream handshake checker

module xtc_stream_checker #(
  parameter int    WIDTH = 8,
  parameter string NAME = "stream"
) (
  input  logic             clk,
  input  logic             enable,
  input  logic             valid,
  input  logic             ready,
  input  logic             last,
  input  logic             user,
  input  logic [WIDTH-1:0] data,
  output logic             fault
);

  timeunit 1ns;
  timeprecision 1ps;

  initial fault = 1'b0;

  // Hold an offered beat until it is taken
  hold_beat : assert property (@(posedge clk) disable iff (!enable)
    valid && !ready |=> valid && $stable(data) && $stable(last) && $stable(user))
  else begin
    $display("BENCH FAIL %s: beat dropped or changed before its handshake at %0t", NAME, $time);
    fault = 1'b1;
  end

endmodule
