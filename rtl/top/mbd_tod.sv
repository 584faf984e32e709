// Time of day retimed from the north pins to the partitions.
module mbd_tod (
  input  logic             clk,
  input  logic [63:0]      tod,
  output logic [7:0][63:0] part_tod
);

  logic [63:0] tod_pin;          // beside the north pins
  logic [63:0] tod_spine;
  logic [63:0] tod_delivery;

  // Three registers from the pin to every partition, so each partition samples at edge n the value the pin
  // had at edge n-3. They have no reset because the partitions take their first bucket from the true time
  // at the first edge out of reset. Synthesis would merge copies per strip, so one register per stage
  // feeds all eight, and the fan-out of tod_delivery down the spine is left to buffering.
  always_ff @(posedge clk) begin
    tod_pin <= tod;
    tod_spine <= tod_pin;
    tod_delivery <= tod_spine;
  end

  assign part_tod = {8{tod_delivery}};

endmodule
