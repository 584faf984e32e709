// Functional model of the kit's integrated clock gate, which Yosys leaves out of its Liberty models.
module ICGx1_ASAP7_75t_R (
  input  wire CLK,
  input  wire ENA,
  input  wire SE,
  output wire GCLK
);

  reg enable_latch;

  // The latch is open while CLK is low, so the enable is held through the high phase.
  always @(CLK or ENA or SE) begin
    if (!CLK) enable_latch = ENA | SE;
  end

  assign GCLK = CLK & enable_latch;

endmodule
