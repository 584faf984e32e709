// Sketch row indices and flow signature from the flow key.
module mbd_hash (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            s0_valid,
  input  logic [63:0]     s0_key,
  input  logic [15:0]     s0_length,
  input  logic [1:0]      s0_port,
  input  logic            attr_sketch,
  input  logic            attr_table,
  output logic            s1_sketch,
  output logic            s1_table,
  output logic [3:0][7:0] s1_index,
  output logic [31:0]     s1_signature,
  output logic [15:0]     s1_length,
  output logic [1:0]      s1_port
);

  import mbd_pkg::*;
  import mbd_hash_pkg::*;

  logic [3:0][7:0] index;
  logic [31:0]     signature;

  // XOR MATRICES
  for (genvar r = 0; r < ROWS; r++) begin : gen_row
    logic [31:0] salts;

    assign salts = PORT_SALT[32 * r +: 32];

    for (genvar i = 0; i < INDEX_WIDTH; i++) begin : gen_bit
      assign index[r][i] = ^(s0_key & ROW_MASK[64 * (8 * r + i) +: 64]) ^ salts[8 * s0_port + i];
    end
  end

  for (genvar i = 0; i < SIGNATURE_WIDTH; i++) begin : gen_signature
    assign signature[i] = ^(s0_key & SIGNATURE_MASK[64 * i +: 64]);
  end

  // S1 REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_sketch <= 1'b0;
      s1_table <= 1'b0;
    end else begin
      s1_sketch <= s0_valid && attr_sketch;
      s1_table <= s0_valid && attr_sketch && attr_table;
    end
  end

  always_ff @(posedge clk) begin
    s1_index <= index;
    s1_signature <= signature;
    s1_length <= s0_length;
    s1_port <= s0_port;
  end

endmodule
