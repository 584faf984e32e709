// Time of day retimed from the north pins to the partitions.
module mbd_tod (
  input  logic             clk,
  input  logic [63:0]      tod,
  output logic [7:0][63:0] part_tod
);

  logic [63:0]      tod_pin;     // beside the north pins
  logic [1:0][63:0] tod_half;

  // Three registers from the pin to every partition, so each partition samples at edge n the value the pin
  // had at edge n-3. They have no reset because the partitions take their first bucket from the true time
  // at the first edge out of reset.
  always_ff @(posedge clk) begin
    tod_pin <= tod;
  end

  // COPIES ALONG THE SPINE
  // One copy per half, the southern one at the middle of the spine, then one between the two strips of
  // each pair, so no stage drives more than half the spine. The copies of a stage are equal registers,
  // which synthesis would merge back into one, so each carries keep.
  for (genvar h = 0; h < 2; h++) begin : g_half
    logic [63:0] copy;

    (* keep *)
    always_ff @(posedge clk) begin
      copy <= tod_pin;
    end

    assign tod_half[h] = copy;
  end

  for (genvar p = 0; p < 4; p++) begin : g_pair
    logic [63:0] copy;

    (* keep *)
    always_ff @(posedge clk) begin
      copy <= tod_half[p / 2];
    end

    assign part_tod[2 * p] = copy;
    assign part_tod[2 * p + 1] = copy;
  end

endmodule
