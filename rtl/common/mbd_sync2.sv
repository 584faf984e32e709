// Two-register synchronizer for one level signal entering a clock domain.
module mbd_sync2 (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic meta;  // first stage, may resolve late

  // No reset, so q follows d as soon as the clock runs and a reset of either domain is seen through it.
  always_ff @(posedge clk) begin
    meta <= d;
    q <= meta;
  end

endmodule
