// ICGx1 clock gate model

// The latch is open while CLK is low, as the cell's statetable gives it, so an
// enable that changes with the rising edge reaches GCLK one cycle later.
module ICGx1_ASAP7_75t_R (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enable_latch;

  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule
