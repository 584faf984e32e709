// Descriptor input register at the west pins.
module mbd_ingress (
  input  logic         clk,
  input  logic         rst_n,
  // The reserved field and the timestamp, bits 127:82, are not used by the partition.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0] desc_tdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         desc_tvalid,
  output logic         desc_tready,
  output logic         s0_valid,
  output logic [63:0]  s0_key,
  output logic [15:0]  s0_length,
  output logic [1:0]   s0_port
);

  import mbd_pkg::*;

  // READY AND VALID
  // desc_tready rises on the first edge that samples rst_n high and never falls outside reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_tready <= 1'b0;
      s0_valid <= 1'b0;
    end else begin
      desc_tready <= 1'b1;
      s0_valid <= desc_tvalid && desc_tready;
    end
  end

  // DESCRIPTOR FIELDS
  always_ff @(posedge clk) begin
    s0_key <= desc_tdata[DESC_KEY_LSB +: KEY_WIDTH];
    s0_length <= desc_tdata[DESC_LENGTH_LSB +: LENGTH_WIDTH];
    s0_port <= desc_tdata[DESC_PORT_LSB +: PORT_WIDTH];
  end

endmodule
